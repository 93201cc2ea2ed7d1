// Peak detector. We estimate each sample's magnitude in three stages, test it
// against the threshold and both neighbours in two, and scale the sample by
// the excess ratio 1 - T/m and the pulse gain in three more, with one multiply
// per stage. Threshold, gain and enable are sampled as the magnitude leaves
// stage 3, and the input power accumulates from that stage too.
module peak_detector
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        se,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [15:0] threshold,
  input  logic [11:0] gain,
  input  logic        detect_enable,
  output logic        peak,
  output logic [15:0] exc_i,
  output logic [15:0] exc_q,
  input  logic        power_clear,
  output logic [31:0] power_total
);

  localparam logic [128*17-1:0] RECIP_TABLE = recip_table();

  // Magnitude stage 1
  logic [16:0] abs_i1;
  logic [16:0] abs_q1;
  logic [15:0] i1;
  logic [15:0] q1;

  // Magnitude stage 2
  logic [16:0] hi2;
  logic [16:0] lo2;
  logic [15:0] i2;
  logic [15:0] q2;

  // Magnitude stage 3
  logic [16:0] mag3;
  logic [15:0] i3;
  logic [15:0] q3;

  // Threshold stage 4
  logic [16:0] mag4;
  logic        above4;
  logic        rising4;
  logic        enable4;
  logic [16:0] excess4;
  logic [4:0]  shift4;
  logic [6:0]  index4;
  logic [11:0] gain4;
  logic [15:0] i4;
  logic [15:0] q4;

  // Local maximum stage 5
  logic        peak5;
  logic [15:0] recip5;
  logic [16:0] excess5;
  logic [11:0] gain5;
  logic [15:0] i5;
  logic [15:0] q5;

  // Ratio stage 6
  logic        peak6;
  logic [12:0] ratio6;
  logic [11:0] gain6;
  logic [15:0] i6;
  logic [15:0] q6;

  // Gain stage 7
  logic        peak7;
  logic [12:0] scale7;
  logic [15:0] i7;
  logic [15:0] q7;

  // Input power
  logic        square_valid;
  logic [11:0] square;

  // Combinational terms
  logic [16:0] hi_next;
  logic [16:0] lo_next;
  logic [16:0] sum_next;
  logic [16:0] mag_next;
  logic        not_below;
  logic [4:0]  shift_next;
  logic [16:0] normalized;
  logic [33:0] ratio_product;
  logic [11:0] ratio_clamped;
  logic [23:0] scale_product;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic [33:0] square_product;
  logic [31:0] power_sum;
  logic [31:0] power_next;
  logic        power_carry;

  // Magnitude arithmetic
  assign hi_next = (abs_i1 > abs_q1) ? abs_i1 : abs_q1;
  assign lo_next = (abs_i1 > abs_q1) ? abs_q1 : abs_i1;
  assign sum_next = hi2 - (hi2 >> 3) + (lo2 >> 1);
  assign mag_next = ((lo2 >> 1) >= (hi2 >> 3)) ? sum_next : hi2;

  // One comparator serves both neighbours, since mag[n+1] >= mag[n] is the
  // complement of the falling test for n and the rising test for n+1.
  assign not_below = mag3 >= mag4;

  // Normalization
  assign shift_next = leading_zeros(mag3);
  assign normalized = mag3 << shift_next;

  // Ratio, gain and excess arithmetic. Every reciprocal lies between 2^16 and
  // 2^17, so we keep its leading one out of the register.
  assign ratio_product = excess5 * {1'b1, recip5};
  assign ratio_clamped = ratio6[12] ? 12'hFFF : ratio6[11:0];
  assign scale_product = ratio_clamped * gain6;
  assign product_i = $signed(i7) * $signed({1'b0, scale7});
  assign product_q = $signed(q7) * $signed({1'b0, scale7});
  assign scaled_i = 24'(product_i >>> 12);
  assign scaled_q = 24'(product_q >>> 12);

  // Magnitude pipeline, reset so that samples before the first one count as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_i1 <= '0;
      abs_q1 <= '0;
      hi2 <= '0;
      lo2 <= '0;
      mag3 <= '0;
      mag4 <= '0;
      above4 <= 1'b0;
      rising4 <= 1'b0;
      enable4 <= 1'b0;
      peak5 <= 1'b0;
      peak6 <= 1'b0;
      peak7 <= 1'b0;
      peak <= 1'b0;
    end else if (se) begin
      abs_i1 <= abs17(x_i);
      abs_q1 <= abs17(x_q);
      hi2 <= hi_next;
      lo2 <= lo_next;
      mag3 <= mag_next;
      mag4 <= mag3;
      above4 <= mag3 > {1'b0, threshold};
      rising4 <= not_below;
      enable4 <= detect_enable;
      peak5 <= enable4 && above4 && rising4 && !not_below;
      peak6 <= peak5;
      peak7 <= peak6;
      peak <= peak7;
    end
  end

  // Sample and excess pipeline, written by every sample before a peak reads it
  always_ff @(posedge clk) begin
    if (se) begin
      i1 <= x_i;
      q1 <= x_q;
      i2 <= i1;
      q2 <= q1;
      i3 <= i2;
      q3 <= q2;
      excess4 <= mag3 - {1'b0, threshold};
      shift4 <= shift_next;
      index4 <= 7'(normalized >> 9);
      gain4 <= gain;
      i4 <= i3;
      q4 <= q3;
      recip5 <= RECIP_TABLE[17*index4 +: 16];
      excess5 <= excess4 << shift4;
      gain5 <= gain4;
      i5 <= i4;
      q5 <= q4;
      ratio6 <= 13'(ratio_product >> 21);
      gain6 <= gain5;
      i6 <= i5;
      q6 <= q5;
      scale7 <= 13'(scale_product >> 11);
      i7 <= i6;
      q7 <= q6;
      exc_i <= sat16(scaled_i);
      exc_q <= sat16(scaled_q);
    end
  end

  // Input power, squared and added in the two cycles after each sample leaves
  // stage 3, whether or not another sample follows.
  assign square_product = mag3 * mag3;
  assign {power_carry, power_next} = {1'b0, power_sum} + {21'd0, square};

  // The total carries this cycle's square, so that the loop latches it at a strobe that clears the sum.
  assign power_total = !square_valid ? power_sum : (power_carry ? 32'hFFFF_FFFF : power_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_sum <= '0;
    end else begin
      square_valid <= se;
      if (power_clear) begin
        power_sum <= '0;
      end else if (square_valid) begin
        power_sum <= power_carry ? 32'hFFFF_FFFF : power_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (se) begin
      square <= 12'(square_product >> 20);
    end
  end

endmodule
