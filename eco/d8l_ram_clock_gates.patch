# D8L: each RAM's clock gated by its own enable, and each queue RAM port's by its own.
# Applied to D8's source copy after both changes' patches (make d8l-source VARIANT=d8l).
--- a/rtl/rre_acc_bank.sv
+++ b/rtl/rre_acc_bank.sv
@@ -142,6 +142,7 @@
 
   rre_sram_256x128 u_sram_lo (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (sram_enable),
     .write_enable (sram_write),
     .address      (sram_address),
@@ -151,6 +152,7 @@
 
   rre_sram_256x128 u_sram_hi (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (sram_enable),
     .write_enable (sram_write),
     .address      (sram_address),
--- a/rtl/rre_egress.sv
+++ b/rtl/rre_egress.sv
@@ -226,6 +226,7 @@
 
   rre_sram_2p_128x64 u_cmd_queue (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (rst_sync_n && job_valid),
     .write_address (cmd_write_pointer_q),
     .write_data    (cmd_write_data),
@@ -306,6 +307,7 @@
 
   rre_sram_2p_128x64 u_cpl_queue (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (cpl_write),
     .write_address (cpl_write_pointer_q),
     .write_data    (cpl_write_data),
--- a/rtl/rre_sram_256x128.sv
+++ b/rtl/rre_sram_256x128.sv
@@ -1,7 +1,14 @@
-// Single-port 256 x 128 SRAM
+// Single-port 256 x 128 SRAM with its clock gated by its own enable
+//
+// The macro's view charges a full access to its clock pin at every edge, whatever
+// ce_in is, and its contents and read port change only at an edge with ce_in high.
+// The gate passes the clock in exactly the cycles whose enable is high, so the macro
+// sees the same accesses as on a free clock. In scan shift the gate is held open and
+// the macro is clocked every cycle, as it is without the gate.
 
 module rre_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -9,8 +16,17 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  rre_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/rre_sram_2p_128x64.sv
+++ b/rtl/rre_sram_2p_128x64.sv
@@ -1,7 +1,14 @@
-// Two-port 128 x 64 register file, one write and one read port on one clock
+// Two-port 128 x 64 register file, one write and one read port on one clock, each
+// port's clock gated by its own enable
+//
+// The macro's view charges each clock pin at every edge, whatever the port's enable
+// is, and a port acts only at an edge with its enable high. Each gate passes the clock
+// in exactly the cycles whose enable is high, so the macro sees the same writes and
+// reads as on a free clock. In scan shift both gates are held open.
 
 module rre_sram_2p_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -13,13 +20,30 @@
   // whole words only
   localparam logic [63:0] WRITE_MASK = '1;
 
+  logic write_clk;
+  logic read_clk;
+
+  rre_clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  rre_clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  (WRITE_MASK),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
