// Every word passes the ring node through a fixed pipeline of twelve ring_clk registers. We execute a
// header that is not done and has a hop count of zero, launching its request to the bridge after the
// fourth word and writing the response into the header and read data words while they are still in
// the pipeline. Other headers that are not done get their hop count decremented, and done frames pass.
module ring_node
  import cfr_pkg::STATUS_OK, cfr_pkg::STATUS_REFUSED, cfr_pkg::STATUS_BUSY, cfr_pkg::STATUS_BAD;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        bridge_busy,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_read_data
);

  localparam int LATENCY = 12;

  // The decision is taken as the header moves from stage 4 to stage 5, when all four words are in.
  localparam int DECISION_STAGE = 4;

  // A response comes back at least three ring cycles after the launch, so the earliest tagged word
  // it can meet is the low data word leaving stage 5.
  localparam int FIRST_RESPONSE_STAGE = 5;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // Word tags of a frame that waits for its response
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_HIGH = 2'd2;
  localparam logic [1:0] TAG_LOW = 2'd3;

  logic               aligned;
  logic               accept;

  logic [LATENCY:1]   stage_valid;
  logic [LATENCY:1]   stage_sof;
  logic [15:0]        stage_data [1:LATENCY];
  logic [1:0]         stage_tag [2:LATENCY-1];

  logic [LATENCY:2]   next_valid;
  logic [LATENCY:2]   next_sof;
  logic [15:0]        next_data [2:LATENCY];
  logic [1:0]         next_tag [2:LATENCY-1];

  logic [15:0]        header;
  logic [1:0]         header_op;
  logic               header_here;
  logic               for_this_node;
  logic               for_later_node;
  logic               frame_whole;
  logic               op_known;
  logic               is_read;
  logic               launch;
  logic               clear_read_data;
  logic [1:0]         local_status;
  logic [15:0]        marked_header;
  logic [15:0]        forwarded_header;
  logic [15:0]        response_high;
  logic [15:0]        response_low;

  // Input alignment after reset
  assign accept = ring_in_valid && (aligned || ring_in_sof);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
    end else if (ring_in_valid && ring_in_sof) begin
      aligned <= 1'b1;
    end
  end

  // Frame at the decision stage
  assign header = stage_data[DECISION_STAGE];
  assign header_op = header[15:14];
  assign header_here = stage_valid[DECISION_STAGE] && stage_sof[DECISION_STAGE];
  assign for_this_node = header_here && !header[13] && (header[5:0] == 6'd0);
  assign for_later_node = header_here && !header[13] && (header[5:0] != 6'd0);
  assign frame_whole = stage_valid[3] && !stage_sof[3] && stage_valid[2] && !stage_sof[2] && stage_valid[1] && !stage_sof[1];
  assign op_known = (header_op == OP_READ) || (header_op == OP_WRITE);
  assign is_read = header_op == OP_READ;

  // Launch and local status
  assign launch = for_this_node && frame_whole && op_known && !bridge_busy;
  assign clear_read_data = for_this_node && frame_whole && is_read && !launch;

  // A launched frame carries REFUSED until its response replaces it. The response is always in time
  // within the stated clock range.
  always_comb begin
    if (!frame_whole || !op_known) begin
      local_status = STATUS_BAD;
    end else if (bridge_busy) begin
      local_status = STATUS_BUSY;
    end else begin
      local_status = STATUS_REFUSED;
    end
  end

  assign marked_header = {header[15:14], 1'b1, local_status, header[10:0]};
  assign forwarded_header = {header[15:6], header[5:0] - 6'd1};

  // Bridge request
  assign request = launch;
  assign request_write = header_op == OP_WRITE;
  assign request_address = stage_data[3];
  assign request_write_data = {stage_data[2], stage_data[1]};

  // Response words
  assign response_high = (response_status == STATUS_OK) ? response_read_data[31:16] : 16'd0;
  assign response_low = (response_status == STATUS_OK) ? response_read_data[15:0] : 16'd0;

  // Stage inputs
  always_comb begin
    for (int k = 2; k <= LATENCY; k++) begin
      next_valid[k] = stage_valid[k-1];
      next_sof[k] = stage_sof[k-1];
      next_data[k] = stage_data[k-1];
    end
    next_tag[2] = TAG_NONE;
    for (int k = 3; k < LATENCY; k++) begin
      next_tag[k] = stage_tag[k-1];
    end

    // Low and high data words at the decision
    if (launch && is_read) begin
      next_tag[2] = TAG_LOW;
      next_tag[3] = TAG_HIGH;
    end
    if (clear_read_data) begin
      next_data[2] = 16'd0;
      next_data[3] = 16'd0;
    end

    // Header at the decision
    if (for_this_node) begin
      next_data[DECISION_STAGE+1] = marked_header;
    end else if (for_later_node) begin
      next_data[DECISION_STAGE+1] = forwarded_header;
    end
    if (launch) begin
      next_tag[DECISION_STAGE+1] = TAG_HEADER;
    end

    // Response into the waiting words
    for (int k = FIRST_RESPONSE_STAGE + 1; k <= LATENCY; k++) begin
      if (response_valid) begin
        case (stage_tag[k-1])
          TAG_HEADER: next_data[k][12:11] = response_status;
          TAG_HIGH: next_data[k] = response_high;
          TAG_LOW: next_data[k] = response_low;
          default: next_data[k] = stage_data[k-1];
        endcase
      end
    end
    for (int k = FIRST_RESPONSE_STAGE + 1; k < LATENCY; k++) begin
      if (response_valid) begin
        next_tag[k] = TAG_NONE;
      end
    end
  end

  // Pipeline registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_valid <= '0;
      stage_sof <= '0;
      for (int k = 1; k <= LATENCY; k++) begin
        stage_data[k] <= 16'd0;
      end
      for (int k = 2; k < LATENCY; k++) begin
        stage_tag[k] <= TAG_NONE;
      end
    end else begin
      stage_valid[1] <= accept;
      stage_sof[1] <= accept && ring_in_sof;
      stage_data[1] <= ring_in_data;
      stage_valid[LATENCY:2] <= next_valid;
      stage_sof[LATENCY:2] <= next_sof;
      for (int k = 2; k <= LATENCY; k++) begin
        stage_data[k] <= next_data[k];
      end
      for (int k = 2; k < LATENCY; k++) begin
        stage_tag[k] <= next_tag[k];
      end
    end
  end

  assign ring_out_valid = stage_valid[LATENCY];
  assign ring_out_sof = stage_sof[LATENCY];
  assign ring_out_data = stage_data[LATENCY];

endmodule
