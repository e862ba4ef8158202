diff --git a/doc/interface.rst b/doc/interface.rst
index ede79f9..2f7c365 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -182,6 +182,9 @@ beat is taken at a rising edge of ``clk`` where ``smp_valid`` and
 * The taken beat with ``smp_last`` closes the window, and ``smp_ready`` is low
   from the next cycle until the next pass is loaded. A beat with both markers
   is a window of one beat.
+* The scores sum the terms of beats 2 onwards of the window (Specification,
+  Filtered Q, scaled I and the tone terms). A window of one or two beats
+  gives every score 0.
 * A taken beat without ``smp_first`` while no window is open is ignored.
 * A taken beat with ``smp_first`` inside an open window starts the window
   again, and the beats before it are discarded.
@@ -433,3 +436,9 @@ a constant of the RTL, derived from the magnitude unit's timing in
 ``ske_pkg``: the drain of 7 cycles, the 16 * H + 15 cycles from the
 magnitude unit's start to its last score, and one more, which gives 103 at
 H = 5. The top ORs the eight return buses together.
+
+A tile's sums take the terms of beats 2 onwards of its window. After a beat
+with ``stream_last``, at least one cycle must pass with ``stream_valid`` low
+before the next beat with ``stream_first``, or the last beat's terms are
+lost. The spine keeps the port's order and spacing, and ``smp_ready`` falls
+the cycle after a last beat, so the top never sends two windows closer.
diff --git a/doc/specification.rst b/doc/specification.rst
index 3d6313b..bd3e0f9 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -79,8 +79,8 @@ For every sample n of the window::
     If[n] = 2 * I[n-m]                                       (1 fractional bit)
     S[n]  = If[n]^2 + Qf[n]^2
     P[n]  = If[n]*If[n-1] + Qf[n]*Qf[n-1]
-    A     = sum over n of (-1)^n * S[n]
-    B     = sum over n of (-1)^n * P[n]
+    A     = sum over n = 4 .. L-1 of (-1)^n * S[n]
+    B     = sum over n = 4 .. L-1 of (-1)^n * P[n]
 
 ``>>`` is an arithmetic shift, so the rounding is half up. ``sat10`` clamps to
 -512..511. Qf[-1] and If[-1] are zero by the rule on samples before the
@@ -88,6 +88,20 @@ window. The alternating sign is the symbol-rate tone at two samples per
 symbol, so no rotation multiplier is needed. S[n] and P[n] are at most 2^19 in
 magnitude, so a window of 8,192 beats keeps A and B within 2^33.
 
+The sums are taken in valid mode (release 1.8): both leave out the terms of
+beats 0 and 1 (samples 0 to 3), whose filter and lag terms read samples
+before the window and so depend on each hypothesis's taps and delay. Beats 0
+and 1 still fill the Q and I history, so their samples reach the terms of
+beats 2 and 3. The rules that follow from this:
+
+* A window of one or two beats gives A = B = 0, so every score is 0.
+* A beat counts by its place among the window's accepted beats. Gaps in
+  ``smp_valid`` between beats are not beats.
+* A first beat inside an open window starts the count again at beat 0.
+* A core reset clears the count with the sums.
+
+Up to release 1.7 the sums ran over every sample of the window, n = 0 to L-1.
+
 I squared and the I lag-one product depend only on m. They are formed once
 per tile and delayed by 0 to 3 samples for each hypothesis.
 
@@ -119,6 +133,16 @@ samples 2b and 2b+1.
    * - ``acc_a``, ``acc_b``
      - A and B
 
+The front keeps one flag, ``past_second``, which is set when a beat other
+than a first one passes stage 5 and cleared by a first beat. Stage 5's valid
+bit (``late_valid``) is sent to the hypotheses only for a beat that finds it
+set, so the terms of beats 0 and 1 enter ``tone_a`` and ``tone_b`` as zero.
+The sums are cleared while a window's first beat is in the stage before
+them, so the term that is in ``tone_a`` and ``tone_b`` at that edge is lost.
+A tile window must therefore be followed by at least one cycle without a beat
+after its last beat before the next window's first beat. The top gives it,
+because ``smp_ready`` falls the cycle after a last beat is taken.
+
 The front forms the I terms for delays 0 and 1 in the stage of
 ``q_square_diff``, from I held one stage, and keeps the previous beat's
 terms for delays 2 and 3. The filter's four products of a sample are never
diff --git a/rtl/ske_tile_front.sv b/rtl/ske_tile_front.sv
index 51a22e6..acfbf5a 100644
--- a/rtl/ske_tile_front.sv
+++ b/rtl/ske_tile_front.sv
@@ -26,7 +26,7 @@ module ske_tile_front #(
   output logic                               qf_first,
   output logic [3:0][15:0]                   i_square_diff,  // by I delay m, stage 6
   output logic [3:0][15:0]                   i_lag_diff,
-  output logic                               late_valid,     // stage 5
+  output logic                               late_valid,     // stage 5, beats 2 onwards
   output logic                               late_first,
   output logic                               window_end,     // the last beat is in the accumulators
   output logic                               last_taken,     // the last beat is in the input register
@@ -122,9 +122,25 @@ module ske_tile_front #(
 
   assign qf_valid   = stage_valid[4];
   assign qf_first   = stage_first[4];
-  assign late_valid = stage_valid[5];
   assign late_first = stage_first[5];
 
+  // SCORED BEATS
+  // Beats 0 and 1 of a window only fill the sample history, so their tone
+  // terms are dropped. The flag is set by the first beat after a window's
+  // first one and cleared by the next first beat, and late_valid carries
+  // only the beats that it passes.
+  logic past_second;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      past_second <= 1'b0;
+    end else if (stage_valid[5]) begin
+      past_second <= !stage_first[5];
+    end
+  end
+
+  assign late_valid = stage_valid[5] && !stage_first[5] && past_second;
+
   // Q HISTORY
   // Samples before the first one of a window read as zero. Each hypothesis
   // gets its own copy, because one register would drive the eight products
