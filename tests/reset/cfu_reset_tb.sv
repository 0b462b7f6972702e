`timescale 1ns/1ps

// Top under test, cfu unless the build names another with the same ports
`ifndef CFU_DUT
`define CFU_DUT cfu
`endif

module cfu_reset_tb;

  localparam real CLK_NS = 0.833;
  localparam real CFG_NS = 4.0;
  localparam int RUN_CYCLES = 600;      // clk cycles checked after the resets

  // PORTS
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic tin_valid;
  logic [255:0] tin_data;
  logic tin_ready;
  logic tout_valid;
  logic [255:0] tout_data;
  logic tout_ready;
  logic done;
  logic error;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `CFU_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tin_valid(tin_valid),
    .tin_data(tin_data),
    .tin_ready(tin_ready),
    .tout_valid(tout_valid),
    .tout_data(tout_data),
    .tout_ready(tout_ready),
    .done(done),
    .error(error),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real reset_ns;
  bit checking;
  int faults;
  int accepted;

  // CLOCKS
  initial begin
    clk = 0;
    forever begin
      #(0.416);
      clk = 1;
      #(CLK_NS - 0.416);
      clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    #(1.37);
    forever begin
      cfg_clk = 1;
      #(CFG_NS / 2.0);
      cfg_clk = 0;
      #(CFG_NS / 2.0);
    end
  end

  // CHECKS
  // Outputs are sampled mid-cycle, from the end of the resets on.

  function automatic void report(string what);
    faults++;
    if (faults <= 20)
      $display("unknown %s at %0t", what, $realtime);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(tin_ready))
        report("tin_ready");
      if ($isunknown(tout_valid))
        report("tout_valid");
      if ($isunknown(done))
        report("done");
      if ($isunknown(error))
        report("error");
      if ($isunknown(scan_out))
        report("scan_out");
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack))
        report("reg_ack");
      else if (reg_ack && $isunknown(reg_rdata))
        report($sformatf("reg_rdata of address %03h", reg_addr));
    end
  end

  always @(posedge clk) begin
    if (checking && tin_valid === 1 && tin_ready === 1)
      accepted++;
  end

  // REGISTER READ
  task automatic read_register(input bit [11:0] address);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = address;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1 && waited < 100);
    if (reg_ack !== 1)
      report($sformatf("reg_ack: no acknowledge for address %03h", address));
    reg_req = 0;
  endtask

  // WATCHDOG
  initial begin
    #(10_000);
    $display("RESET SIM FAIL: watchdog");
    $error("reset simulation did not finish");
    $finish;
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 8.0 * CFG_NS > 16.0 * CLK_NS ? 8.0 * CFG_NS : 16.0 * CLK_NS;
    faults = 0;
    accepted = 0;
    checking = 0;
    rst_n = reset_ns > 0.0 ? 0 : 1;
    cfg_rst_n = reset_ns > 0.0 ? 0 : 1;
    tin_valid = 0;
    tin_data = 0;
    tout_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;

    // Both resets at their minimum length, clocks running, state unknown
    #(reset_ns);
    rst_n = 1;
    cfg_rst_n = 1;
    checking = 1;
    $display("resets of %0.3f ns released at %0t", reset_ns, $realtime);

    // Some traffic on both ports
    fork
      begin
        read_register(12'h000);
        read_register(12'h008);
        read_register(12'h004);
        read_register(12'h00C);
        read_register(12'h014);
        read_register(12'h008);
      end
      begin
        repeat (20)
          @(negedge clk);
        tin_valid = 1;
        for (int beat = 0; beat < 16; beat++)
          tin_data[16 * beat +: 16] = 16'h3F80;
        repeat (200)
          @(negedge clk);
        tin_valid = 0;
      end
    join
    repeat (RUN_CYCLES)
      @(negedge clk);

    if (accepted == 0)
      report("tile in: no beat was accepted");
    if (faults == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d unknown values", faults);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
