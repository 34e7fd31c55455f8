--- a/rtl/cdo_config_regs.sv
+++ b/rtl/cdo_config_regs.sv
@@ -27,8 +27,8 @@ module cdo_config_regs
   localparam logic [REG_ADDR_WIDTH-1:0] ADDR_STATUS = 2'd3;
   localparam int SCALE_BITS = RHS_LANES * SCALE_WIDTH;
 
-  // Release 1.3 sets bit 0 of the revision by a metal-only change
-  localparam logic [REVISION_WIDTH-1:0] RELEASE_REVISION = 8'h13;
+  // The revision of this function, which the specification's rule sets
+  localparam logic [REVISION_WIDTH-1:0] RELEASE_REVISION = 8'h14;
 
   logic                                  request_sync;
   logic                                  ack_q;
@@ -60,8 +60,9 @@ module cdo_config_regs
     );
   end
 
-  // Perform once per rising request
-  assign access = request_sync && !ack_q;
+  // Perform once per rising request, and not while in reset, so that the
+  // read data of an access performed before a reset stays as it was read
+  assign access = reset_n && request_sync && !ack_q;
   assign write_access = access && held_write;
 
   always_ff @(posedge clk) begin
--- a/rtl/cdo_reg_port.sv
+++ b/rtl/cdo_reg_port.sv
@@ -27,6 +27,7 @@ module cdo_reg_port
   logic request_q;
   logic ack_q;
   logic shown_q;
+  logic dropped_q;
   logic idle;
   logic load;
   logic answer;
@@ -43,7 +44,7 @@ module cdo_reg_port
   assign idle = !request_q && !ack_q;
   assign load = reset_n && idle && reg_req && !core_ack_sync;
   assign answer = request_q && core_ack_sync && core_open;
-  assign release_ack = ack_q && !reg_req && !core_ack_sync;
+  assign release_ack = ack_q && (dropped_q || !reg_req) && !core_ack_sync;
 
   // An answer that never reached the pins before a core reset is asked for
   // again, so that the access is performed once after the reset.
@@ -54,6 +55,7 @@ module cdo_reg_port
       request_q <= 1'b0;
       ack_q <= 1'b0;
       shown_q <= 1'b0;
+      dropped_q <= 1'b0;
     end else begin
       if (load || repeat_request) begin
         request_q <= 1'b1;
@@ -72,6 +74,14 @@ module cdo_reg_port
       end else begin
         shown_q <= 1'b0;
       end
+
+      // Remember that the host dropped its request after the answer, since
+      // it may raise the next one before the core's acknowledge has fallen
+      if (ack_q && !release_ack && !repeat_request) begin
+        dropped_q <= dropped_q || !reg_req;
+      end else begin
+        dropped_q <= 1'b0;
+      end
     end
   end
 
