// Write command and write data of finished pair words.
module cfu_writeback (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] result,          // even row one cycle ahead of the odd row
  input  logic        row_write,       // pair word completes, two cycles before its write
  input  logic [2:0]  row_bank,
  input  logic [7:0]  row_address,
  input  logic        row_zero_even,
  input  logic        row_final,
  output logic [7:0]  write_valid,     // one copy a bank channel
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        fac_done
);

  // COMMAND

  // The row tags come through a delay line without reset, so tags are ignored for 31 cycles
  // after a reset, which is longer than the line. The first write of a factorization comes
  // at least 52 cycles after its start.
  logic [4:0] settle_q;
  logic       row_valid;
  logic       write_final;
  logic       final_written;
  logic [1:0] zero_even;               // one copy for each half of the even value

  assign row_valid = row_write && (settle_q == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else if (settle_q != 5'd31) begin
      settle_q <= settle_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
      write_final <= 1'b0;
      final_written <= 1'b0;
      fac_done <= 1'b0;
    end else begin
      write_valid <= {8{row_valid}};
      write_final <= row_valid && row_final;
      final_written <= write_final;
      fac_done <= final_written;
    end
  end

  // Bank and address are used only with write_valid, so they need no enable.
  always_ff @(posedge clk) begin
    write_bank <= row_bank;
    write_address <= row_address;
    zero_even <= {2{row_valid && row_zero_even}};
  end

  // DATA

  // The even value is taken every cycle and used only in the cycle of its write, one
  // cycle after the even row left the scaler.
  logic [31:0] even_hold;

  for (genvar half = 0; half < 2; half++) begin : g_even
    always_ff @(posedge clk) begin
      even_hold[16*half +: 16] <= zero_even[half] ? 16'd0 : result[16*half +: 16];
    end
  end

  // The odd row comes straight from the scaler's output register, so the write data
  // leaves the centre from registers with no logic in between.
  assign write_data = {result, even_hold};

endmodule
