# ----------------------------------------------------------------
# bunburia_ftl8-release-1.7.patch : metal revision 1 in the RTL and the bench
# ----------------------------------------------------------------
# Written by scripts/metal_patch.sh --lanes 8 1 eco/bunburia_ftl8-release-1.7.patch

--- a/model/bunburia_model.py
+++ b/model/bunburia_model.py
@@ -8,7 +8,7 @@
 # -- Constants ---------------------------------------------------
 
 NODE_ID         = 0xB
-ID_VALUE        = 0x42461700
+ID_VALUE        = 0x42461701
 MAX_BEATS       = 512
 SLOT_WORDS      = 64
 BANK_WORDS      = 256
--- a/rtl/release_pkg.sv
+++ b/rtl/release_pkg.sv
@@ -6,6 +6,6 @@
 
     // Low half of the ID register: major [15:12], minor [11:8] and
     // metal revision [7:0]. A metal revision changes only this value.
-    localparam logic [15:0] RELEASE = 16'h1700;
+    localparam logic [15:0] RELEASE = 16'h1701;
 
 endpackage
--- a/tb/ftl_bench.sv
+++ b/tb/ftl_bench.sv
@@ -94,7 +94,7 @@
     localparam logic [15:0] MBIST_STATUS    = 16'hB007;
     localparam logic [15:0] MBIST_FAIL      = 16'hB00C;
     localparam logic [15:0] ID_BLOCK        = 16'h4246;
-    localparam logic [15:0] ID_RELEASE      = 16'h1700;  // release 1.7, metal revision 0
+    localparam logic [15:0] ID_RELEASE      = 16'h1701;  // release 1.7, metal revision 1
     localparam logic [31:0] ID_VALUE        = {ID_BLOCK, ID_RELEASE};
 
     localparam logic [7:0] OP_END         = 8'h00;
--- a/tests/cases8/bursts.cmd.hex
+++ b/tests/cases8/bursts.cmd.hex
@@ -2,7 +2,7 @@
 // bursts: bursts with distances of 4, 10 and 4 symbols at 1620 Hz
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/corners.cmd.hex
+++ b/tests/cases8/corners.cmd.hex
@@ -2,7 +2,7 @@
 // corners: saturation, phase wrap, singular pairs and absent elements
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/fifo.cmd.hex
+++ b/tests/cases8/fifo.cmd.hex
@@ -2,7 +2,7 @@
 // fifo: phase FIFO held full while gaps stretch the pair spacing
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/gaps.cmd.hex
+++ b/tests/cases8/gaps.cmd.hex
@@ -2,7 +2,7 @@
 // gaps: symbol gaps of 0, 1, 24, 25, 26 and 3000 cycles
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/lanes.cmd.hex
+++ b/tests/cases8/lanes.cmd.hex
@@ -2,7 +2,7 @@
 // lanes: sustained 273-RB symbols and lone one-beat symbols for the lane runs
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/lengths.cmd.hex
+++ b/tests/cases8/lengths.cmd.hex
@@ -2,7 +2,7 @@
 // lengths: length sequences, malformed symbols and qualification
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/mbist.cmd.hex
+++ b/tests/cases8/mbist.cmd.hex
@@ -2,7 +2,7 @@
 // mbist: memory test outcomes, EXPECT_FAIL and the ENABLE rule
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/mbist_bridge.cmd.hex
+++ b/tests/cases8/mbist_bridge.cmd.hex
@@ -2,7 +2,7 @@
 // mbist_bridge: memory test with a bridge fault in macro 2
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/mbist_coupling.cmd.hex
+++ b/tests/cases8/mbist_coupling.cmd.hex
@@ -2,7 +2,7 @@
 // mbist_coupling: memory test with a coupling fault in macro 5
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/mbist_refused.cmd.hex
+++ b/tests/cases8/mbist_refused.cmd.hex
@@ -2,7 +2,7 @@
 // mbist_refused: START refused in a paused symbol, and accesses during a test
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/mbist_reset.cmd.hex
+++ b/tests/cases8/mbist_reset.cmd.hex
@@ -2,7 +2,7 @@
 // mbist_reset: core reset during a memory test and the recovery
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/mbist_ring_reset.cmd.hex
+++ b/tests/cases8/mbist_ring_reset.cmd.hex
@@ -2,7 +2,7 @@
 // mbist_ring_reset: ring reset during a memory test, which runs on
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
@@ -945,7 +945,7 @@
 0bb00600000001000000000000000000000000000000000000000000000000000000000000000000
 08006400000000000000000000000000000000000000000000000000000000000000000000000000
 06000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
 0ab00100000000000000000000000000000000000000000000000000000000000000000000000000
 02b00100000001000000000000000000000000000000000000000000000000000000000000000000
@@ -2853,7 +2853,7 @@
 03b00600000002100000000000000000000000000000000000000000000000000000000000000000
 08006400000000000000000000000000000000000000000000000000000000000000000000000000
 06000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
 0ab00100000000000000000000000000000000000000000000000000000000000000000000000000
 03b00600000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/offsets.cmd.hex
+++ b/tests/cases8/offsets.cmd.hex
@@ -2,7 +2,7 @@
 // offsets: carrier offset and mixed lengths at a 1 ppm sampling offset
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/order.cmd.hex
+++ b/tests/cases8/order.cmd.hex
@@ -2,7 +2,7 @@
 // order: register writes and bank selections racing a waiting first beat
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/overlap.cmd.hex
+++ b/tests/cases8/overlap.cmd.hex
@@ -2,7 +2,7 @@
 // overlap: ring accesses beside waiting and streaming beats
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
@@ -4757,7 +4757,7 @@
 06000800000000000000000000000000000000000000000000000000000000000000000000000000
 0400000000000b000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00100000001000000000000000000000000000000000000000000000000000000000000000000
 03b00100000001100000000000000000000000000000000000000000000000000000000000000000
 03b00200000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/queued.cmd.hex
+++ b/tests/cases8/queued.cmd.hex
@@ -2,7 +2,7 @@
 // queued: last beats offered while earlier beats wait inside
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/recovery.cmd.hex
+++ b/tests/cases8/recovery.cmd.hex
@@ -2,7 +2,7 @@
 // recovery: both copies lost, defaults and the CONFIG_LOST flag
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/reset_core.cmd.hex
+++ b/tests/cases8/reset_core.cmd.hex
@@ -2,7 +2,7 @@
 // reset_core: core reset in mid-symbol and after a last beat
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
@@ -3413,7 +3413,7 @@
 0100000000000000eff9b2282761b08faca1fb75e80af17cedeabec50751f646e811e10b0ad31060
 0100000000000048000000002a3ae7ba00000000f3862c3400000000d1a80fbe00000000dbab334f
 05000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
 0ab00300000615000000000000000000000000000000000000000000000000000000000000000000
 08004000000000000000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/reset_min.cmd.hex
+++ b/tests/cases8/reset_min.cmd.hex
@@ -2,7 +2,7 @@
 // reset_min: minimum-length resets around register and reference writes
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/reset_reference.cmd.hex
+++ b/tests/cases8/reset_reference.cmd.hex
@@ -2,7 +2,7 @@
 // reset_reference: reference writes in every ring cycle after minimum core resets
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/reset_ring.cmd.hex
+++ b/tests/cases8/reset_ring.cmd.hex
@@ -2,7 +2,7 @@
 // reset_ring: ring reset in mid-traffic while the core tracks
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
@@ -2586,7 +2586,7 @@
 0100000000000000530e35ebf31ad37ab8bbc8b6059c5a8c336abf46f83afbebbb0cfb78290a3e8e
 01000000000000480000000018a8179a00000000162e1c7500000000279ec2db0000000022481226
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
 0ab00100000001000000000000000000000000000000000000000000000000000000000000000000
 03b00100000001100000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/ring.cmd.hex
+++ b/tests/cases8/ring.cmd.hex
@@ -2,7 +2,7 @@
 // ring: register map, acceptance rules and bank swaps
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
@@ -94,7 +94,7 @@
 03b01d00020001100000000000000000000000000000000000000000000000000000000000000000
 03b01e00040003100000000000000000000000000000000000000000000000000000000000000000
 03b01f120001ff100000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 02b000ffffffff000000000000000000000000000000000000000000000000000000000000000000
 02b003ffffffff000000000000000000000000000000000000000000000000000000000000000000
 02b005ffffffff000000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases8/workload.cmd.hex
+++ b/tests/cases8/workload.cmd.hex
@@ -2,7 +2,7 @@
 // workload: twelve back-to-back 273-RB symbols, cells at +-1620 Hz
 07000800000000000000000000000000000000000000000000000000000000000000000000000000
 08000800000000000000000000000000000000000000000000000000000000000000000000000000
-03b00042461700100000000000000000000000000000000000000000000000000000000000000000
+03b00042461701100000000000000000000000000000000000000000000000000000000000000000
 0ab00400000002000000000000000000000000000000000000000000000000000000000000000000
 02b004ffffffff100000000000000000000000000000000000000000000000000000000000000000
 03b00400000000100000000000000000000000000000000000000000000000000000000000000000
