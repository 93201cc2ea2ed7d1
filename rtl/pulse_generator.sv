// Cancellation pulse generator. On a start it reads its 64-tap pulse from the
// SRAM, one word of two taps every second sample, and multiplies each tap by
// the peak's complex excess in two stages, so that tap k leaves as contrib two
// samples after it is captured. The read data is captured in the cycle after
// each read whatever the sample enable does, and ring accesses take the SRAM in
// every other cycle.
module pulse_generator
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pending_n,
  input  logic        scan_en,
  input  logic        se,

  // Peak from the allocator
  input  logic        start,
  input  logic [15:0] exc_i,
  input  logic [15:0] exc_q,
  input  logic        bank_sel,
  output logic        idle,
  output logic        bank_held,

  // Contribution to the sum
  output logic [17:0] contrib_i,
  output logic [17:0] contrib_q,

  // Pulse SRAM
  output logic        ram_enable,
  output logic        ram_write_enable,
  output logic [5:0]  ram_address,
  output logic [63:0] ram_write_data,
  output logic [63:0] ram_write_mask,
  input  logic [63:0] ram_read_data,

  // Ring access to the pulse table
  input  logic        access_request,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [63:0] access_write_data,
  input  logic [63:0] access_write_mask,
  output logic        access_granted,
  output logic        access_done,
  output logic [63:0] access_read_data
);

  // Read side
  logic        reading;
  logic [5:0]  position;
  logic        bank_latched;
  logic        pulse_read;
  logic        read_pending;

  // Tap side
  logic        start10;
  logic        start11;
  logic        tap_active;
  logic [5:0]  tap_index;
  logic        tap_take;
  logic        tap_odd;
  logic        product_valid;
  logic        contrib_valid;

  // Ring side
  logic        access_grant;
  logic        access_pending;
  logic        access_read_pending;

  // Gated datapath
  logic        datapath_enable;
  logic        datapath_clk;
  logic [15:0] excess_i10;
  logic [15:0] excess_q10;
  logic [15:0] excess_i11;
  logic [15:0] excess_q11;
  logic [11:0] word_even_i;
  logic [11:0] word_even_q;
  logic [11:0] word_odd_i;
  logic [11:0] word_odd_q;
  logic [11:0] odd_tap_i;
  logic [11:0] odd_tap_q;
  logic [11:0] tap_i;
  logic [11:0] tap_q;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  // SRAM port sharing
  assign pulse_read = se && (start || (reading && !position[0]));
  assign access_grant = access_request && !pulse_read && !access_pending && !access_done && reset_pending_n;

  assign access_granted = access_grant;

  assign ram_enable = (pulse_read || access_grant) && reset_pending_n;
  assign ram_write_enable = access_grant && access_write;
  assign ram_write_data = access_write_data;
  assign ram_write_mask = access_write_mask;

  always_comb begin
    if (!pulse_read) begin
      ram_address = access_address;
    end else if (start) begin
      ram_address = {bank_sel, 5'd0};
    end else begin
      ram_address = {bank_latched, position[5:1]};
    end
  end

  assign idle = !reading && !start;
  assign bank_held = start ? bank_sel : bank_latched;

  // Read sequence, one word at offsets 0, 2, .., 62 after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      position <= '0;
      bank_latched <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= pulse_read;
      if (se && start) begin
        reading <= 1'b1;
        position <= 6'd1;
        bank_latched <= bank_sel;
      end else if (se && reading) begin
        position <= position + 6'd1;
        if (position == 6'(PULSE_TAPS - 2)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Tap sequence, tap k at offset k + 2
  assign tap_take = se && (start11 || tap_active);
  assign tap_odd = tap_active && tap_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start10 <= 1'b0;
      start11 <= 1'b0;
      tap_active <= 1'b0;
      tap_index <= '0;
      product_valid <= 1'b0;
      contrib_valid <= 1'b0;
    end else if (se) begin
      start10 <= start;
      start11 <= start10;
      if (start11) begin
        tap_active <= 1'b1;
        tap_index <= 6'd1;
      end else if (tap_active) begin
        tap_index <= tap_index + 6'd1;
        if (tap_index == 6'(PULSE_TAPS - 1)) begin
          tap_active <= 1'b0;
        end
      end
      product_valid <= start11 || tap_active;
      contrib_valid <= product_valid;
    end
  end

  // Ring access, done two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_read_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_pending <= access_grant;
      access_read_pending <= access_grant && !access_write;
      access_done <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read_pending) begin
      access_read_data <= ram_read_data;
    end
  end

  // Datapath clock runs from the start until the last contribution has cleared
  assign datapath_enable = start || reading || read_pending || tap_active || product_valid || contrib_valid;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Excess, held for the whole pulse while the next peak may already load
  always_ff @(posedge datapath_clk) begin
    if (se && start) begin
      excess_i10 <= exc_i;
      excess_q10 <= exc_q;
    end
    if (se && start10) begin
      excess_i11 <= excess_i10;
      excess_q11 <= excess_q10;
    end
  end

  // Read capture at the macro pins, and the odd tap kept for the next sample
  always_ff @(posedge datapath_clk) begin
    if (read_pending) begin
      word_even_i <= ram_read_data[11:0];
      word_even_q <= ram_read_data[27:16];
      word_odd_i <= ram_read_data[43:32];
      word_odd_q <= ram_read_data[59:48];
    end
    if (tap_take && !tap_odd) begin
      odd_tap_i <= word_odd_i;
      odd_tap_q <= word_odd_q;
    end
  end

  assign tap_i = tap_odd ? odd_tap_i : word_even_i;
  assign tap_q = tap_odd ? odd_tap_q : word_even_q;

  // Complex multiply, products then sums
  always_ff @(posedge datapath_clk) begin
    if (tap_take) begin
      product_ii <= $signed(excess_i11) * $signed(tap_i);
      product_qq <= $signed(excess_q11) * $signed(tap_q);
      product_iq <= $signed(excess_i11) * $signed(tap_q);
      product_qi <= $signed(excess_q11) * $signed(tap_i);
    end
  end

  assign sum_i = 29'(product_ii) - 29'(product_qq);
  assign sum_q = 29'(product_iq) + 29'(product_qi);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_i <= '0;
      contrib_q <= '0;
    end else if (se) begin
      contrib_i <= product_valid ? 18'(sum_i >>> 11) : '0;
      contrib_q <= product_valid ? 18'(sum_q >>> 11) : '0;
    end
  end

endmodule
