// Two ping-pong tile buffers of eight macros each, with their clock gates and port muxes.
module cfu_tile_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Tile in
  input  logic          load_begin,
  input  logic          load_buffer,
  input  logic [15:0]   load_tile,
  input  logic          load_end,
  input  logic [7:0]    load_write_enable,
  input  logic [63:0]   load_address,
  input  logic [511:0]  load_wdata,
  output logic [1:0]    buffer_empty,

  // Tile out
  output logic          unload_go,
  output logic          unload_buffer,
  input  logic [7:0]    unload_read_enable,
  input  logic [63:0]   unload_address,
  input  logic          unload_end,
  output logic [1023:0] buffer_rdata,

  // Engine
  output logic          fac_start,
  output logic          fac_buf,
  output logic [15:0]   fac_tile,
  input  logic [7:0]    bank_ce,
  input  logic [7:0]    bank_we,
  input  logic [63:0]   bank_addr,
  input  logic [63:0]   bank_wdata,
  input  logic          fac_done,
  output logic [511:0]  rd_data
);

  typedef enum logic [2:0] {
    EMPTY     = 3'd0,
    LOADING   = 3'd1,
    LOADED    = 3'd2,
    FACTORING = 3'd3,
    FACTORED  = 3'd4,
    UNLOADING = 3'd5
  } buffer_state_t;

  // RESET REGISTERS
  // rst comes straight from the reset synchronizer. Below the store's own register there is
  // one for the buffer states and one for each bank pair, which sits in the pair's channel.
  logic       store_reset;
  logic       state_reset;
  logic [7:0] bank_reset;

  always_ff @(posedge clk) begin
    store_reset <= rst;
    state_reset <= store_reset;
    bank_reset <= {8{store_reset}};
  end

  // BUFFER STATES
  // Tile n uses buffer n % 2, so the engine and the unload each follow their own pointer.
  buffer_state_t state_q [2];
  buffer_state_t state_next [2];
  logic          factor_pointer_q;
  logic          unload_pointer_q;
  logic [15:0]   tile_q [2];
  logic          start_factor;
  logic          start_unload;

  assign start_factor = (state_q[factor_pointer_q] == LOADED);
  assign start_unload = (state_q[unload_pointer_q] == FACTORED);

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      state_next[buffer] = state_q[buffer];
      case (state_q[buffer])
        EMPTY: begin
          if (load_begin & (load_buffer == buffer[0])) begin
            state_next[buffer] = LOADING;
          end
        end
        LOADING: begin
          if (load_end) begin
            state_next[buffer] = LOADED;
          end
        end
        LOADED: begin
          if (start_factor & (factor_pointer_q == buffer[0])) begin
            state_next[buffer] = FACTORING;
          end
        end
        FACTORING: begin
          if (fac_done) begin
            state_next[buffer] = FACTORED;
          end
        end
        FACTORED: begin
          if (start_unload & (unload_pointer_q == buffer[0])) begin
            state_next[buffer] = UNLOADING;
          end
        end
        UNLOADING: begin
          if (unload_end) begin
            state_next[buffer] = EMPTY;
          end
        end
        default: begin
          state_next[buffer] = EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      state_q[0] <= EMPTY;
      state_q[1] <= EMPTY;
      factor_pointer_q <= 1'b0;
      unload_pointer_q <= 1'b0;
    end else begin
      state_q[0] <= state_next[0];
      state_q[1] <= state_next[1];
      if (fac_done) begin
        factor_pointer_q <= ~factor_pointer_q;
      end
      if (unload_end) begin
        unload_pointer_q <= ~unload_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_begin) begin
      tile_q[load_buffer] <= load_tile;
    end
  end

  assign buffer_empty[0] = (state_q[0] == EMPTY);
  assign buffer_empty[1] = (state_q[1] == EMPTY);

  // ENGINE AND UNLOAD STARTS
  logic       fac_start_q;
  logic       fac_buf_q;
  logic [1:0] tile_select_q;               // copies of fac_buf_q, one for each byte of fac_tile
  logic       unload_go_q;
  logic       unload_buffer_q;

  always_ff @(posedge clk) begin
    if (state_reset) begin
      fac_start_q <= 1'b0;
      unload_go_q <= 1'b0;
    end else begin
      fac_start_q <= start_factor;
      unload_go_q <= start_unload;
    end
  end

  always_ff @(posedge clk) begin
    if (start_factor) begin
      fac_buf_q <= factor_pointer_q;
      tile_select_q <= {2{factor_pointer_q}};
    end
    if (start_unload) begin
      unload_buffer_q <= unload_pointer_q;
    end
  end

  assign fac_start = fac_start_q;
  assign fac_buf = fac_buf_q;
  assign fac_tile[7:0] = tile_q[tile_select_q[0]][7:0];
  assign fac_tile[15:8] = tile_q[tile_select_q[1]][15:8];
  assign unload_go = unload_go_q;
  assign unload_buffer = unload_buffer_q;

  // MACROS
  // Each macro has its own registered copies of its buffer's mode, placed in the bank's
  // channel, so that no flop drives selects along the strip. The engine's registers reach
  // the pins through one AND-OR level. The write data selects have one copy for each
  // byte of the word and no reset, because the data is not used without a write.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic        engine_mode_q;
      logic        load_mode_q;
      logic        unload_mode_q;
      logic [7:0]  engine_data_q;
      logic [7:0]  load_data_q;
      logic        gate_enable;
      logic        gated_clk;
      logic        ce;
      logic        we;
      logic [7:0]  addr;
      logic [63:0] wdata;
      logic [63:0] rdata;

      always_ff @(posedge clk) begin
        if (bank_reset[bank]) begin
          engine_mode_q <= 1'b0;
          load_mode_q <= 1'b0;
          unload_mode_q <= 1'b0;
        end else begin
          engine_mode_q <= (state_next[buffer] == FACTORING);
          load_mode_q <= (state_next[buffer] == LOADING);
          unload_mode_q <= (state_next[buffer] == UNLOADING);
        end
      end

      always_ff @(posedge clk) begin
        engine_data_q <= {8{state_next[buffer] == FACTORING}};
        load_data_q <= {8{state_next[buffer] == LOADING}};
      end

      assign ce = (engine_mode_q & bank_ce[bank])
                | (load_mode_q & load_write_enable[bank])
                | (unload_mode_q & unload_read_enable[bank]);
      assign we = (engine_mode_q & bank_we[bank])
                | (load_mode_q & load_write_enable[bank]);
      assign addr = ({8{engine_mode_q}} & bank_addr[8*bank +: 8])
                  | ({8{load_mode_q}} & load_address[8*bank +: 8])
                  | ({8{unload_mode_q}} & unload_address[8*bank +: 8]);

      for (genvar k = 0; k < 8; k++) begin : g_wdata
        assign wdata[8*k +: 8] = ({8{engine_data_q[k]}} & bank_wdata[8*k +: 8])
                               | ({8{load_data_q[k]}} & load_wdata[64*bank + 8*k +: 8]);
      end

      // The reset opens the gate so that the macro sees the reset values of its inputs.
      assign gate_enable = engine_mode_q | load_mode_q | unload_mode_q | bank_reset[bank];

      cfu_clock_gate #(
        .DRIVE(8)
      ) u_gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      cfu_sram u_sram (
        .clk  (gated_clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(wdata),
        .rdata(rdata)
      );

      assign buffer_rdata[512*buffer + 64*bank +: 64] = rdata;
    end
  end

  // The engine's read mux has one select for each buffer and byte of the word.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read_mux
    logic [7:0] read_low_q;                // buffer 0 factoring
    logic [7:0] read_high_q;               // buffer 1 factoring

    always_ff @(posedge clk) begin
      if (start_factor) begin
        read_low_q <= {8{~factor_pointer_q}};
        read_high_q <= {8{factor_pointer_q}};
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign rd_data[64*bank + 8*k +: 8] =
        ({8{read_low_q[k]}} & buffer_rdata[64*bank + 8*k +: 8])
        | ({8{read_high_q[k]}} & buffer_rdata[512 + 64*bank + 8*k +: 8]);
    end
  end

  // CHECKS
  logic engine_active;
  logic loading;
  logic unloading;

  assign engine_active = (state_q[fac_buf_q] == FACTORING);
  assign loading = (state_q[0] == LOADING) | (state_q[1] == LOADING);
  assign unloading = (state_q[0] == UNLOADING) | (state_q[1] == UNLOADING);

  property engine_only_while_factoring;
    @(posedge clk) disable iff (rst) (bank_ce != 8'd0) |-> engine_active;
  endproperty
  assert property (engine_only_while_factoring);

  property engine_writes_one_bank;
    @(posedge clk) disable iff (rst) $onehot0(bank_ce & bank_we);
  endproperty
  assert property (engine_writes_one_bank);

  property engine_writes_enabled;
    @(posedge clk) disable iff (rst) (bank_we & ~bank_ce) == 8'd0;
  endproperty
  assert property (engine_writes_enabled);

  property load_writes_only_while_loading;
    @(posedge clk) disable iff (rst) (load_write_enable != 8'd0) |-> loading;
  endproperty
  assert property (load_writes_only_while_loading);

  property unload_reads_only_while_unloading;
    @(posedge clk) disable iff (rst) (unload_read_enable != 8'd0) |-> unloading;
  endproperty
  assert property (unload_reads_only_while_unloading);

  property one_buffer_loading;
    @(posedge clk) disable iff (rst) !((state_q[0] == LOADING) & (state_q[1] == LOADING));
  endproperty
  assert property (one_buffer_loading);

  property one_buffer_factoring;
    @(posedge clk) disable iff (rst) !((state_q[0] == FACTORING) & (state_q[1] == FACTORING));
  endproperty
  assert property (one_buffer_factoring);

  property load_begins_on_empty_buffer;
    @(posedge clk) disable iff (rst) load_begin |-> buffer_empty[load_buffer];
  endproperty
  assert property (load_begins_on_empty_buffer);

  property fac_done_while_factoring;
    @(posedge clk) disable iff (rst) fac_done |-> engine_active;
  endproperty
  assert property (fac_done_while_factoring);

endmodule
