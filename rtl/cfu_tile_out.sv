// Tile output stream: unload reads, upper-triangle zeroing, skid buffer and output register.
module cfu_tile_out (
  input  logic          clk,
  input  logic          rst,

  // Store
  input  logic          unload_go,          // one cycle, the buffer is now unloading
  input  logic          unload_buffer,
  output logic [7:0]    read_enable,
  output logic [63:0]   read_address,       // 8 bits per bank
  output logic          unload_end,         // last read at the macro pins in this cycle
  input  logic [1023:0] buffer_rdata,       // macro outputs, buffer 1 above buffer 0

  // Stream
  output logic          tout_valid,
  output logic [255:0]  tout_data,
  input  logic          tout_ready,

  // Status
  output logic          tile_end            // last beat of a tile sent in this cycle
);

  localparam int CAPACITY = 4;             // beats issued and not yet sent, three in the skid buffer

  // RESET REGISTERS
  // rst itself only gates the port, which must drop before the first edge.
  logic read_reset;                        // read issue and pipeline
  logic output_reset;                      // skid buffer and output register
  logic sent_reset;                        // beat count of the stream

  always_ff @(posedge clk) begin
    read_reset <= rst;
    output_reset <= rst;
    sent_reset <= rst;
  end

  // READ ISSUE
  // Every beat is one read of all eight banks. Beats held in the read pipeline, the skid
  // buffer and the output register never exceed CAPACITY, so a read is issued only when
  // its beat has a place even if tout_ready stays low from now on.
  logic       active_q;
  logic       buffer_q;
  logic [8:0] read_beat_q;                 // row in [8:3], column group in [2:0]
  logic       row_odd_q;                   // copy of read_beat_q[3] for banks 4 to 7
  logic       pipe_read_q;                 // read at the macro pins
  logic       pipe_data_q;                 // read data on the macro outputs
  logic [2:0] skid_count_q;
  logic       out_valid_q;
  logic [2:0] held;
  logic       issue;
  logic       issue_buffer;

  assign held = 3'(pipe_read_q) + 3'(pipe_data_q) + skid_count_q + 3'(out_valid_q);
  assign issue = (active_q | unload_go) & (held < 3'(CAPACITY));
  assign issue_buffer = unload_go ? unload_buffer : buffer_q;

  logic [8:0] read_beat_next;

  assign read_beat_next = read_beat_q + 9'd1;

  always_ff @(posedge clk) begin
    if (read_reset) begin
      active_q <= 1'b0;
      read_beat_q <= '0;
      row_odd_q <= 1'b0;
    end else begin
      if (unload_go) begin
        active_q <= 1'b1;
      end
      if (issue) begin
        read_beat_q <= read_beat_next;
        row_odd_q <= read_beat_next[3];
        if (read_beat_q == 9'd511) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload_go) begin
      buffer_q <= unload_buffer;
    end
  end

  // READ AND DATA STAGES
  // select_*[b] is one-hot over {buffer 1 odd, buffer 1 even, buffer 0 odd, buffer 0 even}
  // and all zero for an entry above the diagonal. The data stage has one copy for each
  // byte of the value.
  logic [5:0] read_row;
  logic [2:0] read_group;
  logic [7:0] read_enable_q;
  logic [7:0] read_address_q [8];
  logic [3:0] select_read_q [8];
  logic [3:0] select_data_q [8][4];
  logic       read_last_q;
  logic [255:0] incoming;

  assign read_row = read_beat_q[8:3];
  assign read_group = read_beat_q[2:0];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [5:0] column;
    logic [5:0] row;
    logic       lower;
    logic [3:0] select;
    logic [63:0] word0;
    logic [63:0] word1;

    assign column = {read_group, 3'(bank)};
    assign row = {read_row[5:1], (bank < 4) ? read_row[0] : row_odd_q};
    assign lower = (column <= row);
    assign select[0] = lower & ~issue_buffer & ~row[0];
    assign select[1] = lower & ~issue_buffer & row[0];
    assign select[2] = lower & issue_buffer & ~row[0];
    assign select[3] = lower & issue_buffer & row[0];

    always_ff @(posedge clk) begin
      if (read_reset) begin
        read_enable_q[bank] <= 1'b0;
      end else begin
        read_enable_q[bank] <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        read_address_q[bank] <= {read_group, read_row[5:1]};
        select_read_q[bank] <= select;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        select_data_q[bank][k] <= select_read_q[bank];
      end
    end

    assign read_address[8*bank +: 8] = read_address_q[bank];

    assign word0 = buffer_rdata[64*bank +: 64];
    assign word1 = buffer_rdata[512 + 64*bank +: 64];
    for (genvar k = 0; k < 4; k++) begin : g_byte
      assign incoming[32*bank + 8*k +: 8] = ({8{select_data_q[bank][k][0]}} & word0[8*k +: 8])
                                          | ({8{select_data_q[bank][k][1]}} & word0[32 + 8*k +: 8])
                                          | ({8{select_data_q[bank][k][2]}} & word1[8*k +: 8])
                                          | ({8{select_data_q[bank][k][3]}} & word1[32 + 8*k +: 8]);
    end
  end

  assign read_enable = read_enable_q;

  always_ff @(posedge clk) begin
    if (read_reset) begin
      pipe_read_q <= 1'b0;
      pipe_data_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      pipe_read_q <= issue;
      pipe_data_q <= pipe_read_q;
      read_last_q <= issue & (read_beat_q == 9'd511);
    end
  end

  assign unload_end = read_last_q;

  // SKID BUFFER
  // Every arriving beat is written at the write pointer, also when it goes straight on to
  // the output register, so the slot enables do not depend on tout_ready. The enables are
  // registered a cycle ahead with one copy for each four bits of a slot.
  logic [255:0] skid_q [3];
  logic [63:0]  slot_write_q [3];
  logic [1:0]   write_slot_q;
  logic [1:0]   write_slot_next;
  logic [1:0]   read_slot_q;
  logic [1:0]   read_slot_next;
  logic [2:0]   skid_count_next;
  logic         out_load;
  logic         take;
  logic [255:0] head;

  assign out_load = ~out_valid_q | tout_ready;
  assign take = out_load & (pipe_data_q | (skid_count_q != 3'd0));
  assign skid_count_next = skid_count_q + 3'(pipe_data_q) - 3'(take);
  assign read_slot_next = ~take ? read_slot_q
                        : (read_slot_q == 2'd2) ? 2'd0
                        : read_slot_q + 2'd1;

  assign write_slot_next = ~pipe_data_q ? write_slot_q
                         : (write_slot_q == 2'd2) ? 2'd0
                         : write_slot_q + 2'd1;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic slot_write_next;

    assign slot_write_next = ~read_reset & pipe_read_q & ~output_reset & (write_slot_next == 2'(slot));

    always_ff @(posedge clk) begin
      slot_write_q[slot] <= {64{slot_write_next}};
    end

    for (genvar k = 0; k < 64; k++) begin : g_nibble
      always_ff @(posedge clk) begin
        if (slot_write_q[slot][k]) begin
          skid_q[slot][4*k +: 4] <= incoming[4*k +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      skid_count_q <= '0;
    end else begin
      write_slot_q <= write_slot_next;
      read_slot_q <= read_slot_next;
      skid_count_q <= skid_count_next;
    end
  end

  // HEAD SELECT
  // One-hot over {slot 2, slot 1, slot 0, incoming}, registered a cycle ahead with one copy
  // for each byte of the beat, so that no flop drives the whole bus.
  logic [3:0] head_next;
  logic [3:0] head_select_q [32];

  always_comb begin
    head_next = 4'b0001;
    if (~output_reset & (skid_count_next != 3'd0)) begin
      head_next = 4'b0010 << read_slot_next;
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_head
    always_ff @(posedge clk) begin
      head_select_q[k] <= head_next;
    end

    assign head[8*k +: 8] = ({8{head_select_q[k][0]}} & incoming[8*k +: 8])
                          | ({8{head_select_q[k][1]}} & skid_q[0][8*k +: 8])
                          | ({8{head_select_q[k][2]}} & skid_q[1][8*k +: 8])
                          | ({8{head_select_q[k][3]}} & skid_q[2][8*k +: 8]);
  end

  // OUTPUT REGISTER
  logic [255:0] out_data_q;
  logic [8:0]   sent_beat_q;
  logic         sent_last_q;               // the beat in the output register ends a tile

  always_ff @(posedge clk) begin
    if (output_reset) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_reset) begin
      sent_beat_q <= '0;
      sent_last_q <= 1'b0;
    end else if (out_valid_q & tout_ready) begin
      sent_beat_q <= sent_beat_q + 9'd1;
      sent_last_q <= (sent_beat_q == 9'd510);
    end
  end

  assign tout_valid = out_valid_q & ~rst;
  assign tout_data = out_data_q;
  assign tile_end = out_valid_q & tout_ready & sent_last_q;

  // CHECKS
  property skid_never_overflows;
    @(posedge clk) disable iff (rst) skid_count_q <= 3'(CAPACITY - 1);
  endproperty
  assert property (skid_never_overflows);

endmodule
