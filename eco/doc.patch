diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -24,7 +24,7 @@
 ``rec_valid``       out    1      clk_core  a record is offered
 ``rec_ready``       in     1      clk_core  mode decision takes the record offered in this cycle
 ``rec_data``        out    128    clk_core  the record
-``rt_target``       in     32     clk_core  rate target in eighths of a bit, a level
+``rt_target``       in     32     clk_core  rate target in eighths of a bit, a level, 0 holds the deltas
 ``hclk``            in     1      clock     AHB clock, 2.5 ns
 ``hresetn``         in     1      hclk      AHB reset, active low, synchronous
 ``hsel``            in     1      hclk      slave select
@@ -111,6 +111,14 @@
 A value that is stable from the superblock's first beat to its record is
 therefore the one used.
 
+From release 1.6.1 a superblock compared with a target of zero reports
+``action`` 0 and leaves the deltas as they are, whatever its estimate. Frame
+rate control holds the target at zero until it has an estimate. Any other
+value, 1 included, is compared with the estimate and the band as before
+(``specification.rst``, Rate control). In release 1.6 and earlier a zero
+target is compared like any other value, so the deltas move up after every
+superblock whose estimate exceeds the band.
+
 AHB-Lite registers
 ------------------
 
@@ -220,6 +228,9 @@
 ``rec_ready`` low for any length        the lanes wait for a free record entry; no record is lost
 rate target change inside a             the value registered when the last work item enters the
 superblock                              lanes is used
+zero rate target in the last            that superblock reports action 0, and the next frame's first
+superblock before a ``pix_sof`` that    superblock still runs on the commit's ``clamp(dinit)``
+applies a commit
 ======================================  ==========================================================
 
 Resets
@@ -284,6 +295,9 @@
 1.6      0x5A51_0106  0x7A5C_0001  function of 1.3 with spare cells for metal-only
                                    changes and the revision bits on tie cells; the
                                    chains are stitched again on the new placement
+1.6.1    0x5A51_1106  0x8A5C_0001  a zero rate target holds the deltas (`Rate
+                                   target`_), made on the 1.6 layout by rewiring
+                                   metal only
 =======  ===========  ===========  =================================================
 
 From release 1.6, ``ID[15:12]`` is the metal revision and ``IDCODE[31:28]``
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -213,8 +213,10 @@
 
 The controller holds eight signed 6-bit deltas ``d[s]``. The quantizer index
 of segment ``s`` is ``clamp(base_q + d[s], 0, 255)``. After each superblock,
-with ``T`` the sampled rate target and ``W`` the band::
+with ``T`` the sampled rate target and ``W`` the band, the first row that
+applies is taken::
 
+    T = 0             action hold:  d[s] unchanged
     bits > T + W      action up:    d[s] = clamp(d[s] + step, dmin[s], dmax[s])
     bits + W < T      action down:  d[s] = clamp(d[s] - step, dmin[s], dmax[s])
     otherwise         action hold:  d[s] unchanged
@@ -223,6 +225,16 @@
 else ``x``, evaluated in that order. The sums are taken without overflow.
 The new deltas apply from the next superblock's first work item.
 
+The first row is new in release 1.6.1. Frame rate control drives
+``rt_target`` to zero until it has its first estimate, and up to release 1.6
+the unit then moved the deltas up after every superblock whose estimate
+exceeded the band. From 1.6.1 a superblock compared with a zero target keeps
+its deltas and reports action hold, and the deltas move again from the first
+superblock whose target is not zero. For example, with ``W = 256`` a
+superblock estimated at 18,000 eighths of a bit takes action up against
+``T = 1`` and hold against ``T = 0``. A commit still restarts the deltas at
+the next ``pix_sof`` (see Frames and configuration), whatever the target.
+
 Frames and configuration
 ------------------------
 
@@ -291,6 +303,12 @@
 registered every cycle, and the value registered when the superblock's last
 work item enters the lanes is the one compared.
 
+In release 1.6.1 that value (``target_sb``) also feeds a 32-bit zero detect.
+When it is zero, stage 7 registers both band flags as clear, so stage 8 takes
+the hold set and the record's ``action`` reads 0 (see Planned use in release
+1.6.1). ``target_sb`` is loaded about eight cycles before the superblock's
+last block reaches stage 7, so the detect has a full cycle.
+
 The testbench asserts the 10-cycle limit on every superblock, and the
 sustained workload prints ``FIGURE sb_cycles N``, the mean record interval,
 whose limit is 4,106 at 8 lanes.
