module agg_egress_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  agg_pkg::record_t in_data,
  input  logic             part_done,
  input  logic             merge_start,

  input  logic             pop,
  output logic             head_valid,
  output agg_pkg::key_t    head_key,
  output agg_pkg::record_t head_record,
  output logic             ended,
  output logic             out_credit
);

  localparam int DEPTH = agg_pkg::OUT_BUFFER_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  agg_pkg::record_t    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] next_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;
  logic                done_seen;

  // entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    agg_pkg::record_t value;

    agg_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_valid && write_ptr == PTR_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[e] = value;
  end

  // pointers and fill
  assign count_next = count + {{PTR_BITS{1'b0}}, in_valid} - {{PTR_BITS{1'b0}}, pop};
  assign next_ptr = read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(in_valid);
      read_ptr <= read_ptr + PTR_BITS'(pop);
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // The merge compares this register instead of a read of the entries, so
  // its one-cycle loop carries no 8:1 multiplexer.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (count > 1) begin
        head_key <= entry[next_ptr][63:0];
      end else begin
        head_key <= in_data[63:0];
      end
    end else if (!head_valid) begin
      head_key <= in_data[63:0];
    end
  end

  assign head_record = {entry[read_ptr][255:64], head_key};

  // output credit and end of part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      out_credit <= pop;
      if (merge_start) begin
        done_seen <= 1'b0;
      end else if (part_done) begin
        done_seen <= 1'b1;
      end
    end
  end

  assign ended = done_seen && !head_valid;

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> count < (PTR_BITS+1)'(DEPTH))
    else $error("egress buffer written while full");

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("egress buffer popped while empty");

  head_matches : assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> head_key == entry[read_ptr][63:0])
    else $error("head key register differs from the head entry");

endmodule
