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
