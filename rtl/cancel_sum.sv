// Sum of the generator contributions, subtracted from the delayed sample with saturation
module cancel_sum
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        se,
  input  logic [31:0]                 x_delayed,
  input  logic [GENERATORS-1:0][17:0] contrib_i,
  input  logic [GENERATORS-1:0][17:0] contrib_q,
  output logic [31:0]                 y
);

  logic signed [19:0] total_i;
  logic signed [19:0] total_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic [31:0]        x14;
  logic signed [20:0] difference_i;
  logic signed [20:0] difference_q;

  // Sum over the generators, where an idle one gives zero
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      sum_i = sum_i + 20'($signed(contrib_i[g]));
      sum_q = sum_q + 20'($signed(contrib_q[g]));
    end
  end

  always_ff @(posedge clk) begin
    if (se) begin
      total_i <= sum_i;
      total_q <= sum_q;
      x14 <= x_delayed;
    end
  end

  // Subtract and saturate
  assign difference_i = 21'($signed(x14[15:0])) - 21'(total_i);
  assign difference_q = 21'($signed(x14[31:16])) - 21'(total_q);

  always_ff @(posedge clk) begin
    if (se) begin
      y[15:0] <= sat16(24'(difference_i));
      y[31:16] <= sat16(24'(difference_q));
    end
  end

endmodule
