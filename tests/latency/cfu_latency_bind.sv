bind cfu_engine cfu_latency_check #(
  .LANES(LANES)
) u_latency_check (
  .clk           (clk),
  .rst           (rst),
  .fac_start     (fac_start),
  .fac_done      (fac_done),
  .issue_valid   (issue_valid),
  .issue_diagonal(issue_diagonal),
  .issue_last    (issue_last),
  .issue_column  (issue_column),
  .issue_pair    (issue_pair),
  .issue_read    (issue_read),
  .bank_ce       (bank_ce),
  .bank_we       (bank_we),
  .bank_addr     (bank_addr)
);
