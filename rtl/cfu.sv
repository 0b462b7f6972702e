// Cholesky tile factorization unit.
module cfu #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         tin_valid,
  input  logic [255:0] tin_data,
  output logic         tin_ready,
  output logic         tout_valid,
  output logic [255:0] tout_data,
  input  logic         tout_ready,
  output logic         done,
  output logic         error,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic cfg_rst;

  cfu_reset_sync u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  cfu_reset_sync u_cfg_reset_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .rst  (cfg_rst)
  );

  // Every unit keeps its own reset registers and uses rst only for its ports and checks,
  // except the engine, whose first reset register is this one.
  logic engine_reset;

  always_ff @(posedge clk) begin
    engine_reset <= rst;
  end

  // TILE IN
  logic         enable;
  logic [1:0]   buffer_empty;
  logic         tile_start;
  logic         load_begin;
  logic         load_buffer;
  logic [15:0]  load_tile;
  logic         load_end;
  logic [7:0]   load_write_enable;
  logic [63:0]  load_address;
  logic [511:0] load_wdata;

  cfu_tile_in u_tile_in (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .buffer_empty (buffer_empty),
    .tin_valid    (tin_valid),
    .tin_data     (tin_data),
    .tin_ready    (tin_ready),
    .tile_start   (tile_start),
    .load_begin   (load_begin),
    .load_buffer  (load_buffer),
    .load_tile    (load_tile),
    .load_end     (load_end),
    .write_enable (load_write_enable),
    .write_address(load_address),
    .write_data   (load_wdata)
  );

  // TILE OUT
  logic          unload_go;
  logic          unload_buffer;
  logic [7:0]    unload_read_enable;
  logic [63:0]   unload_address;
  logic          unload_end;
  logic [1023:0] buffer_rdata;
  logic          tile_end;

  cfu_tile_out u_tile_out (
    .clk          (clk),
    .rst          (rst),
    .unload_go    (unload_go),
    .unload_buffer(unload_buffer),
    .read_enable  (unload_read_enable),
    .read_address (unload_address),
    .unload_end   (unload_end),
    .buffer_rdata (buffer_rdata),
    .tout_valid   (tout_valid),
    .tout_data    (tout_data),
    .tout_ready   (tout_ready),
    .tile_end     (tile_end)
  );

  // TILE STORE
  logic         fac_start;
  logic         fac_buf;
  logic [15:0]  fac_tile;
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [63:0]  bank_wdata;
  logic         fac_done;
  logic [511:0] rd_data;

  cfu_tile_store u_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load_begin        (load_begin),
    .load_buffer       (load_buffer),
    .load_tile         (load_tile),
    .load_end          (load_end),
    .load_write_enable (load_write_enable),
    .load_address      (load_address),
    .load_wdata        (load_wdata),
    .buffer_empty      (buffer_empty),
    .unload_go         (unload_go),
    .unload_buffer     (unload_buffer),
    .unload_read_enable(unload_read_enable),
    .unload_address    (unload_address),
    .unload_end        (unload_end),
    .buffer_rdata      (buffer_rdata),
    .fac_start         (fac_start),
    .fac_buf           (fac_buf),
    .fac_tile          (fac_tile),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .fac_done          (fac_done),
    .rd_data           (rd_data)
  );

  // ENGINE
  logic [1:0] err_valid;
  logic [5:0] err_column;
  logic        min_found;
  logic [30:0] min_value;
  logic [5:0]  min_column;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       engine_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  cfu_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk       (clk),
    .rst       (engine_reset),
    .fac_start (fac_start),
    .fac_buf   (fac_buf),
    .rd_data   (rd_data),
    .scan_en   (scan_en),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_addr (bank_addr),
    .bank_wdata(bank_wdata),
    .fac_done  (fac_done),
    .err_valid (err_valid),
    .err_column(err_column),
    .min_found (min_found),
    .min_value (min_value),
    .min_column(min_column),
    .busy      (engine_busy)
  );

  // STATUS AND REGISTERS
  logic        cfg_enable;
  logic        clear_request;
  logic [15:0] clear_tile;
  logic        snapshot_ack;
  logic        snapshot_request;
  logic        snapshot_live;
  logic        snapshot_busy;
  logic        snapshot_done;
  logic        snapshot_error;
  logic [5:0]  snapshot_first_column;
  logic [15:0] snapshot_first_tile;
  logic [7:0]  snapshot_error_count;
  logic [5:0]  snapshot_latest_column;
  logic [15:0] snapshot_latest_tile;
  logic [31:0] snapshot_tile_count;
  logic [31:0] snapshot_tile_cycles;
  logic [30:0] snapshot_min_pivot;
  logic [5:0]  snapshot_min_column;
  logic [15:0] snapshot_min_tile;
  logic        snapshot_clear_applied;

  cfu_status u_status (
    .clk                   (clk),
    .rst                   (rst),
    .tile_start            (tile_start),
    .tile_end              (tile_end),
    .fac_start             (fac_start),
    .fac_tile              (fac_tile),
    .fac_done              (fac_done),
    .bank_ce               (bank_ce),
    .bank_we               (bank_we),
    .err_valid             (err_valid),
    .err_column            (err_column),
    .min_found             (min_found),
    .min_value             (min_value),
    .min_column            (min_column),
    .done                  (done),
    .error                 (error),
    .enable                (enable),
    .cfg_rst               (cfg_rst),
    .cfg_enable            (cfg_enable),
    .clear_request         (clear_request),
    .clear_tile            (clear_tile),
    .snapshot_ack          (snapshot_ack),
    .snapshot_request      (snapshot_request),
    .snapshot_live         (snapshot_live),
    .snapshot_busy         (snapshot_busy),
    .snapshot_done         (snapshot_done),
    .snapshot_error        (snapshot_error),
    .snapshot_first_column (snapshot_first_column),
    .snapshot_first_tile   (snapshot_first_tile),
    .snapshot_error_count  (snapshot_error_count),
    .snapshot_latest_column(snapshot_latest_column),
    .snapshot_latest_tile  (snapshot_latest_tile),
    .snapshot_tile_count   (snapshot_tile_count),
    .snapshot_tile_cycles  (snapshot_tile_cycles),
    .snapshot_min_pivot    (snapshot_min_pivot),
    .snapshot_min_column   (snapshot_min_column),
    .snapshot_min_tile     (snapshot_min_tile),
    .snapshot_clear_applied(snapshot_clear_applied)
  );

  cfu_regs #(
    .LANES(LANES)
  ) u_regs (
    .cfg_clk               (cfg_clk),
    .cfg_rst               (cfg_rst),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .enable                (cfg_enable),
    .clear_request         (clear_request),
    .clear_tile            (clear_tile),
    .snapshot_ack          (snapshot_ack),
    .core_rst              (rst),
    .snapshot_request      (snapshot_request),
    .snapshot_live         (snapshot_live),
    .snapshot_busy         (snapshot_busy),
    .snapshot_done         (snapshot_done),
    .snapshot_error        (snapshot_error),
    .snapshot_first_column (snapshot_first_column),
    .snapshot_first_tile   (snapshot_first_tile),
    .snapshot_error_count  (snapshot_error_count),
    .snapshot_latest_column(snapshot_latest_column),
    .snapshot_latest_tile  (snapshot_latest_tile),
    .snapshot_tile_count   (snapshot_tile_count),
    .snapshot_tile_cycles  (snapshot_tile_cycles),
    .snapshot_min_pivot    (snapshot_min_pivot),
    .snapshot_min_column   (snapshot_min_column),
    .snapshot_min_tile     (snapshot_min_tile),
    .snapshot_clear_applied(snapshot_clear_applied)
  );

  // SCAN
  assign scan_out = '0;

endmodule
