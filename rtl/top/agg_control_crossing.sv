module agg_control_crossing (
  input  logic        fab_clk,
  input  logic        fab_link_rst_n,
  input  logic        start_write,
  input  logic [63:0] active_mask,
  output logic        xfer,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_link_rst_n,
  input  logic        merge_running,
  input  logic        snapshot_capture,
  input  logic        snapshot_complete,
  output logic        pending,
  output logic        launch,
  output logic [63:0] start_mask
);

  logic        request;
  logic        acknowledge_sync;
  logic [63:0] transfer_mask;

  logic        request_sync;
  logic        acknowledge;
  logic        accept;
  logic        marked;
  logic        carried;
  logic        published;

  // fabric half
  always_ff @(posedge fab_clk) begin
    if (!fab_link_rst_n) begin
      request <= 1'b0;
    end else if (start_write && !xfer) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The transfer register has no reset, so a fabric reset while the core
  // captures it cannot change part of the mask.
  always_ff @(posedge fab_clk) begin
    if (start_write && !xfer) begin
      transfer_mask <= active_mask;
    end
  end

  assign xfer = request || acknowledge_sync;

  agg_sync u_acknowledge_sync (
    .clk      (fab_clk),
    .rst_n    (fab_link_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // core half
  agg_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_link_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign accept = request_sync && !acknowledge && !pending;
  assign launch = pending && !merge_running;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      start_mask <= transfer_mask;
    end
  end

  // The acknowledge falls only after a snapshot taken after the accept has
  // reached the fabric, so STATUS.BUSY has no gap when XFER clears.
  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      acknowledge <= 1'b0;
      marked <= 1'b0;
      carried <= 1'b0;
      published <= 1'b0;
    end else begin
      if (accept) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync && published) begin
        acknowledge <= 1'b0;
      end

      if (accept) begin
        marked <= 1'b1;
      end else if (snapshot_capture) begin
        marked <= 1'b0;
      end

      if (snapshot_capture) begin
        carried <= marked;
      end

      if (accept) begin
        published <= 1'b0;
      end else if (snapshot_complete && carried) begin
        published <= 1'b1;
      end
    end
  end

  one_start_pending : assert property (@(posedge core_clk) disable iff (!core_rst_n) accept |-> !pending)
    else $error("second start accepted while one is pending");

  transfer_stable : assert property (@(posedge fab_clk) disable iff (!fab_link_rst_n) xfer |=> $stable(transfer_mask))
    else $error("transfer register written while a request is in flight");

endmodule
