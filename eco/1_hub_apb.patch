--- a/rtl/hub_apb.sv
+++ b/rtl/hub_apb.sv
@@ -23,6 +23,7 @@
   localparam logic [7:0] ADDR_WINDOW = 8'h04;
   localparam logic [7:0] ADDR_GAIN = 8'h08;
   localparam logic [7:0] ADDR_DET_GAIN = 8'h0C;
+  localparam logic [7:0] ADDR_STATUS = 8'h10;
 
   // levels from the core
   logic acknowledge_sync;
@@ -45,6 +46,7 @@
   logic select_window;
   logic select_gain;
   logic select_det_gain;
+  logic select_status;
   logic address_error;
   logic window_data_error;
   logic access_error;
@@ -53,9 +55,10 @@
   assign select_window = apb_paddr == ADDR_WINDOW;
   assign select_gain = apb_paddr == ADDR_GAIN;
   assign select_det_gain = apb_paddr == ADDR_DET_GAIN;
-  assign address_error = !(select_ctrl || select_window || select_gain || select_det_gain);
+  assign select_status = apb_paddr == ADDR_STATUS;
+  assign address_error = !(select_ctrl || select_window || select_gain || select_det_gain || select_status);
   assign window_data_error = apb_pwdata == 32'd0 || apb_pwdata > 32'd48;
-  assign access_error = address_error || (apb_pwrite && select_window && window_data_error);
+  assign access_error = address_error || (apb_pwrite && select_window && window_data_error) || (apb_pwrite && select_status);
 
   // transfer phases
   logic transfer_done;
@@ -144,6 +147,7 @@
 
   // read data
   logic [31:0] read_data;
+  logic        set_busy;
 
   always_comb begin
     read_data = '0;
@@ -155,6 +159,8 @@
       read_data[19:0] = gain;
     if (select_det_gain)
       read_data[11:0] = det_gain;
+    if (select_status)
+      read_data[0] = set_busy;
   end
 
   // response registers
@@ -218,6 +224,10 @@
     end
   end
 
+  // status
+  // a send is due, the request is high or the acknowledge is still high
+  assign set_busy = send_pending || wanted_sync || set_request || acknowledge_sync;
+
   // held set, stable while the request is high
   logic held_clk;
 
