// Scan shift through every chain of the stitched netlist, from scan_in to scan_out
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 96;
  localparam int MAX_REPORTS = 20;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        obs_out_valid;
  logic [71:0] obs_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [15:0] ring_out_data;

  cfr dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (32'd0),
    .sf_strobe     (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .obs_in_valid  (1'b0),
    .obs_in_data   (72'd0),
    .obs_out_valid (obs_out_valid),
    .obs_out_data  (obs_out_data),
    .ring_in_valid (1'b0),
    .ring_in_sof   (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, rising together
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  int chain_length [CHAINS];
  int longest;

  // Each chain's input stream is 0011 repeated, then a walking one in zeros and a walking zero in ones,
  // then zeros. The lone bits sit at a different place in each chain, so that a wrong length or two
  // crossed chains show as mismatches.
  function automatic logic stream_bit(input int chain, input int n);
    int lone;
    lone = 4 + 3 * chain;
    if (n < 32) begin
      return n % 4 >= 2;
    end else if (n < 64) begin
      return n - 32 == lone;
    end else if (n < PATTERN_BITS) begin
      return n - 64 != lone;
    end
    return 1'b0;
  endfunction

  int errors = 0;
  int checked [CHAINS];
  logic expected;

  initial begin
    // Tester control of both resets, held inactive, and shift mode throughout
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FAIL: no +scan_length_%0d given", chain);
        $fatal(1, "chain lengths missing");
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
      checked[chain] = 0;
    end

    // Inputs change and outputs are read at the falling edge. Before the falling edge of shift
    // cycle n, chain c's output carries the bit that entered chain_length[c] cycles earlier.
    for (int n = 0; n < longest + PATTERN_BITS + 4; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= chain_length[chain]) begin
          expected = stream_bit(chain, n - chain_length[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $display("chain %0d: shift cycle %0d, scan_out %b, expected %b (stream bit %0d)", chain, n,
                       scan_out[chain], expected, n - chain_length[chain]);
            end
          end
        end
        scan_in[chain] = stream_bit(chain, n);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared", chain, chain_length[chain], checked[chain]);
    end
    if (errors != 0) begin
      $display("SCAN FAIL: %0d mismatched or unknown bits at scan_out", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains shifted %0d pattern bits each", CHAINS, PATTERN_BITS);
    $finish;
  end

endmodule
