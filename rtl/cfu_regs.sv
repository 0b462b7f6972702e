// Register port in the configuration domain, with the shadow copies of core status.
module cfu_regs #(
  parameter int LANES = 8
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,         // bits 15:0 are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To the core, held stable
  output logic        enable,
  output logic        clear_request,
  output logic [15:0] clear_tile,
  output logic        snapshot_ack,

  // From the core
  input  logic        core_rst,
  input  logic        snapshot_request,
  input  logic        snapshot_live,
  input  logic        snapshot_busy,
  input  logic        snapshot_done,
  input  logic        snapshot_error,
  input  logic [5:0]  snapshot_first_column,
  input  logic [15:0] snapshot_first_tile,
  input  logic [7:0]  snapshot_error_count,
  input  logic [5:0]  snapshot_latest_column,
  input  logic [15:0] snapshot_latest_tile,
  input  logic [31:0] snapshot_tile_count,
  input  logic [31:0] snapshot_tile_cycles,
  input  logic [30:0] snapshot_min_pivot,
  input  logic [5:0]  snapshot_min_column,
  input  logic [15:0] snapshot_min_tile,
  input  logic        snapshot_clear_applied
);

  localparam logic [9:0] ID_INDEX          = 10'd0;
  localparam logic [9:0] CONTROL_INDEX     = 10'd1;
  localparam logic [9:0] STATUS_INDEX      = 10'd2;
  localparam logic [9:0] ERROR_INFO_INDEX  = 10'd3;
  localparam logic [9:0] ERROR_LAST_INDEX  = 10'd4;
  localparam logic [9:0] TILE_COUNT_INDEX  = 10'd5;
  localparam logic [9:0] TILE_CYCLES_INDEX = 10'd6;
  localparam logic [9:0] MIN_PIVOT_INDEX   = 10'd7;
  localparam logic [9:0] MIN_INFO_INDEX    = 10'd8;
  localparam logic [3:0] REVISION          = 4'd2;     // 1 was the ECO min_pivot, 3 and up are metal-only changes

  // SYNCHRONIZERS
  logic core_in_reset;
  logic request_seen;

  cfu_sync u_core_state_sync (
    .clk(cfg_clk),
    .d  (core_rst),
    .q  (core_in_reset)
  );

  cfu_sync u_snapshot_request_sync (
    .clk(cfg_clk),
    .d  (snapshot_request),
    .q  (request_seen)
  );

  // SHADOW COPIES
  // A snapshot sent while the core was entering reset is not live and leaves the shadow
  // stale, so reads keep waiting for a live one. The copies themselves have no reset,
  // because nothing reads them before a live capture after either reset.
  logic        ack_q;
  logic        fresh_q;
  logic        busy_q;
  logic        done_q;
  logic        error_q;
  logic [5:0]  first_column_q;
  logic [15:0] first_tile_q;
  logic [7:0]  error_count_q;
  logic [5:0]  latest_column_q;
  logic [15:0] latest_tile_q;
  logic [31:0] tile_count_q;
  logic [31:0] tile_cycles_q;
  logic [30:0] min_pivot_q;
  logic [5:0]  min_column_q;
  logic [15:0] min_tile_q;
  logic        clear_applied_q;
  logic        capture;

  assign capture = (request_seen != ack_q) & ~core_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst | core_in_reset) begin
      ack_q <= 1'b0;
      fresh_q <= 1'b0;
    end else if (capture) begin
      ack_q <= request_seen;
      fresh_q <= snapshot_live;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      busy_q <= snapshot_busy;
      done_q <= snapshot_done;
      error_q <= snapshot_error;
      first_column_q <= snapshot_first_column;
      first_tile_q <= snapshot_first_tile;
      error_count_q <= snapshot_error_count;
      latest_column_q <= snapshot_latest_column;
      latest_tile_q <= snapshot_latest_tile;
      tile_count_q <= snapshot_tile_count;
      tile_cycles_q <= snapshot_tile_cycles;
      min_pivot_q <= snapshot_min_pivot;
      min_column_q <= snapshot_min_column;
      min_tile_q <= snapshot_min_tile;
      clear_applied_q <= snapshot_clear_applied;
    end
  end

  assign snapshot_ack = ack_q;

  // DECODE
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        pending;
  logic        aligned;
  logic [9:0]  index;
  logic        core_status;
  logic        status_write;
  logic        control_write;

  assign pending = reg_req & ~reg_ack_q;
  assign aligned = (reg_addr[1:0] == 2'b00);
  assign index = reg_addr[11:2];
  assign core_status = aligned & (index >= STATUS_INDEX) & (index <= MIN_INFO_INDEX);
  assign status_write = pending & reg_we & aligned & (index == STATUS_INDEX);
  assign control_write = pending & reg_we & aligned & (index == CONTROL_INDEX);

  // ERROR CLEAR
  // The clear request is a level. It is acknowledged to the host once a live snapshot
  // shows that the core applied it, then dropped, and the next clear waits until a
  // snapshot shows that the core saw it drop.
  typedef enum logic [1:0] {
    CLEAR_IDLE = 2'd0,
    CLEAR_SET  = 2'd1,
    CLEAR_DROP = 2'd2
  } clear_state_t;

  clear_state_t clear_state_q;
  logic         clear_request_q;
  logic [15:0]  clear_tile_q;
  logic         clear_confirmed;

  assign clear_confirmed = (clear_state_q == CLEAR_SET) & fresh_q & clear_applied_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst | core_in_reset) begin
      clear_state_q <= CLEAR_IDLE;
      clear_request_q <= 1'b0;
    end else begin
      case (clear_state_q)
        CLEAR_IDLE: begin
          if (status_write) begin
            clear_state_q <= CLEAR_SET;
            clear_request_q <= 1'b1;
          end
        end
        CLEAR_SET: begin
          if (clear_confirmed) begin
            clear_state_q <= CLEAR_DROP;
            clear_request_q <= 1'b0;
          end
        end
        CLEAR_DROP: begin
          if (fresh_q & ~clear_applied_q) begin
            clear_state_q <= CLEAR_IDLE;
          end
        end
        default: begin
          clear_state_q <= CLEAR_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if ((clear_state_q == CLEAR_IDLE) & status_write) begin
      clear_tile_q <= reg_wdata[15:0];
    end
  end

  assign clear_request = clear_request_q;
  assign clear_tile = clear_tile_q;

  // CONTROL
  logic enable_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      enable_q <= 1'b1;
    end else if (control_write) begin
      enable_q <= reg_wdata[0];
    end
  end

  assign enable = enable_q;

  // READ DATA
  logic [3:0]  revision;
  logic [31:0] read_value;

  cfu_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  always_comb begin
    read_value = '0;
    if (aligned) begin
      case (index)
        ID_INDEX: begin
          read_value = {24'h434655, revision, 4'(LANES)};
        end
        CONTROL_INDEX: begin
          read_value = {31'd0, enable_q};
        end
        STATUS_INDEX: begin
          read_value = {28'd0, core_in_reset, error_q, done_q, busy_q};
        end
        ERROR_INFO_INDEX: begin
          read_value = {error_count_q, first_tile_q, 2'd0, first_column_q};
        end
        ERROR_LAST_INDEX: begin
          read_value = {8'd0, latest_tile_q, 2'd0, latest_column_q};
        end
        TILE_COUNT_INDEX: begin
          read_value = tile_count_q;
        end
        TILE_CYCLES_INDEX: begin
          read_value = tile_cycles_q;
        end
        MIN_PIVOT_INDEX: begin
          read_value = {1'b0, min_pivot_q};
        end
        MIN_INFO_INDEX: begin
          read_value = {8'd0, min_tile_q, 2'd0, min_column_q};
        end
        default: begin
          read_value = '0;
        end
      endcase
    end

    // While the core is in reset its status reads as its reset values.
    if (core_status & core_in_reset) begin
      read_value = {28'd0, (index == STATUS_INDEX), 3'd0};
    end
  end

  // ACKNOWLEDGE
  // Core status waits for a live snapshot after either reset. The clearing write waits for
  // its confirmation unless the core is in reset.
  logic        answer;

  always_comb begin
    answer = pending;
    if (reg_we) begin
      if (status_write) begin
        answer = core_in_reset | clear_confirmed;
      end
    end else if (core_status) begin
      answer = pending & (core_in_reset | fresh_q);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= answer;
    end
  end

  always_ff @(posedge cfg_clk) begin
    reg_rdata_q <= (answer & ~reg_we) ? read_value : 32'd0;
  end

  // The ports drop at once when the configuration reset is asserted, before the first edge.
  // The read data follows the acknowledge, so the reset reaches it through one gate.
  assign reg_ack = reg_ack_q & ~cfg_rst;
  assign reg_rdata = reg_rdata_q & {32{reg_ack}};

  // CHECKS
  property ack_is_one_cycle;
    @(posedge cfg_clk) disable iff (cfg_rst) reg_ack_q |=> ~reg_ack_q;
  endproperty
  assert property (ack_is_one_cycle);

endmodule
