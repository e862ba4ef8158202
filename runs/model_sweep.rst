Reference model skew sweep
==========================

The sweep runs the bit-exact model of a whole search (coarse pass, fine pass and
fit over two replays of one window) on windows of 2,048 beats. The signal is 16-QAM
at two samples per symbol with root-raised-cosine shaping (roll-off 0.5), I sampled at
the symbol instants, and Q arriving s samples late through a frequency-domain delay.
White noise is added for 15 dB SNR over the sampled band (18 dB Es/N0). Each window
is scaled to a peak of 127 and rounded to signed 8 bits. True skews run from -0.9 to
+0.9 sample every 0.05, with 10 windows of their own seed per skew, at N = 32, 24 and
40 with the default grids. The limit is 1/32 sample (0.03125) between the skew word
and -s.

Command::

    python3 model/sweep.py --table

It took 8.6 s wall on two processes for 1,110 windows. ``--quick`` runs seven skews at
N = 32 in under a second and is part of ``tests/test_model.py``.

Result
------

Every window is within the limit. The default FINE_STEP is 768 (0x0300, 3/64 sample)
at every N.

.. list-table::
   :header-rows: 1

   * - N
     - COARSE_STEP
     - FINE_STEP
     - worst error
     - rms error
     - beyond 1/32
   * - 32
     - 1024
     - 768
     - 0.0229
     - 0.0061
     - 0 of 370
   * - 24
     - 1365
     - 768
     - 0.0240
     - 0.0072
     - 0 of 370
   * - 40
     - 819
     - 768
     - 0.0269
     - 0.0063
     - 0 of 370

At N = 32, the mean estimate and the worst error of the 10 windows for each skew
(samples) are:

=====  ===============  ===========
skew   mean estimate    worst error
=====  ===============  ===========
-0.90  +0.8993          -0.0122
-0.85  +0.8481          -0.0194
-0.80  +0.8002          +0.0120
-0.75  +0.7495          -0.0123
-0.70  +0.6981          -0.0068
-0.65  +0.6515          -0.0071
-0.60  +0.6019          +0.0162
-0.55  +0.5469          -0.0137
-0.50  +0.4978          -0.0161
-0.45  +0.4514          -0.0098
-0.40  +0.4002          +0.0146
-0.35  +0.3509          +0.0078
-0.30  +0.3039          +0.0180
-0.25  +0.2476          -0.0090
-0.20  +0.1991          +0.0091
-0.15  +0.1495          -0.0089
-0.10  +0.0976          -0.0081
-0.05  +0.0462          -0.0126
+0.00  +0.0035          +0.0099
+0.05  -0.0430          +0.0229
+0.10  -0.0980          -0.0115
+0.15  -0.1481          -0.0108
+0.20  -0.2029          -0.0082
+0.25  -0.2474          +0.0112
+0.30  -0.3005          +0.0053
+0.35  -0.3512          -0.0151
+0.40  -0.3968          +0.0140
+0.45  -0.4506          +0.0085
+0.50  -0.4999          -0.0117
+0.55  -0.5451          +0.0111
+0.60  -0.6027          -0.0120
+0.65  -0.6473          +0.0120
+0.70  -0.6960          +0.0085
+0.75  -0.7524          -0.0104
+0.80  -0.7998          -0.0083
+0.85  -0.8490          +0.0106
+0.90  -0.9024          -0.0097
=====  ===============  ===========

Without noise (80 dB) the worst error at N = 32 is 0.0057 sample and the rms 0.0023,
so noise sets the margin.

Coefficient table
-----------------

The first table was a least-squares fractional-delay interpolator with the requested
phase at fs/4 and the correction 2 / (1 + g), g the gain at fs/4. It failed the
sweep, because the tone is not formed at fs/4 alone but from the products
H(fs/4 + f) H(fs/4 - f) over the roll-off band. Two effects showed up:

* The tone of the filtered Q scales with g squared, not g, so a correction by
  2 / (1 + g) leaves half the gain difference between tap sets in the score. The
  table corrects by 2 / (1 + g^2), with g the amplitude gain of the rounded taps at
  fs/4.
* The band products of an ordinary interpolator fall by up to 6.5% against g^2 at a
  half-sample delay and not at all at a whole sample, which pulls every estimate
  toward a whole sample by up to 0.026 sample at roll-off 0.5.

The table now gives every tap set the same log-magnitude curvature at fs/4
(-(2 - sqrt 2) rad^-2, that of the symmetric half-sample set with unit DC gain) and
a flat group delay there, on top of the requested phase and unit gain. The band
products are then the same fraction of g^2 at every phase for any roll-off, and the
correction at fs/4 holds. The integer taps are picked within 4 codes of the continuous
design by a cost in samples of estimate error. The rounded table has a worst phase
error of 0.0033 sample at fs/4 (rms 0.0014), a gain at fs/4 of 0.993 to 1.008 and a DC
gain of 0.64 to 1.01. The DC gain is low near whole-sample delays, which does not
reach the tone.

.. list-table::
   :header-rows: 1

   * - table and correction, N = 32
     - FINE_STEP
     - worst error
     - rms error
     - beyond 1/32
   * - least squares, 2 / (1 + g)
     - 512
     - 0.065
     - 0.024
     - 31 of 148
   * - least squares, 2 / (1 + g^2)
     - 512
     - 0.044
     - 0.022
     - 23 of 148
   * - equal curvature, 2 / (1 + g)
     - 512
     - 0.034
     - 0.016
     - 10 of 185
   * - equal curvature, 2 / (1 + g^2)
     - 512
     - 0.025
     - 0.007
     - 0 of 185

Fine step
---------

Smaller fine steps make the fit more sensitive to the remaining differences between
tap sets, and the error is set by the step in samples, not by its ratio to the coarse
step. Half the coarse step at N = 40 (384) gave 0.0415 worst and one window beyond
the limit, while 640 to 832 gave an rms of 0.0064 to 0.0065. At N = 32 with 30 windows per skew:

=========  ===========  =========
FINE_STEP  worst error  rms error
=========  ===========  =========
512        0.0286       0.0066
768        0.0229       0.0063
1024       0.0217       0.0062
=========  ===========  =========

We chose 768 for every N. It meets the span rule at N = 16 to 40 (at N = 16, 7 x 768
is above two coarse steps of 2048), it lies on the phase grid, and unlike 1024 it does
not repeat the coarse grid at N = 32.

Conditions outside the sweep
----------------------------

These runs used ``--seeds 5`` at N = 32 with one setting changed.

.. list-table::
   :header-rows: 1

   * - change
     - worst error
     - rms error
     - beyond 1/32
   * - roll-off 0.35
     - 0.0300
     - 0.0086
     - 0 of 185
   * - roll-off 0.25
     - 0.0387
     - 0.0132
     - 4 of 185
   * - 12 dB SNR over the sampled band
     - 0.0275
     - 0.0081
     - 0 of 185
   * - both lanes sampled 0.5 sample after the symbol instants
     - 0.0247
     - 0.0075
     - 0 of 185
   * - both lanes sampled 0.25 sample after the symbol instants
     - 0.0515
     - 0.0345
     - 119 of 185

Two limits are not met by the table:

* At roll-off 0.25 an ideal estimator (exact fractional delay, no rounding,
  continuous maximum of the same score) has an rms error of 0.016 sample and a worst
  of 0.042 in 60 windows, so the noise alone exceeds the limit there.
* A common sampling offset of a quarter sample biases the estimate by -0.034 sample.
  The ideal estimator shows the same bias (-0.0375), so it comes from the score, not
  the table. The lag-one term B carries a tone about 6% weaker than the square-law
  term A at roll-off 0.5, so sqrt(a^2 + b^2) depends on the tone's phase. The bias
  is zero at offsets of 0 and 0.5 sample and largest at 0.25.

Roll-off and phase at every size
--------------------------------

The run above at roll-off 0.35 had 185 windows at N = 32 alone. We ran the
whole sweep (``python3 model/sweep.py --jobs 3``, 10 windows at each of 37
skews, 370 windows for each N) with one setting changed, on release 1.8's
model (the tops' sources of release 1.10, ``build/eco/source_1_10/model``)
and on the frozen model of ``model/`` at commit af4751e. Each run took
about 15 s.

.. list-table::
   :header-rows: 1

   * - condition
     - release 1.8's model, worst error at N = 40, 32, 24
     - beyond 1/32
     - frozen model, worst error at N = 40, 32, 24
     - beyond 1/32
   * - roll-off 0.5 (the default)
     - 0.0175, 0.0190, 0.0240
     - 0, 0, 0
     - 0.0269, 0.0229, 0.0240
     - 0, 0, 0
   * - roll-off 0.35
     - 0.0313, 0.0367, 0.0346
     - 1, 1, 1
     - 0.0339, 0.0365, 0.0348
     - 1, 1, 1
   * - roll-off 0.35, N = 40 with 40 windows a skew (1,480)
     - 0.0318
     - 2
     - 0.0339
     - 3
   * - roll-off 0.25
     - 0.0459, 0.0523, 0.0449
     - 5, 10, 11
     - 0.0464, 0.0521, 0.0453
     - 4, 12, 10
   * - both lanes a quarter sample from the symbol instants (``--timing 0.25``)
     - 0.0548, 0.0525, 0.0526
     - 231, 240, 232
     - 0.0557, 0.0532, 0.0532
     - 235, 242, 231

The rms error at roll-off 0.35 is 0.0087 to 0.0099 sample, so about one
window in 370 passes 1/32 from noise alone. The bound of 1/32 holds for
every window at roll-off 0.5 only, and the specification's accuracy section
states it so, with the other conditions listed as open.

Output of the release 1.8 model at roll-off 0.35::

    1110 windows of 2048 beats, roll-off 0.35, SNR 15.0 dB, timing 0.0, 13.4 s on 3 processes
    N 40 FINE_STEP   768: worst 0.0313 rms 0.0091 mean -0.0001 sample, 1 beyond 1/32, 0 fit flags
    N 32 FINE_STEP   768: worst 0.0367 rms 0.0087 mean +0.0002 sample, 1 beyond 1/32, 0 fit flags
    N 24 FINE_STEP   768: worst 0.0346 rms 0.0098 mean +0.0001 sample, 1 beyond 1/32, 0 fit flags
    FAIL
