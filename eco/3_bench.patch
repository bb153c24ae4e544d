diff -ruN a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -10,6 +10,8 @@
   localparam int APB_DRIVE_PS = 138;
   localparam int ERROR_LIMIT = 8;
   localparam int LANE_REPORT_LIMIT = 4;
+  localparam logic [7:0] ADDR_STATUS = 8'h10;
+  localparam int STATUS_DUE_EDGES = 6;
 
   logic clk;
   logic rst_n;
@@ -57,8 +59,10 @@
     .scan_out       (scan_out)
   );
 
-  string test_name;
+  string case_root;
+  string case_name;
   string case_dir;
+  int case_number;
   int period_ps;
   int core_lines;
   int apb_lines;
@@ -84,6 +88,9 @@
   int output_words;
   int first_output_edge;
   int last_output_edge;
+  int total_core_lines;
+  int total_words_measured;
+  int throughput;
 
   bit apb_judged;
   int apb_judged_edges;
@@ -111,6 +118,8 @@
   logic [11:0] det_gain_copy;
   logic [5:0] committed_window;
   logic [11:0] committed_det_gain;
+  int status_due_edge;
+  int status_reads;
 
   // steady error rules
   logic previous_error_valid;
@@ -151,6 +160,23 @@
 
   // file access
 
+  // the cases are read from the tree that holds this file, so that a patched
+  // copy of the sources reads its own cases
+  function automatic string tree_cases();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path.getc(i) == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, i), "tests/cases"};
+      end
+    end
+    return "tests/cases";
+  endfunction
+
   function automatic int open_case_file(input string name);
     return $fopen({case_dir, "/", name}, "r");
   endfunction
@@ -615,6 +641,7 @@
       8'h00: begin
         ctrl_writes++;
         last_ctrl_edge = edge_index;
+        status_due_edge = edge_index;
         last_ctrl_changed = window_copy != committed_window || det_gain_copy != committed_det_gain;
         committed_window = window_copy;
         committed_det_gain = det_gain_copy;
@@ -641,6 +668,26 @@
       protocol_error(edge_index, "pready still high after the transfer completed");
   endtask
 
+  // a send is due from a CTRL write or the apb reset until the send, and the
+  // handshake after it lasts at least five edges, so STATUS reads 1 for six
+  // edges after the write or the reset
+  task automatic check_status(input int edge_index, input bit domain_reset);
+    if (domain_reset)
+      status_due_edge = edge_index;
+    if (!(apb_pready === 1'b1 && pready_at_edge !== 1'b1 && apb_psel === 1'b1 && apb_paddr === ADDR_STATUS))
+      return;
+    if (apb_pwrite) begin
+      if (apb_pslverr !== 1'b1)
+        protocol_error(edge_index, "write to STATUS answered without pslverr");
+      return;
+    end
+    status_reads++;
+    if (apb_pslverr !== 1'b0 || apb_prdata[31:1] !== '0)
+      protocol_error(edge_index, $sformatf("STATUS read answered with pslverr %b and data %h", apb_pslverr, apb_prdata));
+    else if (edge_index - status_due_edge <= STATUS_DUE_EDGES && apb_prdata[0] !== 1'b1)
+      protocol_error(edge_index, "STATUS reads 0 while a set is due");
+  endtask
+
   task automatic check_apb(input int edge_index);
     string line;
     string fields[6];
@@ -697,6 +744,7 @@
     end
     if (apb_judged) begin
       check_slave(edge_index, domain_reset);
+      check_status(edge_index, domain_reset);
       apb_judged_edges++;
     end
 
@@ -724,14 +772,34 @@
     end
   endtask
 
-  // run
+  // clocks and watchdog of one case, which stop once the next case begins
 
-  initial begin
-    real period_ns;
-    longint span_ps;
-    int stim_lines;
-    int expect_lines;
+  task automatic core_clock(input int number);
+    clk = 1'b0;
+    forever begin
+      #((period_ps / 2) * 1ps);
+      if (number != case_number)
+        return;
+      clk = ~clk;
+    end
+  endtask
 
+  task automatic apb_clock(input int number);
+    apb_pclk = 1'b0;
+    #(APB_RISE_PS * 1ps);
+    while (number == case_number) begin
+      apb_pclk = ~apb_pclk;
+      #((APB_PERIOD_PS / 2) * 1ps);
+    end
+  endtask
+
+  task automatic watchdog(input int number, input longint span_ps);
+    #(span_ps * 1ps);
+    if (number == case_number)
+      fail($sformatf("%s: watchdog expired after %0d ps", case_name, span_ps));
+  endtask
+
+  task automatic clear_case_state();
     errors = 0;
     core_done = 1'b0;
     apb_done = 1'b0;
@@ -743,8 +811,6 @@
     core_judged = 1'b0;
     rst_trail = '0;
     words_measured = 0;
-    latency_min = 1 << 30;
-    latency_max = 0;
     output_words = 0;
     first_output_edge = 0;
     last_output_edge = 0;
@@ -771,6 +837,8 @@
     det_gain_copy = 12'h023;
     committed_window = 6'd48;
     committed_det_gain = 12'h023;
+    status_due_edge = -100;
+    status_reads = 0;
     previous_error_valid = 1'b0;
     previous_error = '0;
     error_constant = '0;
@@ -790,32 +858,16 @@
     ctrl_writes_before_reset = 0;
     apb_resets_before_reset = 0;
     reset_check_edge = 0;
+  endtask
 
-    clk = 1'b0;
-    apb_pclk = 1'b0;
-    rst_n = 1'b0;
-    smp_in_valid = 1'b0;
-    smp_in_data = '0;
-    scan_en = 1'b0;
-    scan_in = '0;
-    apb_presetn = 1'b0;
-    apb_psel = 1'b0;
-    apb_penable = 1'b0;
-    apb_pwrite = 1'b0;
-    apb_paddr = '0;
-    apb_pwdata = '0;
-
-    period_ns = 0.9259;
-    void'($value$plusargs("period_ns=%f", period_ns));
-    period_ps = 2 * int'(500.0 * period_ns);
-    if (period_ps <= 0)
-      fail($sformatf("period_ns %f gives no usable period", period_ns));
+  task automatic run_case();
+    longint span_ps;
+    int stim_lines;
+    int expect_lines;
+    int number;
 
-    test_name = "";
-    if (!$value$plusargs("test=%s", test_name) || test_name == "")
-      fail("no +test=<run> given");
-    case_dir = {"tests/cases/", test_name};
-    steady_error = $test$plusargs("steady_error");
+    clear_case_state();
+    case_dir = {case_root, "/", case_name};
 
     // file lengths
     stim_lines = count_lines("core.stim");
@@ -846,20 +898,12 @@
       span_ps = longint'(apb_lines) * APB_PERIOD_PS + longint'(APB_DRIVE_PS);
     span_ps += 64 * period_ps + 4 * APB_PERIOD_PS;
 
+    // both clocks start low at the start of every case, as the case files assume
+    number = case_number;
     fork
-      forever begin
-        #((period_ps / 2) * 1ps);
-        clk = ~clk;
-      end
-      begin
-        #(APB_RISE_PS * 1ps);
-        forever begin
-          apb_pclk = 1'b1;
-          #((APB_PERIOD_PS / 2) * 1ps);
-          apb_pclk = 1'b0;
-          #((APB_PERIOD_PS / 2) * 1ps);
-        end
-      end
+      core_clock(number);
+      apb_clock(number);
+      watchdog(number, span_ps);
       begin
         run_core();
         core_done = 1'b1;
@@ -868,33 +912,92 @@
         run_apb();
         apb_done = 1'b1;
       end
-      begin
-        #(span_ps * 1ps);
-        fail($sformatf("watchdog expired after %0d ps", span_ps));
-      end
     join_none
     wait (core_done && apb_done);
+    case_number++;
+    $fclose(core_stim_fd);
+    $fclose(core_expect_fd);
+    $fclose(apb_stim_fd);
+    $fclose(apb_expect_fd);
 
-    // figures and verdict
+    // case verdict
     if (words_compared == 0 || apb_responses_compared == 0)
-      fail($sformatf("%s compared %0d sample words and %0d apb responses", test_name,
+      fail($sformatf("%s compared %0d sample words and %0d apb responses", case_name,
                      words_compared, apb_responses_compared));
-    $display("FIGURE cycles %0d", core_lines);
-    if (words_measured > 0) begin
-      $display("FIGURE latency_max_cycles %0d", latency_max);
-      $display("FIGURE latency_min_cycles %0d", latency_min);
-    end
-    if (test_name == "workload") begin
+    total_core_lines += core_lines;
+    total_words_measured += words_measured;
+    if (case_name == "workload") begin
       if (output_words == 0)
         fail("workload: no output word to measure throughput on");
-      $display("FIGURE throughput_bits_per_cycle %0d",
-               (1536 * output_words) / (last_output_edge - first_output_edge + 1));
+      throughput = (1536 * output_words) / (last_output_edge - first_output_edge + 1);
     end
-    $display("%s: %0d core edges, %0d apb edges, %0d sample words and %0d apb responses compared, %0d latencies measured, %0d transfers (%0d with pslverr), %0d mismatches",
-             test_name, core_lines, apb_lines, words_compared, apb_responses_compared, words_measured,
-             transfers_completed, transfer_errors, errors);
+    $display("%s: %0d core edges, %0d apb edges, %0d sample words and %0d apb responses compared, %0d latencies measured, %0d transfers (%0d with pslverr), %0d STATUS reads, %0d mismatches",
+             case_name, core_lines, apb_lines, words_compared, apb_responses_compared, words_measured,
+             transfers_completed, transfer_errors, status_reads, errors);
     if (errors != 0)
-      fail($sformatf("%s: %0d errors", test_name, errors));
+      fail($sformatf("%s: %0d errors", case_name, errors));
+  endtask
+
+  // run
+  // +test takes one case or several joined by '+', which run one after the other in one simulation
+
+  initial begin
+    real period_ns;
+    string names;
+    int start;
+
+    case_number = 0;
+    total_core_lines = 0;
+    total_words_measured = 0;
+    throughput = -1;
+    latency_min = 1 << 30;
+    latency_max = 0;
+
+    clk = 1'b0;
+    apb_pclk = 1'b0;
+    rst_n = 1'b0;
+    smp_in_valid = 1'b0;
+    smp_in_data = '0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    apb_presetn = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+
+    period_ns = 0.9259;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    period_ps = 2 * int'(500.0 * period_ns);
+    if (period_ps <= 0)
+      fail($sformatf("period_ns %f gives no usable period", period_ns));
+
+    case_root = tree_cases();
+    names = "";
+    if (!$value$plusargs("test=%s", names) || names == "")
+      fail("no +test=<run> given");
+    steady_error = $test$plusargs("steady_error");
+
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names.getc(i) == "+") begin
+        if (i == start)
+          fail($sformatf("empty case name in +test=%s", names));
+        case_name = names.substr(start, i - 1);
+        run_case();
+        start = i + 1;
+      end
+    end
+
+    // figures and verdict
+    $display("FIGURE cycles %0d", total_core_lines);
+    if (total_words_measured > 0) begin
+      $display("FIGURE latency_max_cycles %0d", latency_max);
+      $display("FIGURE latency_min_cycles %0d", latency_min);
+    end
+    if (throughput >= 0)
+      $display("FIGURE throughput_bits_per_cycle %0d", throughput);
     $display("BENCH PASS");
     $finish;
   end
