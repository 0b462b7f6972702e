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
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        fac_done
);

  // COMMAND

  logic write_zero_even;
  logic write_final;
  logic final_written;
  logic hold_load;                     // copy of write_valid for the data register

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      hold_load <= 1'b0;
      write_final <= 1'b0;
      final_written <= 1'b0;
      fac_done <= 1'b0;
    end else begin
      write_valid <= row_write;
      hold_load <= row_write;
      write_final <= row_write && row_final;
      final_written <= write_final;
      fac_done <= final_written;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      write_bank <= row_bank;
      write_address <= row_address;
      write_zero_even <= row_zero_even;
    end
  end

  // DATA

  logic [31:0] even_hold;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      even_hold <= write_zero_even ? 32'd0 : result;
    end
  end

  // The odd row comes straight from the scaler's output register, so the write data
  // leaves the centre from registers with no logic in between.
  assign write_data = {result, even_hold};

endmodule
