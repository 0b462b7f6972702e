// Tile input stream: input registers, even-row buffer and whole-word writes to the loading buffer.
module cfu_tile_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,             // CONTROL.ENABLE, synchronized
  input  logic [1:0]   buffer_empty,

  // Stream
  input  logic         tin_valid,
  input  logic [255:0] tin_data,
  output logic         tin_ready,

  // Status
  output logic         tile_start,         // first beat of a tile accepted in this cycle

  // Store
  output logic         load_begin,         // cycle after the first beat was accepted
  output logic         load_buffer,
  output logic [15:0]  load_tile,
  output logic         load_end,           // last write at the macro pins in this cycle
  output logic [7:0]   write_enable,
  output logic [63:0]  write_address,      // 8 bits per bank
  output logic [511:0] write_data          // 64 bits per bank
);

  // RESET REGISTERS
  // rst itself only gates the port, which must drop before the first edge.
  logic accept_reset;                      // handshake and beat count
  logic number_reset;                      // tile number
  logic valid_reset;                       // bank write valids

  always_ff @(posedge clk) begin
    accept_reset <= rst;
    number_reset <= rst;
    valid_reset <= rst;
  end

  // ACCEPT
  logic        ready_q;
  logic        accept;
  logic [8:0]  beat_q;                     // beat of the tile that comes next
  logic [2:0]  group_copy_q;               // copy of beat_q[2:0] for banks 4 to 7
  logic        mid_tile_q;                 // beat_q != 0
  logic        last_beat_q;                // beat_q == 511
  logic        buffer_q;                   // buffer of the current or next tile
  logic [15:0] tile_q;                     // number of the current or next tile
  logic        mid_tile_next;
  logic        buffer_next;
  logic        ready_next;

  assign accept = tin_valid & ready_q;
  assign tile_start = accept & ~mid_tile_q;

  // A tile starts only on a free buffer and with ENABLE set. Later beats are never held back.
  always_comb begin
    mid_tile_next = mid_tile_q;
    buffer_next = buffer_q;
    if (accept) begin
      mid_tile_next = ~last_beat_q;
      buffer_next = buffer_q ^ last_beat_q;
    end
    ready_next = mid_tile_next | (enable & buffer_empty[buffer_next]);
  end

  always_ff @(posedge clk) begin
    if (accept_reset) begin
      ready_q <= 1'b0;
      beat_q <= '0;
      group_copy_q <= '0;
      mid_tile_q <= 1'b0;
      last_beat_q <= 1'b0;
      buffer_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      mid_tile_q <= mid_tile_next;
      buffer_q <= buffer_next;
      if (accept) begin
        beat_q <= beat_q + 9'd1;
        group_copy_q <= beat_q[2:0] + 3'd1;
        last_beat_q <= (beat_q == 9'd510);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (number_reset) begin
      tile_q <= '0;
    end else if (accept & last_beat_q) begin
      tile_q <= tile_q + 16'd1;
    end
  end

  // The port drops at once when the core reset is asserted, before the first edge.
  assign tin_ready = ready_q & ~rst;

  // BEAT REGISTER
  // Data is captured every cycle, so tin_valid drives no data enables.
  logic [255:0] beat_data_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic         beat_buffer_q;
  logic [15:0]  beat_tile_q;
  logic [7:0]   beat_valid_q;              // one copy per bank
  logic [7:0]   beat_odd_q;
  logic [2:0]   beat_group_q [8];
  logic [2:0]   pick_group_q [8][2];      // even row read, one copy for each 16 bits
  logic [4:0]   beat_pair_q [8];

  always_ff @(posedge clk) begin
    beat_data_q <= tin_data;
  end

  always_ff @(posedge clk) begin
    if (accept_reset) begin
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
    end else begin
      beat_first_q <= tile_start;
      beat_last_q <= accept & last_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_reset) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= {8{accept}};
    end
  end

  always_ff @(posedge clk) begin
    beat_buffer_q <= buffer_q;
    beat_tile_q <= tile_q;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_beat
    logic [2:0] group;

    assign group = (bank < 4) ? beat_q[2:0] : group_copy_q;

    always_ff @(posedge clk) begin
      beat_odd_q[bank] <= beat_q[3];
      beat_group_q[bank] <= group;
      pick_group_q[bank][0] <= group;
      pick_group_q[bank][1] <= group;
      beat_pair_q[bank] <= beat_q[8:4];
    end
  end

  // EVEN ROW AND WRITES
  // Bank b keeps its own 32-bit slice of the even row, so the buffer and the write data
  // stay inside the bank's channel. An odd-row beat is written straight from the beat
  // register in the cycle after it was accepted.
  logic [31:0] even_q [8][8];              // [bank][group]
  logic        load_begin_q;
  logic        load_buffer_q;
  logic [15:0] load_tile_q;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [31:0] beat_value;

    assign beat_value = beat_data_q[32*bank +: 32];

    always_ff @(posedge clk) begin
      for (int group = 0; group < 8; group++) begin
        if (beat_valid_q[bank] & ~beat_odd_q[bank] & (beat_group_q[bank] == group[2:0])) begin
          even_q[bank][group] <= beat_value;
        end
      end
    end

    assign write_enable[bank] = beat_valid_q[bank] & beat_odd_q[bank];
    assign write_address[8*bank +: 8] = {beat_group_q[bank], beat_pair_q[bank]};
    assign write_data[64*bank +: 64] = {beat_value,
                                        even_q[bank][pick_group_q[bank][1]][31:16],
                                        even_q[bank][pick_group_q[bank][0]][15:0]};
  end

  always_ff @(posedge clk) begin
    if (accept_reset) begin
      load_begin_q <= 1'b0;
    end else begin
      load_begin_q <= beat_first_q;
    end
  end

  // Buffer and tile number change only at the last beat of a tile, so they need no enable
  // to be valid with load_begin.
  always_ff @(posedge clk) begin
    load_buffer_q <= beat_buffer_q;
    load_tile_q <= beat_tile_q;
  end

  assign load_begin = load_begin_q;
  assign load_end = beat_last_q;
  assign load_buffer = load_buffer_q;
  assign load_tile = load_tile_q;

endmodule
