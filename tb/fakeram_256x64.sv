// Simulation model of the fakeram_256x64 macro in which a write replaces the stored word.

// MACRO ACTIVITY
// Every instance is entered under its own path name, which keeps the g_buffer and g_bank
// names of the store in the RTL and in the netlists, so the testbench can watch the
// gated clocks without hierarchical references into the design.
/* verilator lint_off DECLFILENAME */
package fakeram_activity;
  string names [$];
  longint edges [$];             // rising edges seen at the clock pin
  bit enables [$];               // ce_in as last driven

  function automatic int add(string name);
    names.push_back(name);
    edges.push_back(0);
    enables.push_back(0);
    return names.size() - 1;
  endfunction
endpackage
/* verilator lint_on DECLFILENAME */

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // An unknown write enable or address with ce set spoils every word, as the macro may
  // have written anywhere. The output is unknown after a cycle without ce.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // ACTIVITY
  int index = fakeram_activity::add($sformatf("%m"));

  // The count is a queue element, which takes no nonblocking assignment. The testbench
  // reads it only away from the clock edges.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    fakeram_activity::edges[index] = fakeram_activity::edges[index] + 1;
  end
  /* verilator lint_on BLKSEQ */

  always @* begin
    fakeram_activity::enables[index] = ce_in;
  end

endmodule
