module agg_partition (
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              ing_valid,
  input  logic [3:0]                        ing_sender,
  input  logic [255:0]                      ing_data,
  output logic                              crd_valid,
  output logic [3:0]                        crd_sender,
  output logic                              out_valid,
  output logic [255:0]                      out_data,
  input  logic                              out_credit,
  input  logic [agg_pkg::LEAVES-1:0]        cfg_active,
  input  logic                              cfg_start,
  output logic [31:0]                       stat_word,
  output logic                              stat_done,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [agg_pkg::PART_CHAINS-1:0]   scan_in,
  output logic [agg_pkg::PART_CHAINS-1:0]   scan_out
);

  localparam int LEAVES = agg_pkg::LEAVES;

  // reset register
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // input registers
  logic                   ing_valid_q;
  logic [3:0]             ing_sender_q;
  agg_pkg::record_t       ing_data_q;
  logic                   out_credit_q;
  logic [LEAVES-1:0]      cfg_active_q;
  logic                   cfg_start_q;

  always_ff @(posedge core_clk) begin
    ing_sender_q <= ing_sender;
    ing_data_q <= ing_data;
    cfg_active_q <= cfg_active;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ing_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      cfg_start_q <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      out_credit_q <= out_credit;
      cfg_start_q <= cfg_start;
    end
  end

  // leaves
  logic [15:0]       arrival;
  logic [15:0]       pop_leaf;
  logic [15:0]       refill_leaf_hit;
  logic [63:0]       refill_key;
  logic [15:0][63:0] head_key;
  logic [15:0]       head_valid;
  logic [15:0]       participating;
  logic [15:0][3:0]  read_pointer;
  logic [15:0][3:0]  write_pointer;
  logic [15:0]       refill_ready;
  logic              refill_valid;
  logic [3:0]        refill_leaf;

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
    if (leaf < LEAVES) begin : g_used
      assign arrival[leaf] = ing_valid_q && ing_sender_q == 4'(leaf);
      assign refill_leaf_hit[leaf] = refill_valid && refill_leaf == 4'(leaf);

      agg_part_leaf u_leaf (
        .clk           (core_clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .arrival       (arrival[leaf]),
        .arrival_key   (ing_data_q[63:0]),
        .arrival_last  (ing_data_q[agg_pkg::LAST_BIT]),
        .pop           (pop_leaf[leaf]),
        .refill        (refill_leaf_hit[leaf]),
        .refill_key    (refill_key),
        .start         (cfg_start_q),
        .start_active  (cfg_active_q[leaf]),
        .head_key      (head_key[leaf]),
        .head_valid    (head_valid[leaf]),
        .participating (participating[leaf]),
        .read_pointer  (read_pointer[leaf]),
        .write_pointer (write_pointer[leaf]),
        .refill_ready  (refill_ready[leaf])
      );
    end else begin : g_unused
      assign arrival[leaf] = 1'b0;
      assign refill_leaf_hit[leaf] = 1'b0;
      assign head_key[leaf] = '0;
      assign head_valid[leaf] = 1'b0;
      assign participating[leaf] = 1'b0;
      assign read_pointer[leaf] = '0;
      assign write_pointer[leaf] = '0;
      assign refill_ready[leaf] = 1'b0;
    end
  end

  // level 1
  logic [3:0][63:0] node_key;
  logic [3:0][1:0]  node_index;
  logic [3:0][3:0]  node_read_pointer;
  logic [3:0]       node_valid;
  logic [3:0]       node_ready;
  logic [3:0]       node_busy;

  for (genvar node = 0; node < 4; node++) begin : g_node
    agg_part_node u_node (
      .clk                 (core_clk),
      .reset               (reset),
      .head_key            (head_key[4*node +: 4]),
      .head_valid          (head_valid[4*node +: 4]),
      .participating       (participating[4*node +: 4]),
      .read_pointer        (read_pointer[4*node +: 4]),
      .winner_key          (node_key[node]),
      .winner_index        (node_index[node]),
      .winner_read_pointer (node_read_pointer[node]),
      .winner_valid        (node_valid[node]),
      .ready               (node_ready[node]),
      .busy                (node_busy[node])
    );
  end

  // root
  logic        pop;
  logic [3:0]  winner_leaf;
  logic        popped;
  logic [63:0] popped_key;
  logic        popped_bank;
  logic [1:0]  payload_read;
  logic [6:0]  payload_address;
  logic [1:0]  refill_read;
  logic [6:0]  refill_address;

  agg_part_root u_root (
    .clk               (core_clk),
    .reset             (reset),
    .node_key          (node_key),
    .node_index        (node_index),
    .node_read_pointer (node_read_pointer),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_busy         (node_busy),
    .refill_ready      (refill_ready),
    .out_credit        (out_credit_q),
    .pop               (pop),
    .pop_leaf          (pop_leaf),
    .winner_leaf       (winner_leaf),
    .popped            (popped),
    .popped_key        (popped_key),
    .popped_bank       (popped_bank),
    .payload_read      (payload_read),
    .payload_address   (payload_address),
    .refill_read       (refill_read),
    .refill_address    (refill_address),
    .refill_valid      (refill_valid),
    .refill_leaf       (refill_leaf)
  );

  // write stage
  logic [1:0]       write_enable;
  logic [6:0]       write_address;
  agg_pkg::record_t write_data;
  logic             write_clk;

  agg_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (ing_valid_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= ing_data_q;
  end

  always_ff @(posedge core_clk) begin
    write_address <= {ing_sender_q[2:0], write_pointer[ing_sender_q]};
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= ing_valid_q && !ing_sender_q[3];
      write_enable[1] <= ing_valid_q && ing_sender_q[3];
    end
  end

  // memories
  logic [1:0][3:0][63:0] read_data;

  agg_sram_2p u_bank0_lane0 (
    .clk           (core_clk),
    .read_enable   (refill_read[0]),
    .read_address  (refill_address),
    .read_data     (read_data[0][0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::KEY_LSB +: 64])
  );

  agg_sram_2p u_bank0_lane1 (
    .clk           (core_clk),
    .read_enable   (payload_read[0]),
    .read_address  (payload_address),
    .read_data     (read_data[0][1]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::SUM_LSB +: 64])
  );

  agg_sram_2p u_bank0_lane2 (
    .clk           (core_clk),
    .read_enable   (payload_read[0]),
    .read_address  (payload_address),
    .read_data     (read_data[0][2]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::COUNT_LSB +: 64])
  );

  agg_sram_2p u_bank0_lane3 (
    .clk           (core_clk),
    .read_enable   (payload_read[0]),
    .read_address  (payload_address),
    .read_data     (read_data[0][3]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::MAX_LSB +: 64])
  );

  agg_sram_2p u_bank1_lane0 (
    .clk           (core_clk),
    .read_enable   (refill_read[1]),
    .read_address  (refill_address),
    .read_data     (read_data[1][0]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::KEY_LSB +: 64])
  );

  agg_sram_2p u_bank1_lane1 (
    .clk           (core_clk),
    .read_enable   (payload_read[1]),
    .read_address  (payload_address),
    .read_data     (read_data[1][1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::SUM_LSB +: 64])
  );

  agg_sram_2p u_bank1_lane2 (
    .clk           (core_clk),
    .read_enable   (payload_read[1]),
    .read_address  (payload_address),
    .read_data     (read_data[1][2]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::COUNT_LSB +: 64])
  );

  agg_sram_2p u_bank1_lane3 (
    .clk           (core_clk),
    .read_enable   (payload_read[1]),
    .read_address  (payload_address),
    .read_data     (read_data[1][3]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[agg_pkg::MAX_LSB +: 64])
  );

  assign refill_key = read_data[refill_leaf[3]][0];

  // payload
  logic                        popped_final;
  logic                        stage_valid;
  agg_pkg::record_t            stage_record;
  logic [1:0][3:1][63:0]       lane_data;

  assign popped_final = popped && !(|participating);
  assign lane_data[0] = read_data[0][3:1];
  assign lane_data[1] = read_data[1][3:1];

  agg_part_payload u_payload (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .popped       (popped),
    .popped_key   (popped_key),
    .popped_bank  (popped_bank),
    .popped_final (popped_final),
    .lane_data    (lane_data),
    .stage_valid  (stage_valid),
    .stage_record (stage_record)
  );

  // output registers
  logic             crd_valid_q;
  logic [3:0]       crd_sender_q;
  logic             out_valid_q;
  agg_pkg::record_t out_data_q;
  logic [15:0]      stat_count_q;
  logic             stat_done_q;
  logic [2:0]       empty_start;
  logic             out_clk;

  agg_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= stage_record;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      crd_valid_q <= 1'b0;
      crd_sender_q <= '0;
      out_valid_q <= 1'b0;
      stat_count_q <= '0;
      stat_done_q <= 1'b0;
      empty_start <= '0;
    end else begin
      crd_valid_q <= pop;
      if (pop) begin
        crd_sender_q <= winner_leaf;
      end
      out_valid_q <= stage_valid;
      if (cfg_start_q) begin
        stat_count_q <= '0;
      end else begin
        stat_count_q <= stat_count_q + 16'(stage_valid);
      end
      empty_start <= {empty_start[1:0], cfg_start_q && !(|cfg_active_q)};
      stat_done_q <= (out_valid_q && out_data_q[agg_pkg::LAST_BIT]) || empty_start[2];
    end
  end

  assign crd_valid = crd_valid_q;
  assign crd_sender = crd_sender_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign stat_word = {16'd0, stat_count_q};
  assign stat_done = stat_done_q;

  // chains are stitched after placement
  assign scan_out = '0;

  // checks
`ifndef SYNTHESIS
  // The flops power up at random and the reset reaches them a few cycles
  // later, so the checks hold from the first reset on.
  bit checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  pop_to_output : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) $past(pop, 4) |-> out_valid_q);
  bank0_refill_collision : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(refill_read[0] && write_enable[0] && refill_address == write_address));
  bank1_refill_collision : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(refill_read[1] && write_enable[1] && refill_address == write_address));
  bank0_payload_collision : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(payload_read[0] && write_enable[0] && payload_address == write_address));
  bank1_payload_collision : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(payload_read[1] && write_enable[1] && payload_address == write_address));
`endif

endmodule
