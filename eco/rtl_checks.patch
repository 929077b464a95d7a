Release 1.1 assertions: the CREDIT_EXCESS check takes the reset with the dropped credit, at the same edge.

--- a/rtl/fpk_regs.sv
+++ b/rtl/fpk_regs.sv
@@ -319,7 +319,11 @@
     axi_rvalid & ~axi_rready |=> axi_rvalid);
   one_write_at_a_time: assert property (@(posedge reg_clk) disable iff (!checks_on || port_reset !== 1'b0)
     axi_bvalid |-> ~axi_awready & ~axi_wready);
-  credit_excess_set: assert property (@(posedge clk) disable iff (!checks_on || port_reset !== 1'b0)
-    credit_drop |=> credit_excess);
+  // The reset is tested with the drop, from the values before the edge. A
+  // disable condition reads the values after it, and would miss a reset
+  // that ends at that edge, as it does after a credit in the first cycle
+  // with rst_n at 1.
+  credit_excess_set: assert property (@(posedge clk) disable iff (!checks_on)
+    port_reset === 1'b0 && credit_drop |=> credit_excess);
 
 endmodule
