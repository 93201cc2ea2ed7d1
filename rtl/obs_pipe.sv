// Observation bus crossing the block through two register stages
module obs_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        obs_in_valid,
  input  logic [71:0] obs_in_data,
  output logic        obs_out_valid,
  output logic [71:0] obs_out_data
);

  logic        valid1;
  logic [71:0] data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      obs_out_valid <= 1'b0;
    end else begin
      valid1 <= obs_in_valid;
      obs_out_valid <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    data1 <= obs_in_data;
    obs_out_data <= data1;
  end

endmodule
