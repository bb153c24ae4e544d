`timescale 1ns/1ps

module tracker_reset_tb;

  localparam real CORE_PERIOD_NS = 0.9259;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real SCAN_EN_SETTLE_NS = 40.0;
  localparam int CORE_SETTLE_EDGES = 5;
  localparam int APB_SETTLE_EDGES = 3;
  localparam int CORE_CHECK_CYCLES = 300;
  localparam int APB_CHECK_CYCLES = 20;
  localparam int REPORT_LIMIT = 8;

  logic clk;
  logic rst_n;
  logic smp_in_valid;
  logic [1535:0] smp_in_data;
  logic smp_out_valid;
  logic [1535:0] smp_out_data;
  logic loop_err_valid;
  logic [15:0] loop_err;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_in_valid   (smp_in_valid),
    .smp_in_data    (smp_in_data),
    .smp_out_valid  (smp_out_valid),
    .smp_out_data   (smp_out_data),
    .loop_err_valid (loop_err_valid),
    .loop_err       (loop_err),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors;
  bit core_checking;
  bit apb_checking;
  bit core_done;
  bit apb_done;

  task automatic unknown(input string name, input string value, input string clock, input int cycle);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("%s is %s at %s cycle %0d after the reset settled", name, value, clock, cycle);
  endtask

  // release order
  // the apb domain leaves reset first, unless +core_first is given
  bit core_first = $test$plusargs("core_first");
  real core_reset_ns = core_first ? 50.0 : 100.0;
  int apb_reset_edges = core_first ? 12 : 6;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  // power-up
  // every input starts unknown, and the data inputs stay so throughout
  initial begin
    rst_n = 1'bx;
    apb_presetn = 1'bx;
    smp_in_valid = 1'bx;
    smp_in_data = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'bx;
    scan_in = 'x;
    #2;
    rst_n = 1'b0;
    apb_presetn = 1'b0;

    // an unknown test enable opens every clock gate to an unknown clock once
    // the gate enables leave reset, so scan_en settles before either release
    #(SCAN_EN_SETTLE_NS - 2);
    scan_en = 1'b0;
  end

  // apb reset
  // the bus goes idle one cycle before the release, so no setup phase is open
  initial begin
    wait (apb_presetn === 1'b0);
    repeat (apb_reset_edges - 1) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (APB_SETTLE_EDGES) @(posedge apb_pclk);
    apb_checking = 1'b1;
  end

  // core reset
  // held for more than four apb periods and three apb edges
  initial begin
    #(core_reset_ns);
    @(negedge clk);
    smp_in_valid = 1'b0;
    rst_n = 1'b1;
    repeat (CORE_SETTLE_EDGES) @(posedge clk);
    core_checking = 1'b1;
  end

  // core outputs
  initial begin
    wait (core_checking);
    for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(smp_out_valid))
        unknown("smp_out_valid", $sformatf("%b", smp_out_valid), "clk", cycle);
      if ($isunknown(loop_err_valid))
        unknown("loop_err_valid", $sformatf("%b", loop_err_valid), "clk", cycle);
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out), "clk", cycle);
    end
    core_done = 1'b1;
  end

  // apb outputs
  initial begin
    wait (apb_checking);
    for (int cycle = 0; cycle < APB_CHECK_CYCLES; cycle++) begin
      @(negedge apb_pclk);
      if ($isunknown(apb_pready))
        unknown("apb_pready", $sformatf("%b", apb_pready), "apb_pclk", cycle);
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", $sformatf("%b", apb_pslverr), "apb_pclk", cycle);
    end
    apb_done = 1'b1;
  end

  initial begin
    wait (core_done && apb_done);
    if (errors)
      $fatal(1, "RESET FAIL: %0d unknown control outputs", errors);
    $display("RESET PASS: control outputs known from %0d clk and %0d apb_pclk edges after each release",
             CORE_SETTLE_EDGES, APB_SETTLE_EDGES);
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
