Base of the metal-only ECO trial: the top with the intake stations' ready gate of
release 1.0, which reads the core reset synchronizer. make eco-base-tree applies
this patch to a copy of HEAD in build/eco/base. It undoes the change of release 1.1
(commit d570b3c) and nothing else, so the south stations and every partition stay
as they are in this tree.

diff --git a/rtl/top/guayas_hes.sv b/rtl/top/guayas_hes.sv
index 513a46b..25584f6 100644
--- a/rtl/top/guayas_hes.sv
+++ b/rtl/top/guayas_hes.sv
@@ -125,9 +125,8 @@ module guayas_hes
   // core reset in their own channel, so only the synchronizer output, with a
   // few loads, crosses the die. The policy and the north lanes take the copy
   // below, the south lanes their station's copy, and each partition registers
-  // it once more. Each intake station gates its ready with a reset
-  // synchronizer of its own, so the ports drop ready as soon as the reset
-  // arrives without a reset net across the die.
+  // it once more. The intake ready gates also see the synchronizer output
+  // itself, so the ports drop ready as soon as the reset arrives.
   // core_in_reset is the level that the fabric synchronizes for STATUS.
   always_ff @(posedge clk) begin
     if (!core_sync_rst_n) begin
@@ -142,7 +141,6 @@ module guayas_hes
   // lane 0
   hes_intake u_intake0 (
     .clk         (clk),
-    .async_rst_n (rst_n),
     .sync_rst_n  (core_sync_rst_n),
     .scan_en     (scan_en),
     .desc_valid  (desc0_valid),
@@ -199,7 +197,6 @@ module guayas_hes
   // lane 1
   hes_intake u_intake1 (
     .clk         (clk),
-    .async_rst_n (rst_n),
     .sync_rst_n  (core_sync_rst_n),
     .scan_en     (scan_en),
     .desc_valid  (desc1_valid),
@@ -256,7 +253,6 @@ module guayas_hes
   // lane 2
   hes_intake u_intake2 (
     .clk         (clk),
-    .async_rst_n (rst_n),
     .sync_rst_n  (core_sync_rst_n),
     .scan_en     (scan_en),
     .desc_valid  (desc2_valid),
@@ -313,7 +309,6 @@ module guayas_hes
   // lane 3
   hes_intake u_intake3 (
     .clk         (clk),
-    .async_rst_n (rst_n),
     .sync_rst_n  (core_sync_rst_n),
     .scan_en     (scan_en),
     .desc_valid  (desc3_valid),
diff --git a/rtl/top/hes_intake.sv b/rtl/top/hes_intake.sv
index 68eadbd..51678c4 100644
--- a/rtl/top/hes_intake.sv
+++ b/rtl/top/hes_intake.sv
@@ -3,7 +3,6 @@ module hes_intake
   import hes_pkg::*;
 (
   input  logic                 clk,
-  input  logic                 async_rst_n,
   input  logic                 sync_rst_n,
   input  logic                 scan_en,
 
@@ -19,7 +18,6 @@ module hes_intake
   localparam int CREDIT_BITS = $clog2(CREDITS + 1);
 
   logic                   rst_n;
-  logic                   ready_rst_n;
   logic                   ready;
   logic                   transfer;
   logic [CREDIT_BITS-1:0] credits;
@@ -35,25 +33,14 @@ module hes_intake
     end
   end
 
-  // The ready output has a reset synchronizer of its own, inside the
-  // station's region, so that no reset net crosses the die on the way to the
-  // port. It clears at once with the core reset input, as the core
-  // synchronizer does, and releases on the second edge after it. ready rises
-  // only on the edge after rst_n, which follows the core synchronizer by one
-  // edge, so ready_rst_n is high by then whichever synchronizer leaves reset
-  // first. The source thus sees ready drop in the cycle the reset arrives,
-  // and the transfer uses the gated ready, so that the station and the source
-  // agree on every transfer.
-  hes_reset_sync u_ready_reset_sync (
-    .clk         (clk),
-    .async_rst_n (async_rst_n),
-    .sync_rst_n  (ready_rst_n)
-  );
-
   // Ready is a register that is only high when the descriptor taken at the
   // next edge moves on to the lane at that edge with a credit spent, so the
   // station never has to hold a second descriptor and needs no skid entry.
-  assign desc_ready = ready && ready_rst_n;
+  // sync_rst_n asserts asynchronously, a cycle before rst_n reaches our
+  // registers. It pulls ready low in the cycle the reset arrives, and the
+  // transfer uses the gated ready so that the station and the source agree
+  // on every transfer.
+  assign desc_ready = ready && sync_rst_n;
   assign transfer = desc_valid && desc_ready;
 
   // credits and ready
