module agg_part_payload (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 popped,
  input  logic [63:0]          popped_key,
  input  logic                 popped_bank,
  input  logic                 popped_final,
  input  logic [1:0][3:1][63:0] lane_data,
  output logic                 stage_valid,
  output agg_pkg::record_t     stage_record
);

  // carried key during the read
  logic        carry_valid;
  logic [63:0] carry_key;
  logic        carry_bank;
  logic        carry_final;
  logic        carry_clk;

  agg_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (popped),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_key <= popped_key;
    carry_bank <= popped_bank;
    carry_final <= popped_final;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= popped;
    end
  end

  // bank select and final flag
  logic [3:1][63:0] lanes;
  agg_pkg::record_t record;

  assign lanes = lane_data[carry_bank];

  always_comb begin
    record = {lanes[3], lanes[2], lanes[1], carry_key};
    record[agg_pkg::LAST_BIT] = carry_final;
  end

  // stage halfway to the pins
  logic stage_clk;

  agg_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (carry_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_record <= record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= carry_valid;
    end
  end

endmodule
