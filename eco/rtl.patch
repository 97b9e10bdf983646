--- a/rtl/carrier_recovery.v
+++ b/rtl/carrier_recovery.v
@@ -173,6 +173,7 @@
   wire        reply_take;
   wire [19:0] reply_data;
   wire [4:0]  reply_entry;
+  wire [19:0] freq_prev;
 
   cr_table #(
     .TABLE_ENTRIES(TABLE_ENTRIES)
@@ -192,6 +193,7 @@
     .flag_long(flag_long),
     .flag_index(flag_index),
     .flag_conflict(flag_conflict),
+    .freq_prev(freq_prev),
     .snap_modulation(snap_modulation),
     .snap_thresh01(snap_thresh01),
     .snap_thresh12(snap_thresh12),
@@ -245,7 +247,8 @@
     .result_phi_open(result_phi_open),
     .result_open_header(result_open_header),
     .result_phi_close(result_phi_close),
-    .result_close_header(result_close_header)
+    .result_close_header(result_close_header),
+    .freq_prev(freq_prev)
   );
 
   // segment control
--- a/rtl/cr_estimator.v
+++ b/rtl/cr_estimator.v
@@ -25,7 +25,8 @@
   output reg [19:0] result_phi_open,
   output reg        result_open_header,
   output reg [19:0] result_phi_close,
-  output reg        result_close_header
+  output reg        result_close_header,
+  output reg signed [19:0] freq_prev
 );
 
   localparam [25:0] SOF = 26'h18D2E82;
@@ -46,7 +47,6 @@
   reg signed [15:0] sum_q;
   reg        [19:0] phi_last;
   reg               last_header;
-  reg signed [19:0] freq_prev;
   reg        [7:0]  fgain_open;
 
   reg               job_closes;
--- a/rtl/cr_table.v
+++ b/rtl/cr_table.v
@@ -17,6 +17,7 @@
   input             flag_long,
   input             flag_index,
   input             flag_conflict,
+  input      [19:0] freq_prev,
 
   output     [1:0]  snap_modulation,
   output     [9:0]  snap_thresh01,
@@ -43,6 +44,7 @@
   localparam [119:0] DEFAULT_16APSK = {8'd64, 12'd0, 12'd171, 12'd512, 8'd0, 8'd21, 8'd64, 10'd1023, 10'd198, 10'd0, 10'd300, 10'd95, 2'd2};
   localparam [119:0] DEFAULT_32APSK = {8'd64, 12'd0, 12'd171, 12'd512, 8'd16, 8'd21, 8'd64, 10'd231, 10'd110, 10'd300, 10'd162, 10'd57, 2'd3};
 
+  localparam FREQ_ADDR = 5'd30;
   localparam STATUS_ADDR = 5'd31;
 
   // status flags and decoded requests
@@ -263,12 +265,19 @@
     write_data <= cfg_data;
   end
 
+  // frequency register, saturated to 12 bits
+  wire        freq_fits = freq_prev[19:11] == {9{freq_prev[19]}};
+  wire [11:0] freq_read = freq_fits ? freq_prev[11:0] : {freq_prev[19], {11{~freq_prev[19]}}};
+
   reg  [19:0]  read_value;
 
+  // FREQ is decoded ahead of read_bad because it answers at every entry index
   always @(*) begin
     read_value = 20'd0;
     if (read_addr == STATUS_ADDR)
       read_value = {15'd0, read_status};
+    else if (read_addr == FREQ_ADDR)
+      read_value = {8'd0, freq_read};
     else if (!read_bad)
       case (read_addr)
         5'd0: read_value = {18'd0, selected[1:0]};
