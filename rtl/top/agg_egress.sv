module agg_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  agg_pkg::record_t in_record,
  output logic             stall,

  output logic             egr_valid,
  input  logic             egr_ready,
  output agg_pkg::record_t egr_data,
  output logic             final_accepted
);

  agg_pkg::record_t skid [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             unload;
  logic             output_clk;

  // skid entries
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic             skid_clk;
    agg_pkg::record_t value;

    agg_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (in_valid && write_ptr == e[0]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      value <= in_record;
    end

    assign skid[e] = value;
  end

  // egr_ready arrives late in the cycle, so it reaches only the output clock
  // gate, the pointers and the state flops, never a data multiplexer.
  assign unload = count != '0 && (!egr_valid || egr_ready);
  assign count_next = count + {1'b0, in_valid} - {1'b0, unload};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      stall <= 1'b0;
      egr_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ in_valid;
      read_ptr <= read_ptr ^ unload;
      count <= count_next;
      stall <= count_next == 2'd2;
      egr_valid <= unload || (egr_valid && !egr_ready);
    end
  end

  // output register
  agg_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (unload),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_data <= skid[read_ptr];
  end

  assign final_accepted = egr_valid && egr_ready && egr_data[agg_pkg::LAST_BIT];

  skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> count != 2'd2)
    else $error("egress skid buffer written while full");

  egress_hold : assert property (@(posedge clk) disable iff (!rst_n)
    egr_valid && !egr_ready |=> egr_valid && $stable(egr_data))
    else $error("egress changed while not accepted");

endmodule
