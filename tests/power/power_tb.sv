// Release 2.0 in lockstep with release 1.2, with directed runs checked against the interface specification
`timescale 1ns / 1ps

module power_tb;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 2.9;
  localparam int RING_LATENCY = 12;
  localparam int FRAME_SPACING = 12;
  localparam int MAX_REPORTS = 30;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int GENERATORS = 2;

  // Registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0003;
  localparam logic [15:0] ADDR_GAIN = 16'h0004;
  localparam logic [15:0] ADDR_T_MIN = 16'h0005;
  localparam logic [15:0] ADDR_T_MAX = 16'h0006;
  localparam logic [15:0] ADDR_G_MIN = 16'h0007;
  localparam logic [15:0] ADDR_G_MAX = 16'h0008;
  localparam logic [15:0] ADDR_T_STEP_MAX = 16'h0009;
  localparam logic [15:0] ADDR_G_STEP = 16'h000A;
  localparam logic [15:0] ADDR_CCDF_PROB = 16'h000B;
  localparam logic [15:0] ADDR_M_TARGET = 16'h000C;
  localparam logic [15:0] ADDR_ACLR_LIMIT = 16'h000D;
  localparam logic [15:0] ADDR_JUMP_SHIFT = 16'h000E;
  localparam logic [15:0] ADDR_NCO_FREQ = 16'h000F;
  localparam logic [15:0] ADDR_PEAKS = 16'h0010;
  localparam logic [15:0] ADDR_PEAKS_DROPPED = 16'h0011;
  localparam logic [15:0] ADDR_P_IN = 16'h0012;
  localparam logic [15:0] ADDR_P_LOWER = 16'h0013;
  localparam logic [15:0] ADDR_P_UPPER = 16'h0014;
  localparam logic [15:0] ADDR_MEASURED = 16'h0015;
  localparam logic [15:0] ADDR_ACLR_MARGIN = 16'h0016;
  localparam logic [15:0] ADDR_CLIP_T = 16'h0017;
  localparam logic [15:0] ADDR_CLIP_LIMIT = 16'h0018;
  localparam logic [15:0] ADDR_CLIP_STEP = 16'h0019;
  localparam logic [15:0] ADDR_CLIP_COUNT = 16'h001A;
  localparam logic [15:0] ADDR_PULSE = 16'h1000;
  localparam logic [15:0] ADDR_LOG = 16'h2000;

  localparam logic [31:0] RELEASE_ID = 32'h43465203;
  localparam int RESET_THRESHOLD = 16384;
  localparam int RESET_GAIN = 2048;
  localparam logic [31:0] TAP_BITS = 32'h0FFF_0FFF;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] CTRL_LOOP = 32'h02;
  localparam logic [31:0] CTRL_COMMIT = 32'h04;
  localparam logic [31:0] CTRL_METER = 32'h08;
  localparam logic [31:0] CTRL_CLIP = 32'h10;
  localparam logic [31:0] STATUS_BANK_SEL = 32'h01;
  localparam logic [31:0] STATUS_PULSES_VALID = 32'h02;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h04;
  localparam logic [31:0] STATUS_STROBE_MISSED = 32'h08;
  localparam logic [31:0] STATUS_CLEAR_BUSY = 32'h20;

  // Ring header: op 15:14, done 13, status 12:11, reserved 10:6, hops 5:0
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam int STATUS_ANY = -1;
  localparam int STATUS_OK = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_BAD = 3;

  //--------------------------------------------------------------------------------------------------------------
  // Clocks, ports and the two releases
  //--------------------------------------------------------------------------------------------------------------

  real clk_period_ns = 7.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        sf_strobe = 1'b0;
  logic        obs_in_valid = 1'b0;
  logic [71:0] obs_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        obs_out_valid;
  logic [71:0] obs_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  logic        r12_m_axis_tvalid;
  logic [31:0] r12_m_axis_tdata;
  logic        r12_obs_out_valid;
  logic [71:0] r12_obs_out_data;
  logic        r12_ring_out_valid;
  logic        r12_ring_out_sof;
  logic [15:0] r12_ring_out_data;
  logic [7:0]  r12_scan_out;

  // Release 2.0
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Release 1.2, the reference
  cfr_r12 release12 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .sf_strobe     (sf_strobe),
    .m_axis_tvalid (r12_m_axis_tvalid),
    .m_axis_tdata  (r12_m_axis_tdata),
    .obs_in_valid  (obs_in_valid),
    .obs_in_data   (obs_in_data),
    .obs_out_valid (r12_obs_out_valid),
    .obs_out_data  (r12_obs_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sof   (ring_in_sof),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(r12_ring_out_valid),
    .ring_out_sof  (r12_ring_out_sof),
    .ring_out_data (r12_ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (r12_scan_out)
  );

  //--------------------------------------------------------------------------------------------------------------
  // Results
  //--------------------------------------------------------------------------------------------------------------

  string test_name = "";
  bit lockstep_only = 0;
  int check_errors = 0;
  int checks_passed = 0;
  int checks_skipped = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  task automatic report(input string message);
    check_errors++;
    if (check_errors <= MAX_REPORTS) begin
      $display("ERROR at %0.1f ns (core cycle %0d, ring cycle %0d): specification: %s", $realtime, core_cycle,
               ring_cycle, message);
    end
  endtask

  // A check of a value from the specification. Runs outside the specified clocks keep only the lockstep compare.
  task automatic check(input bit passed, input string message);
    if (lockstep_only) begin
      checks_skipped++;
    end else if (passed) begin
      checks_passed++;
    end else begin
      report(message);
    end
  endtask

  task automatic bench_fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("POWER BENCH FAIL");
    $fatal(1, "run failed");
  endtask

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  //--------------------------------------------------------------------------------------------------------------
  // Lockstep compare of every output port in every cycle. A bit that release 1.2 drives to 0 or 1 must be equal
  // in release 2.0, so an X there is a difference too. The compare starts once the power-up reset has acted.
  //--------------------------------------------------------------------------------------------------------------

  localparam int CORE_OUTPUT_BITS = 1 + 32 + 1 + 72 + 8;
  localparam int RING_OUTPUT_BITS = 1 + 1 + 16;

  logic [CORE_OUTPUT_BITS-1:0] core_outputs;
  logic [CORE_OUTPUT_BITS-1:0] r12_core_outputs;
  logic [RING_OUTPUT_BITS-1:0] ring_outputs;
  logic [RING_OUTPUT_BITS-1:0] r12_ring_outputs;

  assign core_outputs = {m_axis_tvalid, m_axis_tdata, obs_out_valid, obs_out_data, scan_out};
  assign r12_core_outputs = {r12_m_axis_tvalid, r12_m_axis_tdata, r12_obs_out_valid, r12_obs_out_data, r12_scan_out};
  assign ring_outputs = {ring_out_valid, ring_out_sof, ring_out_data};
  assign r12_ring_outputs = {r12_ring_out_valid, r12_ring_out_sof, r12_ring_out_data};

  bit core_armed = 0;
  bit ring_armed = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int lockstep_errors = 0;
  longint lockstep_core_cycles = 0;
  longint lockstep_ring_cycles = 0;

  function automatic bit known_bits_differ(input logic [CORE_OUTPUT_BITS-1:0] got,
                                           input logic [CORE_OUTPUT_BITS-1:0] want, input int width);
    for (int index = 0; index < width; index++) begin
      if ((want[index] === 1'b0 || want[index] === 1'b1) && got[index] !== want[index]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges < 4) core_reset_edges++;
    if (core_reset_edges >= 4) core_armed <= 1;
    if (core_armed) begin
      lockstep_core_cycles++;
      if (known_bits_differ(core_outputs, r12_core_outputs, CORE_OUTPUT_BITS)) begin
        lockstep_errors++;
        if (lockstep_errors <= MAX_REPORTS) begin
          $display("ERROR at %0.1f ns (core cycle %0d): lockstep: core outputs differ", $realtime, core_cycle);
          $display("  release 2.0: m_axis %b %h, obs_out %b %h, scan_out %h", m_axis_tvalid, m_axis_tdata,
                   obs_out_valid, obs_out_data, scan_out);
          $display("  release 1.2: m_axis %b %h, obs_out %b %h, scan_out %h", r12_m_axis_tvalid, r12_m_axis_tdata,
                   r12_obs_out_valid, r12_obs_out_data, r12_scan_out);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_reset_edges < 4) ring_reset_edges++;
    if (ring_reset_edges >= 4) ring_armed <= 1;
    if (ring_armed) begin
      lockstep_ring_cycles++;
      if (known_bits_differ(CORE_OUTPUT_BITS'(ring_outputs), CORE_OUTPUT_BITS'(r12_ring_outputs), RING_OUTPUT_BITS))
      begin
        lockstep_errors++;
        if (lockstep_errors <= MAX_REPORTS) begin
          $display("ERROR at %0.1f ns (ring cycle %0d): lockstep: ring outputs differ", $realtime, ring_cycle);
          $display("  release 2.0: valid %b sof %b data %h", ring_out_valid, ring_out_sof, ring_out_data);
          $display("  release 1.2: valid %b sof %b data %h", r12_ring_out_valid, r12_ring_out_sof, r12_ring_out_data);
        end
      end
    end
  end

  // Power-intent monitor and gated groups of the release under test
  `include "power_hooks.svh"

  //--------------------------------------------------------------------------------------------------------------
  // Random sources
  //--------------------------------------------------------------------------------------------------------------

  logic [31:0] sample_state = 32'h2545_F491;
  logic [31:0] junk_state = 32'h9E37_79B9;
  logic [31:0] ring_junk_state = 32'h6A09_E667;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] next_sample_random();
    sample_state = xorshift(sample_state);
    return sample_state;
  endfunction

  function automatic logic [31:0] next_junk();
    junk_state = xorshift(junk_state);
    return junk_state;
  endfunction

  function automatic logic [31:0] next_ring_junk();
    ring_junk_state = xorshift(ring_junk_state);
    return ring_junk_state;
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Arithmetic of the block specification
  //--------------------------------------------------------------------------------------------------------------

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int component(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int magnitude(input logic [31:0] sample);
    int a;
    int b;
    int hi;
    int lo;
    int estimate;
    a = component(sample[15:0]);
    b = component(sample[31:16]);
    if (a < 0) a = -a;
    if (b < 0) b = -b;
    hi = (a > b) ? a : b;
    lo = (a > b) ? b : a;
    estimate = hi - (hi >> 3) + (lo >> 1);
    return (estimate > hi) ? estimate : hi;
  endfunction

  function automatic int histogram_bin(input logic [31:0] sample);
    int bin;
    bin = magnitude(sample) >> 7;
    return (bin > 255) ? 255 : bin;
  endfunction

  function automatic logic [31:0] sample_of(input int i, input int q);
    return {16'(q), 16'(i)};
  endfunction

  // Excess of a peak: e = x (1 - T/m) G through the reciprocal table
  function automatic void peak_excess(input logic [31:0] sample, input int threshold, input int gain, output int e_i,
                                      output int e_q);
    longint m;
    longint d;
    int lz;
    longint mn;
    longint dn;
    longint index;
    longint denominator;
    longint recip;
    longint r;
    longint s;
    m = magnitude(sample);
    d = m - threshold;
    lz = 16;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (m[bit_index]) lz = 16 - bit_index;
    end
    mn = (m << lz) & 64'h1FFFF;
    dn = d << lz;
    index = (mn >> 9) & 127;
    denominator = 65536 + 512 * index + 256;
    recip = ((64'd1 << 33) + denominator / 2) / denominator;
    r = (dn * recip) >>> 21;
    if (r > 4095) r = 4095;
    s = (r * gain) >>> 11;
    e_i = sat16((longint'(component(sample[15:0])) * s) >>> 12);
    e_q = sat16((longint'(component(sample[31:16])) * s) >>> 12);
  endfunction

  // Input power term of one sample
  function automatic longint power_term(input logic [31:0] sample);
    longint m;
    m = magnitude(sample);
    return (m * m) >> 20;
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Core side: samples, strobes and the observation bus
  //--------------------------------------------------------------------------------------------------------------

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_QUEUE,
    TRAFFIC_RANDOM
  } traffic_t;

  traffic_t traffic = TRAFFIC_QUEUE;
  int gap_level = 0;
  int random_amplitude = 5;
  logic [31:0] sample_queue [$];
  bit strobe_request = 0;
  bit strobe_counts = 0;

  // Model of the stream since the last core reset
  logic [31:0] inputs [$];
  int contribution_i [longint];
  int contribution_q [longint];
  longint power_fifo [$];
  longint power_window = 0;
  longint power_closed [$];

  function automatic int random_component();
    logic [31:0] first;
    logic [31:0] second;
    int sum;
    first = next_sample_random();
    second = next_sample_random();
    sum = int'($signed(first[12:0])) + int'($signed(first[28:16])) + int'($signed(second[12:0]))
        + int'($signed(second[28:16]));
    return sat16((longint'(sum) * random_amplitude) / 4);
  endfunction

  task automatic note_input(input logic [31:0] sample);
    inputs.push_back(sample);
    power_fifo.push_back(power_term(sample));
    if (power_fifo.size() > 3) begin
      power_window += power_fifo.pop_front();
      if (power_window > 64'hFFFF_FFFF) power_window = 64'hFFFF_FFFF;
    end
  endtask

  always @(negedge clk) begin
    logic [31:0] draw;
    logic [31:0] sample;
    bit valid;

    sf_strobe = strobe_request;
    if (strobe_request && strobe_counts) begin
      power_closed.push_back(power_window);
      power_window = 0;
    end
    strobe_request = 0;

    valid = 0;
    draw = next_junk();
    if (draw[7:0] >= gap_level[7:0] || gap_level == 0) begin
      if (traffic == TRAFFIC_QUEUE && sample_queue.size() > 0) begin
        valid = 1;
        sample = sample_queue.pop_front();
      end else if (traffic == TRAFFIC_RANDOM) begin
        valid = 1;
        sample = sample_of(random_component(), random_component());
      end
    end
    s_axis_tvalid = valid;
    s_axis_tdata = valid ? sample : next_junk();
    if (valid) note_input(sample);

    draw = next_junk();
    obs_in_valid = draw[0] | draw[1];
    obs_in_data = {draw[15:8], next_junk(), next_junk()};
  end

  //--------------------------------------------------------------------------------------------------------------
  // Output stream: the n-th output transfer since a core reset carries y[n], two cycles after an input transfer
  // that carries x[n+52]. Where the run can predict y, it is checked.
  //--------------------------------------------------------------------------------------------------------------

  bit expect_outputs = 0;
  bit clip_bound_on = 0;
  int clip_bound = 32767;
  longint output_index = 0;
  longint input_history [0:1] = '{-1, -1};
  longint window_nonzero = 0;
  longint closed_nonzero [$];
  bit strobe_last = 0;
  longint outputs_checked = 0;

  function automatic logic [31:0] expected_output(input longint index);
    longint y_i;
    longint y_q;
    y_i = component(inputs[index][15:0]);
    y_q = component(inputs[index][31:16]);
    if (contribution_i.exists(index)) y_i -= contribution_i[index];
    if (contribution_q.exists(index)) y_q -= contribution_q[index];
    return sample_of(sat16(y_i), sat16(y_q));
  endfunction

  always @(posedge clk) begin
    longint power;
    int output_i;
    int output_q;

    if (m_axis_tvalid === 1'b1) begin
      if (expect_outputs) begin
        if (output_index >= inputs.size()) begin
          check(0, $sformatf("output transfer %0d (%h) with only %0d inputs since the reset", output_index,
                             m_axis_tdata, inputs.size()));
        end else begin
          check(m_axis_tdata === expected_output(output_index),
                $sformatf("output sample %0d: expected %h, got %h", output_index, expected_output(output_index),
                          m_axis_tdata));
          check(input_history[1] == output_index + 52,
                $sformatf("output sample %0d leaves two cycles after input %0d, expected input %0d", output_index,
                          input_history[1], output_index + 52));
          outputs_checked++;
        end
      end
      if (clip_bound_on) begin
        output_i = component(m_axis_tdata[15:0]);
        output_q = component(m_axis_tdata[31:16]);
        power = longint'(output_i) * output_i + longint'(output_q) * output_q;
        check(power <= longint'(clip_bound) * clip_bound,
              $sformatf("output %h is over the clipping threshold %0d", m_axis_tdata, clip_bound));
      end
      output_index++;
      if (m_axis_tdata !== '0) window_nonzero++;
    end

    // A transfer in the cycle after an accepted strobe still counts in the old subframe
    if (strobe_last) begin
      closed_nonzero.push_back(window_nonzero);
      window_nonzero = 0;
    end
    strobe_last = sf_strobe === 1'b1 && strobe_counts;

    input_history[1] = input_history[0];
    input_history[0] = (s_axis_tvalid === 1'b1) ? longint'(inputs.size()) - 1 : -1;
  end

  //--------------------------------------------------------------------------------------------------------------
  // Ring side. Words wait in a queue and are driven one per ring cycle. A reply word is the word that leaves
  // ring_out twelve cycles after a driven word.
  //--------------------------------------------------------------------------------------------------------------

  logic [16:0] ring_queue [$];
  int ring_tags [$];
  int tag_at [longint];
  longint frame_sent [int];
  logic [15:0] reply_word [int];
  bit reply_sof [int];
  int frame_count = 0;
  bit ring_words_exact = 1;

  always @(negedge ring_clk) begin
    logic [16:0] entry;
    int tag;

    // Reply words first, from what was driven twelve cycles ago
    if (ring_armed && ring_words_exact && ring_rst_n === 1'b1 && tag_at.exists(ring_cycle - RING_LATENCY)) begin
      check(ring_out_valid === 1'b1, $sformatf("ring word driven at ring cycle %0d did not leave after %0d cycles",
                                             ring_cycle - RING_LATENCY, RING_LATENCY));
    end else if (ring_armed && ring_words_exact && ring_rst_n === 1'b1 && ring_cycle > RING_LATENCY) begin
      check(ring_out_valid === 1'b0, "ring_out_valid high with no word driven twelve cycles before");
    end
    if (ring_out_valid === 1'b1 && tag_at.exists(ring_cycle - RING_LATENCY)) begin
      tag = tag_at[ring_cycle - RING_LATENCY];
      reply_word[tag] = ring_out_data;
      reply_sof[tag] = ring_out_sof;
    end

    if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      tag = ring_tags.pop_front();
    end else begin
      entry = '0;
      tag = -1;
    end
    if (tag >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_sof = entry[16];
      ring_in_data = entry[15:0];
      tag_at[ring_cycle] = tag;
      if (tag % 4 == 0) frame_sent[tag / 4] = ring_cycle;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = next_ring_junk();
    end
  end

  function automatic logic [15:0] header(input logic [1:0] op, input int hops = 0, input bit done = 0,
                                         input int status = 0, input int reserved = 0);
    return {op, done, 2'(status), 5'(reserved), 6'(hops)};
  endfunction

  task automatic queue_idle(input int cycles);
    repeat (cycles) begin
      ring_queue.push_back('0);
      ring_tags.push_back(-1);
    end
  endtask

  task automatic queue_frame(input logic [15:0] head, input logic [15:0] address, input logic [31:0] data,
                             output int frame, input int gap_before_last = 0);
    frame = frame_count++;
    ring_queue.push_back({1'b1, head});
    ring_tags.push_back(frame * 4);
    ring_queue.push_back({1'b0, address});
    ring_tags.push_back(frame * 4 + 1);
    ring_queue.push_back({1'b0, data[31:16]});
    ring_tags.push_back(frame * 4 + 2);
    queue_idle(gap_before_last);
    ring_queue.push_back({1'b0, data[15:0]});
    ring_tags.push_back(frame * 4 + 3);
  endtask

  // Waits until the frame's words have had time to leave, and returns them
  task automatic await_frame(input int frame, output logic [15:0] words [4], output bit complete);
    wait (frame_sent.exists(frame));
    while (ring_cycle < frame_sent[frame] + RING_LATENCY + 24 && !reply_word.exists(frame * 4 + 3)) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    complete = 1;
    for (int word = 0; word < 4; word++) begin
      if (reply_word.exists(frame * 4 + word)) begin
        words[word] = reply_word[frame * 4 + word];
      end else begin
        words[word] = 'x;
        complete = 0;
      end
    end
  endtask

  // Outgoing frame of an executed frame: done, the status, the rest of the header and the address unchanged, a
  // write's data unchanged, a read's data the value or zero with any status but OK
  task automatic check_reply(input int frame, input logic [15:0] head, input logic [15:0] address,
                             input logic [31:0] data, input int expect_status, input string label,
                             output int status, output logic [31:0] read_data);
    logic [15:0] words [4];
    bit complete;
    await_frame(frame, words, complete);
    status = STATUS_ANY;
    read_data = 'x;
    check(complete, $sformatf("%s: no reply from the ring", label));
    if (!complete) return;
    status = int'(words[0][12:11]);
    read_data = {words[2], words[3]};
    check(reply_sof[frame * 4] === 1'b1 && reply_sof[frame * 4 + 1] === 1'b0 && reply_sof[frame * 4 + 3] === 1'b0,
          $sformatf("%s: reply sof flags wrong", label));
    check(words[0][13] === 1'b1 && words[0][15:14] === head[15:14] && words[0][10:0] === head[10:0],
          $sformatf("%s: reply header %h to header %h", label, words[0], head));
    check(words[1] === address, $sformatf("%s: reply address %h, sent %h", label, words[1], address));
    if (expect_status != STATUS_ANY) begin
      check(status == expect_status, $sformatf("%s: status %0d, expected %0d", label, status, expect_status));
    end
    if (head[15:14] == OP_WRITE) begin
      check(read_data === data, $sformatf("%s: write data %h came back as %h", label, data, read_data));
    end else if (head[15:14] == OP_READ && status != STATUS_OK) begin
      check(read_data === '0, $sformatf("%s: read data %h with status %0d", label, read_data, status));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value,
                           input int expect_status = STATUS_OK);
    int frame;
    int status;
    queue_frame(header(OP_READ), address, next_ring_junk(), frame);
    check_reply(frame, header(OP_READ), address, '0, expect_status, $sformatf("read %h", address), status, value);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value,
                            input int expect_status = STATUS_OK);
    int frame;
    int status;
    logic [31:0] unused;
    queue_frame(header(OP_WRITE), address, value, frame);
    check_reply(frame, header(OP_WRITE), address, value, expect_status, $sformatf("write %h", address), status,
                unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string label,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    ring_read(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, value, expected, mask));
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Pulse tables and log
  //--------------------------------------------------------------------------------------------------------------

  function automatic logic [15:0] tap_address(input int generator, input int bank, input int tap);
    return ADDR_PULSE + 16'(generator * 'h80 + bank * 'h40 + tap);
  endfunction

  // Tap k of a table: a triangle on I and a slope on Q, with junk in the bits that read as zero
  function automatic logic [31:0] tap_data(input int generator, input int bank, input int tap, input int seed);
    int distance;
    int p_i;
    int p_q;
    distance = (tap > 32) ? tap - 32 : 32 - tap;
    p_i = (1024 - 32 * distance) >> ((bank + seed) % 3);
    p_q = (tap - 32) * (3 + generator + 2 * seed);
    return {4'hA, 12'(p_q), 4'h5, 12'(p_i)};
  endfunction

  // Writes at the closest spacing the interface allows, then every reply
  task automatic write_taps(input int generator, input int bank, input int first, input int last, input int seed,
                            input int expect_status = STATUS_OK);
    int frames [$];
    int frame;
    int status;
    logic [31:0] unused;
    for (int tap = first; tap <= last; tap++) begin
      queue_frame(header(OP_WRITE), tap_address(generator, bank, tap), tap_data(generator, bank, tap, seed), frame);
      queue_idle(FRAME_SPACING - 4);
      frames.push_back(frame);
    end
    for (int tap = first; tap <= last; tap++) begin
      check_reply(frames[tap - first], header(OP_WRITE), tap_address(generator, bank, tap),
                  tap_data(generator, bank, tap, seed), expect_status,
                  $sformatf("write tap %0d of bank %0d of generator %0d", tap, bank, generator), status, unused);
    end
  endtask

  task automatic verify_taps(input int generator, input int bank, input int first, input int last, input int step,
                             input int seed);
    int frames [$];
    int frame;
    int status;
    logic [31:0] value;
    for (int tap = first; tap <= last; tap += step) begin
      queue_frame(header(OP_READ), tap_address(generator, bank, tap), '0, frame);
      queue_idle(FRAME_SPACING - 4);
      frames.push_back(frame);
    end
    for (int tap = first; tap <= last; tap += step) begin
      check_reply(frames.pop_front(), header(OP_READ), tap_address(generator, bank, tap), '0, STATUS_OK,
                  $sformatf("read tap %0d of bank %0d of generator %0d", tap, bank, generator), status, value);
      check(value === (tap_data(generator, bank, tap, seed) & TAP_BITS),
            $sformatf("tap %0d of bank %0d of generator %0d reads %h, expected %h", tap, bank, generator, value,
                      tap_data(generator, bank, tap, seed) & TAP_BITS));
    end
  endtask

  task automatic read_record(input int record, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    ring_read(ADDR_LOG + 16'(2 * record), low);
    ring_read(ADDR_LOG + 16'(2 * record + 1), high);
    value = {high, low};
  endtask

  function automatic logic [63:0] log_record(input int threshold, input int gain, input int measured, input bit hold,
                                             input bit aclr_over, input bit aclr_valid, input bit skipped,
                                             input int dropped, input longint clip_count, input int clip_code,
                                             input longint subframe);
    return {16'(threshold), 12'(gain), 8'(measured), hold, aclr_over, aclr_valid, skipped, 8'(dropped),
            8'((clip_count > 255) ? 255 : clip_count), 2'(clip_code), 6'(subframe)};
  endfunction

  // Input power jumped: the previous subframe's power was non-zero and the new one differs by more than its
  // quarter (JUMP_SHIFT 2)
  function automatic bit power_jumped(input longint previous, input longint current);
    return previous != 0 && (current > previous + (previous >> 2) || current < previous - (previous >> 2));
  endfunction

  task automatic expect_record(input int record, input logic [63:0] expected, input string label,
                               input logic [63:0] mask = '1);
    logic [63:0] value;
    read_record(record, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: log record %0d reads %h, expected %h (mask %h)", label, record, value, expected, mask));
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Steps of a run
  //--------------------------------------------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(10);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles(300);
  endtask

  task automatic wait_samples();
    wait (sample_queue.size() == 0);
    cycles(2);
  endtask

  task automatic wait_ring();
    wait (ring_queue.size() == 0);
    ring_cycles(RING_LATENCY + 2);
  endtask

  task automatic queue_samples(input logic [31:0] sample, input int count);
    repeat (count) sample_queue.push_back(sample);
  endtask

  // A sample of histogram bin b on the I axis, then the zeros that push it out of the pipeline
  task automatic queue_subframe(input int bin, input int count);
    queue_samples(sample_of(bin * 128 + 64, 0), count);
    queue_samples('0, 60);
  endtask

  task automatic strobe(input bit counts);
    @(negedge clk);
    strobe_counts = counts;
    strobe_request = 1;
    @(negedge clk);
  endtask

  // Core reset alone. The stream model restarts, so the run stops its samples first.
  task automatic core_reset(input int low_cycles);
    core_reset_assert();
    cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    input_history[0] = -1;
    input_history[1] = -1;
    inputs.delete();
    contribution_i.delete();
    contribution_q.delete();
    power_fifo.delete();
    power_window = 0;
    power_closed.delete();
    closed_nonzero.delete();
    output_index = 0;
    window_nonzero = 0;
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------------------------------------------

  // Generators whose pulse SRAM the run must see enabled
  logic [GENERATORS-1:0] pulse_used = '0;

  // Log records read between strobes, each with its own values: the loop off, so T and G stay at their reset
  // values and every record is skipped, a bin and a sample count per subframe, and the hold bit from P_IN
  task automatic run_log_read();
    int subframe_bins [5] = '{40, 100, 70, 70, 120};
    int counts [5] = '{120, 200, 150, 150, 100};
    logic [63:0] records [5];
    longint previous;

    expect_outputs = 1;
    power_up();
    for (int k = 0; k < 5; k++) begin
      queue_subframe(subframe_bins[k], counts[k]);
      if (k > 0) expect_record(k - 1, records[k - 1], "record read while the next subframe runs");
      wait_samples();
      cycles(20);
      strobe(1);
      cycles(320);

      check(power_closed.size() == k + 1, "input power model out of step with the strobes");
      check(power_closed[k] == longint'(counts[k]) * power_term(sample_of(subframe_bins[k] * 128 + 64, 0)),
            $sformatf("input power model of subframe %0d: %0d", k, power_closed[k]));
      expect_register(ADDR_P_IN, 32'(power_closed[k]), $sformatf("P_IN of subframe %0d", k));
      expect_register(ADDR_MEASURED, {16'(k), 8'd0, 8'(subframe_bins[k])}, $sformatf("MEASURED of subframe %0d", k));
      previous = (k == 0) ? 0 : power_closed[k - 1];
      records[k] = log_record(RESET_THRESHOLD, RESET_GAIN, subframe_bins[k], power_jumped(previous, power_closed[k]),
                              0, 0, 1, 0, 0, 0, k);
    end

    // Every record again, out of order, while samples run
    queue_subframe(20, 400);
    foreach (subframe_bins[k]) begin
      expect_record((k * 3) % 5, records[(k * 3) % 5], "record read out of order");
    end
    wait_samples();
    cycles(20);
    strobe(1);
    cycles(320);
  endtask

  // Meter switched on after the first strobe. The channel still alternates at that strobe, so the next store goes
  // to the upper channel, and the decision after it must not take the ACLR as valid while the lower channel has
  // never been measured. The store after the third strobe completes the pair.
  task automatic run_meter_late();
    logic [63:0] aclr_valid_bit = 64'h0000_0000_0200_0000;

    power_up();
    queue_subframe(60, 200);
    wait_samples();
    cycles(20);
    strobe(1);
    cycles(320);

    ring_write(ADDR_CTRL, CTRL_METER);
    for (int k = 1; k < 3; k++) begin
      queue_subframe(60, 300);
      wait_samples();
      cycles(20);
      strobe(1);
      cycles(320);
      expect_record(k, log_record(0, 0, 0, 0, 0, k == 2, 0, 0, 0, 0, 0),
                    $sformatf("ACLR valid flag after %0d strobes with the meter on", k), aclr_valid_bit);
    end
  endtask

  // Bank clear after a core reset: bank 1 holds counts of bin 200 at the reset, and the second strobe after it
  // sweeps bank 1, which must have been cleared. With the loop on, M = 30 steps T up, a stale M = 200 down.
  task automatic run_hist_clear();
    expect_outputs = 1;
    power_up();
    ring_write(ADDR_CTRL, CTRL_LOOP);
    strobe(1);
    cycles(320);
    expect_register(ADDR_STATUS, 0, "STATUS after the first strobe", 32'h30);
    queue_samples(sample_of(200 * 128 + 64, 0), 300);
    wait_samples();
    cycles(20);

    core_reset(10);
    expect_register(ADDR_STATUS, STATUS_CLEAR_BUSY, "STATUS in the clear pass", STATUS_CLEAR_BUSY);
    expect_register(ADDR_CTRL, 0, "CTRL after the core reset");
    strobe(0);
    cycles(250);
    expect_register(ADDR_STATUS, STATUS_STROBE_MISSED, "STATUS after a strobe in the clear pass",
                    STATUS_STROBE_MISSED | STATUS_CLEAR_BUSY);
    ring_write(ADDR_STATUS, STATUS_STROBE_MISSED);
    expect_register(ADDR_STATUS, 0, "STATUS after strobe_missed is cleared", STATUS_STROBE_MISSED);
    ring_write(ADDR_CTRL, CTRL_LOOP);

    for (int k = 0; k < 2; k++) begin
      queue_subframe(30, 200);
      wait_samples();
      cycles(20);
      strobe(1);
      cycles(320);
    end
    expect_register(ADDR_MEASURED, {16'd1, 8'd0, 8'd30}, "MEASURED at the second strobe after the reset");
    expect_register(ADDR_THRESHOLD, RESET_THRESHOLD + 256, "THRESHOLD after a step on M = 30");
    expect_register(ADDR_GAIN, RESET_GAIN, "GAIN after a step on M = 30");
    check(power_closed.size() == 2 && !power_jumped(power_closed[0], power_closed[1]), "subframes differ in power");
    expect_record(0, log_record(RESET_THRESHOLD, RESET_GAIN, 30, 0, 0, 0, 1, 0, 0, 0, 0),
                  "first record after the reset");
    expect_record(1, log_record(RESET_THRESHOLD + 256, RESET_GAIN, 30, 0, 0, 0, 0, 0, 0, 0, 1),
                  "second record after the reset");
  endtask

  // CLIP_COUNT after strobes with no frame in flight. Every sample is over CLIP_T and the zeros are not, so the
  // count is the number of non-zero outputs of the subframe.
  task automatic run_clip_count();
    int counts [4] = '{150, 400, 0, 40};
    logic [31:0] shapes [3] = '{32'h1388_4E20, 32'h2EE0_C568, 32'hDCD8_2328};
    longint expected;

    power_up();
    ring_write(ADDR_CLIP_T, 8000);
    ring_write(ADDR_CTRL, CTRL_CLIP);
    cycles(40);
    clip_bound = 8000;
    clip_bound_on = 1;

    for (int k = 0; k < 4; k++) begin
      gap_level = (k == 1) ? 64 : 0;
      for (int index = 0; index < counts[k]; index++) sample_queue.push_back(shapes[index % 3]);
      queue_samples('0, 60);
      wait_samples();
      wait_ring();
      cycles(20);
      strobe(1);
      cycles(30);
      check(closed_nonzero.size() == k + 1, "output windows out of step with the strobes");
      expected = closed_nonzero[k];
      check(expected == counts[k], $sformatf("subframe %0d left %0d clipped outputs, %0d were sent", k, expected,
                                            counts[k]));
      expect_register(ADDR_CLIP_COUNT, 32'(expected), $sformatf("CLIP_COUNT of subframe %0d", k));
      if (k == 1) begin
        strobe(0);
        cycles(10);
        expect_register(ADDR_STATUS, STATUS_STROBE_MISSED, "STATUS after a strobe in the sweep", STATUS_STROBE_MISSED);
        ring_write(ADDR_STATUS, STATUS_STROBE_MISSED);
        expect_register(ADDR_STATUS, 0, "STATUS after strobe_missed is cleared", STATUS_STROBE_MISSED);
        expect_register(ADDR_CLIP_COUNT, 32'(expected), "CLIP_COUNT after an ignored strobe");
      end
      cycles(300);
      // M and the hold bit depend on the clipped magnitudes, which the mask leaves out
      expect_record(k, log_record(RESET_THRESHOLD, RESET_GAIN, 0, 0, 0, 0, 1, 0, expected, 0, k),
                    $sformatf("record of subframe %0d", k), 64'hFFFF_FFF0_07FF_FFFF);
    end
    gap_level = 0;
  endtask

  // Clipping at thresholds across the range of CLIP_T, the smallest ones included, so that every leading-zero
  // count of C reaches the mantissa and the final shift. Samples of every size and sign quadrant are sent at each
  // threshold, and CLIP_T changes only with no sample in flight.
  task automatic run_clip_small();
    int thresholds [14] = '{1, 2, 3, 5, 9, 15, 17, 31, 60, 100, 300, 1000, 4000, 20000};
    logic [15:0] component_i;
    logic [15:0] component_q;

    power_up();
    ring_write(ADDR_CTRL, CTRL_CLIP);
    foreach (thresholds[k]) begin
      ring_write(ADDR_CLIP_T, thresholds[k]);
      cycles(40);
      clip_bound = thresholds[k];
      clip_bound_on = 1;
      for (int index = 0; index < 48; index++) begin
        component_i = 16'(((index * 2749) ^ (index << 9)) >> (index % 13));
        component_q = 16'(((index * 7919) ^ (k << 11)) >> ((index + k) % 15));
        if (index % 4 >= 2) component_i = -component_i;
        if (index % 2 == 1) component_q = -component_q;
        sample_queue.push_back({component_q, component_i});
      end
      queue_samples('0, 60);
      wait_samples();
      cycles(20);
      clip_bound_on = 0;
    end
    strobe(1);
    cycles(300);
  endtask

  // Frames after long idle gaps on the ring, and the frames that must not execute
  task automatic run_ring_gap();
    int frame;
    int status;
    logic [31:0] value;
    logic [15:0] head;

    expect_outputs = 1;
    power_up();
    random_amplitude = 2;
    gap_level = 40;
    traffic = TRAFFIC_RANDOM;

    ring_cycles(300);
    expect_register(ADDR_ID, RELEASE_ID, "ID in the first frame after 300 idle ring cycles");
    ring_cycles(200);
    ring_write(ADDR_T_STEP_MAX, 32'h0123);
    ring_cycles(150);
    expect_register(ADDR_T_STEP_MAX, 32'h0123, "T_STEP_MAX after an idle gap");

    // A frame for a later node leaves with its hop count decremented
    ring_cycles(100);
    head = header(OP_WRITE, 5, 0, 0, 5'h15);
    queue_frame(head, ADDR_T_STEP_MAX, 32'h0456, frame);
    await_frame_words(frame, {head[15:6], 6'd4}, ADDR_T_STEP_MAX, 32'h0456, "frame for a later node");

    // Frames for other nodes back to back, then a done frame, which passes unchanged
    for (int hops = 1; hops <= 3; hops++) queue_frame(header(OP_READ, hops), ADDR_ID, 32'h1111 * hops, frame);
    head = header(OP_WRITE, 0, 1, STATUS_REFUSED);
    queue_frame(head, ADDR_T_STEP_MAX, 32'h0789, frame);
    await_frame_words(frame, head, ADDR_T_STEP_MAX, 32'h0789, "done frame");
    for (int hops = 1; hops <= 3; hops++) begin
      await_frame_words(frame - 4 + hops, header(OP_READ, hops - 1), ADDR_ID, 32'h1111 * hops,
                        "frame for another node");
    end
    ring_cycles(20);
    expect_register(ADDR_T_STEP_MAX, 32'h0123, "T_STEP_MAX after frames for other nodes");

    // Frames that leave with BAD and execute nothing
    ring_cycles(60);
    queue_frame(header(OP_WRITE), ADDR_T_STEP_MAX, 32'h0ABC, frame, 1);
    check_reply(frame, header(OP_WRITE), ADDR_T_STEP_MAX, 32'h0ABC, STATUS_BAD, "frame with a gap", status, value);
    ring_cycles(20);
    queue_frame(16'h0000, ADDR_T_STEP_MAX, 32'h0DEF, frame);
    check_reply(frame, 16'h0000, ADDR_T_STEP_MAX, 32'h0DEF, STATUS_BAD, "op 00", status, value);
    ring_cycles(20);
    queue_frame(16'hC000, ADDR_T_STEP_MAX, 32'h0DEF, frame);
    check_reply(frame, 16'hC000, ADDR_T_STEP_MAX, 32'h0DEF, STATUS_BAD, "op 11", status, value);
    ring_read(16'h0100, value, STATUS_BAD);
    ring_read(16'h1100, value, STATUS_BAD);
    ring_read(16'h2080, value, STATUS_BAD);
    ring_write(ADDR_PEAKS, 32'h5, STATUS_BAD);
    ring_write(ADDR_ID, 32'h5, STATUS_BAD);
    expect_register(ADDR_T_STEP_MAX, 32'h0123, "T_STEP_MAX after BAD frames");
    expect_register(ADDR_PEAKS, 0, "PEAKS after a BAD write");

    strobe(1);
    ring_cycles(250);
    expect_register(ADDR_ID, RELEASE_ID, "ID after 250 idle ring cycles");
    traffic = TRAFFIC_QUEUE;
  endtask

  // Words of a frame that this node does not execute
  task automatic await_frame_words(input int frame, input logic [15:0] head, input logic [15:0] address,
                                   input logic [31:0] data, input string label);
    logic [15:0] words [4];
    bit complete;
    await_frame(frame, words, complete);
    check(complete && words[0] === head && words[1] === address && words[2] === data[31:16]
          && words[3] === data[15:0],
          $sformatf("%s: left as %h %h %h %h, expected %h %h %h %h", label, words[0], words[1], words[2], words[3],
                    head, address, data[31:16], data[15:0]));
  endtask

  // Writes in flight across a core reset alone: refused, and never executed once the core runs again. Pulse
  // tables survive the reset, so a late execution of the tap write would show.
  task automatic run_reset_write();
    int frame;
    int status;
    int outcomes [4];
    int statuses [$];
    logic [31:0] value;
    logic [15:0] tap;

    expect_outputs = 1;
    pulse_used = '1;
    power_up();
    tap = tap_address(0, 1, 5);
    ring_write(tap, 32'h0123_0456);
    expect_register(tap, 32'h0123_0456, "tap before the reset");
    ring_write(ADDR_THRESHOLD, 32'h5000);
    expect_register(ADDR_THRESHOLD, 32'h5000, "THRESHOLD before the reset");
    queue_subframe(50, 100);
    wait_samples();
    strobe(1);
    cycles(320);

    // The reset falls while the header enters the node, ahead of the request reaching the core
    queue_frame(header(OP_WRITE), tap, 32'h0789_0ABC, frame);
    wait (frame_sent.exists(frame));
    core_reset(60);
    check_reply(frame, header(OP_WRITE), tap, 32'h0789_0ABC, STATUS_REFUSED, "tap write in flight across the reset",
                status, value);
    cycles(300);
    expect_register(ADDR_ID, RELEASE_ID, "first frame after the reset");
    expect_register(tap, 32'h0123_0456, "tap after a refused write");

    queue_frame(header(OP_WRITE), ADDR_THRESHOLD, 32'h6000, frame);
    wait (frame_sent.exists(frame));
    core_reset(60);
    check_reply(frame, header(OP_WRITE), ADDR_THRESHOLD, 32'h6000, STATUS_REFUSED,
                "THRESHOLD write in flight across the reset", status, value);
    cycles(300);
    expect_register(ADDR_THRESHOLD, RESET_THRESHOLD, "THRESHOLD after a refused write");

    // A whole frame inside a reset
    core_reset_assert();
    ring_read(ADDR_ID, value, STATUS_REFUSED);
    ring_write(tap, 32'h0DEF_0123, STATUS_REFUSED);
    rst_n = 1'b1;
    cycles(300);

    queue_subframe(60, 150);
    wait_samples();
    cycles(20);
    strobe(1);
    cycles(1500);
    expect_register(tap, 32'h0123_0456, "tap long after the refused writes");
    expect_register(ADDR_THRESHOLD, RESET_THRESHOLD, "THRESHOLD long after the refused write");

    // A reset in each core cycle across the execution of a tap write. An OK means the tap changed, REFUSED that
    // it did not, and the bridge must answer the next frame either way.
    write_taps(1, 0, 0, 23, 3);
    outcomes = '{0, 0, 0, 0};
    for (int offset = 0; offset < 24; offset++) begin
      queue_frame(header(OP_WRITE), tap_address(1, 0, offset), 32'h0ABC_0DEF + 32'(offset), frame);
      wait (frame_sent.exists(frame));
      cycles(14 + offset);
      core_reset(6);
      check_reply(frame, header(OP_WRITE), tap_address(1, 0, offset), 32'h0ABC_0DEF + 32'(offset), STATUS_ANY,
                  "tap write across a reset", status, value);
      check(status == STATUS_OK || status == STATUS_REFUSED, $sformatf("tap write across a reset: status %0d",
                                                                      status));
      if (status >= 0) outcomes[status]++;
      statuses.push_back(status);
      expect_register(ADDR_ID, RELEASE_ID, "frame after a reset across a tap write");
    end
    for (int offset = 0; offset < 24; offset++) begin
      status = statuses.pop_front();
      expect_register(tap_address(1, 0, offset), (status == STATUS_OK) ? 32'h0ABC_0DEF + 32'(offset)
                      : tap_data(1, 0, offset, 3), $sformatf("tap after a write with status %0d across a reset",
                      status), TAP_BITS);
    end
    check(outcomes[STATUS_OK] > 0 && outcomes[STATUS_REFUSED] > 0,
          $sformatf("resets across tap writes gave %0d OK and %0d REFUSED, both expected", outcomes[STATUS_OK],
                    outcomes[STATUS_REFUSED]));
    $display("run %s: resets across tap writes: %0d OK, %0d REFUSED", test_name, outcomes[STATUS_OK],
             outcomes[STATUS_REFUSED]);
  endtask

  // Pulse loads into an idle generator's inactive bank, then into the inactive bank while pulses play from the
  // other, and writes to the bank in use, which are refused while a generator holds it
  task automatic run_pulse_load();
    int frame;
    int status;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;

    pulse_used = '1;
    power_up();
    for (int g = 0; g < 2; g++) write_taps(g, 1, 0, 63, 0);
    for (int g = 0; g < 2; g++) verify_taps(g, 1, 0, 63, 9, 0);
    ring_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    expect_register(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, "CTRL with a commit pending");
    expect_register(ADDR_STATUS, STATUS_COMMIT_PENDING, "STATUS with a commit pending", 32'h7);
    strobe(1);
    cycles(320);
    expect_register(ADDR_STATUS, STATUS_BANK_SEL | STATUS_PULSES_VALID, "STATUS after the commit", 32'h7);

    random_amplitude = 5;
    gap_level = 20;
    traffic = TRAFFIC_RANDOM;
    for (int g = 0; g < 2; g++) write_taps(g, 0, 0, 63, 1);
    for (int g = 0; g < 2; g++) verify_taps(g, 0, 1, 63, 7, 1);
    for (int g = 0; g < 2; g++) verify_taps(g, 1, 2, 63, 11, 0);

    // The bank in use: the reply says whether the write landed
    for (int write = 0; write < 8; write++) begin
      address = tap_address(write % 2, 1, 30 + write);
      old_value = tap_data(write % 2, 1, 30 + write, 0) & TAP_BITS;
      new_value = 32'h0700_0300 + write;
      queue_frame(header(OP_WRITE), address, new_value, frame);
      check_reply(frame, header(OP_WRITE), address, new_value, STATUS_ANY, "write to the bank in use", status,
                  value);
      check(status == STATUS_OK || status == STATUS_REFUSED, $sformatf("write to the bank in use: status %0d", status));
      expect_register(address, (status == STATUS_OK) ? new_value : old_value, "tap after a write to the bank in use");
    end

    ring_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    strobe(1);
    cycles(320);
    expect_register(ADDR_STATUS, STATUS_PULSES_VALID, "STATUS after the second commit", 32'h7);
    cycles(800);
    ring_read(ADDR_PEAKS, value);
    check(value > 0, "no peak counted under traffic");
    traffic = TRAFFIC_QUEUE;
    gap_level = 0;
  endtask

  // Tables of both generators in bank 1, committed, with detection, the loop and the meter on
  task automatic start_cancellation(input logic [31:0] control);
    for (int g = 0; g < 2; g++) write_taps(g, 1, 0, 63, 0);
    ring_write(ADDR_CTRL, control | CTRL_COMMIT);
    strobe(1);
    cycles(320);
  endtask

  // Log reads between strobes under traffic, checked against the registers that the same decision wrote
  task automatic run_log_traffic();
    logic [63:0] records [8];
    logic [31:0] measured;
    logic [31:0] threshold;
    logic [31:0] gain;
    logic [63:0] value;

    pulse_used = '1;
    power_up();
    start_cancellation(CTRL_ENABLE | CTRL_LOOP | CTRL_METER);
    read_record(0, records[0]);
    check(records[0][24] === 1'b1 && records[0][5:0] === 6'd0, $sformatf("first record %h not skipped", records[0]));
    random_amplitude = 5;
    traffic = TRAFFIC_RANDOM;
    for (int k = 1; k < 7; k++) begin
      cycles(200);
      read_record(k - 1, value);
      check(value === records[k - 1], $sformatf("record %0d reads %h, earlier %h", k - 1, value, records[k - 1]));
      if (k > 2) begin
        read_record(k - 3, value);
        check(value === records[k - 3], $sformatf("record %0d reads %h, earlier %h", k - 3, value, records[k - 3]));
      end
      strobe(1);

      // Reads of an older record around the log write, 282 cycles after the strobe
      cycles(200 + 8 * k);
      read_record(k - 1, value);
      check(value === records[k - 1], $sformatf("record %0d read near a log write: %h, earlier %h", k - 1, value,
                                               records[k - 1]));
      cycles(60);
      ring_read(ADDR_THRESHOLD, threshold);
      ring_read(ADDR_GAIN, gain);
      ring_read(ADDR_MEASURED, measured);
      read_record(k, records[k]);
      check(records[k][63:48] === threshold[15:0] && records[k][47:36] === gain[11:0],
            $sformatf("record %0d has T %0d, G %0d, the registers %0d, %0d", k, records[k][63:48], records[k][47:36],
                      threshold, gain));
      check(records[k][35:28] === measured[7:0] && measured[31:16] === 16'(k),
            $sformatf("record %0d has M %0d, MEASURED reads %h", k, records[k][35:28], measured));
      check(records[k][5:0] === 6'(k) && records[k][24] === 1'b0 && records[k][25] === 1'b1
            && records[k][15:6] === '0,
            $sformatf("record %0d flags %h", k, records[k]));
    end
    traffic = TRAFFIC_QUEUE;
  endtask

  // Workload-like traffic: a sample in every cycle, pulses, the loop and the meter on, the clipper off
  task automatic run_workload();
    logic [31:0] value;

    pulse_used = '1;
    power_up();
    start_cancellation(CTRL_ENABLE | CTRL_LOOP | CTRL_METER);
    random_amplitude = 5;
    traffic = TRAFFIC_RANDOM;
    for (int k = 0; k < 5; k++) begin
      cycles(400);
      ring_read(ADDR_P_LOWER, value);
      ring_read(ADDR_PEAKS_DROPPED, value);
      strobe(1);
      cycles(330);
    end
    expect_register(ADDR_ID, RELEASE_ID, "ID under traffic");
    traffic = TRAFFIC_QUEUE;
  endtask

  // Test mode with scan_en low: the resets bypass their synchronizers. The run also launches a write while the
  // core is held in reset, which the bridge executes once the reset is released.
  task automatic run_test_mode();
    logic [31:0] value;
    int frame;
    int status;

    pulse_used = '1;
    test_mode = 1'b1;
    power_up();
    expect_register(ADDR_ID, RELEASE_ID, "ID in test mode");
    ring_write(ADDR_CCDF_PROB, 32'h0011);
    expect_register(ADDR_CCDF_PROB, 32'h0011, "CCDF_PROB in test mode");
    start_cancellation(CTRL_ENABLE | CTRL_LOOP | CTRL_METER);
    random_amplitude = 5;
    gap_level = 30;
    traffic = TRAFFIC_RANDOM;
    for (int k = 0; k < 2; k++) begin
      cycles(300);
      ring_read(ADDR_P_IN, value);
      strobe(1);
      cycles(330);
    end

    // Core reset alone under traffic, then a ring reset alone
    @(negedge clk);
    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    cycles(300);
    ring_write(ADDR_CTRL, CTRL_ENABLE | CTRL_LOOP | CTRL_METER | CTRL_COMMIT);
    strobe(1);
    cycles(330);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_cycles(4);

    // A write launched while the core is held in reset
    traffic = TRAFFIC_QUEUE;
    cycles(60);
    @(negedge clk);
    rst_n = 1'b0;
    queue_frame(header(OP_WRITE), ADDR_CCDF_PROB, 32'h00AA, frame);
    queue_frame(header(OP_WRITE, 2), ADDR_T_MIN, 32'h7777, frame);
    ring_cycles(60);
    rst_n = 1'b1;
    ring_cycles(40);
    ring_read(ADDR_CCDF_PROB, value, STATUS_ANY);
    ring_read(ADDR_T_MIN, value, STATUS_ANY);
    cycles(300);
    expect_register(ADDR_ID, RELEASE_ID, "ID after the resets in test mode");

    // Ring resets alone across the execution of a tap write. In test mode the ring side of the bridge follows
    // ring_rst_n at once, so its payload clears while the core may still be using the request. The words in
    // flight are lost, and the taps are then read for the lockstep compare.
    write_taps(1, 0, 0, 31, 4);
    ring_words_exact = 0;
    for (int offset = 0; offset < 24; offset++) begin
      queue_frame(header(OP_WRITE), tap_address(1, 0, 8 + offset), 32'h0123_0000 + 32'(offset), frame);
      wait (frame_sent.exists(frame));
      #(170.0 + 2.5 * offset);
      ring_rst_n = 1'b0;
      ring_cycles(5);
      ring_rst_n = 1'b1;
      ring_cycles(16);
    end
    ring_words_exact = 1;
    for (int tap = 0; tap < 32; tap++) ring_read(tap_address(1, 0, tap), value, STATUS_ANY);
    expect_register(ADDR_ID, RELEASE_ID, "ID after the ring resets in test mode");
  endtask

  // Ring resets alone across writes, with test_mode low. The bridge between the clocks is reset only when both
  // domains are, so a write that the bridge has taken must still land while the ring node is cleared. The reply
  // is lost with the node. The reset moves across the frame's entry, its decision and its execution.
  task automatic run_ring_reset();
    logic [15:0] addresses [8] = '{ADDR_T_MIN, ADDR_T_MAX, ADDR_G_MIN, ADDR_G_MAX, ADDR_T_STEP_MAX, ADDR_G_STEP,
                                   ADDR_CCDF_PROB, ADDR_NCO_FREQ};
    logic [31:0] widths [8] = '{32'hFFFF, 32'hFFFF, 32'hFFF, 32'hFFF, 32'hFFFF, 32'hFFF, 32'hFFFF, 32'hFFFF};
    logic [15:0] targets [$];
    logic [31:0] old_values [$];
    logic [31:0] new_values [$];
    logic [31:0] masks [$];
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] clip_value;
    int landed;
    int frame;

    pulse_used = 2'b10;
    power_up();
    random_amplitude = 3;
    gap_level = 40;
    traffic = TRAFFIC_RANDOM;
    write_taps(1, 0, 0, 23, 6);
    strobe(1);
    cycles(320);
    for (int k = 0; k < 8; k++) begin
      ring_read(addresses[k], value);
      old_values.push_back(value);
    end
    for (int k = 0; k < 24; k++) old_values.push_back(tap_data(1, 0, k, 6) & TAP_BITS);

    // Registers first, then taps, each write followed by a ring reset at a later point
    for (int k = 0; k < 8; k++) begin
      targets.push_back(addresses[k]);
      new_values.push_back(32'h0000_3C00 + 32'(k * 211));
      masks.push_back(widths[k]);
    end
    for (int k = 0; k < 24; k++) begin
      targets.push_back(tap_address(1, 0, k));
      new_values.push_back(32'h0345_0678 + 32'(k * 32'h0001_0003));
      masks.push_back(TAP_BITS);
    end

    ring_words_exact = 0;
    foreach (targets[k]) begin
      queue_frame(header(OP_WRITE), targets[k], new_values[k], frame);
      wait (frame_sent.exists(frame));
      #(10.0 * k);
      ring_rst_n = 1'b0;
      ring_cycles(5);
      ring_rst_n = 1'b1;
      ring_cycles(16);
    end
    ring_words_exact = 1;
    expect_register(ADDR_ID, RELEASE_ID, "ID after the ring resets");

    // Each write either landed or was dropped with the frame
    landed = 0;
    foreach (targets[k]) begin
      ring_read(targets[k], value);
      check((value & masks[k]) === (old_values[k] & masks[k]) || (value & masks[k]) === (new_values[k] & masks[k]),
            $sformatf("%h reads %h after a write of %h across a ring reset, held %h", targets[k], value,
                      new_values[k], old_values[k]));
      if ((value & masks[k]) === (new_values[k] & masks[k])) landed++;
    end
    check(landed > 0 && landed < targets.size(),
          $sformatf("%0d of %0d writes across a ring reset landed, expected some but not all", landed,
                    targets.size()));
    if (!lockstep_only) begin
      $display("run %s: writes across a ring reset: %0d of %0d landed", test_name, landed, targets.size());
    end

    // CLIP_T written across a ring reset with the clipper on, so that a write lost by the bridge shows at
    // m_axis too. With a core clock slower than specified, the ring reset can reach the bridge's core half
    // before the core takes the request, and the replies come too late for their frames, so only m_axis tells.
    ring_write(ADDR_CTRL, CTRL_CLIP);
    ring_read(ADDR_CLIP_T, clip_value);
    random_amplitude = 6;
    gap_level = 0;
    ring_words_exact = 0;
    for (int k = 0; k < 16; k++) begin
      value = 32'(2000 + 700 * k);
      queue_frame(header(OP_WRITE), ADDR_CLIP_T, value, frame);
      wait (frame_sent.exists(frame));
      #(10.0 * k + 60.0);
      ring_rst_n = 1'b0;
      ring_cycles(5);
      ring_rst_n = 1'b1;
      ring_cycles(16);
      ring_words_exact = 1;
      ring_read(ADDR_CLIP_T, readback);
      ring_words_exact = 0;
      check(readback === value || readback === clip_value,
            $sformatf("CLIP_T reads %0d after a write of %0d across a ring reset, held %0d", readback, value,
                      clip_value));
      clip_value = readback;
    end
    ring_words_exact = 1;
    traffic = TRAFFIC_QUEUE;
    gap_level = 0;
  endtask

  // The bridge carries each request's address and data: frames for this node at the closest spacing with other
  // nodes' frames between them, reads after writes to other addresses, and taps of both generators
  task automatic run_bridge_address();
    logic [15:0] addresses [10] = '{ADDR_T_MIN, ADDR_T_MAX, ADDR_G_MIN, ADDR_G_MAX, ADDR_T_STEP_MAX, ADDR_G_STEP,
                                    ADDR_CCDF_PROB, ADDR_NCO_FREQ, ADDR_CLIP_LIMIT, ADDR_CLIP_STEP};
    logic [31:0] widths [10] = '{32'hFFFF, 32'hFFFF, 32'hFFF, 32'hFFF, 32'hFFFF, 32'hFFF, 32'hFFFF, 32'hFFFF,
                                 32'hFFFF, 32'hFFFF};
    logic [31:0] written [10];
    logic [31:0] read_expect [$];
    int frames [$];
    int frame;
    int status;
    int index;
    logic [31:0] value;
    logic [31:0] data;

    expect_outputs = 1;
    pulse_used = '1;
    power_up();
    gap_level = 60;
    random_amplitude = 3;
    traffic = TRAFFIC_RANDOM;

    // Writes back to back, each followed by another node's frame carrying other words
    for (int k = 0; k < 10; k++) begin
      written[k] = (32'hA5C3_0000 | 32'(k * 4111 + 17)) & widths[k];
      queue_frame(header(OP_WRITE), addresses[k], 32'hA5C3_0000 | 32'(k * 4111 + 17), frame);
      frames.push_back(frame);
      queue_frame(header(OP_WRITE, 1 + k % 3), addresses[(k + 5) % 10], ~32'(k), frame);
      queue_idle(FRAME_SPACING - 8);
    end
    for (int k = 0; k < 10; k++) begin
      check_reply(frames.pop_front(), header(OP_WRITE), addresses[k], 32'hA5C3_0000 | 32'(k * 4111 + 17), STATUS_OK,
                  $sformatf("write %h back to back", addresses[k]), status, value);
    end

    // Reads back to back in another order
    for (int k = 0; k < 10; k++) begin
      queue_frame(header(OP_READ), addresses[(k * 7) % 10], 32'hFFFF_FFFF, frame);
      frames.push_back(frame);
      queue_idle(FRAME_SPACING - 4);
    end
    for (int k = 0; k < 10; k++) begin
      check_reply(frames.pop_front(), header(OP_READ), addresses[(k * 7) % 10], '0, STATUS_OK,
                  $sformatf("read %h back to back", addresses[(k * 7) % 10]), status, value);
      check(value === written[(k * 7) % 10], $sformatf("register %h reads %h, written %h", addresses[(k * 7) % 10],
                                                      value, written[(k * 7) % 10]));
    end

    // Alternating writes and reads of different addresses, each read of a register written two frames before
    for (int k = 0; k < 10; k++) begin
      index = (k + 3) % 10;
      data = 32'h0000_5A00 + 32'(k * 97);
      queue_frame(header(OP_WRITE), addresses[index], data, frame);
      frames.push_back(frame);
      written[index] = data & widths[index];
      queue_idle(FRAME_SPACING - 4);
      queue_frame(header(OP_READ), addresses[(index + 9) % 10], '0, frame);
      frames.push_back(frame);
      read_expect.push_back(written[(index + 9) % 10]);
      queue_idle(FRAME_SPACING - 4);
    end
    for (int k = 0; k < 10; k++) begin
      index = (k + 3) % 10;
      check_reply(frames.pop_front(), header(OP_WRITE), addresses[index], 32'h0000_5A00 + 32'(k * 97), STATUS_OK,
                  "alternating write", status, value);
      check_reply(frames.pop_front(), header(OP_READ), addresses[(index + 9) % 10], '0, STATUS_OK,
                  "alternating read", status, value);
      data = read_expect.pop_front();
      check(value === data, $sformatf("register %h reads %h, expected %h", addresses[(index + 9) % 10], value, data));
    end

    // Taps of both generators, alternating, then read in reverse
    for (int k = 0; k < 8; k++) write_taps(k % 2, k % 2, 8 * k, 8 * k + 3, 2);
    for (int k = 7; k >= 0; k--) verify_taps(k % 2, k % 2, 8 * k, 8 * k + 3, 1, 2);

    strobe(1);
    cycles(320);
    expect_register(ADDR_T_MIN, written[0], "T_MIN at the end");
    traffic = TRAFFIC_QUEUE;
    gap_level = 0;
  endtask

  // Outputs at the saturation bounds and one off: passed through with detection off, then made by one peak
  // whose pulse taps push chosen samples onto the bounds, just over them and just under them
  task automatic run_saturation();
    localparam int PEAK_AT = 40;
    localparam int BURST = 100;
    logic [31:0] bounds [12] = '{32'h0000_7FFF, 32'h0000_8000, 32'h0000_7FFE, 32'h0000_8001, 32'h7FFF_0000,
                                 32'h8000_0000, 32'h7FFE_0000, 32'h8001_0000, 32'h8000_7FFF, 32'h7FFF_8000,
                                 32'h8000_8000, 32'h7FFF_7FFF};
    int tap_i [64];
    int tap_q [64];
    int target [64];
    bit on_q [64];
    logic [31:0] burst [BURST];
    logic [31:0] peak_sample;
    logic [31:0] value;
    int e_i;
    int e_q;
    int c_i;
    int c_q;
    int n;
    longint base;
    int frames [$];
    int frame;
    int status;

    expect_outputs = 1;
    pulse_used = 2'b01;
    power_up();

    // Bounds passed through
    foreach (bounds[k]) sample_queue.push_back(bounds[k]);
    queue_samples('0, 60);
    wait_samples();

    // Taps: I at -1.0 or 2047/2048 on the first twelve, Q on the next, one deep clamp and one ordinary tap
    foreach (tap_i[k]) begin
      tap_i[k] = 0;
      tap_q[k] = 0;
      target[k] = 0;
      on_q[k] = 0;
    end
    for (int k = 10; k < 22; k++) begin
      on_q[k] = k >= 16;
      case ((k - 10) % 6)
        0: target[k] = -32768;
        1: target[k] = -32769;
        2: target[k] = -32767;
        3: target[k] = 32767;
        4: target[k] = 32768;
        default: target[k] = 32766;
      endcase
      if (on_q[k]) tap_q[k] = (target[k] < 0) ? -2048 : 2047;
      else tap_i[k] = (target[k] < 0) ? -2048 : 2047;
    end
    tap_i[22] = -2048;
    tap_i[40] = 1000;
    tap_q[40] = -700;

    for (int k = 0; k < 64; k++) begin
      queue_frame(header(OP_WRITE), tap_address(0, 1, k), {4'h0, 12'(tap_q[k]), 4'h0, 12'(tap_i[k])}, frame);
      queue_idle(FRAME_SPACING - 4);
      frames.push_back(frame);
    end
    for (int k = 0; k < 64; k++) begin
      check_reply(frames.pop_front(), header(OP_WRITE), tap_address(0, 1, k),
                  {4'h0, 12'(tap_q[k]), 4'h0, 12'(tap_i[k])}, STATUS_OK, "write of a saturation tap", status, value);
    end
    ring_write(ADDR_GAIN, 4095);
    ring_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    strobe(1);
    cycles(320);

    // One peak on the I axis at full scale, and the samples that its taps move
    peak_sample = sample_of(-32768, 0);
    peak_excess(peak_sample, RESET_THRESHOLD, 4095, e_i, e_q);
    foreach (burst[k]) burst[k] = sample_of(50, -30);
    burst[PEAK_AT] = peak_sample;
    for (int k = 0; k < 64; k++) begin
      c_i = int'((longint'(e_i) * tap_i[k] - longint'(e_q) * tap_q[k]) >>> 11);
      c_q = int'((longint'(e_i) * tap_q[k] + longint'(e_q) * tap_i[k]) >>> 11);
      n = PEAK_AT + k - 32;
      if (target[k] != 0) begin
        burst[n] = on_q[k] ? sample_of(0, target[k] + c_q) : sample_of(target[k] + c_i, 0);
      end
    end
    burst[PEAK_AT + 22 - 32] = sample_of(-16000, 0);
    burst[PEAK_AT + 40 - 32] = sample_of(300, -200);
    foreach (burst[k]) begin
      if (k != PEAK_AT && magnitude(burst[k]) >= RESET_THRESHOLD) bench_fail("a burst sample would be a peak");
    end

    base = inputs.size();
    for (int k = 0; k < 64; k++) begin
      contribution_i[base + PEAK_AT + k - 32] = int'((longint'(e_i) * tap_i[k] - longint'(e_q) * tap_q[k]) >>> 11);
      contribution_q[base + PEAK_AT + k - 32] = int'((longint'(e_i) * tap_q[k] + longint'(e_q) * tap_i[k]) >>> 11);
    end
    foreach (burst[k]) sample_queue.push_back(burst[k]);
    queue_samples('0, 80);
    wait_samples();
    cycles(20);
    for (int k = 10; k < 22; k++) begin
      value = expected_output(base + PEAK_AT + k - 32);
      check(component(on_q[k] ? value[31:16] : value[15:0]) == sat16(target[k]),
            $sformatf("tap %0d aims at %0d, the model gives %h", k, target[k], value));
    end
    expect_register(ADDR_PEAKS, 1, "PEAKS after the burst");
    expect_register(ADDR_PEAKS_DROPPED, 0, "PEAKS_DROPPED after the burst");
    strobe(1);
    cycles(320);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Run control and the verdict
  //--------------------------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test=NAME given");
    lockstep_only = $test$plusargs("lockstep_only");
    ring_words_exact = !lockstep_only;
    $display("run %s: core clock %0.2f ns%s", test_name, clk_period_ns,
             lockstep_only ? ", lockstep compare only" : "");
    case (test_name)
      "log_read": run_log_read();
      "hist_clear": run_hist_clear();
      "clip_count": run_clip_count();
      "clip_small": run_clip_small();
      "meter_late": run_meter_late();
      "ring_gap": run_ring_gap();
      "reset_write": run_reset_write();
      "pulse_load": run_pulse_load();
      "log_traffic": run_log_traffic();
      "workload": run_workload();
      "test_mode": run_test_mode();
      "ring_reset": run_ring_reset();
      "bridge_address": run_bridge_address();
      "saturation": run_saturation();
      default: bench_fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  initial begin
    wait (core_cycle > WATCHDOG_CYCLES);
    bench_fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, core_cycle));
  end

  task automatic finish_run();
    int unexercised;
    traffic = TRAFFIC_QUEUE;
    wait_samples();
    wait_ring();
    cycles(100);

    // The monitor must have seen every SRAM that the run uses, and at least one histogram read
    unexercised = 0;
    for (int index = 0; index < $size(u_power_intent.enabled); index++) begin
      if (u_power_intent.enabled[index] == 0 && (index >= GENERATORS ? index != GENERATORS + 1
                                                  && index != GENERATORS + 3 : pulse_used[index])) begin
        $display("ERROR: power intent: %s never enabled in this run", u_power_intent.pin_name[index]);
        unexercised++;
      end
    end
    if (u_power_intent.enabled[GENERATORS + 1] + u_power_intent.enabled[GENERATORS + 3] == 0) begin
      $display("ERROR: power intent: no histogram read in this run");
      unexercised++;
    end

    $display("run %s: %0d core and %0d ring cycles compared in lockstep, %0d differing", test_name,
             lockstep_core_cycles, lockstep_ring_cycles, lockstep_errors);
    $display("run %s: %0d checks against the specification passed, %0d failed, %0d skipped, %0d outputs predicted",
             test_name, checks_passed, check_errors, checks_skipped, outputs_checked);
    for (int index = 0; index < $size(u_power_intent.enabled); index++) begin
      $display("run %s: %s enabled in %0d cycles", test_name, u_power_intent.pin_name[index],
               u_power_intent.enabled[index]);
    end
    $display("run %s: power intent %0d violations, gated groups %0d of %0d opened, %0d violations", test_name,
             u_power_intent.violations, power_results::gate_rows_opened, power_results::gate_rows,
             power_results::gate_violations);
    $display("run %s: %0d core cycles", test_name, core_cycle);
    if (lockstep_errors == 0 && check_errors == 0 && u_power_intent.violations == 0
        && power_results::gate_violations == 0 && unexercised == 0) begin
      $display("POWER BENCH PASS");
      $finish(0);
    end else begin
      $display("POWER BENCH FAIL");
      $fatal(1, "run failed");
    end
  endtask

endmodule
