module agg_part_leaf (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        arrival,
  input  logic [63:0] arrival_key,
  input  logic        arrival_last,
  input  logic        pop,
  input  logic        refill,
  input  logic [63:0] refill_key,
  input  logic        start,
  input  logic        start_active,
  output logic [63:0] head_key,
  output logic        head_valid,
  output logic        participating,
  output logic [3:0]  read_pointer,
  output logic [3:0]  write_pointer,
  output logic        refill_ready
);

  logic [4:0]  fill;
  logic [15:0] last_flags;
  logic        active;
  logic        finished;
  logic [63:0] next_key;

  logic fill_zero;
  logic fill_one;
  logic fill_two;

  assign fill_zero = fill == 5'd0;
  assign fill_one = fill == 5'd1;
  assign fill_two = fill == 5'd2;

  // the head holds slot rd whenever the ring is not empty, so no valid flop is kept for it
  assign head_valid = !fill_zero;

  // the fill count holds only slots placed before this cycle, which are in sram by the time the refill reads
  assign refill_ready = fill > 5'd2;
  assign participating = active && !finished;

  // placement against the read pointer after the pop
  logic head_load;
  logic head_from_arrival;
  logic next_load;
  logic next_from_refill;

  // the head data select leaves out the pop to keep the pop loop short
  assign head_load = pop || (arrival && fill_zero);
  assign head_from_arrival = arrival && (fill_zero || fill_one);

  // next is empty while its refill is in flight, and a pop in that cycle passes the refill to the head
  assign next_load = (refill && !pop) || (arrival && (pop ? fill_two : fill_one));
  assign next_from_refill = refill && !pop;

  // head and next keys
  logic head_clk;
  logic next_clk;

  agg_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  agg_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_arrival) begin
      head_key <= arrival_key;
    end else if (refill) begin
      head_key <= refill_key;
    end else begin
      head_key <= next_key;
    end
  end

  always_ff @(posedge next_clk) begin
    if (next_from_refill) begin
      next_key <= refill_key;
    end else begin
      next_key <= arrival_key;
    end
  end

  // ring pointers, with the pop as the last select
  logic [4:0] fill_kept;
  logic [4:0] fill_popped;
  logic [3:0] read_next;

  assign fill_kept = fill + 5'(arrival);
  assign fill_popped = fill_kept - 5'd1;
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      read_pointer <= pop ? read_next : read_pointer;
      write_pointer <= write_pointer + 4'(arrival);
      fill <= pop ? fill_popped : fill_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      last_flags[write_pointer] <= arrival_last;
    end
  end

  // merge state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      active <= start_active;
      finished <= 1'b0;
    end else if (pop && last_flags[read_pointer]) begin
      finished <= 1'b1;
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

  ring_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) arrival |-> !fill[4]);
  pop_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) pop |-> head_valid);
  pop_twice : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) pop |=> !pop);
`endif

endmodule
