module agg_snapshot_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_link_rst_n,
  input  logic [WIDTH-1:0] core_status,
  output logic             capture,
  output logic             complete,

  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic             fab_link_rst_n,
  output logic [WIDTH-1:0] fab_status,
  output logic             arrived
);

  logic             request;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;

  logic             request_sync;
  logic             acknowledge;

  // core half, a new snapshot as soon as the last one is done
  assign capture = core_link_rst_n && !request && !acknowledge_sync;
  assign complete = request && acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      held <= core_status;
    end
  end

  agg_sync u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_link_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // fabric half
  agg_sync u_request_sync (
    .clk      (fab_clk),
    .rst_n    (fab_link_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_link_rst_n) begin
      acknowledge <= 1'b0;
      fab_status <= '0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      fab_status <= held;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      arrived <= 1'b0;
    end else if (request_sync && !acknowledge && fab_link_rst_n) begin
      arrived <= 1'b1;
    end
  end

  held_stable : assert property (@(posedge core_clk) disable iff (!core_link_rst_n) request |=> $stable(held))
    else $error("snapshot changed while requested");

endmodule
