// Power-intent checks: SRAM enables only with a named requester, and gate enables only with one of their terms
`timescale 1ns / 1ps

// Totals over the gated-group rows, and the clock gates of the release under test
package power_results;
  int gate_rows = 0;
  int gate_rows_opened = 0;
  int gate_violations = 0;
  int gate_instances = 0;
endpackage

// Every SRAM macro enable is checked against the requesters that the block specification names for it. The
// requesters are rebuilt here from the units' request and grant nets: a generator's pulse read from its start
// and the sample enable, a ring access from the bridge's request and the generator's grant, a log write, a
// histogram update from the output sample enable, the sweep from the loop's sweep reads, the clear pass, and a
// delay-line access from the sample enable. Each enabled port's read and write enables are checked against the
// read and write requesters apart. Values are taken at the rising edge, so they are those of the cycle that the
// edge closes.
module power_intent #(
  parameter int GENERATORS = 2,
  parameter int UPDATE_READ_LAG = 4,
  parameter int UPDATE_WRITE_LAG = 6,
  parameter int MAX_REPORTS = 20
) (
  input logic                  clk,
  input logic                  armed,

  // Reset and sample enables
  input logic                  core_rst_n,
  input logic                  reset_pending_n,
  input logic                  se,
  input logic                  se_y,

  // Requests and grants of the units
  input logic [GENERATORS-1:0] start,
  input logic [GENERATORS-1:0] access_granted,
  input logic                  core_request,
  input logic                  core_write,
  input logic [15:0]           core_address,
  input logic                  core_done,
  input logic                  log_write,
  input logic                  strobe_accepted,
  input logic                  sweep_read,
  input logic                  clear_busy,

  // Macro enables
  input logic [GENERATORS-1:0] pulse_enable,
  input logic                  log_enable,
  input logic                  hist0_read_enable,
  input logic                  hist0_write_enable,
  input logic                  hist1_read_enable,
  input logic                  hist1_write_enable,
  input logic                  delay_write_enable,
  input logic                  delay_read_enable,

  // Write and read enables at the same macro ports, in the order of the port enables
  input logic [GENERATORS+6:0] write_pins,
  input logic [GENERATORS+6:0] read_pins
);

  localparam int SRAM_PINS = GENERATORS + 7;

  // Generator read schedule
  logic [GENERATORS-1:0] reading;
  logic [5:0]            position [GENERATORS];
  logic [GENERATORS-1:0] ring_pulse_pending;
  logic                  log_read_pending;

  // Histogram updates in flight, and the bank of each
  logic                        active_bank;
  logic [UPDATE_WRITE_LAG-1:0] update_valid;
  logic [UPDATE_WRITE_LAG-1:0] update_bank;
  logic [1:0]                  sweep_clear_pending;

  // Results
  int enabled [SRAM_PINS];
  int violations = 0;
  string pin_name [SRAM_PINS];

  initial begin
    for (int g = 0; g < GENERATORS; g++) begin
      pin_name[g] = $sformatf("u_gen[%0d].u_pulse", g);
    end
    pin_name[GENERATORS] = "u_log";
    pin_name[GENERATORS + 1] = "u_hist0 port A";
    pin_name[GENERATORS + 2] = "u_hist0 port B";
    pin_name[GENERATORS + 3] = "u_hist1 port A";
    pin_name[GENERATORS + 4] = "u_hist1 port B";
    pin_name[GENERATORS + 5] = "u_delay port A";
    pin_name[GENERATORS + 6] = "u_delay port B";
    for (int pin = 0; pin < SRAM_PINS; pin++) begin
      enabled[pin] = 0;
    end
  end

  function automatic bit pulse_hit(input logic [15:0] address, input int g);
    return address >= 16'h1000 + 16'(g * 'h80) && address < 16'h1000 + 16'((g + 1) * 'h80);
  endfunction

  function automatic bit log_hit(input logic [15:0] address);
    return address >= 16'h2000 && address < 16'h2080;
  endfunction

  // Requesters of the cycle
  logic [SRAM_PINS-1:0] pin;
  logic [SRAM_PINS-1:0] requested;
  logic [SRAM_PINS-1:0] read_requested;
  logic [SRAM_PINS-1:0] write_requested;
  logic [1:0]           update_read;
  logic [1:0]           update_write;
  logic                 sweep_bank;

  always_comb begin
    sweep_bank = !active_bank;
    for (int bank = 0; bank < 2; bank++) begin
      update_read[bank] = update_valid[UPDATE_READ_LAG-1] && update_bank[UPDATE_READ_LAG-1] == bank[0];
      update_write[bank] = update_valid[UPDATE_WRITE_LAG-1] && update_bank[UPDATE_WRITE_LAG-1] == bank[0];
    end

    read_requested = '0;
    write_requested = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      read_requested[g] = (se && (start[g] || (reading[g] && !position[g][0])))
                          || (ring_pulse_pending[g] && access_granted[g] && !core_write);
      write_requested[g] = ring_pulse_pending[g] && access_granted[g] && core_write;
    end
    read_requested[GENERATORS] = log_read_pending && !log_write;
    write_requested[GENERATORS] = log_write;
    read_requested[GENERATORS + 1] = update_read[0] || (sweep_read && sweep_bank == 1'b0);
    write_requested[GENERATORS + 2] = clear_busy || sweep_clear_pending[0] || update_write[0];
    read_requested[GENERATORS + 3] = update_read[1] || (sweep_read && sweep_bank == 1'b1);
    write_requested[GENERATORS + 4] = clear_busy || sweep_clear_pending[1] || update_write[1];
    write_requested[GENERATORS + 5] = se;
    read_requested[GENERATORS + 6] = se;

    // Once the reset is seen, no access starts
    read_requested = read_requested & {SRAM_PINS{reset_pending_n === 1'b1}};
    write_requested = write_requested & {SRAM_PINS{reset_pending_n === 1'b1}};
    requested = read_requested | write_requested;

    pin = {delay_read_enable, delay_write_enable, hist1_write_enable, hist1_read_enable, hist0_write_enable,
           hist0_read_enable, log_enable, pulse_enable};
  end

  // Check, then advance the models
  always @(posedge clk) begin
    if (armed) begin
      for (int index = 0; index < SRAM_PINS; index++) begin
        if (pin[index] !== 1'b0) begin
          enabled[index]++;
          if (requested[index] !== 1'b1) begin
            violations++;
            if (violations <= MAX_REPORTS) begin
              $display("ERROR at %0.1f ns: power intent: %s enabled (%b) with no requester", $realtime,
                       pin_name[index], pin[index]);
            end
          end else if (read_pins[index] !== 1'b0 && read_requested[index] !== 1'b1) begin
            violations++;
            if (violations <= MAX_REPORTS) begin
              $display("ERROR at %0.1f ns: power intent: %s reads (read enable %b) with no read requester",
                       $realtime, pin_name[index], read_pins[index]);
            end
          end else if (write_pins[index] !== 1'b0 && write_requested[index] !== 1'b1) begin
            violations++;
            if (violations <= MAX_REPORTS) begin
              $display("ERROR at %0.1f ns: power intent: %s writes (write enable %b) with no write requester",
                       $realtime, pin_name[index], write_pins[index]);
            end
          end
        end
      end
    end

    if (core_rst_n !== 1'b1) begin
      reading <= '0;
      ring_pulse_pending <= '0;
      log_read_pending <= 1'b0;
      active_bank <= 1'b0;
      update_valid <= '0;
      update_bank <= '0;
      sweep_clear_pending <= '0;
      for (int g = 0; g < GENERATORS; g++) begin
        position[g] <= '0;
      end
    end else begin
      // A word every second sample from the start, 32 words for the 64 taps
      for (int g = 0; g < GENERATORS; g++) begin
        if (se && start[g]) begin
          reading[g] <= 1'b1;
          position[g] <= 6'd1;
        end else if (se && reading[g]) begin
          position[g] <= position[g] + 6'd1;
          if (position[g] == 6'd62) begin
            reading[g] <= 1'b0;
          end
        end
      end

      // One SRAM access for each ring request, cleared by its grant or by the answer
      for (int g = 0; g < GENERATORS; g++) begin
        if (core_request && pulse_hit(core_address, g)) begin
          ring_pulse_pending[g] <= 1'b1;
        end else if (access_granted[g] || core_done) begin
          ring_pulse_pending[g] <= 1'b0;
        end
      end

      if (core_request && !core_write && log_hit(core_address)) begin
        log_read_pending <= 1'b1;
      end else if ((log_enable && !log_write) || core_done) begin
        log_read_pending <= 1'b0;
      end

      // Each output sample outside the clear pass counts in the bank that is active after this cycle's swap
      if (strobe_accepted) begin
        active_bank <= !active_bank;
      end
      update_valid <= {update_valid[UPDATE_WRITE_LAG-2:0], se_y && !clear_busy};
      update_bank <= {update_bank[UPDATE_WRITE_LAG-2:0], active_bank ^ strobe_accepted};

      // The clear of a swept bin follows its read by one cycle
      for (int bank = 0; bank < 2; bank++) begin
        sweep_clear_pending[bank] <= sweep_read && sweep_bank == bank[0];
      end
    end
  end

endmodule

// One row of the gated-group table: the gate's functional enable may be high only while one of its terms is.
// With LAG 1 the enable is held for a cycle and checked against the terms of the next cycle, for a group that
// loads a value which leaves the unit one cycle later.
module gated_group
  import power_results::*;
#(
  parameter string NAME = "",
  parameter int LAG = 0,
  parameter int MAX_REPORTS = 5
) (
  input logic clk,
  input logic armed,
  input logic enable,
  input logic terms
);

  int opened = 0;
  int violations = 0;
  logic enable_before = 1'b0;
  logic armed_before = 1'b0;
  logic checked;
  logic checked_armed;

  initial gate_rows++;

  assign checked = (LAG == 0) ? enable : enable_before;
  assign checked_armed = (LAG == 0) ? armed : armed_before;

  always @(posedge clk) begin
    enable_before <= enable;
    armed_before <= armed;
    if (checked_armed && checked !== 1'b0) begin
      if (opened == 0) gate_rows_opened++;
      opened++;
      if (terms !== 1'b1) begin
        violations++;
        gate_violations++;
        if (violations <= MAX_REPORTS) begin
          $display("ERROR at %0.1f ns: gated group: %s enabled (%b) with no enable term true (%b)", $realtime, NAME,
                   checked, terms);
        end
      end
    end
  end

  final begin
    if (violations > 0) begin
      $display("gated group %s: enabled in %0d cycles, %0d of them with no term true", NAME, opened, violations);
    end
  end

endmodule

// Bound into every clock gate of the release under test, to count them and to check that each test enable follows
// scan_en. Held high in normal operation it opens the gate in every cycle, and the rows of the table do not see
// that, since they watch the enable pin alone.
module gate_instance #(
  parameter int MAX_REPORTS = 5
) (
  input logic clk,
  input logic test_enable,
  input logic scan_en
);
  int reports = 0;

  initial power_results::gate_instances++;

  always @(posedge clk) begin
    if (test_enable !== scan_en) begin
      power_results::gate_violations++;
      if (reports < MAX_REPORTS) begin
        reports++;
        $display("ERROR at %0.1f ns: gated group: %m test enable (%b) while scan_en is %b", $realtime, test_enable,
                 scan_en);
      end
    end
  end
endmodule

// The table must have exactly one row for each clock gate. A missing row counts as a gated-group violation.
module gate_coverage
  import power_results::*;
(
  input logic clk
);

  bit compared = 0;

  always @(posedge clk) begin
    if (!compared) begin
      compared = 1;
      $display("gated groups: %0d rows for %0d clock gates", gate_rows, gate_instances);
      if (gate_rows != gate_instances || gate_instances == 0) begin
        gate_violations++;
        $display("ERROR at %0.1f ns: gated group: table has %0d rows for %0d clock gates", $realtime, gate_rows,
                 gate_instances);
      end
    end
  end

endmodule

// Events for which the gated groups load, rebuilt from the ports and the nets between the units as the
// specification states them, so that a row need not repeat its gate's enable. Delays count cycles, except in
// the meter, whose pipeline stops with its clock, and in the detector, clipper and generators, whose stages
// advance with the sample enable.
module group_events #(
  parameter int GENERATORS = 2,
  parameter int WARMUP_SAMPLES = 52,
  parameter int CLEAR_CYCLES = 256,
  parameter int PULSE_TAPS = 64,
  parameter int CLIP_SQUARE_CYCLES = 16
) (
  input logic                  clk,
  input logic                  core_rst_n,
  input logic                  reset_pending_n,

  // Samples
  input logic                  se,
  input logic [16:0]           input_magnitude,
  input logic [31:0]           clipper_input,
  input logic [7:0]            output_bin,
  input logic                  clipped,

  // Subframe
  input logic                  sf_strobe,
  input logic                  strobe_accepted,
  input logic                  sweep_read,
  input logic [7:0]            sweep_address,
  input logic                  log_write,

  // Register values
  input logic                  detect_enable,
  input logic [15:0]           threshold,
  input logic                  meter_enable,
  input logic                  clip_enable,
  input logic [15:0]           clip_threshold,
  input logic [3:0]            jump_shift,
  input logic [3:0]            aclr_margin,

  // Generators
  input logic [GENERATORS-1:0] start,
  input logic [GENERATORS-1:0] generator_idle,
  input logic [GENERATORS-1:0] access_granted,

  // Ring access
  input logic                  core_request,
  input logic                  core_write,
  input logic [15:0]           core_address,
  input logic [31:0]           core_write_data,
  input logic                  core_done
);

  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CLIP_T = 16'h0017;
  localparam int UPDATE_STAGES = 7;
  localparam int STROBE_HISTORY = 16;
  localparam int CLIP_T_HISTORY = CLIP_SQUARE_CYCLES + 4;
  localparam int CLIP_T_LAND = 2;
  // The last tap leaves the contribution register two samples after it is taken, and the register clears at
  // the sample after that, 67 samples after the start
  localparam int PULSE_SPAN = PULSE_TAPS + 3;

  function automatic bit pulse_hit(input logic [15:0] address, input int g);
    return address >= 16'h1000 + 16'(g * 'h80) && address < 16'h1000 + 16'((g + 1) * 'h80);
  endfunction

  function automatic bit log_hit(input logic [15:0] address);
    return address >= 16'h2000 && address < 16'h2080;
  endfunction

  logic reset;
  logic reset_before;
  logic se_before;

  assign reset = core_rst_n !== 1'b1;

  // Warm-up and output samples
  int   warmup_count;
  logic warmup_sample;
  logic output_sample;

  assign warmup_sample = se && warmup_count < WARMUP_SAMPLES;
  assign output_sample = se && warmup_count == WARMUP_SAMPLES;

  // Histogram clear pass, updates and sweep
  int                       clear_count;
  logic                     clear_pass;
  logic                     counted;
  logic                     clip_counted;
  logic                     active_bank;
  logic [UPDATE_STAGES:1]   update_valid;
  logic [UPDATE_STAGES:1]   update_bank;
  logic [7:0]               update_bin [UPDATE_STAGES:1];
  logic [1:0]               read_request;
  logic [1:0]               read_before;
  logic                     sweep_before;
  logic                     forward_one;
  logic                     forward_two;

  function automatic bit same_bin(input int a, input int b);
    return update_valid[a] && update_valid[b] && update_bank[a] == update_bank[b] && update_bin[a] == update_bin[b];
  endfunction

  assign counted = output_sample && !clear_pass;
  assign clip_counted = counted && clipped;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_request[bank] = reset_pending_n && ((update_valid[4] && update_bank[4] == bank[0])
                                               || (sweep_read && active_bank != bank[0]));
    end
    forward_one = same_bin(5, 6) || same_bin(4, 6);
    forward_two = same_bin(5, 7);
  end

  // Ring accesses, register writes and log reads
  logic                     access_open;
  logic                     in_access;
  logic [31:0]              register_written;
  logic [2:1]               commit_written;
  logic [2:1]               missed_clear_written;
  logic [CLIP_T_HISTORY:1]  clip_t_written;
  logic                     log_read_waiting;
  logic                     log_access;
  logic                     log_access_before;

  assign access_open = core_request || in_access;
  assign log_access = reset_pending_n && (log_write || log_read_waiting);

  // Subframe sequence
  logic                     strobe_before;
  logic [STROBE_HISTORY:1]  strobe_past;
  logic                     sequence_running;
  logic [2:1]               sweep_past;
  logic                     last_read;
  logic [8:1]               last_read_past;
  logic                     multiply_jump;
  logic                     multiply_near;
  logic                     multiply;
  logic [3:0]               decide;

  assign last_read = sweep_read && sweep_address == 8'd0;
  assign decide = {last_read_past[8], last_read_past[7], last_read_past[6], last_read_past[5]};

  always_comb begin
    multiply = |strobe_past;
    multiply_jump = 1'b0;
    multiply_near = 1'b0;
    for (int d = 1; d <= STROBE_HISTORY; d++) begin
      if (strobe_past[d] && d <= int'(jump_shift)) multiply_jump = 1'b1;
      if (strobe_past[d] && d <= int'(aclr_margin)) multiply_near = 1'b1;
    end
  end

  // Meter
  logic                     meter_on;
  logic                     take;
  logic [3:1]               measured;
  logic [3:0]               block_count;
  logic                     dump;
  logic [4:1]               dump_past;
  logic                     upper_channel;
  logic [7:1]               store_past;
  logic                     lower_store;
  logic                     upper_store;

  assign meter_on = meter_enable || strobe_accepted || |strobe_past[7:1];
  assign take = output_sample && meter_enable;
  assign dump = measured[3] && block_count == 4'd15;
  assign lower_store = store_past[7] && upper_channel;
  assign upper_store = store_past[7] && !upper_channel;

  // Peak detector, by sample. Stage 8 is its peak output.
  logic [16:0]              magnitude_stage [4:1];
  logic                     candidate;
  logic [8:5]               peak_stage;
  logic                     counted_peak;
  logic                     dropped_peak;

  assign counted_peak = se && peak_stage[8];
  assign dropped_peak = counted_peak && !(|generator_idle);

  // Clipper, by sample
  logic [15:0]              clip_t_past [CLIP_T_HISTORY:1];
  logic [15:0]              clip_t_floor;
  logic                     clip_stage1;
  logic                     clip_unknown1;
  longint                   clip_power1;
  longint                   clip_limit1;
  logic [3:2]               clip_over;
  logic                     clip_square;
  logic                     clip_square_end;

  always_comb begin
    clip_t_floor = clip_threshold;
    for (int d = 1; d <= CLIP_T_HISTORY; d++) begin
      if (clip_t_past[d] < clip_t_floor) clip_t_floor = clip_t_past[d];
    end
    clip_square = |clip_t_written[CLIP_T_LAND + CLIP_SQUARE_CYCLES:CLIP_T_LAND];
    clip_square_end = clip_t_written[CLIP_T_LAND + CLIP_SQUARE_CYCLES];
  end

  // Generators: samples since each of the last two starts, as two pulses can overlap by a few samples
  int                       pulse_count [GENERATORS][2];
  logic [1:0]               playing [GENERATORS];
  logic [GENERATORS-1:0]    pulse_playing;
  logic [GENERATORS-1:0]    pulse_read;
  logic [GENERATORS-1:0]    pulse_read_before;
  logic [GENERATORS-1:0]    excess_hold;
  logic [GENERATORS-1:0]    even_tap;
  logic [GENERATORS-1:0]    tap;
  logic [GENERATORS-1:0]    pulse_access;
  logic [GENERATORS-1:0]    pulse_window;
  logic [GENERATORS-1:0]    ring_read_before;

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      pulse_playing[g] = |playing[g];
      pulse_read[g] = se && start[g];
      excess_hold[g] = 1'b0;
      even_tap[g] = 1'b0;
      tap[g] = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        // Offset of the coming sample from its start
        int offset;
        offset = pulse_count[g][slot] + 1;
        if (se && playing[g][slot]) begin
          if (offset % 2 == 0 && offset <= PULSE_TAPS - 2) pulse_read[g] = 1'b1;
          if (offset == 1) excess_hold[g] = 1'b1;
          if (offset % 2 == 0 && offset >= 2 && offset <= PULSE_TAPS) even_tap[g] = 1'b1;
          if (offset >= 2 && offset <= PULSE_TAPS + 1) tap[g] = 1'b1;
        end
      end
      pulse_window[g] = (core_request && pulse_hit(core_address, g)) || pulse_access[g];
    end
  end

  // Advance every model
  always @(posedge clk or negedge core_rst_n) begin
    if (reset) begin
      reset_before <= 1'b1;
      se_before <= 1'b0;
      warmup_count <= 0;
      clear_count <= 0;
      clear_pass <= 1'b1;
      active_bank <= 1'b0;
      update_valid <= '0;
      update_bank <= '0;
      for (int k = 1; k <= UPDATE_STAGES; k++) update_bin[k] <= '0;
      read_before <= '0;
      sweep_before <= 1'b0;
      in_access <= 1'b0;
      register_written <= '0;
      commit_written <= '0;
      missed_clear_written <= '0;
      clip_t_written <= '0;
      log_read_waiting <= 1'b0;
      log_access_before <= 1'b0;
      strobe_before <= 1'b0;
      strobe_past <= '0;
      sequence_running <= 1'b0;
      sweep_past <= '0;
      last_read_past <= '0;
      measured <= '0;
      block_count <= '0;
      dump_past <= '0;
      upper_channel <= 1'b0;
      store_past <= '0;
      for (int k = 1; k <= 4; k++) magnitude_stage[k] <= '0;
      candidate <= 1'b0;
      peak_stage <= '0;
      clip_over <= '0;
      clip_stage1 <= 1'b0;
      clip_unknown1 <= 1'b0;
      clip_power1 <= 0;
      clip_limit1 <= 0;
      for (int g = 0; g < GENERATORS; g++) begin
        playing[g] <= '0;
        pulse_count[g][0] <= 0;
        pulse_count[g][1] <= 0;
      end
      pulse_read_before <= '0;
      pulse_access <= '0;
      ring_read_before <= '0;
    end else begin
      reset_before <= 1'b0;
      se_before <= se;

      // Output and histogram
      if (warmup_sample) warmup_count <= warmup_count + 1;
      if (clear_pass) begin
        if (clear_count == CLEAR_CYCLES - 1) clear_pass <= 1'b0;
        clear_count <= clear_count + 1;
      end
      if (strobe_accepted) active_bank <= !active_bank;
      update_valid <= {update_valid[UPDATE_STAGES-1:1], counted};
      update_bank <= {update_bank[UPDATE_STAGES-1:1], active_bank ^ strobe_accepted};
      update_bin[1] <= output_bin;
      for (int k = 2; k <= UPDATE_STAGES; k++) update_bin[k] <= update_bin[k-1];
      read_before <= read_request;
      sweep_before <= sweep_read;

      // Ring side
      in_access <= (in_access || core_request) && !core_done;
      register_written <= '0;
      if (core_request && core_write && core_address < 16'd32) register_written[core_address[4:0]] <= 1'b1;
      commit_written <= {commit_written[1], core_request && core_write && core_address == ADDR_CTRL
                                            && core_write_data[2]};
      missed_clear_written <= {missed_clear_written[1], core_request && core_write && core_address == ADDR_STATUS
                                                        && core_write_data[3]};
      clip_t_written <= {clip_t_written[CLIP_T_HISTORY-1:1],
                         core_request && core_write && core_address == ADDR_CLIP_T};
      if (core_request && !core_write && log_hit(core_address)) begin
        log_read_waiting <= 1'b1;
      end else if (!log_write && reset_pending_n) begin
        log_read_waiting <= 1'b0;
      end
      log_access_before <= log_access;

      // Subframe sequence
      strobe_before <= sf_strobe;
      strobe_past <= {strobe_past[STROBE_HISTORY-1:1], strobe_accepted};
      sequence_running <= strobe_accepted || (sequence_running && !log_write);
      sweep_past <= {sweep_past[1], sweep_read};
      last_read_past <= {last_read_past[7:1], last_read};

      // Meter, whose pipeline holds while its clock is stopped
      if (strobe_accepted) upper_channel <= !upper_channel;
      store_past <= {store_past[6:1], strobe_accepted && meter_enable};
      if (meter_on) begin
        measured <= {measured[2:1], take};
        dump_past <= {dump_past[3:1], dump};
        if (strobe_past[2]) begin
          block_count <= '0;
        end else if (measured[3]) begin
          block_count <= block_count + 4'd1;
        end
      end

      // Peak detector and clipper
      if (se) begin
        magnitude_stage[1] <= input_magnitude;
        for (int k = 2; k <= 4; k++) magnitude_stage[k] <= magnitude_stage[k-1];
        candidate <= detect_enable && magnitude_stage[3] > {1'b0, threshold}
                     && magnitude_stage[3] >= magnitude_stage[4];
        peak_stage <= {peak_stage[7:5], candidate && magnitude_stage[3] < magnitude_stage[4]};

        clip_stage1 <= clip_enable;
        clip_unknown1 <= $isunknown(clipper_input);
        clip_power1 <= longint'($signed(clipper_input[15:0])) * longint'($signed(clipper_input[15:0]))
                       + longint'($signed(clipper_input[31:16])) * longint'($signed(clipper_input[31:16]));
        clip_limit1 <= longint'(clip_t_floor) * longint'(clip_t_floor);
        clip_over <= {clip_over[2], clip_stage1 && (clip_unknown1 || clip_power1 > clip_limit1)};
      end

      // Generators
      for (int g = 0; g < GENERATORS; g++) begin
        if (se && start[g]) begin
          playing[g] <= {playing[g][0] && pulse_count[g][0] + 1 < PULSE_SPAN, 1'b1};
          pulse_count[g][1] <= pulse_count[g][0] + 1;
          pulse_count[g][0] <= 0;
        end else if (se) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (playing[g][slot]) begin
              if (pulse_count[g][slot] + 1 == PULSE_SPAN) playing[g][slot] <= 1'b0;
              pulse_count[g][slot] <= pulse_count[g][slot] + 1;
            end
          end
        end
        pulse_access[g] <= (pulse_access[g] || (core_request && pulse_hit(core_address, g))) && !core_done;
      end
      pulse_read_before <= pulse_read;
      ring_read_before <= access_granted & {GENERATORS{!core_write}};
    end
  end

  // Clipper threshold history, also through a reset
  always @(posedge clk) begin
    clip_t_past[1] <= clip_threshold;
    for (int d = 2; d <= CLIP_T_HISTORY; d++) clip_t_past[d] <= clip_t_past[d-1];
  end

endmodule
