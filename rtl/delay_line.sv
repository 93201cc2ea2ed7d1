// Main-path delay line, a circular buffer in the two-port SRAM written and read
// on every sample. Port A writes the input sample and port B reads the sample
// written READ_DISTANCE samples before, which lands in x_delayed two samples
// later, so x_delayed holds x[n - READ_DISTANCE - 2] while x[n] is in the input
// register.
module delay_line #(
  parameter int READ_DISTANCE = 43
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pending_n,
  input  logic        se,
  input  logic [31:0] x,
  output logic [31:0] x_delayed,

  // Delay SRAM, port A writes and port B reads
  output logic        ram_a_enable,
  output logic [7:0]  ram_a_address,
  output logic [31:0] ram_a_write_data,
  output logic        ram_b_enable,
  output logic [7:0]  ram_b_address,
  input  logic [31:0] ram_b_read_data
);

  localparam logic [7:0] READ_OFFSET = 8'(256 - READ_DISTANCE);

  logic [7:0] write_address;

  assign ram_a_enable = se && reset_pending_n;
  assign ram_a_address = write_address;
  assign ram_a_write_data = x;
  assign ram_b_enable = se && reset_pending_n;
  assign ram_b_address = write_address + READ_OFFSET;

  // Write address, advancing once per sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (se) begin
      write_address <= write_address + 8'd1;
    end
  end

  // Read capture at the macro pins
  always_ff @(posedge clk) begin
    if (se) begin
      x_delayed <= ram_b_read_data;
    end
  end

endmodule
