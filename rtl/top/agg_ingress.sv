module agg_ingress (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ing_valid,
  input  logic [5:0]             ing_sender,
  input  agg_pkg::record_t       ing_data,

  input  logic                   beat_valid,
  input  logic [5:0]             beat_sender,
  input  logic [4:0]             beat_count,

  output logic [3:0]             part_valid,
  output logic [1:0][3:0]        pair_leaf,
  output agg_pkg::record_t [1:0] pair_data,

  output logic [15:0]            err_sender,
  output logic [15:0]            err_credit
);

  localparam int SENDERS = agg_pkg::SENDERS;
  localparam int DEPTH = agg_pkg::RING_DEPTH;
  localparam int INDEX_BITS = $clog2(SENDERS);

  logic             port_valid;
  logic [5:0]       port_sender;
  agg_pkg::record_t port_data;

  logic             grant_valid;
  logic [5:0]       grant_sender;
  logic [4:0]       grant_count;

  logic [4:0]       held [SENDERS];
  logic [63:0]      has_credit;
  logic             sender_ok;
  logic             credit_ok;
  logic             accept;
  logic [4:0]       grant_total;
  logic [4:0]       take_rest;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sender <= ing_sender;
    port_data <= ing_data;
  end

  // Beats are counted one edge after the partner counts them, because a record
  // taken on that edge was sent against the count before the beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_sender <= beat_sender;
    grant_count <= beat_count;
  end

  // sender range check
  generate
    if (SENDERS < 64) begin : g_range_check
      logic drop_sender;

      assign sender_ok = port_sender < 6'(SENDERS);
      assign drop_sender = port_valid && !sender_ok;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          err_sender <= '0;
        end else if (drop_sender && err_sender != '1) begin
          err_sender <= err_sender + 16'd1;
        end
      end
    end else begin : g_full_range
      assign sender_ok = 1'b1;
      assign err_sender = '0;
    end
  endgenerate

  // credits held by the partner
  always_comb begin
    has_credit = '0;
    for (int s = 0; s < SENDERS; s++) begin
      has_credit[s] = held[s] != '0;
    end
  end

  assign credit_ok = has_credit[port_sender];
  assign accept = port_valid && sender_ok && credit_ok;

  // one grant and one take a cycle, so the two sums are shared
  assign grant_total = held[grant_sender[INDEX_BITS-1:0]] + grant_count - {4'd0, accept && port_sender == grant_sender};
  assign take_rest = held[port_sender[INDEX_BITS-1:0]] - 5'd1;

  for (genvar s = 0; s < SENDERS; s++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[s] <= '0;
      end else if (grant_valid && grant_sender == 6'(s)) begin
        held[s] <= grant_total;
      end else if (accept && port_sender == 6'(s)) begin
        held[s] <= take_rest;
      end
    end

    held_limit : assert property (@(posedge clk) disable iff (!rst_n) held[s] <= 5'(DEPTH))
      else $error("sender %0d holds more than %0d credits", s, DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_credit <= '0;
    end else if (port_valid && sender_ok && !credit_ok && err_credit != '1) begin
      err_credit <= err_credit + 16'd1;
    end
  end

  // pipeline register toward each partition pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_valid[p] <= accept && port_sender[1:0] == 2'(p);
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic             pair_clk;
    logic [3:0]       leaf;
    agg_pkg::record_t data;

    agg_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (port_valid && port_sender[0] == pair[0]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      leaf <= port_sender[5:2];
      data <= port_data;
    end

    assign pair_leaf[pair] = leaf;
    assign pair_data[pair] = data;
  end

endmodule
