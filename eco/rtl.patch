--- a/rtl/ddp_ahb_slave.sv
+++ b/rtl/ddp_ahb_slave.sv
@@ -1,4 +1,6 @@
 // AHB-Lite register slave
+// Revision 2: a write of a value outside its range to CHANNELS or GEOMETRY is
+// refused with the two-cycle ERROR response and changes no register.
 
 module ddp_ahb_slave (
   input  logic        clk,
@@ -37,6 +39,10 @@
   logic   address_phase;
   logic   mapped;
   logic   access_ok;
+  logic   view_write;
+  logic   channels_bad;
+  logic   geometry_bad;
+  logic   refused;
   logic   capture_address;
   logic   capture_data;
   logic   capture_read;
@@ -49,6 +55,15 @@
   assign mapped = (haddr[11:8] == 4'h1) || ((haddr[11:8] == 4'h0) && (haddr[7:2] <= 6'd5));
   assign access_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && mapped && core_reset_n;
 
+  // Judge the write data of CHANNELS (index 0) and GEOMETRY (index 1) of any
+  // feeder in the first data phase cycle: N = 0 or N above 1,024, ROWS = 0
+  // or ROW_LENGTH = 0 is refused. The address and direction were taken at the
+  // address phase.
+  assign view_write = request_write && request_address[6] && (request_address[2:1] == 2'd0);
+  assign channels_bad = (hwdata[10:0] == 11'd0) || (hwdata[10] && (hwdata[9:0] != 10'd0));
+  assign geometry_bad = (hwdata[9:0] == 10'd0) || (hwdata[25:16] == 10'd0);
+  assign refused = view_write && (request_address[0] ? geometry_bad : channels_bad);
+
   // sequence the data phase
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -58,7 +73,7 @@
     end else begin
       case (state)
         LAUNCH: begin
-          if (!core_reset_n) begin
+          if (!core_reset_n || refused) begin
             state <= ERROR_FIRST;
             hresp <= 1'b1;
           end else begin
@@ -97,8 +112,8 @@
     end
   end
 
-  // launch the crossing after the write data phase
-  assign request = (state == LAUNCH) && core_reset_n;
+  // launch the crossing after the write data phase, unless it is refused
+  assign request = (state == LAUNCH) && core_reset_n && !refused;
 
   // Hold the access while it crosses. The clock gate enables carry no reset
   // term, so the synchronized resets reach only state registers.
--- a/rtl/ddp_reg_file.sv
+++ b/rtl/ddp_reg_file.sv
@@ -27,7 +27,9 @@
   input  logic [255:0] reg_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4444_5001;
+  // ID: [31:8] identification, [7:0] REVISION (2: out-of-range view writes
+  // are refused)
+  localparam logic [31:0] IDENTIFIER = 32'h4444_5002;
 
   logic        global_access;
   logic        feeder_access;
