// Stand-in for the factorization engine that rewrites the buffer and restores it.
module cfu_engine #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fac_start,
  input  logic         fac_buf,
  input  logic [511:0] rd_data,
  input  logic         scan_en,
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [63:0]  bank_wdata,
  output logic         fac_done,
  output logic [1:0]   err_valid,
  output logic [5:0]   err_column,
  output logic         min_found,
  output logic [30:0]  min_value,
  output logic [5:0]   min_column,
  output logic         busy
);

  import store_bench_pkg::*;

  // Each frame reads one address of all banks in an even cycle and writes the eight words
  // back, one bank per odd cycle, XORed with a key. The second pass removes the key.
  localparam int FRAME = 18;
  localparam logic [63:0] KEY = 64'h5a5a_0f0f_3c3c_9696;

  int          count;
  int          words;
  int          index;
  logic [63:0] word_q [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      bank_ce <= '0;
      bank_we <= '0;
      fac_done <= 1'b0;
      err_valid <= '0;
      index <= 0;
    end else begin
      bank_ce <= '0;
      bank_we <= '0;
      fac_done <= 1'b0;
      err_valid <= '0;
      if (fac_start) begin
        busy <= 1'b1;
        count <= -1;
        words <= standin_words;
      end else if (busy) begin
        automatic int pins = count + 1;
        automatic int frame = pins / FRAME;
        automatic int offset = pins % FRAME;
        automatic int address = frame % words;
        if (frame < 2 * words) begin
          if (offset == 0) begin
            bank_ce <= 8'hff;
            for (int bank = 0; bank < 8; bank++) begin
              bank_addr[8*bank +: 8] <= 8'(address);
            end
          end else if ((offset >= 3) && (offset % 2 == 1)) begin
            automatic int bank = (offset - 3) / 2;
            bank_ce[bank] <= 1'b1;
            bank_we[bank] <= 1'b1;
            bank_addr[8*bank +: 8] <= 8'(address);
            bank_wdata <= word_q[bank] ^ KEY;
          end
        end
        if ((count % FRAME) == 1) begin
          for (int bank = 0; bank < 8; bank++) begin
            word_q[bank] <= rd_data[64*bank +: 64];
          end
        end
        if ((count == standin_fail_cycle) && standin_fail.exists(index)) begin
          err_valid <= '1;
          err_column <= 6'(standin_fail[index]);
        end
        if (count == (2 * words - 1) * FRAME + 17) begin
          busy <= 1'b0;
          fac_done <= 1'b1;
          index <= index + 1;
        end
        count <= count + 1;
      end
    end
  end

  // No pivot passes, so MIN_PIVOT reads the canonical NaN after each tile
  assign min_found = 1'b0;
  assign min_value = '0;
  assign min_column = '0;

  wire unused = &{1'b0, fac_buf, scan_en, LANES[0]};

endmodule
