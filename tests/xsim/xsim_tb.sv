// Four-state run of the netlist from an unknown start: control outputs known once reset has acted
`timescale 1ns / 1ps

module xsim_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 2.9;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_REPORTS = 20;

  // Reads with a reset low from which its domain's valid outputs must be 0. The synchronizer's third
  // stage clears the registers at the third rising edge after the port falls, before the fourth read.
  localparam int RESET_EFFECT = 4;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic        sf_strobe;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        obs_in_valid;
  logic [71:0] obs_in_data;
  logic        obs_out_valid;
  logic [71:0] obs_out_data;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  cfr dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .sf_strobe     (sf_strobe),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .obs_in_valid  (obs_in_valid),
    .obs_in_data   (obs_in_data),
    .obs_out_valid (obs_out_valid),
    .obs_out_data  (obs_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sof   (ring_in_sof),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------------------------------------

  bit core_checks_on = 0;
  bit core_started = 0;
  bit core_done = 0;
  int core_low_cycles = 0;
  int core_checked = 0;
  int samples_out = 0;

  // Core inputs change at the falling edge
  initial begin
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    sf_strobe = 1'b0;
    obs_in_valid = 1'b0;
    obs_in_data = '0;

    // A few cycles from the unknown start before the power-up reset
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    wait (!ring_rst_n);
    repeat (2 * RESET_CYCLES) @(negedge clk);
    wait (ring_rst_n);
    @(negedge clk);
    rst_n = 1'b1;
    core_started = 1;

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);

      // Samples with about one gap in thirteen cycles
      s_axis_tvalid = next_random() % 13 != 0;
      s_axis_tdata = next_random();
      obs_in_valid = next_random() % 3 != 0;
      obs_in_data = 72'({next_random(), next_random(), next_random()});

      // Strobes at least a sweep apart, none in the clear pass after a reset
      sf_strobe = cycle % 800 == 400;

      // A core reset alone, with the ring running
      if (cycle == 2400) rst_n = 1'b0;
      if (cycle == 2400 + RESET_CYCLES) rst_n = 1'b1;
    end
    core_done = 1;
  end

  // Core outputs are read just before the rising edge
  always @(negedge clk) begin
    #(CLK_PERIOD_NS / 2.0 - 0.1);
    core_low_cycles = rst_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles >= RESET_EFFECT) core_checks_on = 1;
    if (core_checks_on && !core_done) begin
      core_checked++;
      if (m_axis_tvalid === 1'b1) samples_out++;
      if ($isunknown(m_axis_tvalid)) report($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(obs_out_valid)) report($sformatf("obs_out_valid is %b", obs_out_valid));
      if (core_low_cycles >= RESET_EFFECT && (m_axis_tvalid !== 1'b0 || obs_out_valid !== 1'b0)) begin
        report($sformatf("core in reset, m_axis_tvalid %b, obs_out_valid %b", m_axis_tvalid, obs_out_valid));
      end
    end
  end

  //--------------------------------------------------------------------------------------------------------
  // Ring side
  //--------------------------------------------------------------------------------------------------------

  bit ring_checks_on = 0;
  int ring_low_cycles = 0;
  int ring_checked = 0;
  int frames_out = 0;
  int frames_sent = 0;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  task automatic ring_word(input logic sof, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = next_random();
    end
  endtask

  // One frame, then the gap that two frames for this node need
  task automatic ring_frame(input logic [1:0] op, input logic [5:0] hops, input logic [15:0] address,
                            input logic [31:0] data);
    ring_word(1'b1, {op, 1'b0, 2'b00, 5'd0, hops});
    ring_word(1'b0, address);
    ring_word(1'b0, data[31:16]);
    ring_word(1'b0, data[15:0]);
    ring_idle(12);
    frames_sent++;
  endtask

  // Register writes and reads, pulse-table and log accesses, a frame for another node and a bad op.
  // The pulses are never committed, since the tables would need all their taps written to be known.
  task automatic ring_traffic(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      ring_frame(OP_WRITE, 6'd0, 16'h0001, 32'h0000_000B);
      ring_frame(OP_READ, 6'd0, 16'h0000, 32'h0);
      ring_frame(OP_WRITE, 6'd0, 16'h0003, 32'h0000_3000 + round);
      ring_frame(OP_WRITE, 6'd0, 16'h1000 + 16'(round % 64), {4'h0, 12'(next_random()), 4'h0, 12'(next_random())});
      ring_frame(OP_READ, 6'd0, 16'h1000 + 16'(round % 64), 32'h0);
      ring_frame(OP_READ, 6'd2, 16'h0002, 32'h0);
      ring_frame(OP_READ, 6'd0, 16'h0002, 32'h0);
      ring_frame(2'b00, 6'd0, 16'h0004, 32'h0);
      ring_frame(OP_READ, 6'd0, 16'h0015, 32'h0);
      ring_frame(OP_READ, 6'd0, 16'h2000, 32'h0);
      ring_frame(OP_WRITE, 6'd0, 16'h0002, 32'h0000_0008);
      ring_frame(OP_READ, 6'd0, 16'h0012, 32'h0);
    end
  endtask

  // Ring inputs change at the falling edge. After each ring reset, stray words without a start of frame
  // come first, which the node drops.
  initial begin
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = '0;

    ring_idle(2);
    ring_rst_n = 1'b0;
    ring_idle(RESET_CYCLES);
    ring_rst_n = 1'b1;
    wait (core_started);
    ring_word(1'b0, 16'h8000);
    ring_word(1'b0, 16'h0001);
    ring_idle(1);
    ring_traffic(2);

    // A ring reset alone, with the core running
    ring_idle(1);
    ring_rst_n = 1'b0;
    ring_idle(RESET_CYCLES);
    ring_rst_n = 1'b1;
    ring_word(1'b0, 16'h4000);
    ring_word(1'b0, 16'h0002);
    ring_idle(1);
    while (!core_done) begin
      ring_traffic(1);
    end
  end

  // Ring outputs are read just before the rising edge
  always @(negedge ring_clk) begin
    #(RING_PERIOD_NS / 2.0 - 0.1);
    ring_low_cycles = ring_rst_n ? 0 : ring_low_cycles + 1;
    if (ring_low_cycles >= RESET_EFFECT) ring_checks_on = 1;
    if (ring_checks_on && !core_done) begin
      ring_checked++;
      if (ring_out_valid === 1'b1 && ring_out_sof === 1'b1) frames_out++;
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(ring_out_sof)) report($sformatf("ring_out_sof is %b", ring_out_sof));
      if (ring_low_cycles >= RESET_EFFECT && (ring_out_valid !== 1'b0 || ring_out_sof !== 1'b0)) begin
        report($sformatf("ring in reset, ring_out_valid %b, ring_out_sof %b", ring_out_valid, ring_out_sof));
      end
    end
  end

  // Result
  initial begin
    wait (core_done);
    #(RING_PERIOD_NS);
    $display("core: %0d cycles checked, %0d output samples", core_checked, samples_out);
    $display("ring: %0d cycles checked, %0d frames sent, %0d frames out", ring_checked, frames_sent, frames_out);

    if (errors != 0) begin
      $display("XSIM FAIL: %0d unknown or wrong control outputs", errors);
      $fatal(1, "control outputs unknown");
    end

    // A run in which the checks started late or no traffic came out proves nothing
    if (core_checked < TRAFFIC_CYCLES || ring_checked < 0.9 * TRAFFIC_CYCLES * CLK_PERIOD_NS / RING_PERIOD_NS) begin
      $display("XSIM FAIL: the checks did not cover the run");
      $fatal(1, "checks not started");
    end
    if (samples_out < TRAFFIC_CYCLES / 2 || frames_out < frames_sent - 2) begin
      $display("XSIM FAIL: too little traffic came out");
      $fatal(1, "no traffic");
    end
    $display("XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout");
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD_NS * (TRAFFIC_CYCLES + 2000));
    $display("XSIM FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
