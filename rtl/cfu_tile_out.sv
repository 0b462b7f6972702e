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

  // READ ISSUE
  // Every beat is one read of all eight banks. Beats held in the read pipeline, the skid
  // buffer and the output register never exceed CAPACITY, so a read is issued only when
  // its beat has a place even if tout_ready stays low from now on.
  logic       active_q;
  logic       buffer_q;
  logic [8:0] read_beat_q;                 // row in [8:3], column group in [2:0]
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

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      read_beat_q <= '0;
    end else begin
      if (unload_go) begin
        active_q <= 1'b1;
      end
      if (issue) begin
        read_beat_q <= read_beat_q + 9'd1;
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
  // and all zero for an entry above the diagonal.
  logic [5:0] read_row;
  logic [2:0] read_group;
  logic [7:0] read_enable_q;
  logic [7:0] read_address_q [8];
  logic [3:0] select_read_q [8];
  logic [3:0] select_data_q [8];
  logic       read_last_q;
  logic [255:0] incoming;

  assign read_row = read_beat_q[8:3];
  assign read_group = read_beat_q[2:0];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [5:0] column;
    logic       lower;
    logic [3:0] select;
    logic [63:0] word0;
    logic [63:0] word1;

    assign column = {read_group, 3'(bank)};
    assign lower = (column <= read_row);
    assign select[0] = lower & ~issue_buffer & ~read_row[0];
    assign select[1] = lower & ~issue_buffer & read_row[0];
    assign select[2] = lower & issue_buffer & ~read_row[0];
    assign select[3] = lower & issue_buffer & read_row[0];

    always_ff @(posedge clk) begin
      if (rst) begin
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
      select_data_q[bank] <= select_read_q[bank];
    end

    assign read_address[8*bank +: 8] = read_address_q[bank];

    assign word0 = buffer_rdata[64*bank +: 64];
    assign word1 = buffer_rdata[512 + 64*bank +: 64];
    assign incoming[32*bank +: 32] = ({32{select_data_q[bank][0]}} & word0[31:0])
                                   | ({32{select_data_q[bank][1]}} & word0[63:32])
                                   | ({32{select_data_q[bank][2]}} & word1[31:0])
                                   | ({32{select_data_q[bank][3]}} & word1[63:32]);
  end

  assign read_enable = read_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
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
  // the output register, so the slot enables do not depend on tout_ready.
  logic [255:0] skid_q [3];
  logic [1:0]   write_slot_q;
  logic [1:0]   read_slot_q;
  logic         out_load;
  logic         take;
  logic [255:0] head;

  assign out_load = ~out_valid_q | tout_ready;
  assign take = out_load & (pipe_data_q | (skid_count_q != 3'd0));
  logic [255:0] skid_head;

  always_comb begin
    case (read_slot_q)
      2'd0: skid_head = skid_q[0];
      2'd1: skid_head = skid_q[1];
      default: skid_head = skid_q[2];
    endcase
  end

  assign head = (skid_count_q == 3'd0) ? incoming : skid_head;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (pipe_data_q & (write_slot_q == 2'(slot))) begin
        skid_q[slot] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (pipe_data_q) begin
        write_slot_q <= (write_slot_q == 2'd2) ? 2'd0 : write_slot_q + 2'd1;
      end
      if (take) begin
        read_slot_q <= (read_slot_q == 2'd2) ? 2'd0 : read_slot_q + 2'd1;
      end
      skid_count_q <= skid_count_q + 3'(pipe_data_q) - 3'(take);
    end
  end

  // OUTPUT REGISTER
  logic [255:0] out_data_q;
  logic [8:0]   sent_beat_q;
  logic         sent_last_q;               // the beat in the output register ends a tile

  always_ff @(posedge clk) begin
    if (rst) begin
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
    if (rst) begin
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
