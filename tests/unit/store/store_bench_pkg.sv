// Settings shared by the store testbench and its stand-in engine.
package store_bench_pkg;

  int standin_words = 256;                 // words per pass of the stand-in engine
  int standin_fail [int];                  // factorization since reset -> failing column
  int standin_fail_cycle = 10;             // cycle of the failure report

endpackage
