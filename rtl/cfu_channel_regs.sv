// Address and enable registers of one bank, placed in its macro channel.
module cfu_channel_regs #(
  parameter int LANES = 8,
  parameter int BANK = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       read_valid,
  input  logic [7:0] read_address,
  input  logic       read_half,
  input  logic       write_valid,
  input  logic [2:0] write_bank,
  input  logic [7:0] write_address,
  output logic       ce,
  output logic       we,
  output logic [7:0] address
);

  logic read_here;
  logic write_here;

  // At four lanes a read takes the half chunk whose four macros hold its columns.
  assign read_here = read_valid && ((LANES == 8) || (read_half == (BANK >= 4)));
  assign write_here = write_valid && (write_bank == 3'(BANK));

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= read_here || write_here;
      we <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      address <= read_address;
    end else if (write_valid) begin
      address <= write_address;
    end
  end

endmodule
