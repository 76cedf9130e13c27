module agg_reducer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             stall,
  input  logic             take_valid,
  input  agg_pkg::record_t take_record,
  input  logic             finish,

  output logic             holding,
  output logic             release_valid,
  output agg_pkg::record_t release_record
);

  localparam int SUM = agg_pkg::SUM_LSB;
  localparam int COUNT = agg_pkg::COUNT_LSB;
  localparam int MIN = agg_pkg::MIN_LSB;
  localparam int MAX = agg_pkg::MAX_LSB;

  logic [223:0]     aggregate;
  logic [255:225]   meta;
  logic [223:0]     folded;
  logic             same_key;
  logic             load;
  logic             aggregate_clk;

  assign same_key = holding && take_record[63:0] == aggregate[63:0];

  // fold a record of equal key
  always_comb begin
    folded = aggregate;
    folded[SUM +: 64] = aggregate[SUM +: 64] + take_record[SUM +: 64];
    folded[COUNT +: 32] = aggregate[COUNT +: 32] + take_record[COUNT +: 32];
    if ($signed(take_record[MIN +: 32]) < $signed(aggregate[MIN +: 32])) begin
      folded[MIN +: 32] = take_record[MIN +: 32];
    end
    if ($signed(take_record[MAX +: 32]) > $signed(aggregate[MAX +: 32])) begin
      folded[MAX +: 32] = take_record[MAX +: 32];
    end
  end

  // aggregate register
  assign load = take_valid && !stall;

  agg_clock_gate u_aggregate_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (aggregate_clk)
  );

  // The partition's final flag is not kept. Bit 224 is set only on the
  // release at the end of the merge.
  always_ff @(posedge aggregate_clk) begin
    if (same_key) begin
      aggregate <= folded;
    end else begin
      aggregate <= take_record[223:0];
      meta <= take_record[255:225];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (load) begin
      holding <= 1'b1;
    end else if (finish) begin
      holding <= 1'b0;
    end
  end

  // release on a new key or at the end of the merge
  assign release_valid = holding && !stall && ((take_valid && !same_key) || finish);
  assign release_record = {meta, finish, aggregate};

  no_finish_with_take : assert property (@(posedge clk) disable iff (!rst_n) finish |-> !take_valid)
    else $error("merge finished with a record still in the merge register");

  ascending_keys : assert property (@(posedge clk) disable iff (!rst_n)
    load && holding |-> take_record[63:0] >= aggregate[63:0])
    else $error("reducer received a smaller key");

endmodule
