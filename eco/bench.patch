diff -ru a/tb/plaster_rdt_tb.sv b/tb/plaster_rdt_tb.sv
--- a/tb/plaster_rdt_tb.sv	2026-12-24 14:59:55.373061948 +0000
+++ b/tb/plaster_rdt_tb.sv	2026-12-24 15:27:24.067064658 +0000
@@ -95,6 +95,7 @@
   longint last_reset_cycle = 0;
   int ready_low_run = 0;
   int stall_limit = 0;  // longest hdr_ready low run allowed, 0 for no limit
+  bit withdraw_header = 1'b0;  // drop the header offered, in a reset only
 
   // first header after a reset
   bit check_first_header = 1'b0;
@@ -249,7 +250,10 @@
     end else begin
       ack_ready <= (random_below(100) < ack_ready_percent);
     end
-    if (!hdr_valid || header_taken) begin
+    if (withdraw_header) begin
+      withdraw_header = 1'b0;
+      hdr_valid <= 1'b0;
+    end else if (!hdr_valid || header_taken) begin
       if (send_data.size() > 0 && send_gap[0] == 0) begin
         hdr_valid <= 1'b1;
         hdr_data <= send_data.pop_front();
@@ -285,6 +289,11 @@
     next_handle++;
   endfunction
 
+  // Upper data bits are random, since only bit 0 of ACK_CONTROL is a register.
+  function automatic void send_control(bit dup_release, int gap);
+    send_config(ADDRESS_ACK_CONTROL, {31'(random_word()), dup_release}, gap);
+  endfunction
+
   function automatic logic [31:0] fresh_key();
     logic [31:0] key;
     do key = random_word(); while (used_key.exists(key));
@@ -452,10 +461,15 @@
     int second;
     int length;
     int figure;
+    int worst;
+    int dup_release;
     longint measure_from;
 
     for (int i = 0; i < 4096; i++) keys.push_back(fresh_key());
+    dup_release = 0;
+    void'($value$plusargs("dup_release=%d", dup_release));
     wait_ready();
+    if (dup_release != 0) send_control(1'b1, 0);
     measure_from = cycle + 500;
     accepted_start = 0;
     while (cycle < measure_from + 6000) begin
@@ -474,19 +488,44 @@
         end
       end
       @(negedge clk);
-      if (cycle == measure_from) accepted_start = headers_accepted;
+      if (cycle == measure_from) begin
+        accepted_start = headers_accepted;
+        record_latency = (dup_release != 0);
+      end
     end
+    record_latency = 1'b0;
     figure = (headers_accepted - accepted_start) / 6;
     $display("FIGURE headers_per_kcycle %0d", figure);
     if (figure < THROUGHPUT_GOAL) report_error($sformatf("throughput %0d headers per 1000 cycles", figure));
     send_data.delete();
     send_gap.delete();
+
+    // latency with DUP_RELEASE set
+    // Verdicts under the workload wait behind other headers of their slice, so their worst case is printed for
+    // reference only. The bound is then measured on single headers, with repeated packets among them.
+    if (dup_release != 0) begin
+      worst = 0;
+      foreach (latency_max[slice]) begin
+        if (latency_max[slice] > worst) worst = latency_max[slice];
+        latency_max[slice] = 0;
+        latency_samples[slice] = 0;
+      end
+      $display("FIGURE workload_contended_latency_max %0d", worst);
+      drain();
+      measure_latency();
+    end
     finish();
   endtask
 
   // LATENCY
   // Single headers to every slice, each sent when nothing else is in flight.
   task automatic run_latency();
+    wait_ready();
+    measure_latency();
+    finish();
+  endtask
+
+  task automatic measure_latency();
     logic [31:0] keys[SLICES][$];
     logic [31:0] key;
     logic [23:0] base;
@@ -494,7 +533,6 @@
     int set;
     int worst;
 
-    wait_ready();
     send_config(ADDRESS_ACK_TIMEOUT, 32'd120, 0);
     send_alone(latency);
     if (latency > LATENCY_BOUND) report_error($sformatf("configuration verdict took %0d cycles", latency));
@@ -552,7 +590,6 @@
     end
     $display("FIGURE verdict_latency_max %0d", worst);
     for (int slice = 0; slice < SLICES; slice++) $display("FIGURE verdict_latency_slice%0d %0d", slice, latency_max[slice]);
-    finish();
   endtask
 
   // RESETS
@@ -608,6 +645,7 @@
     // configuration back at its reset values
     for (int i = 0; i < 3; i++) send_next(keys[0], 3);
     wait_verdicts(200);
+    repeat_resets();
     finish();
   endtask
 
@@ -616,7 +654,7 @@
   // the entries above them and coalesce their packets, so that count and timeout are seen on every entry of the
   // table, with the set bits of each entry both ways. The spine holds eight acknowledgments per slice, and the
   // first slice filled also fills the port and skid registers, so that slice leaves two more.
-  task automatic sweep_entries(int parked, bit inverted, int packets, int timeout);
+  task automatic sweep_entries(int parked, bit inverted, int packets, int timeout, int count = 40);
     logic [31:0] filler;
     logic [31:0] takers[SLICES][$];
     longint taken_by;
@@ -631,7 +669,7 @@
       wait_sent(400);
       wait_verdicts(200);
     end
-    send_config(ADDRESS_ACK_COUNT, 32'd40, 0);
+    send_config(ADDRESS_ACK_COUNT, 32'(count), 0);
     for (int slice = 0; slice < SLICES; slice++) begin
       for (int i = 0; i < 12; i++) begin
         set = 16 * i + int'(random_below(16));
@@ -706,7 +744,13 @@
     sweep_entries(COALESCE_ENTRIES - 12, 1'b0, 20, 1500);
     sweep_entries(0, 1'b1, 6, 400);
     sweep_entries(COALESCE_ENTRIES - 12, 1'b1, 6, 400);
+
+    // Counts up to 130 on every entry, so that each count bit rises. The timeout is kept just above the time that
+    // the packets take, and releases the entries.
+    sweep_entries(0, 1'b0, 130, 7000, 255);
+    sweep_entries(COALESCE_ENTRIES - 12, 1'b0, 130, 7000, 255);
     fill_queues();
+    repeat_backpressure();
     send_config(ADDRESS_ACK_TIMEOUT, 32'd1024, 0);
     ack_ready_percent = 0;
     send_config(ADDRESS_ACK_COUNT, 32'd255, 0);
@@ -958,7 +1002,8 @@
     for (int i = 0; i < 1000; i++) begin
       if (i % 97 == 50) send_config(ADDRESS_ACK_COUNT, {24'(random_word()), 8'(values[random_below(7)])}, 0);
       if (i % 211 == 100) send_config(ADDRESS_ACK_TIMEOUT, {16'(random_word()), 16'(timeouts[random_below(4)])}, 0);
-      if (i % 301 == 150) send_config(24'h000002 + 24'(random_below(24'hfffffd)), random_word(), 0);
+      if (i % 173 == 60) send_control(1'((i / 173) % 2), 0);
+      if (i % 301 == 150) send_config(24'h000003 + 24'(random_below(24'hfffffc)), random_word(), 0);
       if (i % 149 == 70) send_reserved(0);
       send_train(keys[random_below(64)], 1 + int'(random_below(4)), (random_below(4) == 0) ? 1 : 0);
       if (send_data.size() > 32) wait_sent(4000);
@@ -971,7 +1016,7 @@
       for (int distance = 1; distance <= 3; distance++) begin
         hot = fresh_key_at(slice, int'(random_below(SETS)));
         send_next(hot, 0);
-        send_config(24'h000002 + 24'(random_below(1000)), hot, 6);
+        send_config(24'h000003 + 24'(random_below(1000)), hot, 6);
         for (int i = 1; i < distance; i++) send_next(fresh_key_at((slice + i) % SLICES, int'(random_below(SETS))), 0);
         send_next(hot, 0);
         send_psn(hot, next_psn[hot] - 24'd1, 0);
@@ -1273,6 +1318,7 @@
         0: send_config(ADDRESS_ACK_COUNT, 32'(1 + random_below(10)), int'(random_below(3)));
         1: send_config(ADDRESS_ACK_TIMEOUT, 32'(10 + random_below(300)), 0);
         2: send_reserved(int'(random_below(2)));
+        19: send_control(1'(random_below(2)), 0);
         3: send_psn(key, next_psn.exists(key) ? next_psn[key] - 24'(random_below(140)) : 24'(random_word()), 0);
         4: send_psn(key, next_psn.exists(key) ? next_psn[key] + 24'(random_below(200)) : 24'(random_word()), 0);
         5, 6, 7: send_train(key, 1 + int'(random_below(8)), int'(random_below(3)));
@@ -1308,13 +1354,13 @@
     for (int i = 0; i < 80; i++) begin
       case (pattern)
         0: begin
-          send_config(24'h000002 + 24'(random_below(1000)), write_data, 0);
+          send_config(24'h000003 + 24'(random_below(1000)), write_data, 0);
           send_next(hot, 0);
           send_next(other, 0);
           send_next(hot, 0);
         end
         1: begin
-          send_config(24'h000002 + 24'(random_below(1000)), write_data, 0);
+          send_config(24'h000003 + 24'(random_below(1000)), write_data, 0);
           send_next(hot, 0);
           send_next(hot, 0);
           send_next(other, 0);
@@ -1386,13 +1432,385 @@
     send_config(ADDRESS_ACK_COUNT, 32'd8, 0);
   endtask
 
+  // REPEATED PACKET RELEASE
+  // With DUP_RELEASE set, a duplicate or stale packet releases its entry at once. Each case sets ACK_COUNT and
+  // ACK_TIMEOUT far above its packets and wait, so that only the repeated packet can release an entry early.
+  localparam int REPEAT_COUNT = 200;
+  localparam int REPEAT_TIMEOUT = 400;
+  localparam int REPEAT_ACK_LIMIT = 30;  // cycles from the last verdict to the acknowledgment
+  localparam int REPEAT_HOLD_CYCLES = 60;
+
+  function automatic int acknowledged_packets(logic [31:0] key);
+    return model.sources.exists(key) ? model.sources[key].least_covered() : 0;
+  endfunction
+
+  function automatic void check_reason(logic [31:0] key, int place, logic [2:0] reason, string name);
+    if (!model.sources.exists(key) || model.sources[key].records.size() <= place) begin
+      report_error($sformatf("%s: source %h has no packet %0d", name, key, place));
+    end else if (model.sources[key].records[place].reason != reason) begin
+      report_error($sformatf("%s: packet %0d of source %h was judged with reason %0d, not %0d", name, place, key,
+                             model.sources[key].records[place].reason, reason));
+    end
+  endfunction
+
+  // The first packet of a new source, and a PSN lost behind it, so that the packets after it stay above the base
+  // and a resend of one of them is a duplicate.
+  function automatic void start_with_hole(logic [31:0] key);
+    send_next(key, 0);
+    next_psn[key] = next_psn[key] + 24'd1;
+  endfunction
+
+  task automatic settle();
+    wait_sent(400);
+    wait_verdicts(200);
+  endtask
+
+  task automatic repeat_settings(bit dup_release);
+    send_config(ADDRESS_ACK_COUNT, 32'(REPEAT_COUNT), 0);
+    send_config(ADDRESS_ACK_TIMEOUT, 32'(REPEAT_TIMEOUT), 0);
+    send_control(dup_release, 0);
+  endtask
+
+  task automatic expect_acknowledged(logic [31:0] key, int count, int limit, string name);
+    int waited;
+    waited = 0;
+    while (acknowledged_packets(key) < count) begin
+      if (waited == limit) begin
+        report_error($sformatf("%s: source %h has %0d of %0d packets acknowledged %0d cycles after its verdicts", name,
+                               key, acknowledged_packets(key), count, limit));
+        return;
+      end
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  // No acknowledgment may cover more than the given number of packets of each source.
+  task automatic expect_held(logic [31:0] keys[$], int count, int cycles, string name);
+    bit reported[$];
+    foreach (keys[i]) reported.push_back(1'b0);
+    repeat (cycles) begin
+      @(negedge clk);
+      foreach (keys[i]) begin
+        if (!reported[i] && model.sources.exists(keys[i]) && model.sources[keys[i]].most_covered() > count) begin
+          report_error($sformatf("%s: source %h acknowledged beyond packet %0d while its entry should be held", name,
+                                 keys[i], count));
+          reported[i] = 1'b1;
+        end
+      end
+    end
+  endtask
+
+  // a duplicate and then a stale packet, each on an entry that its source holds
+  task automatic repeat_held();
+    logic [31:0] keys[$];
+
+    repeat_settings(1'b1);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      keys.push_back(fresh_key_at(slice, int'(random_below(SETS))));
+      start_with_hole(keys[slice]);
+      send_next(keys[slice], 0);
+      send_next(keys[slice], 0);
+    end
+    settle();
+    expect_held(keys, 0, REPEAT_HOLD_CYCLES, "held entry before the duplicate");
+    foreach (keys[slice]) send_psn(keys[slice], next_psn[keys[slice]] - 24'd2, 0);
+    settle();
+    foreach (keys[slice]) begin
+      check_reason(keys[slice], 3, REASON_DUPLICATE, "duplicate on a held entry");
+      expect_acknowledged(keys[slice], 4, REPEAT_ACK_LIMIT, "duplicate on a held entry");
+    end
+
+    // The next packet takes a new entry, which the stale packet then releases.
+    foreach (keys[slice]) begin
+      send_next(keys[slice], 0);
+      send_psn(keys[slice], next_psn[keys[slice]] - 24'd300, 0);
+    end
+    settle();
+    foreach (keys[slice]) begin
+      check_reason(keys[slice], 5, REASON_STALE, "stale packet on a held entry");
+      expect_acknowledged(keys[slice], 6, REPEAT_ACK_LIMIT, "stale packet on a held entry");
+    end
+  endtask
+
+  // a duplicate and a stale packet on a context that holds no entry, after a count release
+  task automatic repeat_none();
+    logic [31:0] keys[$];
+
+    repeat_settings(1'b1);
+    send_config(ADDRESS_ACK_COUNT, 32'd2, 0);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      keys.push_back(fresh_key_at(slice, int'(random_below(SETS))));
+      start_with_hole(keys[slice]);
+      send_next(keys[slice], 0);
+    end
+    settle();
+    foreach (keys[slice]) expect_acknowledged(keys[slice], 2, REPEAT_ACK_LIMIT, "count release before the duplicate");
+    send_config(ADDRESS_ACK_COUNT, 32'(REPEAT_COUNT), 0);
+    foreach (keys[slice]) send_psn(keys[slice], next_psn[keys[slice]] - 24'd1, 0);
+    settle();
+    foreach (keys[slice]) begin
+      check_reason(keys[slice], 2, REASON_DUPLICATE, "duplicate on a context without an entry");
+      expect_acknowledged(keys[slice], 3, REPEAT_ACK_LIMIT, "duplicate on a context without an entry");
+    end
+    foreach (keys[slice]) send_psn(keys[slice], next_psn[keys[slice]] - 24'd250, 0);
+    settle();
+    foreach (keys[slice]) begin
+      check_reason(keys[slice], 3, REASON_STALE, "stale packet on a context without an entry");
+      expect_acknowledged(keys[slice], 4, REPEAT_ACK_LIMIT, "stale packet on a context without an entry");
+    end
+
+    // a new packet after them is held again
+    foreach (keys[slice]) send_next(keys[slice], 0);
+    settle();
+    expect_held(keys, 4, REPEAT_HOLD_CYCLES, "new packet after a repeated one");
+  endtask
+
+  // With DUP_RELEASE clear the entries stay until their timeout, as in release 1.1. The write sets every upper
+  // data bit, which must be ignored.
+  task automatic repeat_clear();
+    logic [31:0] keys[$];
+
+    repeat_settings(1'b1);
+    send_config(ADDRESS_ACK_CONTROL, 32'hfffffffe, 0);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      keys.push_back(fresh_key_at(slice, int'(random_below(SETS))));
+      start_with_hole(keys[slice]);
+      send_next(keys[slice], 0);
+      send_next(keys[slice], 0);
+      send_psn(keys[slice], next_psn[keys[slice]] - 24'd2, 0);
+      send_psn(keys[slice], next_psn[keys[slice]] - 24'd300, 0);
+    end
+    settle();
+    foreach (keys[slice]) begin
+      check_reason(keys[slice], 3, REASON_DUPLICATE, "duplicate with DUP_RELEASE clear");
+      check_reason(keys[slice], 4, REASON_STALE, "stale packet with DUP_RELEASE clear");
+    end
+    expect_held(keys, 0, REPEAT_HOLD_CYCLES, "repeated packets with DUP_RELEASE clear");
+    foreach (keys[slice]) expect_acknowledged(keys[slice], 5, REPEAT_TIMEOUT, "timeout release with DUP_RELEASE clear");
+
+    // a duplicate that takes an entry is held too
+    foreach (keys[slice]) send_psn(keys[slice], next_psn[keys[slice]] - 24'd1, 0);
+    settle();
+    foreach (keys[slice]) check_reason(keys[slice], 5, REASON_DUPLICATE, "duplicate on a context without an entry");
+    expect_held(keys, 5, REPEAT_HOLD_CYCLES, "duplicate taking an entry with DUP_RELEASE clear");
+  endtask
+
+  // A write of ACK_CONTROL between two duplicates of one slice, in a stream of other packets, applies to the
+  // duplicate right behind it and not to the one right ahead.
+  task automatic repeat_write();
+    logic [31:0] ahead;
+    logic [31:0] behind;
+    logic [31:0] others[SLICES][2];
+
+    repeat_settings(1'b0);
+    foreach (others[slice, i]) others[slice][i] = fresh_key_at(slice, int'(random_below(SETS)));
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int setting = 1; setting >= 0; setting--) begin
+        ahead = fresh_key_at(slice, int'(random_below(SETS)));
+        behind = fresh_key_at(slice, int'(random_below(SETS)));
+        start_with_hole(ahead);
+        send_next(ahead, 0);
+        start_with_hole(behind);
+        send_next(behind, 0);
+        settle();
+        for (int i = 0; i < 6; i++) send_next(others[(slice + i) % SLICES][i % 2], 0);
+        send_psn(ahead, next_psn[ahead] - 24'd1, 0);
+        send_control(setting[0], 0);
+        send_psn(behind, next_psn[behind] - 24'd1, 0);
+        for (int i = 0; i < 6; i++) send_next(others[(slice + i + 1) % SLICES][i % 2], 0);
+        settle();
+        check_reason(ahead, 2, REASON_DUPLICATE, "duplicate ahead of an ACK_CONTROL write");
+        check_reason(behind, 2, REASON_DUPLICATE, "duplicate behind an ACK_CONTROL write");
+        if (setting == 1) begin
+          expect_acknowledged(behind, 3, REPEAT_ACK_LIMIT, "duplicate right behind a write that sets DUP_RELEASE");
+          expect_held('{ahead}, 0, REPEAT_HOLD_CYCLES, "duplicate right ahead of a write that sets DUP_RELEASE");
+        end else begin
+          expect_acknowledged(ahead, 3, REPEAT_ACK_LIMIT, "duplicate right ahead of a write that clears DUP_RELEASE");
+          expect_held('{behind}, 0, REPEAT_HOLD_CYCLES, "duplicate right behind a write that clears DUP_RELEASE");
+        end
+      end
+    end
+  endtask
+
+  // One source per slice updated in every cycle, with repeated packets inside the merged run and two duplicates
+  // back to back, of which the second takes an entry and releases it at once.
+  task automatic repeat_hot();
+    logic [31:0] hot;
+
+    repeat_settings(1'b1);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      hot = fresh_key_at(slice, int'(random_below(SETS)));
+      start_with_hole(hot);
+      send_next(hot, 0);
+      send_next(hot, 0);
+      send_psn(hot, next_psn[hot] - 24'd1, 0);
+      for (int i = 0; i < 2; i++) send_next(hot, 0);
+      send_psn(hot, next_psn[hot] - 24'd300, 0);
+      for (int i = 0; i < 4; i++) send_next(hot, 0);
+      send_psn(hot, next_psn[hot] - 24'd2, 0);
+      send_psn(hot, next_psn[hot] - 24'd1, 0);
+      for (int i = 0; i < 2; i++) send_next(hot, 0);
+      settle();
+      check_reason(hot, 3, REASON_DUPLICATE, "hot source");
+      check_reason(hot, 6, REASON_STALE, "hot source");
+      check_reason(hot, 11, REASON_DUPLICATE, "hot source");
+      check_reason(hot, 12, REASON_DUPLICATE, "hot source");
+      expect_acknowledged(hot, 13, REPEAT_ACK_LIMIT, "hot source with repeated packets");
+      expect_held('{hot}, 13, REPEAT_HOLD_CYCLES, "hot source after its last repeated packet");
+    end
+  endtask
+
+  task automatic repeat_cases();
+    repeat_held();
+    repeat_none();
+    repeat_clear();
+    repeat_write();
+    repeat_hot();
+    drain();
+  endtask
+
+  // Every source releases its entry with a duplicate and takes a new one, while ack_ready stays low until the
+  // released entries fill every table and intake stops. Nothing may be lost once ack_ready rises.
+  task automatic repeat_backpressure();
+    logic [31:0] key;
+    int sources;
+
+    repeat_settings(1'b1);
+    send_config(ADDRESS_ACK_TIMEOUT, 32'd3000, 0);
+    ack_ready_percent = 0;
+    sources = 0;
+    step(20);
+    while (ready_low_run < 200) begin
+      while (send_data.size() < 8) begin
+        key = fresh_key_at(sources % SLICES, int'(random_below(SETS)));
+        start_with_hole(key);
+        send_next(key, 0);
+        send_psn(key, next_psn[key] - 24'd1, 0);
+        send_next(key, 0);
+        sources++;
+      end
+      @(negedge clk);
+      if (sources > 2000) stop_failed("intake never stopped with ack_ready low and repeated packets");
+    end
+    $display("repeated packets: intake stopped after %0d sources", sources);
+    send_data.delete();
+    send_gap.delete();
+    drain();
+    send_control(1'b0, 0);
+  endtask
+
+  // RESET WITH DUP_RELEASE SET
+  // A reset, on an idle block or in mid-traffic, returns DUP_RELEASE to 0. The header taken in the first cycle
+  // of hdr_ready after it is a write of ACK_COUNT, after which a duplicate must not release its entry, or of
+  // ACK_CONTROL, after which it must.
+  task automatic repeat_reset(bit traffic, bit control_first);
+    logic [31:0] keys[$];
+    logic [31:0] pool[$];
+    logic [15:0] handle;
+    int accepted;
+    string name;
+
+    name = $sformatf("reset %s, then a write of %s", traffic ? "in mid-traffic" : "alone",
+                     control_first ? "ACK_CONTROL" : "ACK_COUNT");
+    check_first_header = 1'b1;
+    repeat_settings(1'b1);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      keys.push_back(fresh_key_at(slice, int'(random_below(SETS))));
+      start_with_hole(keys[slice]);
+      send_next(keys[slice], 0);
+      send_psn(keys[slice], next_psn[keys[slice]] - 24'd1, 0);
+    end
+    settle();
+    foreach (keys[slice]) expect_acknowledged(keys[slice], 3, REPEAT_ACK_LIMIT, {name, ": duplicate before the reset"});
+    if (traffic) begin
+      for (int i = 0; i < 24; i++) pool.push_back(fresh_key());
+      ack_ready_percent = 60;
+      repeat (40 + random_below(40)) begin
+        while (send_data.size() < 8) send_train(pool[random_below(pool.size())], 1 + int'(random_below(6)), 0);
+        @(negedge clk);
+      end
+    end else begin
+      drain();
+      step(20);
+    end
+
+    // The header offered when the reset starts is withdrawn, so the write is the first one after it.
+    reset_cycles_left = RESET_CYCLES;
+    step(3);
+    send_data.delete();
+    send_gap.delete();
+    withdraw_header = 1'b1;
+    step(1);
+    ack_ready_percent = 100;
+    handle = next_handle;
+    if (control_first) send_control(1'b1, 0);
+    else send_config(ADDRESS_ACK_COUNT, 32'(REPEAT_COUNT), 0);
+    while (hdr_ready !== 1'b1) begin
+      @(negedge clk);
+      if (cycle - last_reset_cycle > longint'(READY_WAIT_LIMIT)) stop_failed("hdr_ready did not rise after a reset");
+    end
+    accepted = headers_accepted;
+    if (hdr_valid !== 1'b1 || hdr_data[71:56] !== handle) report_error({name, ": the write is not offered when hdr_ready rises"});
+    step(1);
+    if (headers_accepted != accepted + 1) report_error({name, ": the write was not taken in the first cycle of hdr_ready"});
+
+    keys.delete();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      keys.push_back(fresh_key_at(slice, int'(random_below(SETS))));
+      start_with_hole(keys[slice]);
+      send_next(keys[slice], 0);
+      send_psn(keys[slice], next_psn[keys[slice]] - 24'd1, 0);
+    end
+    settle();
+    foreach (keys[slice]) check_reason(keys[slice], 2, REASON_DUPLICATE, name);
+    if (control_first) begin
+      foreach (keys[slice]) expect_acknowledged(keys[slice], 3, REPEAT_ACK_LIMIT, name);
+    end else begin
+      expect_held(keys, 0, REPEAT_HOLD_CYCLES, {name, ": DUP_RELEASE must be back at 0"});
+    end
+    drain();
+    check_first_header = 1'b0;
+  endtask
+
+  task automatic repeat_resets();
+    for (int traffic = 0; traffic < 2; traffic++) begin
+      repeat_reset(traffic[0], 1'b0);
+      repeat_reset(traffic[0], 1'b1);
+    end
+  endtask
+
+  // A single case alone, for the checks that run each case on a faulty copy of the design.
+  task automatic run_case(string name);
+    wait_ready();
+    case (name)
+      "held": repeat_held();
+      "none": repeat_none();
+      "clear": repeat_clear();
+      "write": repeat_write();
+      "hot": repeat_hot();
+      "backpressure": repeat_backpressure();
+      "reset_idle": repeat_reset(1'b0, 1'b0);
+      "reset_idle_control": repeat_reset(1'b0, 1'b1);
+      "reset_traffic": repeat_reset(1'b1, 1'b0);
+      "reset_traffic_control": repeat_reset(1'b1, 1'b1);
+      default: stop_failed({"unknown case ", name});
+    endcase
+    finish();
+  endtask
+
   // DIRECTED CASES
-  // The interlock and release-order cases run first, then the hazard mix of its seed.
+  // The interlock, release-order and repeated-packet cases run first, then the hazard mix of its seed with
+  // DUP_RELEASE set.
   task automatic run_directed();
     wait_ready();
     interlock_rate();
     release_order();
     drain();
+    repeat_cases();
+    send_config(ADDRESS_ACK_COUNT, 32'd8, 0);
+    send_config(ADDRESS_ACK_TIMEOUT, 32'd1024, 0);
+    send_control(1'b1, 0);
     run_hazards();
   endtask
 
@@ -1538,6 +1956,7 @@
   // TEST SELECTION
   initial begin
     int seed;
+    string case_name;
     model = new();
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
@@ -1545,6 +1964,7 @@
     random_state = random_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
     if (random_state == 0) random_state = 64'h1;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    if ($value$plusargs("case=%s", case_name)) run_case(case_name);
     case (test_name)
       "workload": run_workload();
       "latency": run_latency();
