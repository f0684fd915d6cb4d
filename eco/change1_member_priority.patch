diff -ruN a/rtl/askim_rre.sv b/rtl/askim_rre.sv
--- a/rtl/askim_rre.sv
+++ b/rtl/askim_rre.sv
@@ -63,7 +63,9 @@
   );
 
   rre_tie_hook u_member_first (
-    .tie_lo (member_first)
+    /* verilator lint_off PINCONNECTEMPTY */
+    .tie_lo ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   rre_tie_hook u_status_reserved (
@@ -311,6 +313,7 @@
     .clk                (clk),
     .rst_sync_n         (rst_sync_n),
     .member_first       (member_first),
+    .member_priority    (member_first),
     .mbr_win_valid      (mbr_win_valid),
     .mbr_win_bank       (mbr_win_bank),
     .mbr_win_bank_index (mbr_win_bank_index),
diff -ruN a/rtl/rre_bank_alloc.sv b/rtl/rre_bank_alloc.sv
--- a/rtl/rre_bank_alloc.sv
+++ b/rtl/rre_bank_alloc.sv
@@ -11,6 +11,7 @@
   input  logic                                          clk,
   input  logic                                          rst_sync_n,
   input  logic                                          member_first,
+  output logic                                          member_priority,
 
   // member request window
   input  logic [WINDOW_ENTRIES-1:0]                     mbr_win_valid,
@@ -324,12 +325,9 @@
   assign hw_win_grant = hw_pick;
 
   // The member's oldest entry could have won its bank, but the host took it.
-  // Registered so that a loss counter can be added without joining the grant
-  // path, and kept without a load until then.
+  // Registered so that the loss count stays off the grant path.
   logic member_lost;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic member_lost_q;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_comb begin
     member_lost = 1'b0;
@@ -350,6 +348,45 @@
     end
   end
 
+  // Losses of the member's oldest entry, up to three. The count clears when the
+  // entry that was oldest in the cycle before has left the window, which it only
+  // does by a grant. member_priority comes back as member_first through the top's
+  // hook net. It is taken from the next count, so that the host is held off from
+  // the second grant cycle after the third loss and a fourth loss is the last.
+  entries_t   oldest_q;
+  logic       oldest_granted;
+  logic [1:0] loss_count_q;
+  logic [1:0] loss_count_next;
+
+  // oldest_q has no reset. Reset empties the window, so after a single reset
+  // cycle oldest_q is zero from the next edge, and until then a stale bit can
+  // only clear a count that reset has already cleared.
+  always_ff @(posedge clk) begin
+    oldest_q <= mbr_oldest;
+  end
+
+  assign oldest_granted = |(oldest_q & ~mbr_oldest);
+
+  always_comb begin
+    loss_count_next = loss_count_q;
+    if (member_lost_q && loss_count_q != 2'd3) begin
+      loss_count_next = loss_count_q + 2'd1;
+    end
+    if (oldest_granted) begin
+      loss_count_next = 2'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      loss_count_q <= '0;
+    end else begin
+      loss_count_q <= loss_count_next;
+    end
+  end
+
+  assign member_priority = loss_count_next == 2'd3;
+
   // selected entries
   logic [B-1:0]         mbr_sel_bank;
   logic [ROW_BITS-1:0]  mbr_sel_row;
diff --git a/design.json b/design.json
index 1482746..f9a744b 100644
--- a/design.json
+++ b/design.json
@@ -56,7 +56,7 @@
       "+test=discard",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=member_priority"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/askim_rre_tb.sv b/tb/askim_rre_tb.sv
--- a/tb/askim_rre_tb.sv
+++ b/tb/askim_rre_tb.sv
@@ -209,6 +209,13 @@
     int           resets_released;
     int           resets_checked;
 
+    // member priority: acceptance times and the member port's longest wait
+    bit           priority_log;
+    longint       member_accepts [$];
+    longint       host_accepts [$];
+    longint       member_wait_run;
+    longint       member_wait_worst;
+
     // the relocated chunk on egress, and a flush sent as soon as a record leaves
     bit           relocated_live;
     int           relocated_offset;
@@ -289,6 +296,9 @@
       member_waits = 0;
       resets_released = 0;
       resets_checked = 0;
+      priority_log = 0;
+      member_wait_run = 0;
+      member_wait_worst = 0;
       relocated_live = 0;
       relocated_offset = 0;
       relocated_first = -1;
@@ -476,6 +486,7 @@
             bench_fail($sformatf("in reset: mbr_tready %b hw_tready %b eg_tvalid %b", mbr_tready,
                                  hw_tready, eg_tvalid));
           stalled = 0;
+          member_wait_run = 0;
           continue;
         end
         if ($isunknown({mbr_tready, hw_tready, eg_tvalid}))
@@ -500,11 +511,19 @@
             member_current.ticket.accept = cycle;
           model.member_transfer(cycle, mbr_tdata, mbr_tuser, mbr_tlast);
           member_taken = 1;
+          if (priority_log)
+            member_accepts.push_back(cycle);
           if (measuring)
             member_measured++;
         end else if (mbr_tvalid) begin
           member_waits++;
         end
+        if (mbr_tvalid && mbr_tready !== 1'b1)
+          member_wait_run++;
+        else
+          member_wait_run = 0;
+        if (member_wait_run > member_wait_worst)
+          member_wait_worst = member_wait_run;
 
         // host-write port
         if (hw_tvalid && hw_tready === 1'b1) begin
@@ -515,6 +534,8 @@
             host_current.ticket.accept = cycle;
           model.host_transfer(cycle, hw_tdata, hw_tuser);
           host_taken = 1;
+          if (priority_log)
+            host_accepts.push_back(cycle);
           if (measuring)
             host_measured++;
         end
@@ -1168,6 +1189,7 @@
           host_measured = 0;
           member_starved = 0;
           host_starved = 0;
+          member_wait_worst = 0;
         end
         push_stripe(stripe, 16);
         if (k == count - 1)
@@ -1185,6 +1207,7 @@
         bench_fail($sformatf("the bench left the member port idle %0d cycles and the host port %0d in the window",
                              member_starved, host_starved));
       $display("FIGURE sustained_beats_per_kcycle %0d", figure);
+      $display("FIGURE workload_member_wait_cycles %0d", member_wait_worst);
     member_worst = worst_window(member_trace, member_worst_start);
     host_worst = worst_window(host_trace, host_worst_start);
     $display("workload: fewest in any 1,000 cycles: %0d member transfers from cycle %0d, %0d host transfers from cycle %0d",
@@ -2572,6 +2595,461 @@
       clear_status(16'hFFFF);
     endtask
 
+    // ----------------------------------------------------------------------
+    // 13. Member priority
+    // ----------------------------------------------------------------------
+
+    int siege_bank;
+    int siege_rebuild;
+    int siege_parity;
+
+    // the index-th offset of a slot that falls in a bank, so that rows differ
+    function int bank_offset(int slot, int bank, int index);
+      int first = ((bank - slot) % NUM_BANKS + NUM_BANKS) % NUM_BANKS;
+      int count = (128 - first + NUM_BANKS - 1) / NUM_BANKS;
+      return first + NUM_BANKS * (index % count);
+    endfunction
+
+    // Member and host beats for one bank, both ports presenting one a cycle from
+    // the same edge. Acceptance times are kept from that edge on.
+    task siege(int member_count, int host_count, int member_delay, output longint member_times [$],
+               output longint host_times [$], output longint worst);
+      longint start;
+      @(posedge clk);
+      #(period_ns * 0.2);
+      start = cycle;
+      for (int i = 0; i < host_count; i++)
+        void'(push_host(siege_parity, bank_offset(siege_parity, siege_bank, i), rng.beat()));
+      if (member_delay > 0)
+        push_member_idle(member_delay);
+      for (int i = 0; i < member_count; i++)
+        push_member(siege_rebuild, i % 16, bank_offset(siege_rebuild, siege_bank, i), rng.beat(), 0);
+      member_accepts.delete();
+      host_accepts.delete();
+      member_wait_worst = 0;
+      priority_log = 1;
+      wait_member_sent();
+      wait_host_sent();
+      priority_log = 0;
+      worst = member_wait_worst;
+      member_times.delete();
+      host_times.delete();
+      foreach (member_accepts[i])
+        member_times.push_back(member_accepts[i] - start);
+      foreach (host_accepts[i])
+        host_times.push_back(host_accepts[i] - start);
+      ticks(40);
+    endtask
+
+    function string cycle_list(longint times [$], int count);
+      string text = "";
+      for (int i = 0; i < count && i < times.size(); i++)
+        text = {text, (i == 0) ? "" : " ", $sformatf("%0d", times[i])};
+      return text;
+    endfunction
+
+    function void same_times(string what, string port, const ref longint seen [$],
+                             const ref longint expected [$]);
+      if (seen.size() != expected.size()) begin
+        bench_fail($sformatf("%s: %0d %s transfers, %0d in the siege from a zero count", what,
+                             seen.size(), port, expected.size()));
+        return;
+      end
+      foreach (seen[i])
+        if (seen[i] != expected[i]) begin
+          bench_fail($sformatf("%s: %s transfer %0d at cycle %0d of the siege, at %0d from a zero count",
+                               what, port, i, seen[i], expected[i]));
+          return;
+        end
+    endfunction
+
+    task open_siege_slots();
+      bit refused;
+      open_parity(siege_parity);
+      command(CMD_OPEN_REBUILD, siege_rebuild,
+              rebuild_fields(16'hFFFF, 32'(rng.next()), 32'(rng.next()), siege_parity), refused);
+      if (refused)
+        bench_fail($sformatf("OPEN_REBUILD of slot %0d refused", siege_rebuild));
+    endtask
+
+    task close_siege_slots();
+      bit refused;
+      command(CMD_DISCARD, siege_rebuild, '0, refused);
+      if (refused)
+        bench_fail($sformatf("DISCARD of slot %0d refused", siege_rebuild));
+      while (!model.slot_free(siege_rebuild))
+        tick();
+      flush_and_wait(siege_parity);
+    endtask
+
+    // A rebuild's last beat, for the bank under siege, followed by member beats for
+    // another bank. The host sends its beats for the siege bank from the same edge,
+    // and the last beat comes lead cycles later with gap idle cycles after it. The
+    // ahead beats for the other bank come just before it, so that it takes another
+    // window entry. Gives the cycles from the last beat's transfer to its rebuild's
+    // record, and the grant cycle from which it is the member's oldest entry.
+    task last_beat_trial(int host_count, int lead, int gap, int other_bank, int other_count,
+                         output longint record_delay, output longint last_accept,
+                         output longint others_span, output longint oldest_from,
+                         input int ahead = 0);
+      // rows of the other bank that the beats after the last one reach only once these have left
+      localparam int AHEAD_ROW = 8;
+      rre_stripe stripe = make_stripe(1, siege_parity, 1, 0, 1);
+      open_stripe(stripe);
+      while (stripe.next < stripe.beats() - 1)
+        push_stripe_beat(stripe);
+      wait_member_sent();
+      ticks(40);
+      @(posedge clk);
+      #(period_ns * 0.2);
+      for (int i = 0; i < host_count; i++)
+        void'(push_host(siege_parity, bank_offset(siege_parity, siege_bank, i), rng.beat()));
+      if (lead > ahead)
+        push_member_idle(lead - ahead);
+      for (int i = 0; i < ahead; i++)
+        push_member(siege_rebuild, 15, bank_offset(siege_rebuild, other_bank, AHEAD_ROW + i), rng.beat(), 0);
+      push_stripe_beat(stripe);
+      if (gap > 0)
+        push_member_idle(gap);
+      for (int i = 0; i < other_count; i++)
+        push_member(siege_rebuild, i % 16, bank_offset(siege_rebuild, other_bank, i), rng.beat(), 0);
+      member_accepts.delete();
+      host_accepts.delete();
+      priority_log = 1;
+      wait_member_sent();
+      last_accept = stripe.last_ticket.accept;
+      others_span = member_accepts[member_accepts.size() - 1] - last_accept;
+      oldest_from = last_accept + 2;
+      if (ahead > 0) begin
+        longint leaves = idle_bank_last_grant(member_accepts, ahead) + 1;
+        oldest_from = (leaves > oldest_from) ? leaves : oldest_from;
+      end
+      wait_stripe(stripe);
+      record_delay = stripe.record_time - last_accept;
+      wait_host_sent();
+      priority_log = 0;
+      ticks(40);
+    endtask
+
+    // Beats for a bank that nothing else uses, sent back to back into a window with
+    // room: each is granted in its first grant cycle, two after its transfer, or in
+    // the first later cycle in which the bank is free and no older one is granted.
+    // Gives the last one's grant cycle.
+    function longint idle_bank_last_grant(const ref longint accepts [$], int count);
+      longint grants [$];
+      for (int i = 0; i < count; i++) begin
+        longint grant = accepts[i] + 2;
+        if (i > 0 && grant <= grants[i - 1])
+          grant = grants[i - 1] + 1;
+        while ((i > 0 && grants[i - 1] == grant - 2) || (i > 1 && grants[i - 2] == grant - 2))
+          grant++;
+        grants.push_back(grant);
+      end
+      return grants[count - 1];
+    endfunction
+
+    // Losses of the member's oldest entry, counted at the host port and checked cycle
+    // by cycle against the count table. While the host port is full, each host
+    // transfer comes two cycles after the grant that freed its entry, and every host
+    // beat is for the siege bank, so the host takes that bank in each free grant cycle
+    // unless it is held off. Only the host and the beat itself start operations there.
+    // From the grant cycle in which the beat becomes the oldest, with the count at
+    // zero, the outcome of each cycle moves the count two cycles on. The beat must win
+    // the first free cycle with the count at three, and the host must take no grant in
+    // that cycle or the next, where it is still held off. Gives the losses and the
+    // grant cycles without a grant.
+    function int member_win(string what, longint oldest_from, const ref longint host_times [$],
+                            output longint wait_cycles);
+      bit     host_grant [longint];
+      bit     started [longint];
+      int     count [longint];
+      int     losses = 0;
+      longint win = -1;
+      wait_cycles = -1;
+      foreach (host_times[i]) begin
+        host_grant[host_times[i] - 2] = 1;
+        if (host_times[i] - 2 < oldest_from)
+          started[host_times[i] - 2] = 1;
+      end
+      count[oldest_from] = 0;
+      count[oldest_from + 1] = 0;
+      for (longint g = oldest_from; g < oldest_from + 64; g++) begin
+        bit free = !started.exists(g - 2);
+        bit loss = free && count[g] < 3;
+        if (free && count[g] == 3) begin
+          win = g;
+          break;
+        end
+        if (host_grant.exists(g) != loss) begin
+          bench_fail($sformatf("%s: host %s the bank in grant cycle %0d of the beat as oldest, with the count at %0d and the bank %s",
+                               what, loss ? "did not take" : "took", g - oldest_from, count[g],
+                               free ? "free" : "barred"));
+          return losses;
+        end
+        if (loss) begin
+          started[g] = 1;
+          losses++;
+        end
+        count[g + 2] = (loss && count[g + 1] < 3) ? count[g + 1] + 1 : count[g + 1];
+      end
+      if (win < 0) begin
+        bench_fail($sformatf("%s: no win within 64 grant cycles", what));
+        return losses;
+      end
+      for (longint g = win; g <= win + 1; g++)
+        if (host_grant.exists(g))
+          bench_fail($sformatf("%s: host took the bank in grant cycle %0d of the beat as oldest, where it is held off",
+                               what, g - oldest_from));
+      wait_cycles = win - oldest_from;
+      return losses;
+    endfunction
+
+    // Reads of one bank that a pass can issue while a port's operations still bar
+    // it. The pass starts after the last beat's transfer, and it reads each bank at
+    // most once every NUM_BANKS reads, which are at least read_pace() cycles apart.
+    function int reads_under_traffic(longint start, const ref longint times [$], input int tail);
+      longint span;
+      if (times.size() == 0)
+        return 0;
+      span = times[times.size() - 1] + tail - start;
+      if (span < 0)
+        return 0;
+      return int'(span / (NUM_BANKS * read_pace())) + 1;
+    endfunction
+
+    task test_member_priority();
+      localparam int MEMBER_BEATS = 24;
+      localparam int HOST_BEATS = 240;
+      localparam int FILL_BEATS = 7;
+      localparam int PERIOD = 12;
+      // Conflicts that the member's oldest entry can lose to the host in a row. The
+      // host is held off from the second grant cycle after the third loss, so the
+      // fourth is the last.
+      localparam int MEMBER_LOSS_LIMIT = 4;
+      // Under siege the bank takes two new operations in every four cycles, so each
+      // loss costs two cycles, and the bank can be barred for two more before the
+      // first loss. After a member grant the next comes at most
+      // 2 * MEMBER_LOSS_LIMIT + 3 cycles later, so the port waits one cycle less. A
+      // readout or fold of the bank can add four.
+      localparam int GRANT_WAIT_LIMIT = 2 * MEMBER_LOSS_LIMIT + 2;
+      localparam int MEMBER_WAIT_LIMIT = 2 * MEMBER_LOSS_LIMIT + 2;
+      localparam int FOLD_WAIT_LIMIT = MEMBER_WAIT_LIMIT + 4;
+      localparam int STEADY_LEAD = 16;
+      localparam int STEADY_HOST_BEATS = 80;
+      // After its last transfer a port holds at most seven beats (port register,
+      // two-entry skid buffer and four window entries). The bank takes two new
+      // operations every four cycles, a read of the pass can take one free cycle, and
+      // the last operation bars the bank two cycles after its grant.
+      localparam int TRAFFIC_TAIL = 2 * 7 + 2 + 2;
+      int        other_bank;
+      int        last_beat_limit;
+      int        busy_reads;
+      longint    last_beat_delay [2];
+      longint    others_span;
+      longint    delay;
+      longint    behind_member [$];
+      longint    behind_host [$];
+      longint    reference_member [$];
+      longint    reference_host [$];
+      longint    member_times [$];
+      longint    host_times [$];
+      longint    worst;
+      longint    worst_behind;
+      longint    last_accept;
+      longint    reference_delay;
+      longint    record_delay;
+      longint    beat_worst_wait;
+      longint    grant_wait;
+      longint    oldest_from;
+      int        losses;
+      int        losses_worst;
+      rre_stripe stripe;
+      watchdog_cycles = 160000;
+      siege_rebuild = 0;
+      siege_parity = parity_slot(0);
+      siege_bank = bank_of(1, 127);
+      other_bank = (siege_bank + NUM_BANKS / 2) % NUM_BANKS;
+      open_siege_slots();
+      ticks(20);
+
+      // from the zero count that reset leaves
+      siege(MEMBER_BEATS, HOST_BEATS, 0, reference_member, reference_host, worst);
+      $display("member_priority: member transfers at %s", cycle_list(reference_member, MEMBER_BEATS));
+      $display("member_priority: host transfers at %s ...", cycle_list(reference_host, 24));
+
+      // Once the request window is full, the member loses at h, h + 1, h + 4 and
+      // h + 5, the host's new operations, and wins at h + 8 and h + 9 while the host
+      // is held off. So its transfers come in pairs 12 cycles apart.
+      for (int i = FILL_BEATS + 2; i < MEMBER_BEATS; i++)
+        if (reference_member[i] - reference_member[i - 2] != PERIOD) begin
+          bench_fail($sformatf("member transfers %0d and %0d at cycles %0d and %0d of the siege, expected %0d apart",
+                               i - 2, i, reference_member[i - 2], reference_member[i], PERIOD));
+          break;
+        end
+
+      // The member one cycle behind the host loses at h + 1, h + 4 and h + 5, so the
+      // host is masked from h + 7 and the member wins at h + 8, as when both start
+      // together.
+      siege(MEMBER_BEATS, HOST_BEATS, 1, behind_member, behind_host, worst_behind);
+      for (int i = 0; i < MEMBER_BEATS; i++)
+        if (behind_member[i] != reference_member[i] + ((i < FILL_BEATS) ? 1 : 0)) begin
+          bench_fail($sformatf("member one cycle behind: transfer %0d at cycle %0d of the siege, expected %0d",
+                               i, behind_member[i], reference_member[i] + ((i < FILL_BEATS) ? 1 : 0)));
+          break;
+        end
+      worst = (worst_behind > worst) ? worst_behind : worst;
+      $display("FIGURE member_wait_cycles %0d", worst);
+      if (worst > MEMBER_WAIT_LIMIT)
+        bench_fail($sformatf("member port waited %0d cycles under host writes to its bank, limit %0d",
+                             worst, MEMBER_WAIT_LIMIT));
+
+      // Three host beats make a member beat lose two or three conflicts, and it
+      // wins when they are gone. The win clears the count, so the siege that
+      // follows goes as from zero.
+      @(posedge clk);
+      #(period_ns * 0.2);
+      for (int i = 0; i < 3; i++)
+        void'(push_host(siege_parity, bank_offset(siege_parity, siege_bank, 60 + i), rng.beat()));
+      push_member_idle(1);
+      push_member(siege_rebuild, 3, bank_offset(siege_rebuild, siege_bank, 60), rng.beat(), 0);
+      wait_member_sent();
+      wait_host_sent();
+      ticks(40);
+      siege(MEMBER_BEATS, HOST_BEATS, 0, member_times, host_times, worst);
+      same_times("after a member win", "member", member_times, reference_member);
+      same_times("after a member win", "host", host_times, reference_host);
+
+      // A rebuild's last beat, for the bank under siege, ahead of member beats for
+      // another bank, in three timings. Each delay is taken from the rebuild's failed
+      // CRC check against the same with the host idle.
+      //   0: both ports start together.
+      //   1: the member three cycles behind.
+      //   2: the member one cycle behind and the other beats two cycles later.
+      beat_worst_wait = 0;
+      for (int timing = 0; timing < 3; timing++) begin
+        int lead = (timing == 0) ? 0 : ((timing == 1) ? 3 : 1);
+        int gap = (timing == 2) ? 2 : 0;
+        last_beat_trial(0, lead, gap, other_bank, MEMBER_BEATS, last_beat_delay[0], last_accept,
+                        others_span, oldest_from);
+        last_beat_trial(60, lead, gap, other_bank, MEMBER_BEATS, last_beat_delay[1], last_accept,
+                        others_span, oldest_from);
+        delay = last_beat_delay[1] - last_beat_delay[0];
+        busy_reads = reads_under_traffic(last_accept, host_accepts, TRAFFIC_TAIL)
+                     + reads_under_traffic(last_accept, member_accepts, TRAFFIC_TAIL);
+        last_beat_limit = GRANT_WAIT_LIMIT + 2 * busy_reads;
+        $display("member_priority: last beat, timing %0d: its rebuild ends %0d cycles later than with the host idle, other beats taken within %0d cycles, %0d reads under traffic",
+                 timing, delay, others_span, busy_reads);
+        if (delay > last_beat_limit)
+          bench_fail($sformatf("last beat, timing %0d: rebuild %0d cycles later, at most %0d after %0d losses and %0d reads under traffic",
+                               timing, delay, last_beat_limit, MEMBER_LOSS_LIMIT, busy_reads));
+      end
+
+      // The host's port is full before the last beat arrives, so that its losses
+      // can be counted at the host port. With the last beat alone in the window, the
+      // other bank's grants meet the host's operations on the siege bank at every
+      // phase: four host leads by four gaps. One to six beats for the other bank just
+      // ahead of it put the last beat into each of the four window entries, and eight
+      // host leads let it lose to each of the host's entries from there.
+      losses_worst = 0;
+      beat_worst_wait = 0;
+      for (int ahead = 0; ahead <= 6; ahead++)
+        for (int gap = 0; gap < ((ahead == 0) ? 4 : 1); gap++) begin
+          last_beat_trial(0, 0, gap, other_bank, MEMBER_BEATS, reference_delay, last_accept,
+                          others_span, oldest_from, ahead);
+          for (int phase = 0; phase < ((ahead == 0) ? 4 : 8); phase++) begin
+            string what = $sformatf("last beat, host %0d cycles ahead, gap %0d, %0d beats before it",
+                                    STEADY_LEAD + phase, gap, ahead);
+            last_beat_trial(STEADY_HOST_BEATS, STEADY_LEAD + phase, gap, other_bank, MEMBER_BEATS,
+                            record_delay, last_accept, others_span, oldest_from, ahead);
+            losses = member_win(what, oldest_from, host_accepts, grant_wait);
+            delay = record_delay - reference_delay;
+            losses_worst = (losses > losses_worst) ? losses : losses_worst;
+            beat_worst_wait = (grant_wait > beat_worst_wait) ? grant_wait : beat_worst_wait;
+            busy_reads = reads_under_traffic(last_accept, host_accepts, TRAFFIC_TAIL)
+                         + reads_under_traffic(last_accept, member_accepts, TRAFFIC_TAIL);
+            $display("member_priority: %s: oldest from grant cycle %0d, %0d losses in a row, granted after %0d grant cycles, rebuild %0d cycles later than with the host idle, %0d reads under traffic",
+                     what, oldest_from - last_accept - 2, losses, grant_wait, delay, busy_reads);
+            // With the host idle the beat is granted in its first grant cycle.
+            last_beat_limit = oldest_from - last_accept - 2 + grant_wait + 2 * busy_reads;
+            if (grant_wait >= 0 && delay > last_beat_limit)
+              bench_fail($sformatf("%s: rebuild %0d cycles later, at most %0d with %0d reads under traffic",
+                                   what, delay, last_beat_limit, busy_reads));
+            if (losses > MEMBER_LOSS_LIMIT)
+              bench_fail($sformatf("%s: lost %0d conflicts in a row to the host, at most %0d", what,
+                                   losses, MEMBER_LOSS_LIMIT));
+            else if (grant_wait > GRANT_WAIT_LIMIT)
+              bench_fail($sformatf("%s: granted after %0d grant cycles without a grant, at most %0d",
+                                   what, grant_wait, GRANT_WAIT_LIMIT));
+          end
+        end
+      $display("FIGURE member_beat_worst_losses %0d", losses_worst);
+      $display("FIGURE member_beat_worst_wait_cycles %0d", beat_worst_wait);
+
+      // the host is held off while a verify pass and then a relocation read the
+      // banks and fold into the host's parity slot
+      stripe = make_stripe(1, siege_parity, 2, 0, 0);
+      open_stripe(stripe);
+      push_stripe(stripe, 8);
+      wait_member_sent();
+      ticks(8);
+      siege(60, 300, 0, member_times, host_times, worst);
+      $display("member_priority: longest member wait %0d cycles during the verify pass", worst);
+      if (worst > FOLD_WAIT_LIMIT)
+        bench_fail($sformatf("member port waited %0d cycles during a verify pass, limit %0d", worst,
+                             FOLD_WAIT_LIMIT));
+      while (relocated_first < stripe.last_ticket.accept)
+        tick();
+      siege(60, 300, 0, member_times, host_times, worst);
+      $display("member_priority: longest member wait %0d cycles during the relocation", worst);
+      if (worst > FOLD_WAIT_LIMIT)
+        bench_fail($sformatf("member port waited %0d cycles during a relocation, limit %0d", worst,
+                             FOLD_WAIT_LIMIT));
+      wait_stripe(stripe);
+      $display("member_priority: relocated chunk and its record in %0d cycles", stripe.record_time - relocated_first);
+      if (stripe.record_time - relocated_first > 128 * read_pace() + 16)
+        bench_fail($sformatf("relocated chunk and its record took %0d cycles under the siege, the readout reads a row every %0d",
+                             stripe.record_time - relocated_first, read_pace()));
+
+      // Reset in mid-siege, at four points of the count's cycle, with packets and a
+      // host beat waiting for the first ready cycle. The siege that follows, with
+      // the member one cycle behind, must go as it did from the zero count.
+      for (int k = 0; k < 4; k++) begin
+        rre_ticket member_ticket;
+        rre_ticket host_ticket;
+        for (int i = 0; i < HOST_BEATS; i++)
+          void'(push_host(siege_parity, bank_offset(siege_parity, siege_bank, i), rng.beat()));
+        for (int i = 0; i < MEMBER_BEATS; i++)
+          push_member(siege_rebuild, i % 16, bank_offset(siege_rebuild, siege_bank, i), rng.beat(), 0);
+        member_accepts.delete();
+        priority_log = 1;
+        while (member_accepts.size() < FILL_BEATS + 4)
+          tick();
+        ticks(3 * k);
+        pulse_reset(2);
+        priority_log = 0;
+        member_ticket = control_packet(CMD_OPEN_PARITY, siege_parity, '0);
+        void'(control_packet(CMD_OPEN_REBUILD, siege_rebuild,
+                             rebuild_fields(16'hFFFF, 32'(rng.next()), 32'(rng.next()), siege_parity)));
+        host_ticket = push_host(siege_parity, bank_offset(siege_parity, siege_bank, 0), rng.beat());
+        check_ready_rise();
+        ticks(2);
+        if (member_ticket.accept != member_ready_cycle || host_ticket.accept != host_ready_cycle)
+          bench_fail($sformatf("after reset: member transfer at cycle %0d, host at %0d, readies rose at %0d and %0d",
+                               member_ticket.accept, host_ticket.accept, member_ready_cycle,
+                               host_ready_cycle));
+        wait_member_sent();
+        while (!model.idle())
+          tick();
+        ticks(40);
+        clear_status(16'hFFFF);
+        siege(MEMBER_BEATS, HOST_BEATS, 1, member_times, host_times, worst);
+        same_times($sformatf("after reset %0d in mid-siege", k), "member", member_times, behind_member);
+        same_times($sformatf("after reset %0d in mid-siege", k), "host", host_times, behind_host);
+      end
+
+      close_siege_slots();
+    endtask
+
   endclass
 
   rre_bench bench;
@@ -2627,6 +3105,7 @@
       "flush_order": bench.test_flush_order();
       "discard": bench.test_discard();
       "random": bench.test_random();
+      "member_priority": bench.test_member_priority();
       default: bench.bench_fail($sformatf("unknown test %s", bench.test_name));
     endcase
     bench.finish_run();
diff --git a/tb/tb.mk b/tb/tb.mk
index c28f13a..9c666dd 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -12,7 +12,7 @@ TB_FILES = $(TB_RTL_FILES) $(TB_MACRO_FILES) model/rre_ref_model.sv tb/askim_rre
 
 # one entry per run: test, or test-seed
 TB_RUNS := workload crc_fail errors conflicts backpressure reset_traffic reset_stall \
-           flush_order discard random-1 random-2 random-3
+           flush_order discard random-1 random-2 member_priority
 tb_plusargs = +test=$(word 1,$(subst -, ,$(1))) $(if $(word 2,$(subst -, ,$(1))),+seed=$(word 2,$(subst -, ,$(1))))
 
 # A run passes when its last line (after the simulator's own report) is BENCH PASS
