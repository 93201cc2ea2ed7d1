// Bridge between the ring node (ring_clk) and the register file (clk). It carries one request at a
// time with a toggle handshake through two-stage synchronizers and holds the payload stable while the
// request is outstanding. A request that meets a core in reset, or about to be reset, is answered
// REFUSED without reaching the registers. The handshake registers and the payload are reset only when
// both domains are in reset.
module ring_bridge
  import cfr_pkg::STATUS_OK;
  import cfr_pkg::STATUS_REFUSED;
(
  input  logic        test_mode,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_reset_pending_n,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_write_data,
  output logic        ring_busy,
  output logic        ring_done,
  output logic [1:0]  ring_status,
  output logic [31:0] ring_read_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pending_n,
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_read_data,
  input  logic        core_write_landed
);

  logic        core_running_ring;
  logic        ring_side_raw_n;
  logic        ring_side_pending_n;
  logic        ring_side_rst_n;
  logic        ring_side_running_core;
  logic        core_side_raw_n;
  logic        core_side_pending_n;
  logic        core_side_rst_n;

  logic        request_toggle;
  logic        payload_write;
  logic [15:0] payload_address;
  logic [31:0] payload_write_data;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        load;

  logic        request_synced;
  logic        request_seen;
  logic        waiting;
  logic        landed;
  logic        acknowledge_toggle;
  logic [1:0]  response_status;
  logic [31:0] response_read_data;
  logic        new_request;
  logic        core_ready;
  logic        refuse_new;
  logic        abort;
  logic        finish;

  // The ring side is reset only while the core is seen in reset too. The core side follows the ring
  // side's reset instead of deciding on its own, so that the two halves are always reset together.
  // In test mode each side follows its own reset port.
  sync_2ff u_core_state_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_running_ring)
  );

  assign ring_side_raw_n = ring_rst_n || (core_running_ring && !test_mode);

  reset_sync u_ring_side_reset (
    .clk             (ring_clk),
    .raw_rst_n       (ring_side_raw_n),
    .test_mode       (test_mode),
    .reset_pending_n (ring_side_pending_n),
    .rst_sync_n      (ring_side_rst_n)
  );

  sync_2ff u_ring_side_state_sync (
    .clk   (clk),
    .rst_n (ring_side_rst_n),
    .d     (1'b1),
    .q     (ring_side_running_core)
  );

  assign core_side_raw_n = test_mode ? rst_n : ring_side_running_core;

  reset_sync u_core_side_reset (
    .clk             (clk),
    .raw_rst_n       (core_side_raw_n),
    .test_mode       (test_mode),
    .reset_pending_n (core_side_pending_n),
    .rst_sync_n      (core_side_rst_n)
  );

  // Ring side request
  assign ring_busy = (request_toggle != acknowledge_seen) || !ring_reset_pending_n || !ring_side_pending_n || !ring_side_rst_n;
  assign load = ring_request && !ring_busy;

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      request_toggle <= 1'b0;
    end else if (load) begin
      request_toggle <= !request_toggle;
    end
  end

  // The reset payload is a read of the ID register, which has no side effect.
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      payload_write <= 1'b0;
      payload_address <= 16'd0;
      payload_write_data <= 32'd0;
    end else if (load) begin
      payload_write <= ring_write;
      payload_address <= ring_address;
      payload_write_data <= ring_write_data;
    end
  end

  // Ring side response
  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      acknowledge_seen <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      ring_done <= acknowledge_synced != acknowledge_seen;
    end
  end

  // The core holds its response from the acknowledge until the next request, so it is stable here.
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_status <= STATUS_REFUSED;
      ring_read_data <= 32'd0;
    end else if (acknowledge_synced != acknowledge_seen) begin
      ring_status <= response_status;
      ring_read_data <= response_read_data;
    end
  end

  // Core side request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign new_request = (request_synced != request_seen) && !waiting && core_side_pending_n;
  // A request seen in the last cycle of a core reset reaches the registers in their first cycle out of it.
  assign core_ready = reset_pending_n;
  assign refuse_new = new_request && !core_ready;
  assign abort = waiting && !core_done && !reset_pending_n;
  assign finish = waiting && core_done;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      request_seen <= 1'b0;
      waiting <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_request <= new_request && core_ready;
      if (new_request) begin
        request_seen <= request_synced;
        waiting <= core_ready;
      end else if (finish || abort) begin
        waiting <= 1'b0;
      end
    end
  end

  // A pulse-table write that reached its SRAM survives the core reset, so an abort after it reports OK
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      landed <= 1'b0;
    end else if (new_request) begin
      landed <= 1'b0;
    end else if (waiting && core_write_landed) begin
      landed <= 1'b1;
    end
  end

  // The ring payload has been stable since before its toggle was seen here.
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_write <= 1'b0;
      core_address <= 16'd0;
      core_write_data <= 32'd0;
    end else if (new_request) begin
      core_write <= payload_write;
      core_address <= payload_address;
      core_write_data <= payload_write_data;
    end
  end

  // Core side response
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      acknowledge_toggle <= 1'b0;
      response_status <= STATUS_REFUSED;
      response_read_data <= 32'd0;
    end else if (refuse_new) begin
      acknowledge_toggle <= request_synced;
      response_status <= STATUS_REFUSED;
      response_read_data <= 32'd0;
    end else if (finish) begin
      acknowledge_toggle <= request_seen;
      response_status <= core_status;
      response_read_data <= core_read_data;
    end else if (abort) begin
      acknowledge_toggle <= request_seen;
      response_status <= landed ? STATUS_OK : STATUS_REFUSED;
      response_read_data <= 32'd0;
    end
  end

endmodule
