module agg_part_root (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0][63:0] node_key,
  input  logic [3:0][1:0]  node_index,
  input  logic [3:0][3:0]  node_read_pointer,
  input  logic [3:0]       node_valid,
  input  logic [3:0]       node_ready,
  input  logic [3:0]       node_busy,
  input  logic [15:0]      refill_ready,
  input  logic             out_credit,
  output logic             pop,
  output logic [15:0]      pop_leaf,
  output logic [3:0]       winner_leaf,
  output logic             popped,
  output logic [63:0]      popped_key,
  output logic             popped_bank,
  output logic [1:0]       payload_read,
  output logic [6:0]       payload_address,
  output logic [1:0]       refill_read,
  output logic [6:0]       refill_address,
  output logic             refill_valid,
  output logic [3:0]       refill_leaf
);

  // pairwise order, lower node wins ties
  logic [3:0][3:0] ahead;

  always_comb begin
    ahead = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = node_key[i] <= node_key[j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        ahead[i][j] = !ahead[j][i];
      end
    end
  end

  logic [3:0] winner;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = node_valid[i] && &(ahead[i] | ~node_valid);
    end
  end

  // output credits
  logic [3:0] credit_count;
  logic       credit_free;

  // a credit that returns in this cycle may be spent at once, which saves a cycle in the top's buffer loop
  assign credit_free = credit_count != 4'd0 || out_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(agg_pkg::OUT_BUFFER_DEPTH);
    end else begin
      credit_count <= credit_count + 4'(out_credit) - 4'(pop);
    end
  end

  // pop decision
  assign pop = &node_ready && |node_busy && credit_free && !popped;

  always_comb begin
    for (int leaf = 0; leaf < 16; leaf++) begin
      pop_leaf[leaf] = pop && winner[leaf / 4] && node_index[leaf / 4] == 2'(leaf % 4);
    end
  end

  // winner select
  logic [63:0] winner_key;
  logic [3:0]  winner_read_pointer;

  always_comb begin
    winner_key = '0;
    winner_leaf = '0;
    winner_read_pointer = '0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i]) begin
        winner_key = winner_key | node_key[i];
        winner_leaf = winner_leaf | {2'(i), node_index[i]};
        winner_read_pointer = winner_read_pointer | node_read_pointer[i];
      end
    end
  end

  // popped record and its reads
  logic [3:0] popped_leaf;

  assign popped_bank = popped_leaf[3];

  always_ff @(posedge clk) begin
    popped_key <= winner_key;
    popped_leaf <= winner_leaf;
    payload_address <= {winner_leaf[2:0], winner_read_pointer};
    refill_address <= {winner_leaf[2:0], winner_read_pointer + 4'd2};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= 1'b0;
      payload_read <= '0;
      refill_read <= '0;
    end else begin
      popped <= pop;
      payload_read[0] <= pop && !winner_leaf[3];
      payload_read[1] <= pop && winner_leaf[3];
      refill_read[0] <= |(pop_leaf[7:0] & refill_ready[7:0]);
      refill_read[1] <= |(pop_leaf[15:8] & refill_ready[15:8]);
    end
  end

  // refill lands two cycles after the pop
  always_ff @(posedge clk) begin
    refill_leaf <= popped_leaf;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= |refill_read;
    end
  end

  // checks
`ifndef SYNTHESIS
  // The flops power up at random and the reset reaches them a few cycles
  // later, so the checks hold from the first reset on.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  credit_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) pop && !out_credit |-> credit_count != 4'd0);
  credit_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) out_credit && !pop |-> credit_count < 4'(agg_pkg::OUT_BUFFER_DEPTH));
`endif

endmodule
