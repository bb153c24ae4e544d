`timescale 1ns/1ps

module tracker_part_scan_tb;

  localparam int CHAINS = 2;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int WATCHDOG_NS = 200_000;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit [CHAINS-1:0] done;
  int errors [CHAINS];

  tracker_part dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .smp_in_valid  (1'b0),
    .smp_in_data   ('0),
    .smp_out_valid (),
    .smp_out_data  (),
    .ovl_out_valid (),
    .ovl_out_data  (),
    .ovl_in_valid  (1'b0),
    .ovl_in_data   ('0),
    .rdx_out_data  (),
    .rdx_in_data   ('0),
    .det_gain      ('0),
    .det_err       (),
    .det_valid     (),
    .offset        ('0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clock    (clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .errors   (errors[chain])
    );
  end

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    int failed;
    int chains;
    scan_en = 1'b1;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: chain file gives %0d chains, the partition has %0d", chains, CHAINS);
    wait (&done);
    failed = 0;
    foreach (errors[i])
      failed += errors[i] != 0;
    if (failed)
      $fatal(1, "SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "SCAN FAIL: watchdog at %0d ns", WATCHDOG_NS);
  end

endmodule
