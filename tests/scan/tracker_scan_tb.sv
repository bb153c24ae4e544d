`timescale 1ns/1ps

module tracker_scan_tb;

  localparam int CHAINS = 18;
  localparam int APB_CHAIN = 17;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.0;
  localparam int WATCHDOG_NS = 200_000;

  logic clk;
  logic apb_pclk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit [CHAINS-1:0] done;
  int errors [CHAINS];

  tracker dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .smp_in_valid   (1'b0),
    .smp_in_data    ('0),
    .smp_out_valid  (),
    .smp_out_data   (),
    .loop_err_valid (),
    .loop_err       (),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain 17 runs on the APB clock, the others on the core clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clock    (chain == APB_CHAIN ? apb_pclk : clk),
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

  // the two clocks are asynchronous, so the APB clock gets a phase of its own
  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever #(SHIFT_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  initial begin
    int failed;
    int chains;
    scan_en = 1'b1;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: chain file gives %0d chains, the top has %0d", chains, CHAINS);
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
