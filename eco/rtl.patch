Release 1.1 RTL: kill credits returned in excess are dropped and reported in STATUS[8].

--- a/rtl/fpk_kill_merge.sv
+++ b/rtl/fpk_kill_merge.sv
@@ -28,8 +28,10 @@
   output logic [KILL_BITS-1:0]                       kill_data1,
   input  logic [1:0]                                 kill_credit,
 
-  // credits held now, and kills sent at the previous edge
+  // credits held now, a credit dropped at this edge, and kills sent at the
+  // previous edge
   output logic [$clog2(KILL_CREDITS+1)-1:0]          credits,
+  output logic                                       credit_drop,
   output logic [1:0]                                 sent
 );
 
@@ -164,11 +166,13 @@
   // reset pipeline.
   logic kill_clk;
 
+  // The next value is a net of its own, because the credit count reads it.
+  (* keep *) logic [1:0] kill_next;
+
+  assign kill_next = (reset | ~rst_n) ? 2'b00 : {kill_total == 2'd2, kill_total != 2'd0};
+
   always_ff @(posedge clk) begin
-    if (reset | ~rst_n)
-      kill_valid <= 2'b00;
-    else
-      kill_valid <= {kill_total == 2'd2, kill_total != 2'd0};
+    kill_valid <= kill_next;
   end
 
   fpk_clock_gate u_kill_gate (
@@ -187,11 +191,31 @@
   // Credits that arrive during reset are dropped, because the front end's kill
   // buffer is reset with the block. The pin clears them at once, since the
   // reset pipeline reaches this counter two edges later.
-  logic [1:0]           credit_return;
-  logic [CREDIT_BITS:0] next_credits;
+  // A returned credit that would take the count above the pool is dropped
+  // before the kills of the same edge are taken off, because those kills
+  // reach the front end only after the edge. The kills come last out of the
+  // merge walk, so they only select among counts worked out ahead of them.
+  logic [1:0]             credit_return;
+  logic [CREDIT_BITS:0]   credit_sum;
+  logic [CREDIT_BITS-1:0] credit_limited;
+  logic [CREDIT_BITS-1:0] credit_less_one;
+  logic [CREDIT_BITS-1:0] credit_less_two;
+  logic [CREDIT_BITS:0]   next_credits;
+
+  assign credit_sum = {1'b0, credits} + (CREDIT_BITS + 1)'(credit_return[0]) + (CREDIT_BITS + 1)'(credit_return[1]);
+  assign credit_drop = credit_sum > (CREDIT_BITS + 1)'(KILL_CREDITS);
+  assign credit_limited = credit_drop ? CREDIT_BITS'(KILL_CREDITS) : credit_sum[CREDIT_BITS-1:0];
+  assign credit_less_one = credit_limited - CREDIT_BITS'(1);
+  assign credit_less_two = credit_limited - CREDIT_BITS'(2);
 
-  assign next_credits = {1'b0, credits} - (CREDIT_BITS + 1)'(kill_total)
-                        + (CREDIT_BITS + 1)'(credit_return[0]) + (CREDIT_BITS + 1)'(credit_return[1]);
+  always_comb begin
+    if (kill_next[1])
+      next_credits = {1'b0, credit_less_two};
+    else if (kill_next[0])
+      next_credits = {1'b0, credit_less_one};
+    else
+      next_credits = {1'b0, credit_limited};
+  end
 
   always_ff @(posedge clk) begin
     if (~rst_n)
@@ -226,6 +250,10 @@
   // invariants
   kill_credit_limit: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
     next_credits <= (CREDIT_BITS + 1)'(KILL_CREDITS));
+  kill_credit_held: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
+    credits <= CREDIT_BITS'(KILL_CREDITS));
+  kill_credit_dropped: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
+    credit_drop |-> credit_limited == CREDIT_BITS'(KILL_CREDITS) && credit_sum > (CREDIT_BITS + 1)'(KILL_CREDITS));
   kill_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
     kill_valid[1] |-> kill_valid[0]);
 
--- a/rtl/fpk_regs.sv
+++ b/rtl/fpk_regs.sv
@@ -1,8 +1,9 @@
 // AXI4-Lite slave and register file. The channels run on reg_clk. A write
 // address and its data are held until both are in, and the write is performed
 // at the next reg_clk edge. A read is decoded from the address pins into the
-// read data register at the edge that accepts it. The three counters run on
-// clk and are cleared at the reg_clk edge of the write to CONTROL.
+// read data register at the edge that accepts it. The three counters and the
+// credit excess flag run on clk and are cleared at the reg_clk edge of the
+// write to CONTROL.
 module fpk_regs
   import fpk_pkg::*;
 (
@@ -34,14 +35,16 @@
   output logic [31:0]                        axi_rdata,
   output logic [1:0]                         axi_rresp,
 
-  // events of the previous edge and kill credits, on clk
+  // events of the previous edge, kill credits and a credit dropped at this
+  // edge, on clk
   input  logic [1:0]                         quads_accepted,
   input  logic [1:0]                         kills_sent,
   input  logic [1:0]                         verdicts_sent,
-  input  logic [$clog2(KILL_CREDITS+1)-1:0]  kill_credits
+  input  logic [$clog2(KILL_CREDITS+1)-1:0]  kill_credits,
+  input  logic                               credit_drop
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4650_4B01;
+  localparam logic [31:0] ID_VALUE = 32'h4650_4B02;
   localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'(KILL_CREDITS), 4'd0, 4'(SLICES), 8'(INFLIGHT_ENTRIES)};
   localparam logic [1:0]  OKAY = 2'd0;
   localparam logic [1:0]  SLVERR = 2'd2;
@@ -215,6 +218,23 @@
     .value    (verdict_count)
   );
 
+  // credit excess flag
+  // A drop at the edge of a clear leaves the flag set, so that no drop is
+  // lost.
+  logic credit_excess;
+  logic clear_excess;
+
+  assign clear_excess = write_control & w_data[2] & reg_edge & ~port_reset;
+
+  always_ff @(posedge clk) begin
+    if (port_reset)
+      credit_excess <= 1'b0;
+    else if (credit_drop)
+      credit_excess <= 1'b1;
+    else if (clear_excess)
+      credit_excess <= 1'b0;
+  end
+
   // read channel
   logic        next_rvalid;
   logic [9:0]  read_offset;
@@ -228,7 +248,7 @@
       ID:            read_value = ID_VALUE;
       CONFIG:        read_value = CONFIG_VALUE;
       CONTROL:       read_value = {31'd0, counting_enabled};
-      STATUS:        read_value = 32'(kill_credits);
+      STATUS:        read_value = {23'd0, credit_excess, 3'd0, kill_credits};
       QUAD_COUNT:    read_value = quad_count;
       KILL_COUNT:    read_value = kill_count;
       VERDICT_COUNT: read_value = verdict_count;
@@ -283,5 +303,7 @@
     axi_rvalid & ~axi_rready |=> axi_rvalid);
   one_write_at_a_time: assert property (@(posedge reg_clk) disable iff (!checks_on || port_reset !== 1'b0)
     axi_bvalid |-> ~axi_awready & ~axi_wready);
+  credit_excess_set: assert property (@(posedge clk) disable iff (!checks_on || port_reset !== 1'b0)
+    credit_drop |=> credit_excess);
 
 endmodule
--- a/rtl/fpk_top.sv
+++ b/rtl/fpk_top.sv
@@ -119,6 +119,7 @@
 
   // kill merge
   logic [$clog2(KILL_CREDITS+1)-1:0] kill_credits;
+  logic                              credit_drop;
   logic [1:0]                        kills_sent;
 
   fpk_kill_merge u_kill_merge (
@@ -137,6 +138,7 @@
     .kill_data1 (kill_data1),
     .kill_credit(kill_credit),
     .credits    (kill_credits),
+    .credit_drop(credit_drop),
     .sent       (kills_sent)
   );
 
@@ -192,7 +194,8 @@
     .quads_accepted(quads_accepted),
     .kills_sent    (kills_sent),
     .verdicts_sent (verdicts_sent),
-    .kill_credits  (kill_credits)
+    .kill_credits  (kill_credits),
+    .credit_drop   (credit_drop)
   );
 
   // slices
