// Scan shift through every chain of the placed netlist, checked at scan_out.
`ifndef CFU_DUT
`define CFU_DUT cfu
`endif

module scan_shift_tb;

  `include "chains.svh"  // CHAINS, LENGTH and INVERTED of the stitched netlist

  localparam int PATTERN = 64;             // 0011 eight times, then a walking one
  localparam realtime PERIOD = 10ns;       // shift clock of both domains

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         tin_ready;
  logic         tout_valid;
  logic [255:0] tout_data;
  logic         done;
  logic         error;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  always #(PERIOD / 2) begin
    clk = !clk;
    cfg_clk = !cfg_clk;
  end

  `CFU_DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .tin_valid (1'b0),
    .tin_data  ('0),
    .tin_ready (tin_ready),
    .tout_valid(tout_valid),
    .tout_data (tout_data),
    .tout_ready(1'b0),
    .done      (done),
    .error     (error),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The walking one sits at a different place in each chain, so that two chains
  // swapped or shorted together do not pass.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 32) begin
      return position % 4 >= 2;
    end
    return position - 32 == chain;
  endfunction

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  int failing;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // Bit k enters at edge k and reaches scan_out at edge k + LENGTH - 1, so every edge
    // from LENGTH - 1 on shows one bit of the pattern. What the flops held before is
    // shifted out first and not checked.
    @(negedge clk);
    for (int edge_count = 0; edge_count < longest + PATTERN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count < PATTERN ? pattern_bit(chain, edge_count) : 1'b0;
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count - LENGTH[chain] + 1;
        if (position >= 0 && position < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, position) ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = position;
            end
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN) begin
        errors[chain]++;
      end
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong%0s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", errors[chain], checked[chain],
               errors[chain] ? $sformatf(", first at pattern bit %0d", first_error[chain]) : "");
    end
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failing += errors[chain] != 0;
    end
    if (failing) begin
      $fatal(1, "scan_shift: FAIL: %0d of %0d chains", failing, CHAINS);
    end
    $display("scan_shift: pass, %0d chains", CHAINS);
    $finish;
  end

endmodule
