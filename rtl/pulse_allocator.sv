// Peak allocator, handing each qualified peak to the lowest-numbered idle generator
module pulse_allocator
  import cfr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  se,
  input  logic                  peak,
  input  logic [15:0]           exc_i,
  input  logic [15:0]           exc_q,
  input  logic                  bank_sel,
  input  logic [GENERATORS-1:0] generator_idle,
  input  logic                  dropped_clear,
  output logic [GENERATORS-1:0] start,
  output logic [15:0]           start_exc_i,
  output logic [15:0]           start_exc_q,
  output logic                  start_bank,
  output logic [31:0]           peaks,
  output logic [31:0]           peaks_dropped,
  output logic [7:0]            dropped_in_subframe
);

  logic [GENERATORS-1:0] grant;
  logic                  granted;
  logic                  counted;
  logic                  dropped;

  // Lowest idle generator
  always_comb begin
    grant = '0;
    granted = 1'b0;
    for (int g = 0; g < GENERATORS; g++) begin
      if (!granted && generator_idle[g]) begin
        grant[g] = 1'b1;
        granted = 1'b1;
      end
    end
  end

  assign counted = se && peak;
  assign dropped = counted && !granted;

  // Start and the peak's excess, with the bank select of this sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
    end else if (se) begin
      start <= peak ? grant : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (se) begin
      start_exc_i <= exc_i;
      start_exc_q <= exc_q;
      start_bank <= bank_sel;
    end
  end

  // Saturating peak counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks <= '0;
      peaks_dropped <= '0;
      dropped_in_subframe <= '0;
    end else begin
      if (counted && !(&peaks)) begin
        peaks <= peaks + 32'd1;
      end
      if (dropped && !(&peaks_dropped)) begin
        peaks_dropped <= peaks_dropped + 32'd1;
      end
      // a drop in the strobe's cycle opens the new subframe's count
      if (dropped_clear) begin
        dropped_in_subframe <= {7'd0, dropped};
      end else if (dropped && !(&dropped_in_subframe)) begin
        dropped_in_subframe <= dropped_in_subframe + 8'd1;
      end
    end
  end

endmodule
