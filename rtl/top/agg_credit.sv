module agg_credit (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      pop_valid,
  input  logic [3:0][3:0] pop_leaf,

  output logic            crd_valid,
  output logic [5:0]      crd_sender,
  output logic [4:0]      crd_count
);

  localparam int SENDERS = agg_pkg::SENDERS;
  localparam int DEPTH = agg_pkg::RING_DEPTH;

  logic [3:0]      pop_valid_q;
  logic [3:0][3:0] pop_leaf_q;

  logic [4:0]      holdoff;
  logic            enabled;
  logic [5:0]      pointer;
  logic [4:0]      waiting [SENDERS];
  logic [4:0]      pointed;
  logic            serve;

  // partition credit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid_q <= '0;
    end else begin
      pop_valid_q <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_leaf_q <= pop_leaf;
  end

  // The partner counts credits only from the 16th edge after reset. Holding off
  // until the counter saturates puts the first beat at the 35th edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!enabled) begin
      holdoff <= holdoff + 5'd1;
    end
  end

  assign enabled = holdoff == '1;

  // round robin over the senders, one per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (enabled) begin
      pointer <= (pointer == 6'(SENDERS - 1)) ? 6'd0 : pointer + 6'd1;
    end
  end

  assign pointed = waiting[pointer[$clog2(SENDERS)-1:0]];
  assign serve = enabled && pointed != '0;

  // waiting credits, reset to the initial grant
  for (genvar s = 0; s < SENDERS; s++) begin : g_waiting
    logic popped;
    logic served;

    assign popped = pop_valid_q[s % 4] && pop_leaf_q[s % 4] == 4'(s / 4);
    assign served = enabled && pointer == 6'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[s] <= 5'(DEPTH);
      end else begin
        waiting[s] <= (served ? 5'd0 : waiting[s]) + {4'd0, popped};
      end
    end

    waiting_limit : assert property (@(posedge clk) disable iff (!rst_n) waiting[s] <= 5'(DEPTH))
      else $error("sender %0d has more than %0d credits waiting", s, DEPTH);
  end

  // credit port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
    end else begin
      crd_valid <= serve;
    end
  end

  always_ff @(posedge clk) begin
    crd_sender <= pointer;
    crd_count <= pointed;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pop_rate
    pop_spacing : assert property (@(posedge clk) disable iff (!rst_n) pop_valid[p] |=> !pop_valid[p])
      else $error("partition %0d returned credits in two consecutive cycles", p);
  end

endmodule
