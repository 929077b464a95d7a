Release 1.1 testbench: a credit count and CREDIT_EXCESS model, ID 0x4650_4B02, and directed runs of excess credits.

--- a/tb/fpk_tb.sv
+++ b/tb/fpk_tb.sv
@@ -11,7 +11,7 @@
 
   localparam int CREDITS = 16;
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
-  localparam bit [31:0] ID_VALUE = 32'h4650_4B01;
+  localparam bit [31:0] ID_VALUE = 32'h4650_4B02;
   localparam bit [31:0] CONFIG_VALUE = 32'h0010_0860;
   localparam int TABLE_ENTRIES = 96;
   localparam int INTAKE_ENTRIES = 12;
@@ -424,6 +424,25 @@
   int     credits_this_cycle = 0;
   longint credit_pair_cycles = 0;
 
+  // Credits that the front end returns for no kill, by the cycle and bits on
+  // which they are driven, and owed credits let through while credits are
+  // held back
+  bit [1:0] extra_credit_bits[longint];
+  int       credits_to_release = 0;
+  int       credit_bits_driven = 0;
+
+  // The block's own credit count and CREDIT_EXCESS flag in the cycle being
+  // sampled. Only a run that expects the front end's buffer to be overrun
+  // allows it, by as many entries as it states.
+  int       credit_count = CREDITS;
+  bit       credit_excess = 0;
+  int       credit_bits_taken[2] = '{0, 0};
+  longint   credits_dropped = 0;
+  longint   drops_with_kills = 0;
+  longint   drops_at_clear = 0;
+  int       buffer_overfill_allowed = 0;
+  longint   buffer_overruns = 0;
+
   int     verdict_stall_percent = 0;
   int     verdict_stall_burst = 1;
   int     verdict_stall_left = 0;
@@ -439,23 +458,41 @@
 
   function automatic void drive_credits();
     int count = 0;
+    int room;
+    bit [1:0] extra = 2'b00;
+    bit [1:0] lanes;
     if (rst_n == 1'b0) begin
       kill_credit = credit_in_reset ? 2'b11 : 2'(random32());
       credits_this_cycle = 0;
+      credit_bits_driven = 0;
       return;
     end
-    if (!credit_hold && (credit_low_water < 0 || block_credits <= credit_low_water)) begin
-      while (count < 2 && count < credit_due.size() && credit_due[count] <= now) count++;
-      if (credit_lanes != 2'b11 && count > 1) count = 1;
+    if (extra_credit_bits.exists(now)) begin
+      extra = extra_credit_bits[now];
+      extra_credit_bits.delete(now);
+    end
+    lanes = credit_lanes & ~extra;
+    room = int'(lanes[0]) + int'(lanes[1]);
+    if (credit_hold && room > credits_to_release) room = credits_to_release;
+    if (credit_low_water < 0 || block_credits <= credit_low_water) begin
+      while (count < room && count < credit_due.size() && credit_due[count] <= now) count++;
     end
+    if (credit_hold) credits_to_release -= count;
     repeat (count) void'(credit_due.pop_front());
     credits_this_cycle = count;
     if (count == 2) begin
       kill_credit = 2'b11;
       credit_pair_cycles++;
     end else if (count == 0) kill_credit = 2'b00;
-    else if (credit_lanes == 2'b11) kill_credit = random32()[0] ? 2'b10 : 2'b01;
-    else kill_credit = credit_lanes;
+    else if (lanes == 2'b11) kill_credit = random32()[0] ? 2'b10 : 2'b01;
+    else kill_credit = lanes;
+    kill_credit = kill_credit | extra;
+    credit_bits_driven = int'(kill_credit[0]) + int'(kill_credit[1]);
+  endfunction
+
+  function automatic void excess_credit(longint cycle, bit [1:0] bits);
+    if (extra_credit_bits.exists(cycle)) extra_credit_bits[cycle] |= bits;
+    else extra_credit_bits[cycle] = bits;
   endfunction
 
   function automatic void drive_verdict_ready();
@@ -497,6 +534,7 @@
     bit        window_done;
     bit [31:0] low;
     bit [31:0] high;
+    bit [31:0] status;
   } read_wait_t;
 
   typedef struct {
@@ -537,13 +575,10 @@
   longint          counted_kills = 0;
   longint          counted_verdicts = 0;
 
-  // per-cycle history for the windows of STATUS and counter reads
+  // per-cycle history for the windows of counter reads
   longint history_quads[256];
   longint history_kills[256];
   longint history_verdicts[256];
-  int     history_credits[256];
-  int     history_credit_events[256];
-  int     credit_events = 0;
 
   function automatic int register_slot(bit [11:0] addr);
     if (addr[11:2] == 10'd2) return 0;
@@ -737,25 +772,6 @@
     index = entry.op.addr[11:2];
     entry.window_done = 1;
     case (index)
-      // The block's own count may run a few kills or credits ahead of
-      // what the ports have shown, so busy windows get some slack.
-      3: begin
-        int low = CREDITS;
-        int high = 0;
-        int events = 0;
-        for (longint c = oldest; c <= newest; c++) begin
-          int value = history_credits[c % 256];
-          events += history_credit_events[c % 256];
-          if (value < low) low = value;
-          if (value > high) high = value;
-        end
-        if (events > 0) begin
-          low = low < 4 ? 0 : low - 4;
-          high = high > CREDITS - 4 ? CREDITS : high + 4;
-        end
-        entry.low = 32'(low);
-        entry.high = 32'(high);
-      end
       4: begin
         entry.low = 32'(history_quads[oldest % 256]);
         entry.high = 32'(history_quads[newest % 256]);
@@ -789,7 +805,7 @@
       return;
     end
     if (resp !== 2'd0) fail($sformatf("%s: rresp %0d, expected OKAY", where, resp));
-    if (entry.op.expected >= 0) begin
+    if (entry.op.expected >= 0 && index != 3) begin
       if (data !== 32'(entry.op.expected))
         fail($sformatf("%s: 0x%08h, expected 0x%08h", where, data, 32'(entry.op.expected)));
       return;
@@ -800,11 +816,16 @@
         fail($sformatf("%s: CONFIG 0x%08h, expected 0x%08h", where, data, CONFIG_VALUE));
       2: begin
         void'(register_candidates(0, entry.cycle, one, other));
-        if (data[1:0] !== one[1:0] && data[1:0] !== other[1:0])
-          fail($sformatf("%s: CONTROL[1:0] %b, expected %b or %b", where, data[1:0], one[1:0], other[1:0]));
+        if (data !== one && data !== other)
+          fail($sformatf("%s: CONTROL 0x%08h, expected 0x%08h or 0x%08h", where, data, one, other));
+      end
+      3: begin
+        if (data !== entry.status)
+          fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, data, entry.status));
+        if (entry.op.expected >= 0 && entry.status !== 32'(entry.op.expected))
+          fail($sformatf("%s: the credit model gives STATUS 0x%08h, the run expects 0x%08h", where, entry.status,
+                         32'(entry.op.expected)));
       end
-      3: if (data > entry.high || data < entry.low)
-        fail($sformatf("%s: STATUS 0x%08h, expected %0d to %0d", where, data, entry.low, entry.high));
       4, 5, 6: if (data > entry.high || data < entry.low)
         fail($sformatf("%s: counter %0d, expected %0d to %0d", where, data, entry.low, entry.high));
       7: begin
@@ -919,6 +940,7 @@
       entry.window_done = 0;
       entry.low = 0;
       entry.high = 0;
+      entry.status = {23'd0, credit_excess, 3'd0, 5'(credit_count)};
       r_wait.push_back(entry);
       read_active = 0;
     end
@@ -1002,6 +1024,46 @@
     end
   endfunction
 
+  // The count takes the credit bits of two cycles back, which the block
+  // registers before it adds them, and the kills that it sent at the last
+  // edge. A credit that would take it above 16 before those kills come off
+  // is dropped. Reset holds the count at 16 up to the second edge after
+  // rst_n rises, so a credit in the first cycle after reset is lost there
+  // and one in the second is counted. A CONTROL write with bit 2 clears
+  // the flag at the edge that performs it, which is the edge before
+  // axi_bvalid is first seen, unless a credit is dropped at that edge.
+  function automatic void model_credit_count();
+    int kills;
+    int total;
+    bit clear;
+    kills = int'(kill_valid[0] === 1'b1) + int'(kill_valid[1] === 1'b1);
+    total = credit_count + credit_bits_taken[1];
+    credit_bits_taken[1] = credit_bits_taken[0];
+    credit_bits_taken[0] = credit_bits_driven;
+    if (rst_n == 1'b0 || now <= release_cycle + 2) begin
+      credit_count = CREDITS;
+      credit_excess = 0;
+      return;
+    end
+
+    if (kills > credit_count) begin
+      fail($sformatf("kill-out: %0d kills at one edge with %0d credits held", kills, credit_count));
+      kills = credit_count;
+    end
+    clear = axi_bvalid === 1'b1 && b_wait.size() > 0 && !b_wait[0].seen && b_wait[0].op.addr[11:2] == 10'd2 &&
+            b_wait[0].op.strb[0] && b_wait[0].op.data[2];
+    if (total > CREDITS) begin
+      credits_dropped += total - CREDITS;
+      credit_count = CREDITS - kills;
+      credit_excess = 1;
+      if (kills > 0) drops_with_kills++;
+      if (clear) drops_at_clear++;
+    end else begin
+      credit_count = total - kills;
+      if (clear) credit_excess = 0;
+    end
+  endfunction
+
   // ---------------------------------------------------------------------
   // Output checks
 
@@ -1049,11 +1111,14 @@
       kills_since_reset++;
       if (counters_run) counted_kills++;
       last_progress = now;
-      credit_events++;
       kills_in_lane[lane]++;
-      if (block_credits <= 0)
+      if (block_credits <= -buffer_overfill_allowed) begin
         fail($sformatf("kill-out lane %0d: kill overflows the front end's kill buffer of %0d", lane, CREDITS));
-      else block_credits--;
+      end else if (block_credits <= 0) begin
+        buffer_overruns++;
+        note($sformatf("kill-out lane %0d: kill into a full kill buffer, %0d entries over", lane, 1 - block_credits));
+      end
+      block_credits--;
       owe_credit();
       match_kill(kill, lane);
     end
@@ -1211,12 +1276,12 @@
         writeback_presented = 2'b00;
       end
       block_credits += credits_this_cycle;
-      credit_events += credits_this_cycle;
     end
     if (rst_n == 1'b0) begin
       last_vd_waiting = 0;
     end
 
+    model_credit_count();
     sample_axi();
     // reg_clk follows clk until the reset has passed the reset pipeline
     if (rst_n == 1'b1 && !in_reset && now >= release_cycle + 8 && reg_phase === last_reg_phase)
@@ -1228,9 +1293,6 @@
     history_quads[now % 256] = counted_quads;
     history_kills[now % 256] = counted_kills;
     history_verdicts[now % 256] = counted_verdicts;
-    history_credits[now % 256] = block_credits;
-    history_credit_events[now % 256] = credit_events;
-    credit_events = 0;
     if (now % 64 == 0) check_held_writebacks();
     if (now > RUN_LIMIT) begin
       fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
@@ -1423,7 +1485,6 @@
     if (kill_latency_max > 9) fail($sformatf("workload: kill latency %0d above 9 cycles", kill_latency_max));
     if (verdict_latency_max > 6) fail($sformatf("workload: verdict latency %0d above 6 cycles", verdict_latency_max));
     if (kills_required_seen < 1000) fail($sformatf("workload: only %0d kills", kills_required_seen));
-    finish_run();
   endtask
 
   function automatic bit [3:0] varied_coverage(int step);
@@ -1534,7 +1595,6 @@
     end
     settle();
     partial_first_write();
-    finish_run();
   endtask
 
   // A quad A owns all four pixels of L in buffer 0 and stays outstanding
@@ -1762,7 +1822,6 @@
     end
     settle();
     other_buffer_kept();
-    finish_run();
   endtask
 
   // A tile start leaves the other buffer alone. In every slice, P owns all
@@ -1835,7 +1894,6 @@
       end
       tick();
     end
-    finish_run();
   endtask
 
   // Verdict masks at every entry of every table, with the entry old and not
@@ -1971,7 +2029,6 @@
 
     for (int pair = 0; pair < 4; pair++) sweep_full_tables(2 * pair, 1'(pair));
     old_tile_verdicts();
-    finish_run();
   endtask
 
   // Quad A of tile 0 in buffer 0 owns pixel 0 of L. After a short tile 1 in
@@ -2248,7 +2305,6 @@
       if (count < 2 * (stop - start))
         fail($sformatf("uneven_kills part %0d: %0d quads in %0d cycles, below 2 per cycle", part, count, stop - start));
     end
-    finish_run();
   endtask
 
   // A victim's writeback at a set distance from the quad that kills it.
@@ -2352,7 +2408,6 @@
     end
 
     meet_every_slice();
-    finish_run();
   endtask
 
   // In every slice, two lanes at a time: the writeback of an older quad at a
@@ -2419,7 +2474,8 @@
     credit_hold = 0;
   endtask
 
-  task automatic reset_mid_traffic(int length, bit on_reg_edge, string label);
+  task automatic reset_mid_traffic(int length, bit on_reg_edge, string label, bit [1:0] first_credit = 2'b00,
+                                   bit [1:0] second_credit = 2'b00);
     // stalls that leave kills, verdicts and AXI responses inside the block
     credit_hold = 1;
     verdict_stall_left = 60;
@@ -2442,6 +2498,10 @@
     b_stall_left = 0;
     r_stall_left = 0;
 
+    // credits returned in the first and the second cycle after reset
+    if (first_credit != 2'b00) excess_credit(now, first_credit);
+    if (second_credit != 2'b00) excess_credit(now + 1, second_credit);
+
     // accesses in the first cycle in which each port takes them
     void'(push_quad(1, 2, 0, 4'hF));
     schedule_stray_writeback(5'd9, 5'd9, 1, 11'd77, now);
@@ -2489,7 +2549,6 @@
     void'(push_quad(0, 0, 0, 4'hF));
     push_kill_pairs(16, 20);
     settle();
-    finish_run();
   endtask
 
   // Resets of exactly two cycles, started at ten offsets into a busy period
@@ -2665,7 +2724,6 @@
 
     credit_pool();
     backlog_every_slice();
-    finish_run();
   endtask
 
   // The 16 credits are one pool for the front end's one kill buffer, and a
@@ -2913,6 +2971,16 @@
     settle();
     read_all_registers();
 
+    // CREDIT_EXCESS, then a write of every bit but the counter clear, which
+    // clears the flag and reads back as 1
+    wait_credits_back();
+    excess_credit(now + 1, 2'b01);
+    tick(8);
+    read_all_registers();
+    axi_write(12'h008, 32'hFFFF_FFFD);
+    wait_axi_idle();
+    read_all_registers();
+
     // B and R held back by their readies
     b_stall_percent = 50;
     r_stall_percent = 50;
@@ -2923,7 +2991,307 @@
       axi_read(12'(4 * random_below(9)));
     end
     wait_axi_idle();
-    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Credits returned in excess
+
+  task automatic credit_run_setup();
+    verdict_stall_percent = 0;
+    b_stall_percent = 0;
+    r_stall_percent = 0;
+    axi_eager = 0;
+    credit_hold = 0;
+    credits_to_release = 0;
+    credit_lanes = 2'b11;
+    credit_low_water = -1;
+    credit_delay_min = 1;
+    credit_delay_max = 1;
+    auto_writeback_min = 20;
+    auto_writeback_max = 40;
+    hold_percent = 100;
+    settle();
+    wait_credits_back();
+  endtask
+
+  // The front end's buffer is empty and the block has seen every credit.
+  task automatic wait_credits_back();
+    longint start = now;
+    while ((block_credits != CREDITS || credit_due.size() > 0) && now - start < 2000) tick();
+    if (block_credits != CREDITS)
+      fail($sformatf("%0d of %0d credits back after 2000 cycles", block_credits, CREDITS));
+    tick(4);
+  endtask
+
+  task automatic read_status(bit [31:0] expected);
+    axi_read(12'h00C, expected);
+    wait_axi_idle();
+  endtask
+
+  task automatic clear_credit_excess();
+    axi_write(12'h008, 32'h5);
+    wait_axi_idle();
+  endtask
+
+  // Credits held back until the front end holds the given number of kills
+  task automatic hold_kills(int kills, int index_base);
+    int     target = block_credits - kills;
+    longint start = now;
+    credit_hold = 1;
+    push_kill_pairs(kills, index_base);
+    while (block_credits > target && now - start < 400) tick();
+    tick(8);
+    if (block_credits != target)
+      fail($sformatf("front end holds %0d kills, expected %0d", CREDITS - block_credits, CREDITS - target));
+  endtask
+
+  // Extra credits at a full pool, on bit 0, bit 1 and both, are dropped
+  // and set the flag. The block then spends exactly 16 credits.
+  task automatic credit_excess_full();
+    bit [1:0] bits[3] = '{2'b01, 2'b10, 2'b11};
+
+    credit_run_setup();
+    push_kill_pairs(24, 0);
+    settle();
+    wait_credits_back();
+    read_status(32'h0000_0010);
+    foreach (bits[i]) begin
+      longint dropped = credits_dropped;
+      excess_credit(now + 1, bits[i]);
+      tick(8);
+      read_status(32'h0000_0110);
+      if (credits_dropped - dropped != int'(bits[i][0]) + int'(bits[i][1]))
+        fail($sformatf("credit_excess_full: %0d credits dropped for bits %b", credits_dropped - dropped, bits[i]));
+    end
+    expect_credits_spent("credit_excess_full");
+    settle();
+    wait_credits_back();
+    read_status(32'h0000_0110);
+  endtask
+
+  // Two credits at one edge: with 14 held both count, with 15 held the
+  // second is dropped, whichever bit carries the owed one.
+  task automatic credit_excess_pair();
+    bit [1:0] extra_bits[2] = '{2'b10, 2'b01};
+
+    credit_run_setup();
+    clear_credit_excess();
+    hold_kills(2, 8);
+    read_status(32'h0000_000E);
+    credits_to_release = 2;
+    tick(8);
+    credit_hold = 0;
+    read_status(32'h0000_0010);
+
+    foreach (extra_bits[i]) begin
+      wait_credits_back();
+      hold_kills(1, 16 + i);
+      read_status(32'h0000_000F);
+      credits_to_release = 1;
+      excess_credit(now, extra_bits[i]);
+      tick(8);
+      credit_hold = 0;
+      read_status(32'h0000_0110);
+      expect_credits_spent("credit_excess_pair");
+      settle();
+      wait_credits_back();
+      read_status(32'h0000_0110);
+      clear_credit_excess();
+    end
+  endtask
+
+  // Quad K takes pixels 0 and 1 from two quads of its location, so that
+  // both kills leave at one edge, 6 cycles after K is accepted. An extra
+  // credit, alone at a full pool or beside an owed one with 15 held, is
+  // driven 3, 4 and 5 cycles after K, so that it meets the pool two, one
+  // and zero edges before those kills. It is dropped each time, because a
+  // kill reaches the front end only after its edge, and the block holds
+  // 14 once the kills are out.
+  task automatic credit_excess_kills();
+    credit_run_setup();
+    for (int held = 0; held < 2; held++) begin
+      longint met = drops_with_kills;
+      for (int offset = 3; offset <= 5; offset++) begin
+        int     s = (3 * offset + held) % 8;
+        int     index = 24 + 4 * held + offset;
+        longint first;
+        longint second;
+        longint killer;
+        longint accepted;
+
+        wait_credits_back();
+        clear_credit_excess();
+        if (held) hold_kills(1, 40 + offset);
+        credit_hold = 1;
+        first = push_quad(s, index, 0, 4'b0001, 0, 1);
+        second = push_quad(s, index, 0, 4'b0010, 0, 1);
+        wait_accepted(second);
+        tick(12);
+        killer = push_quad(s, index, 0, 4'b0011, 0, 1);
+        wait_accepted(killer);
+        accepted = accept_cycle[killer];
+        while (now < accepted + offset) tick();
+        if (held) credits_to_release = 1;
+        excess_credit(now, held ? 2'b10 : 2'b01);
+        tick(12);
+        read_status(32'h0000_010E);
+        credit_hold = 0;
+        settle();
+      end
+      note($sformatf("credit_excess_kills: %0d of 3 credits dropped at an edge that sent kills, %0d held before",
+                     drops_with_kills - met, CREDITS - held));
+      if (drops_with_kills == met)
+        fail($sformatf("credit_excess_kills: no credit was dropped at an edge that sent kills, %0d held before",
+                       CREDITS - held));
+    end
+    wait_credits_back();
+    read_status(32'h0000_0110);
+  endtask
+
+  // The front end holds four kills, frees one entry and returns two
+  // credits. The block then holds 14 credits against 13 free entries and
+  // drops nothing, so with the shader stalled its 14th kill finds the
+  // buffer full. Until the pool is next full, the buffer can hold one
+  // entry more than its 16, and this run alone allows that. The excess is
+  // dropped, and reported, only when the credits have all come back and
+  // the pool would pass 16.
+  task automatic credit_excess_late();
+    longint dropped;
+    longint overruns;
+
+    credit_run_setup();
+    clear_credit_excess();
+    hold_kills(4, 32);
+    read_status(32'h0000_000C);
+    credits_to_release = 1;
+    excess_credit(now, 2'b10);
+    tick(8);
+    read_status(32'h0000_000E);
+
+    dropped = credits_dropped;
+    overruns = buffer_overruns;
+    buffer_overfill_allowed = 1;
+    push_kill_pairs(20, 48);
+    while (credit_count > 0) tick();
+    tick(40);
+    read_status(32'h0000_0000);
+    if (block_credits != -1)
+      fail($sformatf("credit_excess_late: %0d entries of the kill buffer free, expected -1", block_credits));
+
+    credit_hold = 0;
+    settle();
+    wait_credits_back();
+    buffer_overfill_allowed = 0;
+    read_status(32'h0000_0110);
+    if (buffer_overruns == overruns) fail("credit_excess_late: no kill found the front end's buffer full");
+    if (credits_dropped - dropped != 1)
+      fail($sformatf("credit_excess_late: %0d credits dropped, expected 1", credits_dropped - dropped));
+    expect_credits_spent("credit_excess_late");
+    settle();
+    wait_credits_back();
+  endtask
+
+  // The clear alone while the counters run, CONTROL writes without the
+  // clear, the clear that also stops the counters, and clears that meet
+  // a dropped credit at their own edge and one edge later.
+  task automatic credit_excess_clear();
+    longint write_edge;
+
+    credit_run_setup();
+    excess_credit(now + 1, 2'b01);
+    tick(8);
+    read_status(32'h0000_0110);
+    clear_credit_excess();
+    axi_read(12'h008, 32'h1);
+    read_status(32'h0000_0010);
+    push_kill_pairs(16, 8);
+    settle();
+    read_all_registers();
+
+    // writes of bits 0 and 1 alone, and of bit 2 without byte 0
+    excess_credit(now + 1, 2'b10);
+    tick(8);
+    axi_write(12'h008, 32'h1);
+    axi_write(12'h008, 32'h3);
+    axi_write(12'h008, 32'h5, 4'hE);
+    wait_axi_idle();
+    read_status(32'h0000_0110);
+
+    // A read taken at the edge that performs the clear still sees the flag.
+    axi_write(12'h008, 32'h5);
+    while (b_wait.size() == 0) tick();
+    write_edge = now + 1;
+    axi_read(12'h00C, 32'h0000_0110);
+    while (r_wait.size() == 0) tick();
+    if (r_wait[0].cycle != write_edge)
+      fail($sformatf("credit_excess_clear: STATUS read taken in cycle %0d, not at the clear's edge %0d", r_wait[0].cycle,
+                     write_edge));
+    wait_axi_idle();
+    read_status(32'h0000_0010);
+
+    excess_credit(now + 1, 2'b10);
+    tick(8);
+
+    axi_write(12'h008, 32'h4);
+    wait_axi_idle();
+    axi_read(12'h008, 32'h0);
+    read_status(32'h0000_0010);
+    push_kill_pairs(16, 24);
+    settle();
+    read_all_registers();
+    axi_write(12'h008, 32'h1);
+    wait_axi_idle();
+
+    // The slave performs a write at the second edge after it holds both
+    // address and data, so a credit driven in the cycle after that
+    // handshake is counted at the write's own edge.
+    for (int offset = 0; offset < 2; offset++) begin
+      longint met = drops_at_clear;
+      wait_credits_back();
+      if (offset == 1) begin
+        excess_credit(now + 1, 2'b11);
+        tick(8);
+      end
+      axi_write(12'h008, 32'h5);
+      while (b_wait.size() == 0) tick();
+      excess_credit(now + offset, 2'b01);
+      wait_axi_idle();
+      read_status(32'h0000_0110);
+      if (offset == 0 && drops_at_clear == met)
+        fail("credit_excess_clear: the clear and the dropped credit did not meet at one edge");
+    end
+    clear_credit_excess();
+    read_status(32'h0000_0010);
+  endtask
+
+  // Resets in mid-traffic, some with the flag set, and credits in the
+  // first and second cycles after them. The first cycle's are lost to the
+  // reset and not reported, the second cycle's are excess at a full pool.
+  task automatic credit_after_reset();
+    bit       flagged[4] = '{0, 0, 1, 1};
+    bit [1:0] first[4] = '{2'b11, 2'b00, 2'b01, 2'b10};
+    bit [1:0] second[4] = '{2'b00, 2'b01, 2'b00, 2'b11};
+
+    credit_run_setup();
+    foreach (first[i]) begin
+      longint first_cycle;
+      if (flagged[i]) begin
+        excess_credit(now + 1, 2'b11);
+        tick(8);
+        read_status(32'h0000_0110);
+      end
+      auto_writeback_min = 10;
+      auto_writeback_max = 30;
+      reset_mid_traffic(2 + i % 2, 1'(i % 2), $sformatf("credit_after_reset %0d", i), first[i], second[i]);
+      first_cycle = now;
+      tick(2);
+      if (release_cycle != first_cycle)
+        fail($sformatf("credit_after_reset: rst_n rose in cycle %0d, not %0d", release_cycle, first_cycle));
+      expect_credits_spent($sformatf("credit_after_reset %0d", i));
+      settle();
+      wait_credits_back();
+      read_status(second[i] != 2'b00 ? 32'h0000_0110 : 32'h0000_0010);
+    end
   endtask
 
   // Random mix of every kind of traffic and stall. Odd seeds crowd a few
@@ -2977,7 +3345,6 @@
       tick();
     end
     credit_hold = 0;
-    finish_run();
   endtask
 
   // ---------------------------------------------------------------------
@@ -2990,24 +3357,48 @@
     repeat (4) void'(random32());
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     tick(1);
-    case (test_name)
-      "workload": run_workload();
-      "same_location": run_same_location();
-      "age_wrap": run_age_wrap();
-      "ready_stalls": run_ready_stalls();
-      "table_full": run_table_full();
-      "uneven_kills": run_uneven_kills();
-      "kill_vs_verdict": run_kill_vs_verdict();
-      "reset": run_reset();
-      "kill_credits": run_kill_credits();
-      "registers": run_registers();
-      "random": run_random();
-      default: begin
-        fail($sformatf("no run named %s", test_name));
-        $display("BENCH FAIL");
-        $finish;
+
+    // A run can name several sequences, separated by commas, which follow
+    // each other without a reset.
+    begin
+      string sequences[$];
+      int    start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          sequences.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
       end
-    endcase
+      foreach (sequences[i]) begin
+        if (i > 0) settle();
+        case (sequences[i])
+          "workload": run_workload();
+          "same_location": run_same_location();
+          "age_wrap": run_age_wrap();
+          "ready_stalls": run_ready_stalls();
+          "table_full": run_table_full();
+          "uneven_kills": run_uneven_kills();
+          "kill_vs_verdict": run_kill_vs_verdict();
+          "reset": run_reset();
+          "kill_credits": run_kill_credits();
+          "registers": run_registers();
+          "random": run_random();
+          "credit_excess_full": credit_excess_full();
+          "credit_excess_pair": credit_excess_pair();
+          "credit_excess_kills": credit_excess_kills();
+          "credit_excess_late": credit_excess_late();
+          "credit_excess_clear": credit_excess_clear();
+          "credit_after_reset": credit_after_reset();
+          default: begin
+            fail($sformatf("no run named %s", sequences[i]));
+            $display("BENCH FAIL");
+            $finish;
+          end
+        endcase
+      end
+    end
+    finish_run();
   end
 
 endmodule
