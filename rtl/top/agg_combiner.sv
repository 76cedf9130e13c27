module agg_combiner (
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              fab_clk,
  input  logic                              fab_rst_n,

  input  logic                              ing_valid,
  input  logic [5:0]                        ing_sender,
  input  logic [255:0]                      ing_data,

  output logic                              crd_valid,
  output logic [5:0]                        crd_sender,
  output logic [4:0]                        crd_count,

  output logic                              egr_valid,
  input  logic                              egr_ready,
  output logic [255:0]                      egr_data,

  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [2:0]                        ahb_hburst,
  input  logic [3:0]                        ahb_hprot,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,

  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [agg_pkg::SCAN_WIDTH-1:0]    scan_in,
  output logic [agg_pkg::SCAN_WIDTH-1:0]    scan_out
);

  localparam int LEAVES = agg_pkg::LEAVES;
  localparam int TOP_CHAINS = agg_pkg::TOP_CHAINS;
  localparam int PART_CHAINS = agg_pkg::PART_CHAINS;
  localparam bit SENDER_CHECK = agg_pkg::SENDERS < 64;
  localparam int STATUS_BITS = SENDER_CHECK ? 162 : 146;

  logic                   core_rst_sync_n;
  logic                   fab_rst_sync_n;
  logic                   core_rst_in_fab_n;
  logic                   fab_rst_in_core_n;
  logic                   core_link_rst_n;
  logic                   fab_link_rst_n;
  logic [3:0]             part_rst_n;

  logic [3:0]             part_ing_valid;
  logic [1:0][3:0]        pair_leaf;
  agg_pkg::record_t [1:0] pair_data;
  logic [15:0]            err_sender;
  logic [15:0]            err_credit;

  logic [3:0]             part_crd_valid;
  logic [3:0][3:0]        part_crd_sender;
  logic [3:0]             part_out_valid;
  agg_pkg::record_t [3:0] part_out_data;
  logic [3:0]             part_out_credit;
  logic [3:0][31:0]       part_stat_word;
  logic [3:0]             part_stat_done;
  logic [3:0]             part_start;
  logic [3:0][LEAVES-1:0] part_active;

  logic [3:0]             head_valid;
  agg_pkg::key_t [3:0]    head_key;
  agg_pkg::record_t [3:0] head_record;
  logic [3:0]             ended;
  logic [3:0]             pop;

  logic                   launch;
  logic                   pending;
  logic [63:0]            start_mask;
  logic                   take_valid;
  agg_pkg::record_t       take_record;
  logic                   finish;
  logic                   merging;
  logic                   running;
  logic                   holding;
  logic                   release_valid;
  agg_pkg::record_t       release_record;
  logic                   stall;
  logic                   final_accepted;

  logic                   start_write;
  logic [63:0]            active_mask;
  logic                   xfer;
  logic                   snapshot_capture;
  logic                   snapshot_complete;
  logic                   snapshot_arrived;
  logic                   status_pending;
  logic                   status_running;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] fab_status;
  logic [15:0]            snap_err_sender;

  // resets
  agg_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  agg_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fab_rst_sync_n)
  );

  agg_sync u_core_reset_to_fab (
    .clk      (fab_clk),
    .rst_n    (fab_rst_sync_n),
    .async_in (core_rst_sync_n),
    .sync_out (core_rst_in_fab_n)
  );

  agg_sync u_fab_reset_to_core (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (fab_rst_sync_n),
    .sync_out (fab_rst_in_core_n)
  );

  assign core_link_rst_n = core_rst_sync_n && fab_rst_in_core_n;
  assign fab_link_rst_n = fab_rst_sync_n && core_rst_in_fab_n;

  // one reset register beside each partition
  always_ff @(posedge core_clk) begin
    part_rst_n <= {4{core_rst_sync_n}};
  end

  // ingress and credits
  agg_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .ing_valid   (ing_valid),
    .ing_sender  (ing_sender),
    .ing_data    (ing_data),
    .beat_valid  (crd_valid),
    .beat_sender (crd_sender),
    .beat_count  (crd_count),
    .part_valid  (part_ing_valid),
    .pair_leaf   (pair_leaf),
    .pair_data   (pair_data),
    .err_sender  (err_sender),
    .err_credit  (err_credit)
  );

  agg_credit u_credit (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .pop_valid  (part_crd_valid),
    .pop_leaf   (part_crd_sender),
    .crd_valid  (crd_valid),
    .crd_sender (crd_sender),
    .crd_count  (crd_count)
  );

  // start and mask beside each partition
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      part_start <= '0;
    end else begin
      part_start <= {4{launch}};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        part_active[p][leaf] = start_mask[4 * leaf + p];
      end
    end
  end

  // partitions
  agg_partition u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[0]),
    .ing_valid  (part_ing_valid[0]),
    .ing_sender (pair_leaf[0]),
    .ing_data   (pair_data[0]),
    .crd_valid  (part_crd_valid[0]),
    .crd_sender (part_crd_sender[0]),
    .out_valid  (part_out_valid[0]),
    .out_data   (part_out_data[0]),
    .out_credit (part_out_credit[0]),
    .cfg_active (part_active[0]),
    .cfg_start  (part_start[0]),
    .stat_word  (part_stat_word[0]),
    .stat_done  (part_stat_done[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS])
  );

  agg_partition u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[1]),
    .ing_valid  (part_ing_valid[1]),
    .ing_sender (pair_leaf[1]),
    .ing_data   (pair_data[1]),
    .crd_valid  (part_crd_valid[1]),
    .crd_sender (part_crd_sender[1]),
    .out_valid  (part_out_valid[1]),
    .out_data   (part_out_data[1]),
    .out_credit (part_out_credit[1]),
    .cfg_active (part_active[1]),
    .cfg_start  (part_start[1]),
    .stat_word  (part_stat_word[1]),
    .stat_done  (part_stat_done[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS])
  );

  agg_partition u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[2]),
    .ing_valid  (part_ing_valid[2]),
    .ing_sender (pair_leaf[0]),
    .ing_data   (pair_data[0]),
    .crd_valid  (part_crd_valid[2]),
    .crd_sender (part_crd_sender[2]),
    .out_valid  (part_out_valid[2]),
    .out_data   (part_out_data[2]),
    .out_credit (part_out_credit[2]),
    .cfg_active (part_active[2]),
    .cfg_start  (part_start[2]),
    .stat_word  (part_stat_word[2]),
    .stat_done  (part_stat_done[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS])
  );

  agg_partition u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[3]),
    .ing_valid  (part_ing_valid[3]),
    .ing_sender (pair_leaf[1]),
    .ing_data   (pair_data[1]),
    .crd_valid  (part_crd_valid[3]),
    .crd_sender (part_crd_sender[3]),
    .out_valid  (part_out_valid[3]),
    .out_data   (part_out_data[3]),
    .out_credit (part_out_credit[3]),
    .cfg_active (part_active[3]),
    .cfg_start  (part_start[3]),
    .stat_word  (part_stat_word[3]),
    .stat_done  (part_stat_done[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS])
  );

  // the top chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // egress buffers
  for (genvar p = 0; p < 4; p++) begin : g_side
    agg_egress_buffer u_buffer (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .in_valid    (part_out_valid[p]),
      .in_data     (part_out_data[p]),
      .part_done   (part_stat_done[p]),
      .merge_start (launch),
      .pop         (pop[p]),
      .head_valid  (head_valid[p]),
      .head_key    (head_key[p]),
      .head_record (head_record[p]),
      .ended       (ended[p]),
      .out_credit  (part_out_credit[p])
    );
  end

  // final merge, reducer and egress
  agg_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .launch         (launch),
    .stall          (stall),
    .holding        (holding),
    .final_accepted (final_accepted),
    .head_valid     (head_valid),
    .head_key       (head_key),
    .head_record    (head_record),
    .ended          (ended),
    .pop            (pop),
    .take_valid     (take_valid),
    .take_record    (take_record),
    .finish         (finish),
    .merging        (merging),
    .running        (running)
  );

  agg_reducer u_reducer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .take_valid     (take_valid),
    .take_record    (take_record),
    .finish         (finish),
    .holding        (holding),
    .release_valid  (release_valid),
    .release_record (release_record)
  );

  agg_egress u_egress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .in_valid       (release_valid),
    .in_record      (release_record),
    .stall          (stall),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .final_accepted (final_accepted)
  );

  // control and status crossings
  agg_control_crossing u_control_crossing (
    .fab_clk           (fab_clk),
    .fab_link_rst_n    (fab_link_rst_n),
    .start_write       (start_write),
    .active_mask       (active_mask),
    .xfer              (xfer),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_link_rst_n   (core_link_rst_n),
    .merge_running     (running),
    .snapshot_capture  (snapshot_capture),
    .snapshot_complete (snapshot_complete),
    .pending           (pending),
    .launch            (launch),
    .start_mask        (start_mask)
  );

  // A start stays pending for one cycle after the merge before it ends or
  // after it is accepted on an idle core. The snapshot counts that cycle as
  // running, so PENDING never reads 1 with RUNNING 0.
  assign status_pending = pending && running;
  assign status_running = running || pending;

  // ERR_SENDER crosses only where the range check exists
  if (SENDER_CHECK) begin : g_sender_errors
    assign core_status = {status_pending, status_running, err_sender, err_credit, part_stat_word};
    assign snap_err_sender = fab_status[159:144];
  end else begin : g_no_sender_errors
    assign core_status = {status_pending, status_running, err_credit, part_stat_word};
    assign snap_err_sender = '0;
  end

  agg_snapshot_crossing #(
    .WIDTH (STATUS_BITS)
  ) u_snapshot_crossing (
    .core_clk        (core_clk),
    .core_link_rst_n (core_link_rst_n),
    .core_status     (core_status),
    .capture         (snapshot_capture),
    .complete        (snapshot_complete),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .fab_link_rst_n  (fab_link_rst_n),
    .fab_status      (fab_status),
    .arrived         (snapshot_arrived)
  );

  // register block
  agg_registers u_registers (
    .clk              (fab_clk),
    .rst_n            (fab_rst_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[11:2]),
    .ahb_transfer     (ahb_htrans[1]),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .xfer             (xfer),
    .arrived          (snapshot_arrived),
    .snap_pending     (fab_status[STATUS_BITS-1]),
    .snap_running     (fab_status[STATUS_BITS-2]),
    .snap_err_sender  (snap_err_sender),
    .snap_err_credit  (fab_status[143:128]),
    .snap_part_status (fab_status[127:0]),
    .start_write      (start_write),
    .active_mask      (active_mask)
  );

  // latency bound from the partition pin to egress
  function automatic logic wins(int p, agg_pkg::key_t key, logic [3:0] valid, agg_pkg::key_t [3:0] keys);
    wins = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (q < p && valid[q] && keys[q] <= key) begin
        wins = 1'b0;
      end
      if (q > p && valid[q] && keys[q] < key) begin
        wins = 1'b0;
      end
    end
  endfunction

  function automatic agg_pkg::key_t popped_key(logic [3:0] popped, agg_pkg::key_t [3:0] keys);
    popped_key = '0;
    for (int q = 0; q < 4; q++) begin
      if (popped[q]) begin
        popped_key = keys[q];
      end
    end
  endfunction

  // Checked six cycles after the record leaves its partition: the record is
  // the head at t+1 and its key is looked for on egress from t+3 to t+6.
  for (genvar p = 0; p < 4; p++) begin : g_latency
    localparam logic [3:0] OTHERS = 4'b1111 & ~(4'b0001 << p);

    egress_latency : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
      $past(merging && egr_ready && part_out_valid[p] && !head_valid[p], 6)
      && $past(merging && egr_ready && &(head_valid | ended | ~OTHERS) && wins(p, head_key[p], head_valid, head_key), 5)
      && $past(egr_ready && ((|pop) ? popped_key(pop, head_key) != take_record[63:0] : &ended), 4)
      && $past(egr_ready, 3)
      && $past(egr_ready, 2)
      && $past(egr_ready, 1)
      |-> (egr_valid && egr_data[63:0] == $past(head_key[p], 5))
          || ($past(egr_valid, 1) && $past(egr_data[63:0], 1) == $past(head_key[p], 5))
          || ($past(egr_valid, 2) && $past(egr_data[63:0], 2) == $past(head_key[p], 5))
          || ($past(egr_valid, 3) && $past(egr_data[63:0], 3) == $past(head_key[p], 5)))
      else $error("record from partition %0d left egress more than six cycles after the partition", p);
  end

endmodule
