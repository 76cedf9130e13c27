// behavioural two-port model of the platform macro; the platform's own model has one port
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (int row = 0; row < 128; row++) begin
        mem[row] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port; an unknown enable or address, or a read of the row being written, gives unknown data
  always_ff @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
