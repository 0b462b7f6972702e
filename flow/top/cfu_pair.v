// Two cfu blocks side by side, as the chip's strip places them.
module cfu_pair (
  input          clk,
  input          cfg_clk,
  input          rst_n,
  input          cfg_rst_n,
  input          scan_en,

  // WEST BLOCK
  input  [255:0] west_tin_data,
  input          west_tin_valid,
  output         west_tin_ready,
  output [255:0] west_tout_data,
  output         west_tout_valid,
  input          west_tout_ready,
  input          west_reg_req,
  input          west_reg_we,
  input  [11:0]  west_reg_addr,
  input  [31:0]  west_reg_wdata,
  output         west_reg_ack,
  output [31:0]  west_reg_rdata,
  input  [15:0]  west_scan_in,
  output [15:0]  west_scan_out,
  output         west_done,
  output         west_error,

  // EAST BLOCK
  input  [255:0] east_tin_data,
  input          east_tin_valid,
  output         east_tin_ready,
  output [255:0] east_tout_data,
  output         east_tout_valid,
  input          east_tout_ready,
  input          east_reg_req,
  input          east_reg_we,
  input  [11:0]  east_reg_addr,
  input  [31:0]  east_reg_wdata,
  output         east_reg_ack,
  output [31:0]  east_reg_rdata,
  input  [15:0]  east_scan_in,
  output [15:0]  east_scan_out,
  output         east_done,
  output         east_error
);

  cfu u_west (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .tin_data   (west_tin_data),
    .tin_valid  (west_tin_valid),
    .tin_ready  (west_tin_ready),
    .tout_data  (west_tout_data),
    .tout_valid (west_tout_valid),
    .tout_ready (west_tout_ready),
    .reg_req    (west_reg_req),
    .reg_we     (west_reg_we),
    .reg_addr   (west_reg_addr),
    .reg_wdata  (west_reg_wdata),
    .reg_ack    (west_reg_ack),
    .reg_rdata  (west_reg_rdata),
    .scan_in    (west_scan_in),
    .scan_out   (west_scan_out),
    .done       (west_done),
    .error      (west_error)
  );

  cfu u_east (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .tin_data   (east_tin_data),
    .tin_valid  (east_tin_valid),
    .tin_ready  (east_tin_ready),
    .tout_data  (east_tout_data),
    .tout_valid (east_tout_valid),
    .tout_ready (east_tout_ready),
    .reg_req    (east_reg_req),
    .reg_we     (east_reg_we),
    .reg_addr   (east_reg_addr),
    .reg_wdata  (east_reg_wdata),
    .reg_ack    (east_reg_ack),
    .reg_rdata  (east_reg_rdata),
    .scan_in    (east_scan_in),
    .scan_out   (east_scan_out),
    .done       (east_done),
    .error      (east_error)
  );

endmodule
