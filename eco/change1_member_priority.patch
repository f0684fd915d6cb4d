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
@@ -350,6 +348,29 @@
     end
   end
 
+  // Losses of the member's oldest entry, 0 to 4, with bit 2 set at four. Below
+  // four a member grant without a loss clears the count. At four only a grant on
+  // the masked bank, the oldest entry's, clears it, and losses are not counted.
+  // The low bits are zero at four, so bit 2 alone is the priority, which comes
+  // back as member_first through the top's hook net.
+  logic [2:0] loss_count_q;
+  logic       member_granted;
+  logic       oldest_granted;
+
+  assign member_granted = |mbr_issue_bank_q;
+  assign oldest_granted = |(mbr_issue_bank_q & host_mask_q);
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      loss_count_q <= '0;
+    end else begin
+      loss_count_q[2] <= (loss_count_q[2] && !oldest_granted) || (member_lost_q && loss_count_q[1:0] == 2'd3);
+      loss_count_q[1:0] <= (loss_count_q[2] || (member_granted && !member_lost_q)) ? 2'd0 : loss_count_q[1:0] + {1'b0, member_lost_q};
+    end
+  end
+
+  assign member_priority = loss_count_q[2];
+
   // selected entries
   logic [B-1:0]         mbr_sel_bank;
   logic [ROW_BITS-1:0]  mbr_sel_row;
