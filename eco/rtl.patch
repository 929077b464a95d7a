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
@@ -200,11 +204,24 @@
       credit_return <= kill_credit;
   end
 
+  // Credits in excess
+  // A returned credit that would take the count above the pool is dropped
+  // before the kills of the same edge are taken off, because those kills
+  // reach the front end only after the edge. The count is then the pool less
+  // those kills. The count of release 1.0 is kept as a net of its own, so
+  // that its routed logic stays, and serves every edge without a drop.
+  (* keep *) logic [CREDIT_BITS-1:0] base_credits;
+  logic [CREDIT_BITS:0]              credit_sum;
+
+  assign base_credits = (reset | ~rst_n) ? CREDIT_BITS'(KILL_CREDITS) : next_credits[CREDIT_BITS-1:0];
+  assign credit_sum = {1'b0, credits} + (CREDIT_BITS + 1)'(credit_return[0]) + (CREDIT_BITS + 1)'(credit_return[1]);
+  assign credit_drop = credit_sum > (CREDIT_BITS + 1)'(KILL_CREDITS);
+
   always_ff @(posedge clk) begin
-    if (reset | ~rst_n)
-      credits <= CREDIT_BITS'(KILL_CREDITS);
+    if (credit_drop)
+      credits <= CREDIT_BITS'(KILL_CREDITS) - CREDIT_BITS'(kill_next[0]) - CREDIT_BITS'(kill_next[1]);
     else
-      credits <= next_credits[CREDIT_BITS-1:0];
+      credits <= base_credits;
   end
 
   // kills sent, for the counter
@@ -225,7 +242,9 @@
 
   // invariants
   kill_credit_limit: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
-    next_credits <= (CREDIT_BITS + 1)'(KILL_CREDITS));
+    ~credit_drop |-> next_credits <= (CREDIT_BITS + 1)'(KILL_CREDITS));
+  kill_credit_held: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
+    credits <= CREDIT_BITS'(KILL_CREDITS));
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
@@ -34,14 +35,17 @@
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
+  localparam logic [31:0] BASE_ID_VALUE = 32'h4650_4B01;
   localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'(KILL_CREDITS), 4'd0, 4'(SLICES), 8'(INFLIGHT_ENTRIES)};
   localparam logic [1:0]  OKAY = 2'd0;
   localparam logic [1:0]  SLVERR = 2'd2;
@@ -215,28 +219,62 @@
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
-  logic [31:0] read_value;
+  logic [31:0] base_value;
 
   assign next_rvalid = (axi_arvalid & axi_arready) | (axi_rvalid & ~axi_rready);
   assign read_offset = axi_araddr[11:2];
 
   always_comb begin
     case (read_offset)
-      ID:            read_value = ID_VALUE;
-      CONFIG:        read_value = CONFIG_VALUE;
-      CONTROL:       read_value = {31'd0, counting_enabled};
-      STATUS:        read_value = 32'(kill_credits);
-      QUAD_COUNT:    read_value = quad_count;
-      KILL_COUNT:    read_value = kill_count;
-      VERDICT_COUNT: read_value = verdict_count;
-      SCRATCH:       read_value = scratch;
-      default:       read_value = 32'd0;
+      ID:            base_value = BASE_ID_VALUE;
+      CONFIG:        base_value = CONFIG_VALUE;
+      CONTROL:       base_value = {31'd0, counting_enabled};
+      STATUS:        base_value = 32'(kill_credits);
+      QUAD_COUNT:    base_value = quad_count;
+      KILL_COUNT:    base_value = kill_count;
+      VERDICT_COUNT: base_value = verdict_count;
+      SCRATCH:       base_value = scratch;
+      default:       base_value = 32'd0;
     endcase
   end
 
+  // Release 1.1 fields
+  // The read data of release 1.0 is kept as a net of its own, and the new
+  // ID and the CREDIT_EXCESS flag are laid over it, so that the routed
+  // layout of release 1.0 keeps its read multiplexer.
+  (* keep *) logic [31:0] base_read_data;
+  logic [31:0]            read_data;
+
+  assign base_read_data = reset ? 32'd0 : base_value;
+
+  always_comb begin
+    read_data = base_read_data;
+    if (~reset & (read_offset == ID))
+      read_data[1:0] = ID_VALUE[1:0];
+    if (~reset & (read_offset == STATUS))
+      read_data[8] = credit_excess;
+  end
+
   always_ff @(posedge reg_clk) begin
     if (port_reset) begin
       axi_arready <= 1'b0;
@@ -259,13 +297,11 @@
   );
 
   always_ff @(posedge read_clk) begin
-    if (reset) begin
-      axi_rdata <= 32'd0;
+    axi_rdata <= read_data;
+    if (reset)
       axi_rresp <= OKAY;
-    end else begin
-      axi_rdata <= read_value;
+    else
       axi_rresp <= (read_offset <= SCRATCH) ? OKAY : SLVERR;
-    end
   end
 
   logic checks_on;
@@ -283,5 +319,7 @@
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
