--- a/tests/four_state/cdo_top_tb.sv
+++ b/tests/four_state/cdo_top_tb.sv
@@ -11,7 +11,7 @@ module cdo_top_four_state_tb;
   localparam real REG_PHASE = 1.37;
   localparam int IDLE_CYCLES = 40;
   localparam int ACK_LIMIT = 100;
-  localparam logic [REG_DATA_WIDTH-1:0] RESET_VALUES [4] = '{32'h1300_0000, 32'h0000_0040, 32'h0000_0000, 32'h0001_0000};
+  localparam logic [REG_DATA_WIDTH-1:0] RESET_VALUES [4] = '{32'h1400_0000, 32'h0000_0040, 32'h0000_0000, 32'h0001_0000};
 
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
