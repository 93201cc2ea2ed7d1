// Polar hard clipper. A sample whose power I^2 + Q^2 exceeds the square of the
// clip threshold C is scaled by C / sqrt(I^2 + Q^2), taken from a 64-segment
// table of 1/sqrt(x) that never reads high, so the clipped magnitude stays at
// or below C. Five stages form the squares, the sum and its normalization, the
// table value, the scale and the products, on a clock gated by the sample
// enable. C^2 comes from a serial square of CLIP_T, and C and C^2 change
// together.
module polar_clipper
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        se,
  input  logic        scan_en,
  input  logic        clip_enable,
  input  logic [15:0] clip_threshold,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out,
  output logic        clipped
);

  // The working pair starts as the square of CLIP_T's reset value
  localparam logic [31:0] RESET_CLIP_T_SQUARE = 32'(RESET_CLIP_T) * 32'(RESET_CLIP_T);

  // Segment i starts at 2^(i >> 5) * (1 + (i & 31) / 32) and spans 2^(i >> 5) / 32
  function automatic real segment_start(input int index);
    return real'(1 << (index >> 5)) * (1.0 + real'(index & 31) / 32.0);
  endfunction

  function automatic real segment_end(input int index);
    return real'(1 << (index >> 5)) * (1.0 + real'((index & 31) + 1) / 32.0);
  endfunction

  function automatic real inverse_root(input real x);
    return 1.0 / (x ** 0.5);
  endfunction

  // Floor and ceiling, since int'() rounds to the nearest integer
  function automatic int floor_of(input real x);
    int n;
    n = int'(x);
    if (real'(n) > x) begin
      n = n - 1;
    end
    return n;
  endfunction

  function automatic int ceil_of(input real x);
    int n;
    n = int'(x);
    if (real'(n) < x) begin
      n = n + 1;
    end
    return n;
  endfunction

  // The chord of the convex 1/sqrt(x) lies above it by at most E, at the
  // point where the curve's slope equals the chord's. We lower the chord's
  // start by E, which puts the whole segment on or below the curve.
  function automatic int rsqrt_base(input int index);
    real x0;
    real x1;
    real g0;
    real chord_slope;
    real touch;
    real excess;
    x0 = segment_start(index);
    x1 = segment_end(index);
    g0 = inverse_root(x0);
    chord_slope = (inverse_root(x1) - g0) / (x1 - x0);
    touch = (-2.0 * chord_slope) ** (-2.0 / 3.0);
    excess = g0 + chord_slope * (touch - x0) - inverse_root(touch);
    return floor_of((g0 - excess) * 4096.0);
  endfunction

  function automatic int rsqrt_slope(input int index);
    return ceil_of((inverse_root(segment_start(index)) - inverse_root(segment_end(index))) * 4096.0);
  endfunction

  // Whole tables, entry i in bits [12*i +: 12] and [6*i +: 6]
  function automatic logic [64*12-1:0] rsqrt_base_table();
    logic [64*12-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[12*index +: 12] = 12'(rsqrt_base(index));
    end
    return table_bits;
  endfunction

  function automatic logic [64*6-1:0] rsqrt_slope_table();
    logic [64*6-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[6*index +: 6] = 6'(rsqrt_slope(index));
    end
    return table_bits;
  endfunction

  localparam logic [64*12-1:0] RSQRT_BASE = rsqrt_base_table();
  localparam logic [64*6-1:0] RSQRT_SLOPE = rsqrt_slope_table();

  // Leading zeros of a 16-bit value. Zero gives 15, which does no harm, since
  // its mantissa is 0 and so are the scale and the products at any shift.
  function automatic logic [3:0] leading_zeros16(input logic [15:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        count = 4'(15 - bit_index);
      end
    end
    return count;
  endfunction

  // Leading zero bit pairs of a 32-bit value, 15 for zero
  function automatic logic [3:0] leading_zero_pairs(input logic [31:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (value[2*pair +: 2] != 2'b00) begin
        count = 4'(15 - pair);
      end
    end
    return count;
  endfunction

  // Threshold square
  logic [15:0] square_operand;
  logic        square_busy;
  logic [3:0]  square_step;
  logic [31:0] square_product;
  logic [16:0] square_partial;
  logic [31:0] square_next;
  logic        square_restart;
  logic        square_end;
  logic        square_clk;
  logic        product_clk;
  logic        pair_clk;
  logic [15:0] working_threshold;
  logic [31:0] working_square;
  logic [3:0]  threshold_shift;
  logic [15:0] threshold_normalized;

  // Sample clock
  logic        sample_clk;

  // Stage 1, squares
  logic [30:0] square_i;
  logic [30:0] square_q;
  logic [30:0] square_i1;
  logic [30:0] square_q1;
  logic        enable1;
  logic [30:0] square_limit1;
  logic [11:0] mantissa1;
  logic [3:0]  shift1;
  logic [31:0] sample1;

  // Stage 2, sum, compare and normalization
  logic [31:0] power;
  logic [3:0]  pairs;
  logic [12:0] power_top;
  logic        over2;
  logic [3:0]  pairs2;
  logic [5:0]  index2;
  logic [5:0]  frac2;
  logic [11:0] mantissa2;
  logic [3:0]  shift2;
  logic [31:0] sample2;

  // Stage 3, table and interpolation
  logic [11:0] base;
  logic [5:0]  slope;
  logic [6:0]  frac_step;
  logic [12:0] slope_product;
  logic [5:0]  slope_drop;
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic [11:0] normalized_i;
  logic [11:0] normalized_q;
  logic        over3;
  logic [11:0] rsqrt3;
  logic [9:0]  mantissa3;
  logic [1:0]  signs3;
  logic [29:0] held3;

  // Stage 4, scale
  logic [23:0] scale_product;
  logic        over4;
  logic [11:0] scale4;
  logic [1:0]  signs4;
  logic [29:0] held4;
  logic [11:0] normalized_i4;
  logic [11:0] normalized_q4;
  logic [3:0]  shift4;

  // Stage 5, products
  logic [23:0] product_i;
  logic [23:0] product_q;
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic        over5;
  logic [1:0]  signs5;
  logic [29:0] held5;
  logic [15:0] clipped_i;
  logic [15:0] clipped_q;

  // Threshold square, one multiplier bit per cycle from the lsb. The product
  // register starts as {0, C} and each step adds C to its upper half when the
  // low bit is set and shifts the whole right, so after 16 steps it holds C^2.
  // A CLIP_T change restarts the square and the working pair keeps its value.
  assign square_restart = clip_threshold != square_operand;
  assign square_end = square_busy && (square_step == 4'd15) && !square_restart;
  assign square_partial = {1'b0, square_product[31:16]} + (square_product[0] ? {1'b0, square_operand} : 17'd0);
  assign square_next = {square_partial, square_product[15:1]};

  // Square clocks for the steps, the product and the working pair. The gates
  // of reset registers also open while the reset is held, since a simulator
  // applies the asynchronous clear only on an edge and after power-up the
  // reset may never fall.
  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_restart || square_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (square_restart || square_busy),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (square_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_operand <= RESET_CLIP_T;
      square_busy <= 1'b0;
      square_step <= 4'd0;
    end else if (square_restart) begin
      square_operand <= clip_threshold;
      square_busy <= 1'b1;
      square_step <= 4'd0;
    end else begin
      square_step <= square_step + 4'd1;
      if (square_step == 4'd15) begin
        square_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge product_clk) begin
    if (square_restart) begin
      square_product <= {16'd0, clip_threshold};
    end else begin
      square_product <= square_next;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      working_threshold <= RESET_CLIP_T;
      working_square <= RESET_CLIP_T_SQUARE;
    end else begin
      working_threshold <= square_operand;
      working_square <= square_next;
    end
  end

  // Threshold mantissa and shift, static between CLIP_T changes
  assign threshold_shift = leading_zeros16(working_threshold);
  assign threshold_normalized = working_threshold << threshold_shift;

  // Squares of the signed components equal those of their magnitudes
  assign square_i = 31'($signed(sample_in[15:0]) * $signed(sample_in[15:0]));
  assign square_q = 31'($signed(sample_in[31:16]) * $signed(sample_in[31:16]));

  // Sum, compare and normalization. We keep bits 31:19 of xn = S << 2e,
  // whose top pair is nonzero, for the segment index and the fraction.
  assign power = {1'b0, square_i1} + {1'b0, square_q1};
  assign pairs = leading_zero_pairs(power);
  assign power_top = 13'((power << {pairs, 1'b0}) >> 19);

  // Table and interpolation
  assign base = RSQRT_BASE[12*index2 +: 12];
  assign slope = RSQRT_SLOPE[6*index2 +: 6];
  assign frac_step = {1'b0, frac2} + 7'd1;
  assign slope_product = slope * frac_step;
  assign slope_drop = 6'((slope_product + 13'd63) >> 6);
  assign abs_i = sample2[15] ? 16'(-sample2[15:0]) : sample2[15:0];
  assign abs_q = sample2[31] ? 16'(-sample2[31:16]) : sample2[31:16];
  assign normalized_i = 12'((abs_i << pairs2) >> 4);
  assign normalized_q = 12'((abs_q << pairs2) >> 4);

  // Scale and products. As the scale never reads high and S exceeds C^2, a
  // clipped magnitude stays below its input component (at most 32768), so 15
  // bits hold it.
  assign normalized_q4 = held4[29:18];
  assign normalized_i4 = held4[17:6];
  assign shift4 = held4[5:2];
  assign scale_product = {mantissa3, held3[1:0]} * rsqrt3;
  assign product_i = normalized_i4 * scale4;
  assign product_q = normalized_q4 * scale4;
  assign magnitude_i = 15'((product_i >> 7) >> shift4);
  assign magnitude_q = 15'((product_q >> 7) >> shift4);

  // Sample clock
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (se),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // The pipeline has no reset, as the output register stays invalid until
  // y[0]. A square of 2^31 or more is never exceeded, since S is at most 2^31,
  // so its top bit goes into the enable and stage 1 keeps the other 31.
  always_ff @(posedge sample_clk) begin
    square_i1 <= square_i;
    square_q1 <= square_q;
    enable1 <= clip_enable && !working_square[31];
    square_limit1 <= working_square[30:0];
    mantissa1 <= 12'(threshold_normalized >> 4);
    shift1 <= threshold_shift;
    sample1 <= sample_in;

    over2 <= enable1 && (power > {1'b0, square_limit1});
    pairs2 <= pairs;
    index2 <= power_top[12] ? {1'b1, power_top[11:7]} : {1'b0, power_top[10:6]};
    frac2 <= power_top[12] ? power_top[6:1] : power_top[5:0];
    mantissa2 <= mantissa1;
    shift2 <= shift1;
    sample2 <= sample1;
  end

  // From stage 3 on, a sample that passes needs only its own bits and a
  // clipped one only its signs and what is derived from it, so both share
  // held3 to held5. For a passing sample they hold its bits below the two sign
  // bits. For a clipped one held3 and held4 hold an, bn, the shift and the
  // mantissa's low two bits, and held5 the two magnitudes.
  always_ff @(posedge sample_clk) begin
    over3 <= over2;
    rsqrt3 <= base - {6'd0, slope_drop};
    mantissa3 <= mantissa2[11:2];
    signs3 <= {sample2[31], sample2[15]};
    if (over2) begin
      held3 <= {normalized_q, normalized_i, shift2, mantissa2[1:0]};
    end else begin
      held3 <= {sample2[30:16], sample2[14:0]};
    end

    over4 <= over3;
    scale4 <= 12'(scale_product >> 12);
    signs4 <= signs3;
    held4 <= held3;

    over5 <= over4;
    signs5 <= signs4;
    if (over4) begin
      held5 <= {magnitude_q, magnitude_i};
    end else begin
      held5 <= held4;
    end
  end

  // Sign and select
  assign clipped_i = signs5[0] ? 16'(-{1'b0, held5[14:0]}) : {1'b0, held5[14:0]};
  assign clipped_q = signs5[1] ? 16'(-{1'b0, held5[29:15]}) : {1'b0, held5[29:15]};
  assign sample_out = over5 ? {clipped_q, clipped_i} : {signs5[1], held5[29:15], signs5[0], held5[14:0]};
  assign clipped = over5;

endmodule
