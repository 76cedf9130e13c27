module agg_registers (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ahb_hsel,
  input  logic [11:2]       ahb_haddr,
  input  logic              ahb_transfer,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,

  input  logic              xfer,
  input  logic              arrived,
  input  logic              snap_pending,
  input  logic              snap_running,
  input  logic [15:0]       snap_err_sender,
  input  logic [15:0]       snap_err_credit,
  input  logic [3:0][31:0]  snap_part_status,

  output logic              start_write,
  output logic [63:0]       active_mask
);

  localparam logic [31:0] ID_VALUE = 32'h5741_0001 | (32'(agg_pkg::LEAVES) << 8);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ACTIVE_LO = 10'h004;
  localparam logic [9:0] ACTIVE_HI = 10'h005;
  localparam logic [9:0] ERR_SENDER = 10'h008;
  localparam logic [9:0] ERR_CREDIT = 10'h009;
  localparam logic [9:0] PART0_STATUS = 10'h00C;
  localparam logic [9:0] PART1_STATUS = 10'h00D;
  localparam logic [9:0] PART2_STATUS = 10'h00E;
  localparam logic [9:0] PART3_STATUS = 10'h00F;

  logic        data_phase;
  logic        data_write;
  logic        data_word;
  logic [9:0]  data_address;
  logic        write_word;
  logic        busy;
  logic [31:0] status;
  logic [31:0] read_value;

  // address phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= ahb_hsel && ahb_hready && ahb_transfer;
    end
  end

  always_ff @(posedge clk) begin
    data_write <= ahb_hwrite;
    data_word <= ahb_hsize == 3'd2;
    data_address <= ahb_haddr[11:2];
  end

  // writes at the end of the data phase
  assign write_word = data_phase && data_write && data_word;
  assign start_write = write_word && data_address == CTRL && ahb_hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_mask <= '0;
    end else if (write_word) begin
      if (data_address == ACTIVE_LO) begin
        active_mask[31:0] <= ahb_hwdata;
      end
      if (data_address == ACTIVE_HI) begin
        active_mask[63:32] <= ahb_hwdata;
      end
    end
  end

  // read data
  assign busy = xfer || snap_pending || snap_running;
  assign status = {arrived, 27'd0, snap_running, snap_pending, xfer, busy};

  always_comb begin
    case (data_address)
      ID: read_value = ID_VALUE;
      STATUS: read_value = status;
      ACTIVE_LO: read_value = active_mask[31:0];
      ACTIVE_HI: read_value = active_mask[63:32];
      ERR_SENDER: read_value = {16'd0, snap_err_sender};
      ERR_CREDIT: read_value = {16'd0, snap_err_credit};
      PART0_STATUS: read_value = snap_part_status[0];
      PART1_STATUS: read_value = snap_part_status[1];
      PART2_STATUS: read_value = snap_part_status[2];
      PART3_STATUS: read_value = snap_part_status[3];
      default: read_value = '0;
    endcase
  end

  assign ahb_hrdata = (data_phase && !data_write) ? read_value : '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
