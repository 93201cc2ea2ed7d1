// Self-checking top-level testbench of the CFR block, replaying runs generated from the reference model
`timescale 1ns / 1ps

module cfr_tb;

  localparam int SAMPLE_DELAY = 54;
  localparam int RING_LATENCY = 12;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 2.9;

  localparam int CORE_DEPTH = 65536;
  localparam int OUTPUT_DEPTH = 65536;
  localparam int RING_DEPTH = 16384;
  localparam int MAX_ERRORS = 30;

  // Core stream operations
  localparam logic [3:0] CORE_HEADER = 4'h0;
  localparam logic [3:0] CORE_SAMPLE = 4'h1;
  localparam logic [3:0] CORE_IDLE = 4'h2;
  localparam logic [3:0] CORE_RESET = 4'h3;
  localparam logic [3:0] CORE_STROBE = 4'h4;
  localparam logic [3:0] CORE_GIVE = 4'h5;
  localparam logic [3:0] CORE_TAKE = 4'h6;
  localparam logic [3:0] CORE_END = 4'hF;

  // Ring stream operations
  localparam logic [3:0] RING_WORD = 4'h1;
  localparam logic [3:0] RING_IDLE = 4'h2;
  localparam logic [3:0] RING_RESET = 4'h3;
  localparam logic [3:0] RING_TAKE = 4'h4;
  localparam logic [3:0] RING_GIVE = 4'h5;
  localparam logic [3:0] RING_DRAIN = 4'h6;
  localparam logic [3:0] RING_END = 4'hF;

  // Clocks and ports
  real clk_period_ns;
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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run files
  string test_name;
  logic [63:0] core_program [0:CORE_DEPTH-1];
  logic [31:0] output_expect [0:OUTPUT_DEPTH-1];
  logic [63:0] ring_program [0:RING_DEPTH-1];
  logic [63:0] ring_expect [0:RING_DEPTH-1];

  // Shared state
  int error_count = 0;
  int core_token = 0;
  int ring_token = 0;
  bit started = 0;
  bit core_done = 0;
  bit ring_done = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 0;
  longint expected_outputs = 0;
  int expected_words = 0;
  logic [1:0] branch_state [0:63];

  // Errors after the first MAX_ERRORS are counted but not printed, so that the run still goes to its end.
  task automatic report_error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR at %0.1f ns (core cycle %0d, ring cycle %0d): %s", $realtime, core_cycle, ring_cycle,
             message);
    end
  endtask

  task automatic bench_fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "run failed");
  endtask

  // Random sources: the gap source is mirrored by the case generator, the other feeds the observation bus
  logic [31:0] gap_state = 32'h9E37_79B9;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic logic [31:0] next_gap();
    gap_state = xorshift(gap_state);
    return gap_state;
  endfunction

  // Clocks
  initial begin
    clk_period_ns = 7.5;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("no +period_ns given, clk runs at %0.3f ns", clk_period_ns);
    end
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Load the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=NAME given");
    end
    for (int index = 0; index < 64; index++) begin
      branch_state[index] = 2'd0;
    end
    core_program[0] = '0;
    ring_program[0] = '0;
    $readmemh({"tests/cases/", test_name, "/core.hex"}, core_program);
    $readmemh({"tests/cases/", test_name, "/output.hex"}, output_expect);
    $readmemh({"tests/cases/", test_name, "/ring.hex"}, ring_program);
    $readmemh({"tests/cases/", test_name, "/reply.hex"}, ring_expect);
    if (core_program[0][63:60] !== CORE_HEADER || core_program[0][59:32] == 0) begin
      bench_fail({"tests/cases/", test_name, "/core.hex has no header"});
    end
    if (ring_program[0][63:60] !== CORE_HEADER || ring_program[0][59:32] == 0) begin
      bench_fail({"tests/cases/", test_name, "/ring.hex has no header"});
    end
    expected_words = int'(ring_program[0][31:0]);
    watchdog_cycles = longint'(core_program[0][59:32]) * 1024;
    expected_outputs = longint'(core_program[0][31:0]);
    $display("run %s: %0d expected output samples, watchdog %0d cycles", test_name, expected_outputs,
             watchdog_cycles);
  end

  // Static inputs
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Power-up reset of both domains, then the streams start
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    sf_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = '0;
    obs_in_valid = 1'b0;
    obs_in_data = '0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    // The histogram clear pass takes 256 cycles after the reset, so we start well after it.
    repeat (300) @(negedge clk);
    started = 1'b1;
  end

  //--------------------------------------------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------------------------------------------

  // Reset history: reset_history[i] is the rst_n value driven i+1 cycles ago
  logic [7:0] reset_history = '0;
  bit core_checks_on = 0;

  // Stream state. The core and ring streams meet at numbered tokens: one side gives a token, the other waits
  // until it has been given, so that ring accesses fall in gaps of the sample stream whatever the clock ratio.
  int core_pc = 1;
  longint idle_left = 0;
  bit waiting_token = 0;
  int wait_token = 0;
  bit gap_drawn = 0;

  // Output checking state
  longint output_index = 0;
  longint epoch_outputs = 0;
  longint accepted_count = 0;
  longint accepted_before = 0;
  int delay_min = 1 << 30;
  int delay_max = -1;
  longint valid_streak = 0;
  longint steady_cycles = 0;
  longint steady_outputs = 0;

  // Observation bus history
  logic        obs_valid_history [0:1];
  logic [71:0] obs_data_history [0:1];

  task automatic check_core_outputs();
    bit sync_reset_n;
    int delay;

    // Synchronized reset in this cycle: rst_n as driven three cycles ago
    sync_reset_n = reset_history[2];

    if (core_checks_on) begin
      assert (!$isunknown({m_axis_tvalid, obs_out_valid}))
      else report_error("control output unknown on the core side");
    end

    if (!sync_reset_n) begin
      core_checks_on = 1;
      if (m_axis_tvalid !== 1'b0) begin
        report_error("m_axis_tvalid high while the core is in reset");
      end
      if (obs_out_valid !== 1'b0) begin
        report_error("obs_out_valid high while the core is in reset");
      end
      epoch_outputs = 0;
      accepted_count = 0;
      accepted_before = 0;
      return;
    end

    // Output stream
    if (m_axis_tvalid === 1'b1) begin
      delay = int'(accepted_before + 1 - epoch_outputs);
      if (delay < delay_min) delay_min = delay;
      if (delay > delay_max) delay_max = delay;
      if (delay != SAMPLE_DELAY) begin
        report_error($sformatf("output %0d of this reset period leaves with a delay of %0d samples, expected %0d",
                               epoch_outputs, delay, SAMPLE_DELAY));
      end
      if (output_index >= expected_outputs) begin
        report_error($sformatf("unexpected output sample %08h (only %0d expected)", m_axis_tdata,
                               expected_outputs));
      end else if (m_axis_tdata !== output_expect[output_index]) begin
        report_error($sformatf("output sample %0d: expected %08h, got %08h", output_index,
                               output_expect[output_index], m_axis_tdata));
      end
      output_index++;
      epoch_outputs++;
    end

    // Steady-state throughput: every input of the last 60 cycles was valid
    if (valid_streak >= 60) begin
      steady_cycles++;
      if (m_axis_tvalid === 1'b1) steady_outputs++;
    end

    // Observation bus, two register stages
    if (reset_history[4:2] == 3'b111 && core_checks_on) begin
      if (obs_out_valid !== obs_valid_history[1]) begin
        report_error($sformatf("obs_out_valid %b, expected %b", obs_out_valid, obs_valid_history[1]));
      end else if (obs_out_valid && obs_out_data !== obs_data_history[1]) begin
        report_error($sformatf("obs_out_data %h, expected %h", obs_out_data, obs_data_history[1]));
      end
    end
  endtask

  task automatic drive_core();
    logic [63:0] command;
    logic [3:0]  operation;
    logic [27:0] argument;
    logic [31:0] data;
    bit cycle_used;
    bit sample_driven;
    logic [31:0] draw;

    s_axis_tvalid = 1'b0;
    sf_strobe = 1'b0;
    sample_driven = 0;
    cycle_used = 0;

    while (!cycle_used) begin
      if (idle_left > 0) begin
        idle_left--;
        cycle_used = 1;
      end else if (waiting_token) begin
        if (ring_token >= wait_token) begin
          waiting_token = 0;
        end else begin
          cycle_used = 1;
        end
      end else if (core_done) begin
        cycle_used = 1;
      end else begin
        command = core_program[core_pc];
        operation = command[63:60];
        argument = command[59:32];
        data = command[31:0];
        case (operation)
          CORE_SAMPLE: begin
            // Valid gaps: idle cycles before the sample with probability argument[7:0] / 256 each
            if (!gap_drawn && argument[7:0] != 0) begin
              draw = next_gap();
              if (draw[7:0] < argument[7:0]) begin
                cycle_used = 1;
              end else begin
                gap_drawn = 1;
              end
            end else begin
              gap_drawn = 1;
            end
            if (gap_drawn) begin
              s_axis_tvalid = 1'b1;
              s_axis_tdata = data;
              sf_strobe = argument[8];
              sample_driven = 1;
              gap_drawn = 0;
              core_pc++;
              cycle_used = 1;
            end
          end
          CORE_IDLE: begin
            idle_left = longint'(argument);
            core_pc++;
          end
          CORE_RESET: begin
            rst_n = argument[0];
            core_pc++;
          end
          CORE_STROBE: begin
            sf_strobe = 1'b1;
            core_pc++;
            cycle_used = 1;
          end
          CORE_GIVE: begin
            core_token = int'(argument);
            core_pc++;
          end
          CORE_TAKE: begin
            waiting_token = 1;
            wait_token = int'(argument);
            core_pc++;
          end
          CORE_END: begin
            core_done = 1;
            cycle_used = 1;
          end
          default: begin
            bench_fail($sformatf("core stream word %0d has an unknown operation %h", core_pc, command));
          end
        endcase
      end
    end

    // A sample is taken when the synchronized reset is released in this cycle
    accepted_before = accepted_count;
    if (sample_driven && reset_history[2] == 1'b1) begin
      accepted_count++;
    end
    if (sample_driven) valid_streak++;
    else valid_streak = 0;
  endtask

  task automatic drive_observation();
    logic [31:0] draw;
    draw = next_random();
    obs_valid_history[1] = obs_valid_history[0];
    obs_data_history[1] = obs_data_history[0];
    obs_in_valid = draw[0] | draw[1];
    obs_in_data[71:64] = draw[15:8];
    obs_in_data[63:32] = next_random();
    obs_in_data[31:0] = next_random();
    obs_valid_history[0] = obs_in_valid;
    obs_data_history[0] = obs_in_data;
  endtask

  initial begin
    obs_valid_history[0] = 1'b0;
    obs_valid_history[1] = 1'b0;
    obs_data_history[0] = '0;
    obs_data_history[1] = '0;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge clk) begin
    if (core_cycle > 8) begin
      check_core_outputs();
    end
    if (started) begin
      drive_core();
    end
    drive_observation();
    reset_history = {reset_history[6:0], rst_n};
    if (watchdog_cycles != 0 && core_cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: run still going after %0d core cycles", core_cycle));
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Ring side
  //--------------------------------------------------------------------------------------------------------------

  logic [7:0] ring_reset_history = '0;
  bit ring_checks_on = 0;
  bit node_framed = 0;

  int ring_pc = 1;
  longint ring_idle_left = 0;
  bit ring_waiting = 0;
  int ring_wait_token = 0;
  bit ring_draining = 0;
  longint last_word_cycle = -100;
  int word_count = 0;
  int words_checked = 0;
  int words_lost = 0;

  // Words in flight through the node, one slot per ring cycle
  bit slot_valid [0:15];
  bit slot_sof [0:15];
  bit slot_alive [0:15];
  int slot_index [0:15];

  initial begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_valid[slot] = 0;
      slot_sof[slot] = 0;
      slot_alive[slot] = 0;
      slot_index[slot] = 0;
    end
  end

  task automatic check_ring_word(input int index, input logic [15:0] got);
    logic [63:0] entry;
    logic [15:0] primary;
    logic [15:0] alternative;
    int branch;
    bit has_alternative;

    entry = ring_expect[index];
    primary = entry[15:0];
    alternative = entry[47:32];
    has_alternative = entry[63];
    branch = int'(entry[61:56]);

    if (!has_alternative) begin
      if (got !== primary) begin
        report_error($sformatf("ring word %0d: expected %04h, got %04h", index, primary, got));
      end
      return;
    end

    // Two outcomes are allowed; the branch keeps later words consistent with the first one seen
    case (branch_state[branch])
      2'd1: begin
        if (got !== primary) begin
          report_error($sformatf("ring word %0d: expected %04h (outcome of branch %0d), got %04h", index, primary,
                                 branch, got));
        end
      end
      2'd2: begin
        if (got !== alternative) begin
          report_error($sformatf("ring word %0d: expected %04h (outcome of branch %0d), got %04h", index,
                                 alternative, branch, got));
        end
      end
      default: begin
        if (got === primary && got !== alternative) begin
          branch_state[branch] = 2'd1;
        end else if (got === alternative && got !== primary) begin
          branch_state[branch] = 2'd2;
        end else if (got !== primary) begin
          report_error($sformatf("ring word %0d: expected %04h or %04h, got %04h", index, primary, alternative,
                                 got));
        end
      end
    endcase
  endtask

  task automatic check_ring_outputs();
    bit sync_reset_n;
    int slot;

    sync_reset_n = ring_reset_history[2];
    slot = int'((ring_cycle - RING_LATENCY) % 16);

    if (ring_checks_on) begin
      assert (!$isunknown({ring_out_valid, ring_out_sof}))
      else report_error("control output unknown on the ring side");
    end

    // A reset acting in this cycle clears every word in flight
    if (!sync_reset_n) begin
      ring_checks_on = 1;
      for (int index = 0; index < 16; index++) begin
        if (slot_alive[index] && slot_valid[index]) words_lost++;
        slot_alive[index] = 0;
      end
      if (ring_out_valid !== 1'b0) begin
        report_error("ring_out_valid high while the ring side is in reset");
      end
      return;
    end
    if (!ring_checks_on || ring_cycle < RING_LATENCY) return;

    // The word driven RING_LATENCY cycles ago leaves now
    if (slot_alive[slot]) begin
      if (ring_out_valid !== 1'b1) begin
        report_error($sformatf("ring word %0d did not leave the node after %0d cycles", slot_index[slot],
                               RING_LATENCY));
      end else begin
        if (ring_out_sof !== slot_sof[slot]) begin
          report_error($sformatf("ring word %0d left with sof %b, expected %b", slot_index[slot], ring_out_sof,
                                 slot_sof[slot]));
        end
        check_ring_word(slot_index[slot], ring_out_data);
      end
      words_checked++;
    end else if (ring_out_valid !== 1'b0) begin
      report_error($sformatf("ring_out_valid high with no word due (word %0d, data %04h)", slot_index[slot],
                             ring_out_data));
    end
    slot_alive[slot] = 0;
    slot_valid[slot] = 0;
  endtask

  task automatic apply_ring_reset(input logic value, input bit late);
    if (late) begin
      fork
        begin
          #(RING_PERIOD_NS / 2.0 - 1.0);
          ring_rst_n = value;
        end
      join_none
    end else begin
      ring_rst_n = value;
    end
  endtask

  task automatic drive_ring();
    logic [63:0] command;
    logic [3:0]  operation;
    logic [27:0] argument;
    logic [31:0] data;
    bit cycle_used;
    bit word_driven;
    bit word_sof;
    logic reset_value;
    int slot;

    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    word_driven = 0;
    word_sof = 0;
    cycle_used = 0;
    reset_value = ring_rst_n;

    while (!cycle_used) begin
      if (ring_idle_left > 0) begin
        ring_idle_left--;
        cycle_used = 1;
      end else if (ring_waiting) begin
        if (core_token >= ring_wait_token) begin
          ring_waiting = 0;
        end else begin
          cycle_used = 1;
        end
      end else if (ring_draining) begin
        if (ring_cycle > last_word_cycle + RING_LATENCY) begin
          ring_draining = 0;
        end else begin
          cycle_used = 1;
        end
      end else if (ring_done) begin
        cycle_used = 1;
      end else begin
        command = ring_program[ring_pc];
        operation = command[63:60];
        argument = command[59:32];
        data = command[31:0];
        case (operation)
          RING_WORD: begin
            ring_in_valid = 1'b1;
            ring_in_sof = argument[0];
            ring_in_data = data[15:0];
            word_driven = 1;
            word_sof = argument[0];
            ring_pc++;
            cycle_used = 1;
          end
          RING_IDLE: begin
            ring_idle_left = longint'(argument);
            ring_pc++;
          end
          RING_RESET: begin
            reset_value = argument[0];
            apply_ring_reset(argument[0], argument[1]);
            ring_pc++;
          end
          RING_TAKE: begin
            ring_waiting = 1;
            ring_wait_token = int'(argument);
            ring_pc++;
          end
          RING_GIVE: begin
            ring_token = int'(argument);
            ring_pc++;
          end
          RING_DRAIN: begin
            ring_draining = 1;
            ring_pc++;
          end
          RING_END: begin
            ring_done = 1;
            cycle_used = 1;
          end
          default: begin
            bench_fail($sformatf("ring stream word %0d has an unknown operation %h", ring_pc, command));
          end
        endcase
      end
    end

    // Record the word: it is taken when the synchronized ring reset is released in this cycle, and kept when it
    // starts a frame or follows a frame start seen since the last reset.
    slot = int'(ring_cycle % 16);
    slot_valid[slot] = word_driven;
    slot_sof[slot] = word_sof;
    slot_index[slot] = word_count;
    slot_alive[slot] = 0;
    if (ring_reset_history[2] == 1'b0) begin
      node_framed = 0;
    end else if (word_driven) begin
      if (word_sof) node_framed = 1;
      slot_alive[slot] = node_framed;
    end
    if (word_driven) begin
      if (!slot_alive[slot]) words_lost++;
      word_count++;
      last_word_cycle = ring_cycle;
    end
    ring_reset_history = {ring_reset_history[6:0], reset_value};
  endtask

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle > 4) begin
      check_ring_outputs();
    end
    if (started) begin
      drive_ring();
    end else begin
      ring_reset_history = {ring_reset_history[6:0], ring_rst_n};
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // End of run
  //--------------------------------------------------------------------------------------------------------------

  initial begin
    wait (started);
    wait (core_done && ring_done);
    repeat (RING_LATENCY + 4) @(negedge ring_clk);
    repeat (8) @(negedge clk);

    if (output_index != expected_outputs) begin
      report_error($sformatf("%0d output samples seen, %0d expected", output_index, expected_outputs));
    end
    if (accepted_count >= SAMPLE_DELAY - 1 && epoch_outputs != accepted_count - (SAMPLE_DELAY - 2)) begin
      report_error($sformatf("%0d samples taken since the last reset but %0d left the block", accepted_count,
                             epoch_outputs));
    end
    if (word_count != expected_words) begin
      report_error($sformatf("%0d ring words driven, the stream holds %0d", word_count, expected_words));
    end
    if (words_checked + words_lost != word_count) begin
      report_error($sformatf("%0d ring words driven, %0d checked, %0d lost in resets", word_count, words_checked,
                             words_lost));
    end

    for (int branch = 1; branch < 64; branch++) begin
      if (branch_state[branch] != 2'd0) begin
        $display("branch %0d took its %s outcome", branch, branch_state[branch] == 2'd1 ? "first" : "second");
      end
    end
    $display("run %s: %0d output samples and %0d ring words checked, %0d ring words lost in resets, %0d core cycles",
             test_name, output_index, words_checked, words_lost, core_cycle);
    if (delay_max >= 0) begin
      if (delay_min != delay_max) begin
        report_error($sformatf("sample delay not constant: %0d to %0d", delay_min, delay_max));
      end
      $display("FIGURE delay_samples %0d", delay_max);
    end
    if (test_name == "workload") begin
      if (steady_cycles < 1000) begin
        report_error($sformatf("only %0d steady-state cycles measured", steady_cycles));
      end else begin
        $display("FIGURE samples_per_kcycle %0d", (steady_outputs * 1000 + steady_cycles / 2) / steady_cycles);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "run failed");
    end
  end

endmodule
