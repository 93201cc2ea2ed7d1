// Register file behind the ring bridge. A request is decoded in its first cycle and then served as a
// register access, a pulse-table access through the generator's access port, or a log read from the
// log SRAM, whose port is shared with the loop controller's log writes (the writes take priority).
// Each request ends with one done pulse carrying its status and read data.
module cfr_regs
  import cfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset_pending_n,

  input  logic                          request,
  input  logic                          request_write,
  input  logic [15:0]                   request_address,
  input  logic [31:0]                   request_write_data,
  output logic                          done,
  output logic [1:0]                    status,
  output logic [31:0]                   read_data,

  output logic                          enable,
  output logic                          loop_enable,
  output logic                          meter_enable,
  output logic                          commit,
  output logic                          strobe_missed_clear,
  output logic [15:0]                   threshold,
  output logic [11:0]                   gain,
  output logic [15:0]                   t_min,
  output logic [15:0]                   t_max,
  output logic [11:0]                   g_min,
  output logic [11:0]                   g_max,
  output logic [15:0]                   t_step_max,
  output logic [11:0]                   g_step,
  output logic [15:0]                   ccdf_prob,
  output logic [7:0]                    m_target,
  output logic [31:0]                   aclr_limit,
  output logic [3:0]                    jump_shift,
  output logic [3:0]                    aclr_margin,
  output logic [15:0]                   nco_freq,

  input  logic                          step_valid,
  input  logic [15:0]                   threshold_next,
  input  logic [11:0]                   gain_next,
  input  logic                          bank_sel,
  input  logic                          pulses_valid,
  input  logic                          commit_pending,
  input  logic                          strobe_missed,
  input  logic                          sweep_busy,
  input  logic                          clear_busy,
  input  logic [31:0]                   p_in,
  input  logic [7:0]                    measured_bin,
  input  logic [15:0]                   subframe_number,
  input  logic [31:0]                   peaks,
  input  logic [31:0]                   peaks_dropped,
  input  logic [31:0]                   p_lower,
  input  logic [31:0]                   p_upper,

  input  logic                          log_write,
  input  logic [5:0]                    log_address,
  input  logic [63:0]                   log_write_data,
  output logic                          log_ram_enable,
  output logic                          log_ram_write_enable,
  output logic [5:0]                    log_ram_address,
  output logic [63:0]                   log_ram_write_data,
  output logic [63:0]                   log_ram_write_mask,
  input  logic [63:0]                   log_ram_read_data,

  input  logic [GENERATORS-1:0]         generator_idle,
  input  logic [GENERATORS-1:0]         generator_bank_held,
  output logic [GENERATORS-1:0]         access_request,
  output logic                          access_write,
  output logic [5:0]                    access_address,
  output logic [63:0]                   access_write_data,
  output logic [63:0]                   access_write_mask,
  input  logic [GENERATORS-1:0]         access_granted,
  input  logic [GENERATORS-1:0]         access_done,
  input  logic [GENERATORS-1:0][63:0]   access_read_data,
  output logic                          write_landed
);

  localparam int REGISTERS = int'(ADDR_ACLR_MARGIN) + 1;
  localparam int PULSE_SPAN = GENERATORS * int'(ADDR_PULSE_STRIDE);
  localparam int LOG_SPAN = 128;

  // Decode
  logic [15:0]                  pulse_offset;
  logic [1:0]                   generator_index;
  logic                         register_hit;
  logic                         pulse_hit;
  logic                         log_hit;
  logic                         read_only;
  logic                         bad;

  // Register access
  logic                         register_phase;
  logic                         register_bad;
  logic [REGISTERS-1:0]         select;
  logic [REGISTERS-1:0]         write_strobe;
  logic [31:0]                  register_value [REGISTERS];
  logic [31:0]                  register_read;

  // Pulse-table access
  logic [GENERATORS-1:0]        pulse_pending;
  logic [GENERATORS-1:0]        conflict;
  logic                         pulse_done;
  logic                         pulse_conflict;
  logic                         refusing;
  logic [63:0]                  pulse_word;
  logic [31:0]                  tap_value;

  // Log access
  logic                         log_pending;
  logic                         log_issue;
  logic                         log_reading;
  logic                         log_captured;
  logic [63:0]                  log_word;

  // Request decode
  assign pulse_offset = request_address - ADDR_PULSE_BASE;
  assign generator_index = pulse_offset[8:7];
  assign register_hit = request_address < 16'(REGISTERS);
  assign pulse_hit = (request_address >= ADDR_PULSE_BASE) && (pulse_offset < 16'(PULSE_SPAN));
  assign log_hit = (request_address >= ADDR_LOG_BASE) && (request_address < ADDR_LOG_BASE + 16'(LOG_SPAN));

  always_comb begin
    case (request_address)
      ADDR_ID: read_only = 1'b1;
      ADDR_PEAKS: read_only = 1'b1;
      ADDR_PEAKS_DROPPED: read_only = 1'b1;
      ADDR_P_IN: read_only = 1'b1;
      ADDR_P_LOWER: read_only = 1'b1;
      ADDR_P_UPPER: read_only = 1'b1;
      ADDR_MEASURED: read_only = 1'b1;
      default: read_only = log_hit;
    endcase
  end

  assign bad = !(register_hit || pulse_hit || log_hit) || (request_write && read_only);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_phase <= 1'b0;
      register_bad <= 1'b0;
      select <= '0;
    end else begin
      register_phase <= request && (register_hit || bad);
      register_bad <= bad;
      if (request) begin
        for (int i = 0; i < REGISTERS; i++) begin
          select[i] <= register_hit && (request_address[4:0] == 5'(i));
        end
      end
    end
  end

  // Register writes
  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      write_strobe[i] = register_phase && !register_bad && request_write && select[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      loop_enable <= 1'b0;
      meter_enable <= 1'b0;
      commit <= 1'b0;
      strobe_missed_clear <= 1'b0;
    end else begin
      commit <= write_strobe[ADDR_CTRL[4:0]] && request_write_data[2];
      strobe_missed_clear <= write_strobe[ADDR_STATUS[4:0]] && request_write_data[3];
      if (write_strobe[ADDR_CTRL[4:0]]) begin
        enable <= request_write_data[0];
        loop_enable <= request_write_data[1];
        meter_enable <= request_write_data[3];
      end
    end
  end

  // A loop step in the same cycle as a ring write wins, and the ring write still completes OK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= RESET_THRESHOLD;
      gain <= RESET_GAIN;
    end else if (step_valid) begin
      threshold <= threshold_next;
      gain <= gain_next;
    end else begin
      if (write_strobe[ADDR_THRESHOLD[4:0]]) begin
        threshold <= request_write_data[15:0];
      end
      if (write_strobe[ADDR_GAIN[4:0]]) begin
        gain <= request_write_data[11:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_min <= RESET_T_MIN;
      t_max <= RESET_T_MAX;
      g_min <= RESET_G_MIN;
      g_max <= RESET_G_MAX;
      t_step_max <= RESET_T_STEP_MAX;
      g_step <= RESET_G_STEP;
      ccdf_prob <= RESET_CCDF_PROB;
      m_target <= RESET_M_TARGET;
      aclr_limit <= RESET_ACLR_LIMIT;
      jump_shift <= RESET_JUMP_SHIFT;
      aclr_margin <= RESET_ACLR_MARGIN;
      nco_freq <= RESET_NCO_FREQ;
    end else begin
      if (write_strobe[ADDR_T_MIN[4:0]]) begin
        t_min <= request_write_data[15:0];
      end
      if (write_strobe[ADDR_T_MAX[4:0]]) begin
        t_max <= request_write_data[15:0];
      end
      if (write_strobe[ADDR_G_MIN[4:0]]) begin
        g_min <= request_write_data[11:0];
      end
      if (write_strobe[ADDR_G_MAX[4:0]]) begin
        g_max <= request_write_data[11:0];
      end
      if (write_strobe[ADDR_T_STEP_MAX[4:0]]) begin
        t_step_max <= request_write_data[15:0];
      end
      if (write_strobe[ADDR_G_STEP[4:0]]) begin
        g_step <= request_write_data[11:0];
      end
      if (write_strobe[ADDR_CCDF_PROB[4:0]]) begin
        ccdf_prob <= request_write_data[15:0];
      end
      if (write_strobe[ADDR_M_TARGET[4:0]]) begin
        m_target <= request_write_data[7:0];
      end
      if (write_strobe[ADDR_ACLR_LIMIT[4:0]]) begin
        aclr_limit <= request_write_data;
      end
      if (write_strobe[ADDR_JUMP_SHIFT[4:0]]) begin
        jump_shift <= request_write_data[3:0];
      end
      if (write_strobe[ADDR_NCO_FREQ[4:0]]) begin
        nco_freq <= request_write_data[15:0];
      end
      if (write_strobe[ADDR_ACLR_MARGIN[4:0]]) begin
        aclr_margin <= request_write_data[3:0];
      end
    end
  end

  // Register reads
  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      register_value[i] = 32'd0;
    end
    register_value[ADDR_ID[4:0]] = ID_VALUE;
    register_value[ADDR_CTRL[4:0]] = {28'd0, meter_enable, commit_pending, loop_enable, enable};
    register_value[ADDR_STATUS[4:0]] = {26'd0, clear_busy, sweep_busy, strobe_missed, commit_pending, pulses_valid, bank_sel};
    register_value[ADDR_THRESHOLD[4:0]] = {16'd0, threshold};
    register_value[ADDR_GAIN[4:0]] = {20'd0, gain};
    register_value[ADDR_T_MIN[4:0]] = {16'd0, t_min};
    register_value[ADDR_T_MAX[4:0]] = {16'd0, t_max};
    register_value[ADDR_G_MIN[4:0]] = {20'd0, g_min};
    register_value[ADDR_G_MAX[4:0]] = {20'd0, g_max};
    register_value[ADDR_T_STEP_MAX[4:0]] = {16'd0, t_step_max};
    register_value[ADDR_G_STEP[4:0]] = {20'd0, g_step};
    register_value[ADDR_CCDF_PROB[4:0]] = {16'd0, ccdf_prob};
    register_value[ADDR_M_TARGET[4:0]] = {24'd0, m_target};
    register_value[ADDR_ACLR_LIMIT[4:0]] = aclr_limit;
    register_value[ADDR_JUMP_SHIFT[4:0]] = {28'd0, jump_shift};
    register_value[ADDR_NCO_FREQ[4:0]] = {16'd0, nco_freq};
    register_value[ADDR_PEAKS[4:0]] = peaks;
    register_value[ADDR_PEAKS_DROPPED[4:0]] = peaks_dropped;
    register_value[ADDR_P_IN[4:0]] = p_in;
    register_value[ADDR_P_LOWER[4:0]] = p_lower;
    register_value[ADDR_P_UPPER[4:0]] = p_upper;
    register_value[ADDR_MEASURED[4:0]] = {subframe_number, 8'd0, measured_bin};
    register_value[ADDR_ACLR_MARGIN[4:0]] = {28'd0, aclr_margin};
  end

  always_comb begin
    register_read = 32'd0;
    for (int i = 0; i < REGISTERS; i++) begin
      register_read = register_read | (select[i] ? register_value[i] : 32'd0);
    end
  end

  // Pulse-table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_pending <= '0;
      refusing <= 1'b0;
    end else if (request) begin
      for (int g = 0; g < GENERATORS; g++) begin
        pulse_pending[g] <= pulse_hit && !bad && (generator_index == 2'(g));
      end
      refusing <= 1'b0;
    end else if (pulse_done || refusing) begin
      pulse_pending <= '0;
      refusing <= 1'b0;
    end else if (pulse_conflict) begin
      refusing <= 1'b1;
    end
  end

  // A write is held back in every cycle in which the generator holds its bank, and is then refused
  // unless its done still arrives in the next cycle. The generator answers two cycles after its grant,
  // so a write granted just before the generator took the bank still completes OK.
  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      conflict[g] = request_write && !generator_idle[g] && (generator_bank_held[g] == request_address[6]);
      access_request[g] = pulse_pending[g] && !conflict[g] && !refusing && reset_pending_n;
    end
  end

  assign pulse_done = |(pulse_pending & access_done);

  // A pulse word written just before a core reset stays written, so the bridge must not call it refused
  assign write_landed = request_write && |(pulse_pending & access_granted);
  assign pulse_conflict = |(pulse_pending & conflict);

  assign access_write = request_write;
  assign access_address = request_address[6:1];
  assign access_write_data = {2{4'd0, request_write_data[27:16], 4'd0, request_write_data[11:0]}};
  assign access_write_mask = request_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    pulse_word = 64'd0;
    for (int g = 0; g < GENERATORS; g++) begin
      pulse_word = pulse_word | (pulse_pending[g] ? access_read_data[g] : 64'd0);
    end
  end

  assign tap_value = request_address[0] ? pulse_word[63:32] : pulse_word[31:0];

  // Log SRAM port
  assign log_issue = log_pending && !log_write && reset_pending_n;
  assign log_ram_enable = (log_write || log_pending) && reset_pending_n;
  assign log_ram_write_enable = log_write;
  assign log_ram_address = log_write ? log_address : request_address[6:1];
  assign log_ram_write_data = log_write_data;
  assign log_ram_write_mask = {64{1'b1}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
      log_reading <= 1'b0;
      log_captured <= 1'b0;
    end else begin
      if (request) begin
        log_pending <= log_hit && !bad;
      end else if (log_issue) begin
        log_pending <= 1'b0;
      end
      log_reading <= log_issue;
      log_captured <= log_reading;
    end
  end

  // Read capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_word <= 64'd0;
    end else begin
      log_word <= log_ram_read_data;
    end
  end

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      status <= STATUS_OK;
      read_data <= 32'd0;
    end else begin
      done <= register_phase || pulse_done || refusing || log_captured;
      if (register_phase) begin
        status <= register_bad ? STATUS_BAD : STATUS_OK;
        read_data <= (register_bad || request_write) ? 32'd0 : register_read;
      end else if (pulse_done) begin
        status <= STATUS_OK;
        read_data <= request_write ? 32'd0 : tap_value;
      end else if (refusing) begin
        status <= STATUS_REFUSED;
        read_data <= 32'd0;
      end else if (log_captured) begin
        status <= STATUS_OK;
        read_data <= request_address[0] ? log_word[63:32] : log_word[31:0];
      end
    end
  end

endmodule
