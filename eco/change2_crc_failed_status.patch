diff -ruN a/rtl/askim_rre.sv b/rtl/askim_rre.sv
--- a/rtl/askim_rre.sv
+++ b/rtl/askim_rre.sv
@@ -43,7 +43,6 @@
   // reset and the kept tie-offs
   logic rst_sync_n;
   logic member_first;
-  logic status_reserved;
 
   rre_reset_sync u_reset_sync (
     .clk        (clk),
@@ -67,7 +66,9 @@
   );
 
   rre_tie_hook u_status_reserved (
-    .tie_lo (status_reserved)
+    /* verilator lint_off PINCONNECTEMPTY */
+    .tie_lo ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   assign scan_out = '0;
@@ -208,6 +209,7 @@
   logic [STATUS_BITS-1:0] status;
   logic                   cpl_room;
   logic                   fold_error;
+  logic                   crc_error;
 
   rre_cfg_decoder u_cfg_decoder (
     .clk                 (clk),
@@ -239,7 +241,7 @@
     .member_error        (member_error),
     .hw_slot_error       (hw_slot_error),
     .fold_error          (fold_error),
-    .status_reserved     (status_reserved),
+    .crc_error           (crc_error),
     .status              (status)
   );
 
@@ -395,6 +397,7 @@
     .job_slot          (job_slot),
     .job_done          (job_done),
     .job_done_slot     (job_done_slot),
+    .crc_error         (crc_error),
     .slot_free         (slot_free),
     .slot_old_seed     (slot_old_seed),
     .slot_new_seed     (slot_new_seed),
diff -ruN a/rtl/rre_cfg_decoder.sv b/rtl/rre_cfg_decoder.sv
--- a/rtl/rre_cfg_decoder.sv
+++ b/rtl/rre_cfg_decoder.sv
@@ -51,9 +51,9 @@
   input  logic [3:0]             member_error,
   input  logic                   hw_slot_error,
   input  logic                   fold_error,
+  input  logic                   crc_error,
 
   // status register
-  input  logic                   status_reserved,
   output logic [STATUS_BITS-1:0] status
 );
 
@@ -185,10 +185,25 @@
     end
   end
 
+  // CRC failure, bit 15, apart from the others because spare cells build it
+  // in the metal-only respin. The set wins over a clear, as for bits 0 to 7.
+  logic status_crc_failed_q;
+  logic crc_failed_clear;
+
+  assign crc_failed_clear = status_clear && packet_data[PACKET_MASK_LSB + STATUS_CRC_FAILED];
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      status_crc_failed_q <= 1'b0;
+    end else begin
+      status_crc_failed_q <= (status_crc_failed_q && !crc_failed_clear) || crc_error;
+    end
+  end
+
   always_comb begin
     status = '0;
     status[EVENT_BITS-1:0] = status_q;
-    status[STATUS_RESERVED] = status_reserved;
+    status[STATUS_CRC_FAILED] = status_crc_failed_q;
   end
 
 endmodule
diff -ruN a/rtl/rre_egress.sv b/rtl/rre_egress.sv
--- a/rtl/rre_egress.sv
+++ b/rtl/rre_egress.sv
@@ -19,6 +19,7 @@
   input  logic [SLOT_BITS-1:0]                job_slot,
   output logic                                job_done,
   output logic [SLOT_BITS-1:0]                job_done_slot,
+  output logic                                crc_error,
 
   // slot table
   input  logic [NUM_SLOTS-1:0]                slot_free,
@@ -468,6 +469,9 @@
   assign job_done = job_done_q;
   assign job_done_slot = job_done_slot_q;
 
+  // A relocation that failed its CRC check, one cycle after its record was written
+  assign crc_error = crc_failed_q && job_done_q;
+
   // readout requester
 
   // One row every READ_PACE cycles, and in an output pass only with a free
diff -ruN a/rtl/rre_pkg.sv b/rtl/rre_pkg.sv
--- a/rtl/rre_pkg.sv
+++ b/rtl/rre_pkg.sv
@@ -78,7 +78,7 @@
   localparam int STATUS_OPEN_BUSY = 5;
   localparam int STATUS_CMD_BAD = 6;
   localparam int STATUS_FOLD_SLOT = 7;
-  localparam int STATUS_RESERVED = 15;
+  localparam int STATUS_CRC_FAILED = 15;
 
   // bank operations
   typedef enum logic [2:0] {
diff --git a/model/rre_ref_model.sv b/model/rre_ref_model.sv
index e3cf16b..f086433 100644
--- a/model/rre_ref_model.sv
+++ b/model/rre_ref_model.sv
@@ -29,6 +29,7 @@ package rre_ref_model_pkg;
   localparam int OPEN_BUSY       = 5;
   localparam int CMD_BAD         = 6;
   localparam int FOLD_SLOT       = 7;
+  localparam int CRC_FAILED      = 15;
 
   // bits whose events are ordered with member-port traffic
   localparam logic [15:0] MEMBER_ORDERED = 16'h006f;
@@ -203,6 +204,7 @@ package rre_ref_model_pkg;
     logic [15:0]    status_after;
     logic [15:0]    beats_after;
     logic [15:0]    clear_mask;
+    logic [15:0]    status_seen;
     bit             resolved;
     bit             record_seen;
     longint         record_time;
@@ -220,6 +222,7 @@ package rre_ref_model_pkg;
       status_after = '0;
       beats_after = '0;
       clear_mask = '0;
+      status_seen = '0;
       resolved = 0;
       record_seen = 0;
       record_time = NEVER;
@@ -798,6 +801,7 @@ package rre_ref_model_pkg;
                              command.code, command.slot), status, must, may);
       command.record_seen = 1;
       command.record_time = now;
+      command.status_seen = status;
       if (command.opened != null)
         command.opened.open_record = now;
       commands_seen++;
@@ -871,6 +875,8 @@ package rre_ref_model_pkg;
       must = (must & ~MEMBER_ORDERED) | (member_must & MEMBER_ORDERED);
       may = (may & ~MEMBER_ORDERED) | (member_may & MEMBER_ORDERED);
       check_status($sformatf("record kind %0d of slot %0d", kind, slot), status, must, may);
+      if (job.job_kind == RECORD_CRC_FAILED)
+        crc_failed_event(job);
       job.record_seen = 1;
       job.record_time = now;
       job.state = SLOT_DONE;
@@ -887,6 +893,14 @@ package rre_ref_model_pkg;
         resolve_blocked(1);
     endfunction
 
+    // CRC_FAILED is set at the end of the cycle after its job's record is written,
+    // which is no later than the cycle in which that record leaves. The record
+    // itself shows the bit as it was.
+    function void crc_failed_event(rre_incarnation job);
+      rre_event item = new(CRC_FAILED, job.close_accept, now + 1, 0, EVENT_DEFINITE);
+      async_events.push_back(item);
+    endfunction
+
     function void chunk_beat(beat_t data, logic [15:0] user, bit last);
       int             offset = int'(user[6:0]);
       int             slot = int'(user[10:7]);
@@ -1083,6 +1097,10 @@ package rre_ref_model_pkg;
       return packets[index].refused;
     endfunction
 
+    function logic [15:0] command_status(int index);
+      return packets[index].status_seen;
+    endfunction
+
     function bit slot_free(int slot);
       return current[slot] == null || current[slot].state == SLOT_DONE;
     endfunction
diff --git a/tb/askim_rre_tb.sv b/tb/askim_rre_tb.sv
index 89fc2a9..e48d207 100644
--- a/tb/askim_rre_tb.sv
+++ b/tb/askim_rre_tb.sv
@@ -733,6 +733,13 @@ module askim_rre_tb;
         tick();
     endtask
 
+    // the status register as the COMMAND record of a STATUS_CLEAR shows it
+    task status_snapshot(logic [15:0] mask, output logic [15:0] status);
+      rre_ticket ticket = control_packet(CMD_STATUS_CLEAR, 0, clear_fields(mask));
+      wait_command(ticket);
+      status = model.command_status(ticket.packet_index);
+    endtask
+
     task clear_status(logic [15:0] mask);
       bit refused;
       command(CMD_STATUS_CLEAR, 0, clear_fields(mask), refused);
@@ -1219,8 +1226,12 @@ module askim_rre_tb;
     // ----------------------------------------------------------------------
 
     task test_crc_fail();
-      int        parity = parity_slot(0);
-      rre_stripe stripe;
+      int          parity = parity_slot(0);
+      rre_stripe   stripe;
+      logic [15:0] status;
+      longint      lag;
+      int          found_clear = 0;
+      int          found_set = 0;
       watchdog_cycles = 20000;
       open_parity(parity);
       host_chunks(parity, 1, 8);
@@ -1258,6 +1269,98 @@ module askim_rre_tb;
       while (parity_pending[parity] > 0)
         tick();
       flush_and_wait(parity);
+
+      // CRC_FAILED: set by the failures above, kept through the relocations, host
+      // beats and clears of other bits since, and cleared by its own clear
+      status_snapshot(16'h7FFF, status);
+      if (!status[CRC_FAILED])
+        bench_fail($sformatf("status %04h after three failed rebuilds, expected CRC_FAILED set", status));
+      status_snapshot(16'h8000, status);
+      if (!status[CRC_FAILED])
+        bench_fail($sformatf("status %04h after a clear of the other bits, expected CRC_FAILED set", status));
+      status_snapshot(16'h0000, status);
+      if (status[CRC_FAILED])
+        bench_fail($sformatf("status %04h after the clear of CRC_FAILED", status));
+
+      // A clear of CRC_FAILED swept across the cycle in which a failure sets it. Its
+      // record shows the bit as the clear found it. Found clear, the bit must be set
+      // once the failure's record has left, also when set and clear met in one cycle.
+      // Found set, it must be clear.
+      watchdog_cycles = cycle + 20000;
+      open_parity(parity);
+      stripe = make_stripe(0, parity, 1, 0, 1);
+      open_stripe(stripe);
+      push_stripe(stripe, 8);
+      wait_stripe(stripe);
+      lag = stripe.record_time - stripe.last_ticket.accept;
+      status_snapshot(16'h8000, status);
+      for (int step = -8; step <= 4; step++) begin
+        rre_ticket clear;
+        rre_ticket probe;
+        bit        found;
+        bit        after;
+        stripe = make_stripe(0, parity, 1, 0, 1);
+        open_stripe(stripe);
+        push_stripe(stripe, 8);
+        while (stripe.last_ticket.accept < 0 || cycle < stripe.last_ticket.accept + lag + step - 1)
+          @(posedge clk);
+        #(period_ns * 0.2);
+        clear = control_packet(CMD_STATUS_CLEAR, 0, clear_fields(16'h8000));
+        wait_stripe(stripe);
+        ticks(4);
+        probe = control_packet(CMD_STATUS_CLEAR, 0, clear_fields(16'h8000));
+        wait_command(probe);
+        found = model.command_status(clear.packet_index)[CRC_FAILED];
+        after = model.command_status(probe.packet_index)[CRC_FAILED];
+        if (clear.accept != stripe.last_ticket.accept + lag + step)
+          bench_fail($sformatf("clear taken at cycle %0d, %0d cycles after the CRC_FAILED record was due",
+                               clear.accept, clear.accept - stripe.last_ticket.accept - lag));
+        if (found == after)
+          bench_fail($sformatf("clear taken %0d cycles from the CRC_FAILED record found the bit at %0d and left it at %0d",
+                               step, found, after));
+        if (!found && found_set > 0)
+          bench_fail($sformatf("clear taken %0d cycles from the CRC_FAILED record found the bit clear, an earlier one found it set",
+                               step));
+        if (found)
+          found_set++;
+        else
+          found_clear++;
+      end
+      $display("crc_fail: clears of CRC_FAILED around its set: %0d found it clear, %0d found it set",
+               found_clear, found_set);
+      if (found_clear == 0 || found_set == 0)
+        bench_fail("the clears of CRC_FAILED did not cross the cycle of its set");
+
+      // set again, then reset in mid-traffic: the packet taken in the first ready
+      // cycle finds the bit clear
+      stripe = make_stripe(0, parity, 1, 0, 1);
+      open_stripe(stripe);
+      push_stripe(stripe, 8);
+      wait_stripe(stripe);
+      status_snapshot(16'h0000, status);
+      if (!status[CRC_FAILED])
+        bench_fail($sformatf("status %04h after a failed rebuild, expected CRC_FAILED set", status));
+      host_slot = parity;
+      host_run = 1;
+      stripe = make_stripe(1, parity, 3, 1, 0);
+      open_stripe(stripe);
+      fork
+        push_stripe(stripe, 8);
+      join_none
+      ticks(200);
+      stripe.aborted = 1;
+      reset_when(0);
+      begin
+        rre_ticket ticket = control_packet(CMD_STATUS_CLEAR, 0, clear_fields(16'h0000));
+        check_ready_rise();
+        wait_command(ticket);
+        if (ticket.accept != member_ready_cycle)
+          bench_fail($sformatf("first packet after reset taken at cycle %0d, mbr_tready rose at %0d",
+                               ticket.accept, member_ready_cycle));
+        if (model.command_status(ticket.packet_index)[CRC_FAILED])
+          bench_fail($sformatf("status %04h in the first cycle after reset, expected CRC_FAILED clear",
+                               model.command_status(ticket.packet_index)));
+      end
     endtask
 
     // ----------------------------------------------------------------------
