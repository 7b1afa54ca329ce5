diff -ruN a/rtl/cluster/mti_spine.sv b/rtl/cluster/mti_spine.sv
--- a/rtl/cluster/mti_spine.sv
+++ b/rtl/cluster/mti_spine.sv
@@ -88,7 +88,7 @@
   logic             access;
   logic             access_write;
   logic [9:0]       access_addr;
-  logic [10:0]      access_wdata;
+  logic [11:0]      access_wdata;
   logic [31:0]      access_rdata;
   logic             access_slverr;
   logic [1:0]       route_write;
diff -ruN a/rtl/cluster/spine_apb.sv b/rtl/cluster/spine_apb.sv
--- a/rtl/cluster/spine_apb.sv
+++ b/rtl/cluster/spine_apb.sv
@@ -6,7 +6,7 @@
   input  logic        scan_en,
 
   // APB PORT
-  // Byte lanes and the write data above bit 10 address or hold nothing.
+  // Byte lanes and the write data above bit 11 address or hold nothing.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [11:0] apb_addr,
   input  logic        apb_sel,
@@ -24,7 +24,7 @@
   output logic        access,
   output logic        access_write,
   output logic [9:0]  access_addr,     // word address
-  output logic [10:0] access_wdata,
+  output logic [11:0] access_wdata,
   input  logic [31:0] access_rdata,
   input  logic        access_slverr
 );
@@ -33,7 +33,7 @@
   logic        enable_q;
   logic        write_q;
   logic [9:0]  addr_q;
-  logic [10:0] wdata_q;
+  logic [11:0] wdata_q;
   logic        hold_clk;
   logic        request;
   logic        served;          // the access phase on the bus has had its ready
@@ -67,7 +67,7 @@
   always_ff @(posedge hold_clk) begin
     write_q <= apb_write;
     addr_q <= apb_addr[11:2];
-    wdata_q <= apb_wdata[10:0];
+    wdata_q <= apb_wdata[11:0];
   end
 
   // PCLK HALF OF THE HANDSHAKE
diff -ruN a/rtl/cluster/spine_regs.sv b/rtl/cluster/spine_regs.sv
--- a/rtl/cluster/spine_regs.sv
+++ b/rtl/cluster/spine_regs.sv
@@ -8,7 +8,7 @@
   input  logic            access,
   input  logic            access_write,
   input  logic [9:0]      access_addr,
-  input  logic [10:0]     access_wdata,
+  input  logic [11:0]     access_wdata,
   output logic [31:0]     access_rdata,
   output logic            access_slverr,
 
@@ -39,7 +39,7 @@
   input  logic [7:0]      step_issue
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D544901;
+  localparam logic [31:0] ID_VALUE = 32'h4D544902;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -58,8 +58,8 @@
 
   logic        write;
   logic        is_route;
-  logic [10:0] error;
-  logic [10:0] error_set;
+  logic [11:0] error;
+  logic [11:0] error_set;
   logic [15:0] drops;
   logic [15:0] reset_drops;
   logic        reset_arrival;    // a word arrived during the last clk reset
@@ -113,13 +113,13 @@
 
   // ERROR FLAGS
   // An event in the cycle of a clearing write wins, so that no event is lost.
-  assign error_set = {reset_arrival && rst_n, |route_drop, station_refused, refused};
+  assign error_set = {blocked[1][6] || blocked[0][6], reset_arrival && rst_n, |route_drop, station_refused, refused};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      error <= 11'd0;
+      error <= 12'd0;
     end else if (write && (access_addr == ADDR_ERROR)) begin
-      error <= (error & ~access_wdata[10:0]) | error_set;
+      error <= (error & ~access_wdata[11:0]) | error_set;
     end else begin
       error <= error | error_set;
     end
@@ -194,7 +194,7 @@
           access_slverr = access_write;
         end
         ADDR_ERROR: begin
-          access_rdata = {21'd0, error};
+          access_rdata = {20'd0, error};
         end
         ADDR_BUSY_LO: begin
           access_rdata = {busy[3], busy[2], busy[1], busy[0]};
