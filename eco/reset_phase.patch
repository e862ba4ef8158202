diff --git a/doc/specification.rst b/doc/specification.rst
index f8f032f..931daf1 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -294,6 +294,17 @@ is asserted, so those registers see it. The gates of registers without a
 reset (the spine's coefficient registers, the search's score pipeline and
 running maximum) stay closed in reset.
 
+A synchronizer's output falls as soon as its reset pin does, at any phase of
+the clock, so a register that the reset leaves as it is must not take its
+enable or data from it. Such registers take copies of the core and ring
+resets in ``clk`` that pass two more flops after the synchronizers and
+change only at rising edges of ``clk``. The copies reach the core half of
+the ring bridge and the reset term of the three gates that clock registers
+both with and without a reset (the coefficient generator's, the divider's
+and the search's gain store). Those gates pass the edges from the third or
+fourth after ``rst_n`` falls until two edges after the synchronized reset is
+released.
+
 .. list-table::
    :header-rows: 1
 
@@ -304,12 +315,15 @@ running maximum) stay closed in reset.
      - 8 cycles of ``clk``
      - aborts any search, clears the accumulators and the skew word, drops
        ``smp_ready`` and ``skw_valid``, returns every setting to its default.
-       The core half of the ring bridge is not reset and answers every ring
-       request with the error status while ``ske_regs`` is in reset.
+       The core half of the ring bridge is not reset. It answers a request
+       with status 1, a read with zero data, when the synchronized core
+       reset was asserted at the edge of ``clk`` that performed it.
    * - ``ring_rst_n`` alone
      - 4 cycles of ``ring_clk``
      - clears the ring node and the ring half of the bridge, then the core
-       half through a synchronizer into ``clk``. The search goes on. The
+       half from the third or fourth rising edge of ``clk`` after
+       ``ring_rst_n`` falls, through a synchronizer into ``clk`` and the
+       copy. The search goes on. The
        node takes a frame whose first byte is on ``ring_in`` at the second
        rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later. An
        earlier frame is ignored.
@@ -327,6 +341,13 @@ request that is outstanding when the ring reset is asserted is performed
 completely or not at all, because the core performs a request in a single
 cycle. Its response is lost, so software reads back or repeats it.
 
+The core half takes a request's answer in the cycle that performs it. The
+answer then settles for two cycles, after which the copy of the core reset
+shows whether the synchronized core reset was asserted at the performing
+edge. If it was, the answer becomes status 1 with zero read data. The
+acknowledge rises only then, so the ring half never loads an answer that can
+still change.
+
 Scan and clock gating
 ---------------------
 
diff --git a/rtl/corvus_ske.sv b/rtl/corvus_ske.sv
index 8816d5e..783b223 100644
--- a/rtl/corvus_ske.sv
+++ b/rtl/corvus_ske.sv
@@ -66,6 +66,23 @@ module corvus_ske #(
     .rst_n       (ring_reset_n)
   );
 
+  // The synchronizers' outputs fall as soon as a reset pin does, at any
+  // phase of clk. Registers that a reset clears take them. Registers that a
+  // reset leaves as they are take their enables and data only from these
+  // copies, two flops later, which change only at edges of clk: the clock
+  // gates of registers without a reset and the core half of the ring bridge.
+  logic core_rst_held_n;
+  logic bridge_rst_held_n;
+
+  ske_sync #(
+    .WIDTH (2)
+  ) u_reset_hold (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     ({core_rst_n, bridge_rst_n}),
+    .q     ({core_rst_held_n, bridge_rst_held_n})
+  );
+
   // SAMPLE PORT
   logic        arm;
   logic        beat_accept;
@@ -374,6 +391,7 @@ module corvus_ske #(
   ) u_search (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .gate_rst_n        (core_rst_held_n),
     .scan_en           (scan_en),
     .control_enable    (control_enable),
     .coarse_start      (coarse_start),
@@ -411,6 +429,7 @@ module corvus_ske #(
   ) u_coef_gen (
     .clk        (clk),
     .rst_n      (core_rst_n),
+    .gate_rst_n (core_rst_held_n),
     .scan_en    (scan_en),
     .start      (coef_start),
     .base       (coef_base),
@@ -500,8 +519,8 @@ module corvus_ske #(
     .response_status  (response_status),
     .response_data    (response_data),
     .clk              (clk),
-    .bridge_rst_n     (bridge_rst_n),
-    .core_rst_n       (core_rst_n),
+    .bridge_rst_n     (bridge_rst_held_n),
+    .core_rst_n       (core_rst_held_n),
     .access           (access),
     .access_write     (access_write),
     .access_address   (access_address),
diff --git a/rtl/ske_coef_gen.sv b/rtl/ske_coef_gen.sv
index 71f23ac..f38c6c0 100644
--- a/rtl/ske_coef_gen.sv
+++ b/rtl/ske_coef_gen.sv
@@ -5,6 +5,7 @@ module ske_coef_gen #(
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        gate_rst_n,  // rst_n two edges later, changes only at edges
   input  logic                        scan_en,
 
   // base, step and enable hold while the pass is generated
@@ -25,13 +26,14 @@ module ske_coef_gen #(
 
   // CLOCK GATE
   // Open while a pass is generated, until the last word's valid has fallen,
-  // and in reset.
+  // and in reset. The gate also clocks registers without a reset, so its
+  // reset term is the copy that changes only at edges of clk.
   logic                        acc_valid;
   logic                        phase_valid;
   logic                        gated_clk;
   logic                        gate_enable;
 
-  assign gate_enable = start || acc_valid || phase_valid || coef_valid || !rst_n;
+  assign gate_enable = start || acc_valid || phase_valid || coef_valid || !gate_rst_n;
 
   ske_clock_gate u_clock_gate (
     .clk         (clk),
diff --git a/rtl/ske_divider.sv b/rtl/ske_divider.sv
index f615156..35a57aa 100644
--- a/rtl/ske_divider.sv
+++ b/rtl/ske_divider.sv
@@ -6,6 +6,7 @@ module ske_divider #(
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      gate_rst_n,  // rst_n two edges later, changes only at edges
   input  logic                      scan_en,
 
   // the quotient must fit QUOTIENT_WIDTH bits
@@ -40,11 +41,13 @@ module ske_divider #(
   assign next_partial = (DIVISOR_WIDTH + 1)'(trial + addend + {{(SUM_WIDTH - 1){1'b0}}, ~negative});
 
   // CLOCK GATE
-  // Open from the start until done has fallen again, and in reset.
+  // Open from the start until done has fallen again, and in reset. The gate
+  // also clocks the datapath, which has no reset, so its reset term is the
+  // copy that changes only at edges of clk.
   logic gated_clk;
   logic gate_enable;
 
-  assign gate_enable = start || running || done || !rst_n;
+  assign gate_enable = start || running || done || !gate_rst_n;
 
   ske_clock_gate u_clock_gate (
     .clk         (clk),
diff --git a/rtl/ske_ring_bridge.sv b/rtl/ske_ring_bridge.sv
index 680122a..fc62cb7 100644
--- a/rtl/ske_ring_bridge.sv
+++ b/rtl/ske_ring_bridge.sv
@@ -15,8 +15,8 @@ module ske_ring_bridge (
 
   // CORE HALF
   input  logic        clk,
-  input  logic        bridge_rst_n,     // ring reset synchronized into clk
-  input  logic        core_rst_n,       // registers in reset while low
+  input  logic        bridge_rst_n,     // ring reset in clk, changes only at edges of clk
+  input  logic        core_rst_n,       // core reset in clk, changes only at edges of clk
 
   output logic        access,
   output logic        access_write,
@@ -115,10 +115,17 @@ module ske_ring_bridge (
 
   // CORE HALF
   // Reset only by the ring reset, so a core reset never cuts a handshake.
-  // A request is performed in a single cycle, and while the registers are in
-  // reset it is answered with status 1 and nothing is done.
-  logic request_core;
-  logic perform;
+  // Both resets come as copies that change only at edges of clk, so the
+  // registers' write enable and the inputs of the answer registers, which no
+  // reset clears, do too, whatever the phase at which a reset pin falls.
+  // A request is performed in a single cycle and its answer is taken in that
+  // cycle. The answer then settles for two cycles: at their end the core
+  // reset's copy shows whether the core reset had reached the registers by
+  // the edge that performed the request, and if it had, the answer becomes
+  // status 1 with zero data. Only then does the acknowledge rise.
+  logic       request_core;
+  logic       perform;
+  logic [1:0] settle;
 
   ske_sync #(
     .WIDTH (1)
@@ -129,31 +136,33 @@ module ske_ring_bridge (
     .q     (request_core)
   );
 
-  assign perform        = request_core & ~acknowledge & bridge_rst_n;
-  assign access         = perform & core_rst_n;
+  assign perform        = request_core & ~acknowledge & ~(|settle) & bridge_rst_n;
+  assign access         = perform;
   assign access_write   = request_write;
   assign access_address = request_address;
   assign access_data    = request_data;
 
   always_ff @(posedge clk) begin
     if (!bridge_rst_n) begin
+      settle      <= 2'b00;
       acknowledge <= 1'b0;
-    end else if (perform) begin
-      acknowledge <= 1'b1;
-    end else if (!request_core) begin
-      acknowledge <= 1'b0;
+    end else begin
+      settle <= {settle[0], perform};
+      if (settle[1]) begin
+        acknowledge <= 1'b1;
+      end else if (!request_core) begin
+        acknowledge <= 1'b0;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (perform) begin
-      if (core_rst_n) begin
-        answer_status <= access_status;
-        answer_data   <= access_read_data;
-      end else begin
-        answer_status <= STATUS_IN_RESET;
-        answer_data   <= 32'd0;
-      end
+      answer_status <= access_status;
+      answer_data   <= access_read_data;
+    end else if (settle[1] && !core_rst_n) begin
+      answer_status <= STATUS_IN_RESET;
+      answer_data   <= 32'd0;
     end
   end
 
diff --git a/rtl/ske_search.sv b/rtl/ske_search.sv
index 481cdc0..9340ff9 100644
--- a/rtl/ske_search.sv
+++ b/rtl/ske_search.sv
@@ -5,6 +5,7 @@ module ske_search #(
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        gate_rst_n,  // rst_n two edges later, changes only at edges
   input  logic                        scan_en,
 
   input  logic                        control_enable,
@@ -68,12 +69,14 @@ module ske_search #(
 
   // GAIN STORE
   // Scores return in hypothesis order, as the coefficients went out, so the
-  // gains shift in during the load and shift out as the scores arrive.
+  // gains shift in during the load and shift out as the scores arrive. The
+  // store has no reset, so the gate's reset term is the copy of the reset
+  // that changes only at edges of clk.
   logic [HYPS-1:0][15:0] gain_store;
   logic                  gain_shift;
   logic                  gain_clk;
 
-  assign gain_shift = coef_valid | score_valid | ~rst_n;
+  assign gain_shift = coef_valid | score_valid | ~gate_rst_n;
 
   ske_clock_gate u_gain_gate (
     .clk         (clk),
@@ -272,14 +275,15 @@ module ske_search #(
     .DIVISOR_WIDTH  (36),
     .QUOTIENT_WIDTH (9)
   ) u_divider (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .scan_en  (scan_en),
-    .start    (divide_start),
-    .dividend ({slope_magnitude, 8'd0}),
-    .divisor  (denominator),
-    .done     (divide_done),
-    .quotient (quotient)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .gate_rst_n (gate_rst_n),
+    .scan_en    (scan_en),
+    .start      (divide_start),
+    .dividend   ({slope_magnitude, 8'd0}),
+    .divisor    (denominator),
+    .done       (divide_done),
+    .quotient   (quotient)
   );
 
   assign shifted  = scaled >>> 8;
