// Engine read issues, macro writes and tile-out beats, one printed line each with its clk cycle.
module cfu_stream_probe;

  longint cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge cfu_tb.clk) begin
    cycle <= cycle + 1;
  end

  // ISSUE STREAM
  always @(posedge cfu_tb.clk) begin
    if (cfu_tb.dut.u_engine.u_sequencer.issue_valid === 1'b1) begin
      $display("STREAM issue %0d diagonal %b high %b first %b last %b zero %b final %b column %0d pair %0d read %0d address %h half %b",
               cycle,
               cfu_tb.dut.u_engine.u_sequencer.issue_diagonal,
               cfu_tb.dut.u_engine.u_sequencer.issue_high,
               cfu_tb.dut.u_engine.u_sequencer.issue_first,
               cfu_tb.dut.u_engine.u_sequencer.issue_last,
               cfu_tb.dut.u_engine.u_sequencer.issue_zero_even,
               cfu_tb.dut.u_engine.u_sequencer.issue_final,
               cfu_tb.dut.u_engine.u_sequencer.issue_column,
               cfu_tb.dut.u_engine.u_sequencer.issue_pair,
               cfu_tb.dut.u_engine.u_sequencer.issue_read,
               cfu_tb.dut.u_engine.u_sequencer.issue_address,
               cfu_tb.dut.u_engine.u_sequencer.issue_half);
    end
  end

  // WRITE STREAM
  always @(posedge cfu_tb.clk) begin
    if (cfu_tb.dut.u_engine.u_writeback.write_valid[0] === 1'b1) begin
      $display("STREAM write %0d bank %0d address %h data %h",
               cycle,
               cfu_tb.dut.u_engine.u_writeback.write_bank,
               cfu_tb.dut.u_engine.u_writeback.write_address,
               cfu_tb.dut.u_engine.u_writeback.write_data);
    end
  end

  // OUTPUT STREAM
  always @(posedge cfu_tb.clk) begin
    if (cfu_tb.tout_valid === 1'b1 && cfu_tb.tout_ready === 1'b1) begin
      $display("STREAM output %0d data %h", cycle, cfu_tb.tout_data);
    end
  end

endmodule
