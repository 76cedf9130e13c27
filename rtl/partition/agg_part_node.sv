module agg_part_node (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0][63:0] head_key,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       participating,
  input  logic [3:0][3:0]  read_pointer,
  output logic [63:0]      winner_key,
  output logic [1:0]       winner_index,
  output logic [3:0]       winner_read_pointer,
  output logic             winner_valid,
  output logic             ready,
  output logic             busy
);

  logic [3:0] candidate;

  assign candidate = head_valid & participating;

  // pairwise order, lower leaf wins ties
  logic [3:0][3:0] ahead;

  always_comb begin
    ahead = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = head_key[i] <= head_key[j];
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
      winner[i] = candidate[i] && &(ahead[i] | ~candidate);
    end
  end

  // winner select
  logic [63:0] select_key;
  logic [1:0]  select_index;
  logic [3:0]  select_read_pointer;

  always_comb begin
    select_key = '0;
    select_index = '0;
    select_read_pointer = '0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i]) begin
        select_key = select_key | head_key[i];
        select_index = select_index | 2'(i);
        select_read_pointer = select_read_pointer | read_pointer[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    winner_key <= select_key;
    winner_index <= select_index;
    winner_read_pointer <= select_read_pointer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
      ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      winner_valid <= |candidate;
      ready <= &(head_valid | ~participating);
      busy <= |participating;
    end
  end

endmodule
