.. ============================================================================
.. trial_14.rst : preamble windows, SF 4 placement, searcher code mask
.. ============================================================================

===================================================================
Run trial-14: Preamble Windows, SF 4 Placement and the Searcher Mask
===================================================================

Starting point
==============

Release 1.4 (b3bca1c) loses frames on supported input in two ways, and its
SF 16 power ratio, 63.79%, lies above release 1.2's 62.00%.

* A track on a near-silent line (samples of 0 and now and then ±1) is held
  by its noise. ``rx_ctrl`` took a register of 0x0000 or 0xFFFF as a
  preamble window when only the newest symbol had Re Z ≠ 0. Silent symbols
  have Re Z = 0 and decisions of 0, so fifteen of them and one symbol with
  Re Z > 0 made a window and set the track count back to 16. Such windows
  put off the time-out until the next frame, which was then despread at
  the old code phase and lost.
* At SF 4 a second path 3 chips after the first also lies at the phase one
  chip before it. In frame 6 of settings-sweep run ``code4mr15`` 14 noise
  made that phase h* by 2%. Finger 0 took tap 4, the rule read the later
  path as one chip early (tap 3, dropped), and the first path's main phase
  took no finger. The timing loop later moved finger 0 a chip down onto the
  first path's next symbol, and the frame failed its CRC.
* Outside the passes the searcher masked its newest row, but the code bits
  with which the row sums invert the chips followed the chunk counter, which
  steps at every line advance at SF 8 and 16 (design review record, J5).

The mend changes ``rx_ctrl`` and ``combiner`` (strong symbols), the
placement in ``searcher`` and the reference model with them, and holds the
searcher's chunk counter at 0 outside the passes. The rules are in the
specification, sections 2.2 and 5.2.

Cases
=====

Two cases of the case bench carry the inputs of the defects. Each was run
on release 1.4's RTL with 3 and 5 fingers against the mended model's words
and fails there, and each passes on the mended RTL with 3 and 5 fingers.

=========== ============================================================ ==========================
Case        Content                                                      Release 1.4
=========== ============================================================ ==========================
``quiet``   SF 16, 0.38 LSB rms on every sample, a 560-symbol preamble   3 fingers: two length
            without SFD at 15.1 LSB, 1,242 symbols of noise, then a      errors, frame lost;
            frame of L = 34 at 16.4 LSB from cycle 7,209                 5 fingers: frame without
                                                                         ``crc_ok``
``echo4``   the six frames of settings-sweep run ``code4mr15`` 14: SF 4, frame 6 without ``crc_ok``
            code 0x000D, 5 LSB rms, a second path of 0.24 to 0.41 at 2   (3 and 5 fingers)
            or 3 chips
=========== ============================================================ ==========================

.. code-block:: text

   release 1.4 RTL (b3bca1c), case bench, mended model's words, 3 fingers
   ERROR case quiet frame 0 word 0: expected c38d79e7 tuser 0 tlast 0, got 00020000 tuser 1 tlast 1 at cycle 10716
   ERROR case quiet frame 0 word 0: expected b5687539 tuser 0 tlast 0, got 000252ec tuser 1 tlast 1 at cycle 12653
   ERROR case echo4 frame 5 word 1: expected bc54d312 tuser 0 tlast 0, got c680d312 tuser 0 tlast 0 at cycle 10942
   5 fingers
   ERROR case quiet frame 0 word 0: expected c38d79e7 tuser 0 tlast 0, got 00000000 tuser 0 tlast 0 at cycle 10748
   ERROR case echo4 frame 5 word 1: expected bc54d312 tuser 0 tlast 0, got c680d312 tuser 0 tlast 0 at cycle 10942

The noise of ``quiet`` is drawn from its seed, 169. Of 80 seeds tried on
release 1.4's model, 7 lost the frame. The mended model received it for 6
of them. The seventh (177) takes a false SFD 23 symbols after the burst,
while the channel estimates still carry the burst, and reports one length
error ahead of the frame, which it then receives. With the mended model the
locked and own cases keep their words except for the placement change
below, and ``make sim`` passes 26 of 26 runs with 3 and with 5 fingers.

Preamble windows
================

A track symbol is now strong when Re Z lies outside −64 to 63
(``sym_weak`` of the combiner, from the carry chain of Re Z), and a window
needs sixteen strong symbols in a row (``strong_run`` in ``rx_ctrl``, four
bits). In the model, a preamble of 14 LSB without a second path gave
|Re Z| of at least 151 at SF 4, 569 at SF 8 and 387 at SF 16 from the
seventeenth symbol of track with 5 LSB rms of noise (six runs each). After
the preamble, with the channel estimates settled on the noise, Re Z had
15 to 27 rms at SF 4 and 12 to 14 at SF 8, and no run of two equal strong
symbols appeared.

``scripts/quiet_runs.py`` sends at SF 4, 8 and 16 a 560-symbol preamble
without frame or a frame whose SFD has three errors (in turn), a line of
noise, and a frame of L = 32 to 63, at a chip amplitude of 14 to 20 LSB and
random timing, phase and drift. A frame counts when a status word after its
start reports its length with ``crc_ok``.

========================================== ========== ============ ==========
Line after the burst                       Frames     Release 1.4  Mended
========================================== ========== ============ ==========
1,100 to 1,500 symbols, 0.3 to 1 LSB rms   60         16 lost      1 lost
9,000 cycles, 0.5 LSB rms                  60         22 lost      0 lost
1,100 to 1,500 symbols, 0.3 to 5 LSB rms   60         6 lost       1 lost
1,100 to 1,500 symbols, 0.3 to 2 LSB rms   120        22 lost      0 lost
(seed 61)
1,100 to 1,500 symbols, no noise           60         1 lost       1 lost
========================================== ========== ============ ==========

Release 1.4's losses include ten runs in which the timing loop, running on
the noise, moved a finger off the delay line (eight of them on the 9,000-cycle
line). The one loss left is SF 4
run 9, a frame whose SFD has three errors. Its coded data is a strong
signal, and a false SFD in it decodes a valid length of 292, so the
receiver stays in data over the next frame. The run loses that frame
without noise too, on both models. Such a false SFD is not tied to the
line between the bursts and was not mended.

SF 4 placement
==============

A tap reads hypothesis h ≡ d + 4 + 4·o (mod SF), so a path δ chips late
sits at tap d0 − δ and hypothesis h* − δ, and a tap SF chips away reads the
neighbouring symbol. In frame 6 of ``code4mr15`` 14 the chip peaks lie 0.395
chip from the samples. Each path's noiseless sums, taken alone, and the
searches are listed below.

================================= ==================================
Sums E_0 to E_3                   Source
================================= ==================================
0, 0, 299, 469                    first path alone
244, 0, 0, 204                    second path alone (0.41 at 3 chips)
301, 37, 301, 347                 both, no noise: h* = 3
376, 116, 348, 368                confirming search with noise: h* = 0
================================= ==================================

With h* = 0 the old rule gave taps 4, 6 and 5. Tap 3 (hypothesis 3, the
first path's main phase, read as one chip early) lay outside 4 to 8.
Placements forced in the model show the rest of the chain: taps 4, 7 and 6
also fail without noise, because the timing loop moves the fingers a chip
down (to 3, 6 and 5) and finger 0 then reads the first path's next symbol
while finger 1 reads its current one. Taps 8, 7 and 6, 7, 6 and 4, and 8,
7 and 5 pass.

The placement now reads every other hypothesis as a path δ chips after h*
first, at tap d0 − δ, and as one SF − δ chips before it only where that tap
lies below 4. At SF 4 finger 0 takes tap 8 when h* mod 4 = 0, and tap 8 is
no candidate there, since tap 4 reads the same hypothesis a symbol later.
Finger 0 at tap 8 has three chips of room against the 0.7 chips of drift
of the longest SF 4 frame. At SF 8 and 16 the rule gives the old
placements. Finger 0 at tap 8 at every SF was tried in the model first: at
SF 16 it left the line in 6 of the 420 supported timing-gain runs (all at
+20 ppm) and in case ``drift_pos``, and at SF 8 it reached its end in two
carrier-gain runs. In the RTL the change is a select of tap 8 for finger 0
and a simpler candidate condition at SF 4.

The frame is received because the fingers below finger 0 hold the first
path until the timing loop moves finger 0 onto it, about 700 cycles after
the placement. A path δ chips late still has a tap only when d0 ≥ 4 + δ,
so at SF 4 a path 3 chips late has none when h* mod 4 is 1 or 2, and at SF
8 and 16 a path more than h* mod 4 chips late has none. An estimate from the
channel truth over the two-path groups of the sweep counts the qualifying
second paths with a finger on the right symbol (a script outside the tree,
whose truth is off in about 10% of the SF 8 and 16 frames):

====== ================= =================
SF     Release 1.4       Mended
====== ================= =================
4      520 of 1,850      1,428 of 1,850
8      415 of 1,132      unchanged
16     832 of 1,709      unchanged
====== ================= =================

In the model's settings sweep of 121ca05 every supported run received
every frame, the SF 4 two-path group included (run record settings-sweep).
``scripts/settings_rtl.py`` ran ``code4mr15`` 14 and ``code4mr0`` 3 on the
RTL of 121ca05, and its 22 default runs; all match the model, and
``--corrupt`` fails both runs tried.

Searcher mask
=============

The chunk counter k is ANDed with ``collecting`` ahead of the code
rotation, so outside the passes the rotation, the code bits and the
row-sum logic hold still at every SF. The row sums are loaded only in
passes, so no word changes (``make sim`` above).

A build of 6fa9f70 (strong windows and the mask, before the SF 4
placement), laid out in a clean checkout through the ECO stage, was
measured with ``scripts/power_ratio.py --split``:

.. code-block:: text

   run            cells mW  annotated   cells mW  annotated   window ns
   workload        57.9897      99.3%    70.2650      99.3%   32648.080 to 77738.000
   sf16            39.5716      99.3%    43.3523      99.3%   26075.600 to 68789.200
   sf16 / workload         68.24 %  61.70 %    55 %
   C + K                  53.79 %                 51.86 %   limit 40 %
   u_rake/u_searcher       0.284     0.296     0.004     0.163     0.149     0.002

In the SF 16 window the searcher takes 0.149 mW against 1.65 mW in release
1.4, and the SF 16 ratio falls from 63.79% to 61.70%. The full load fell
from 72.34 to 70.27 mW and C + K rose from 51.66% to 51.86% of it. Release
1.4's figures by unit were not kept, so the units of that change were not
compared; unit figures of the same RTL move by up to 0.5 mW between builds
(run record trial-10).

Layout
======

No layout of the mended sources finished sign-off in this run. The last
signed-off layout is release 1.4 (b3bca1c). A build of 121ca05 in a clean
checkout, with only ``PATH`` and an empty ``HOME`` set, gave the figures
below at the slow corner (stage reports).

================================ ============================================
Stage                            Result
================================ ============================================
Floorplan                        1,289,593 µm² after scan replacement, 55.5%
                                 (floorplan check)
Detailed placement               WNS −1.03 ns (decision loop)
Clock-tree synthesis             report −1.25 ns
Global routing                   WNS −0.03 ns, TNS −0.08 ns, no overflow
Extraction before the ECO stage  setup −0.2275 ns, hold +0.0082 ns, TNS
                                 −1.2967 ns, 6 pins over a limit
ECO, incremental first round     setup +0.1184 ns, hold +0.0310 ns, no pin
                                 over; chosen
================================ ============================================

``make views`` passed on that block, and every view read back within
tolerance. ``signoff run --only bench,size,placement,routing,power,slack,
constrained,exceptions,goals --record`` passed 8 checks (53,776 logic
cells, 6,860 flops, cell area 1,020,850 µm², setup +0.1185 ns, hold
+0.031 ns) and failed ``routing``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 524 s
         fail opens: 22 of 67844 signal nets open: _056135_ (_141232_/A1 on Metal1 at 1126.020 1037.780 um does not reach _141230_/Y), ...

The cells of these nets were the same in the routed block before the
round and after it, but their wires had changed, and the detailed router
reported no violation and no message. ``runs/signoff.csv`` was therefore
not renewed. ``scripts/power_ratio.py --split`` on the same block:

.. code-block:: text

   workload        58.9963      99.3%    71.5401      99.3%   32648.080 to 77738.000
   sf16            40.2776      99.3%    44.1103      99.3%   26075.600 to 68789.200
   idle             6.6665      99.3%     6.5681      99.3%   1688.240 to 22744.240
   idle / workload         11.30 %   9.18 %    15 %
   sf16 / workload         68.27 %  61.66 %    55 %
   C + K                  53.59 %                 51.65 %   limit 40 %
   u_rake/u_searcher       0.285     0.301     0.004     0.166     0.161     0.002

SF 16 reads 61.66% (release 1.4 63.79%, listed 62.00%), C + K 51.65%
(listed 51.82%) and idle 9.18% (limit 15%). The layout image of this block
is ``runs/images/bbrx_route_trial_14.png``.

Every ECO round now routes every signal net again (be86b29). The ECO
stage of the same checkout, run again from the same routed block, gave
the rounds below by the stop of this run:

.. code-block:: text

   5_3_fillcell.odb     -0.2275 0.0082 -1.2967 6
   6_0_eco1.odb         -0.0021 0.0370 -0.0021 2
   6_0_eco2.odb         0.0040 0.0217 0.0000 3
   6_0_eco3.odb         0.0258 0.0368 0.0000 3
   6_0_eco4.odb         0.0011 0.0362 0.0000 2

Each full round took about 25 minutes and left two or three pins over a
slew or capacitance limit, so no round met the stage's condition to stop,
and the fifth round, the views and sign-off did not fit in the run. Whether
full routing leaves the nets whole was not checked by sign-off.

What was not run
================

* No layout of 121ca05 or later passed sign-off. The DRC, LVS, IR,
  coverage, mutants and own checks other than power were not run on the
  build above.
* The model's chip pulse, a raised cosine of roll-off 0.5, is the only one
  run.
* At 5 LSB rms a track on noise can still take a false SFD from the random
  signs of its decisions (no strength is asked of an SFD). In the runs above
  this gave a length-error status word ahead of the next frame and lost no
  frame.
