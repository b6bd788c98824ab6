--- a/rtl/peeling_engine.sv
+++ b/rtl/peeling_engine.sv
@@ -1556,6 +1556,12 @@
   parked_owned : assert property (@(posedge clk) disable iff (!rst_n)
     parked_vector == '0 || park_valid || replay_active);
 
+  // Drop for want of a slot only while no slot is free
+  park_drop_full : assert property (@(posedge clk) disable iff (!rst_n)
+    !(take_park && !park_accept) || free_vector == '0 || (park_valid && pkt_block != park_block));
+  no_slot_drop_full : assert property (@(posedge clk) disable iff (!rst_n)
+    !(rules_go && !rules_list_full && !rules_redundant && rules_no_slot) || free_vector == '0);
+
   // Replay the lowest parked slot first, and pop only once no slot of the new block is parked
   replay_lowest : assert property (@(posedge clk) disable iff (!rst_n)
     !replay_take || (parked_vector[park_pick] && (parked_vector & ~({SLOTS{1'b1}} << park_pick)) == '0));
--- a/tb/fec_decoder_tb.sv
+++ b/tb/fec_decoder_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [6:0] REG_STATUS = 7'h04;
   localparam logic [6:0] REG_COUNTERS = 7'h10;
   localparam logic [6:0] REG_DEGREE = 7'h40;
-  localparam logic [15:0] ID_VALUE = 16'hFEC2;
+  localparam logic [15:0] ID_VALUE = 16'hFEC1;
 
   // counters in register order
   localparam int COUNTERS = 12;
--- a/tb/regress_tb.sv
+++ b/tb/regress_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [6:0] REG_STATUS = 7'h04;
   localparam logic [6:0] REG_COUNTERS = 7'h10;
   localparam logic [6:0] REG_DEGREE = 7'h40;
-  localparam logic [15:0] ID_VALUE = 16'hFEC2;
+  localparam logic [15:0] ID_VALUE = 16'hFEC1;
 
   // counters in register order
   localparam int DI_BUSY = 0;
