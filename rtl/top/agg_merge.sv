module agg_merge (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   launch,
  input  logic                   stall,
  input  logic                   holding,
  input  logic                   final_accepted,

  input  logic [3:0]             head_valid,
  input  agg_pkg::key_t [3:0]    head_key,
  input  agg_pkg::record_t [3:0] head_record,
  input  logic [3:0]             ended,

  output logic [3:0]             pop,
  output logic                   take_valid,
  output agg_pkg::record_t       take_record,
  output logic                   finish,
  output logic                   merging,
  output logic                   running
);

  logic             draining;
  logic [3:0]       pick;
  logic             ready;
  logic             fire;
  logic             take_clk;
  agg_pkg::record_t picked;

  // smallest head, ties to the lower partition
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick[p] = head_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q < p) begin
          pick[p] = pick[p] && !(head_valid[q] && head_key[q] <= head_key[p]);
        end else if (q > p) begin
          pick[p] = pick[p] && !(head_valid[q] && head_key[q] < head_key[p]);
        end
      end
    end
  end

  // wait for every partition that has not ended
  assign ready = &(head_valid | ended);
  assign fire = merging && !stall && ready && |head_valid;
  assign pop = fire ? pick : 4'd0;

  always_comb begin
    picked = '0;
    for (int p = 0; p < 4; p++) begin
      picked = picked | (pick[p] ? head_record[p] : '0);
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else if (!stall) begin
      take_valid <= fire;
    end
  end

  agg_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_record <= picked;
  end

  // merge state
  assign finish = merging && !stall && &ended && !take_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merging <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (launch) begin
        merging <= 1'b1;
      end else if (finish) begin
        merging <= 1'b0;
        draining <= holding;
      end else if (final_accepted) begin
        draining <= 1'b0;
      end
    end
  end

  assign running = merging || draining;

  one_pick : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick))
    else $error("final merge picked more than one partition");

  no_launch_while_running : assert property (@(posedge clk) disable iff (!rst_n) launch |-> !running)
    else $error("merge launched while one is running");

  take_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    fire && take_valid && !stall |-> take_record[63:0] <= picked[63:0])
    else $error("final merge took keys out of order");

endmodule
