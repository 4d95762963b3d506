.. ============================================================================
.. trial_13.rst : receiver mend of acquisition and timing moves
.. ============================================================================

=====================================================
Run trial-13: Receiver Mend of Acquisition and Moves
=====================================================

Starting point
==============

Release 1.3 (afd95ab) loses frames on legal input in two ways. Its
hard-limited searcher counts a chip part of 0 as +, so a silent line ahead
of a frame passes the threshold at every hypothesis and places the fingers
on the silence. On a band-limited chip pulse without noise the parts near 0
take their signs from the neighbouring chips, and with two paths the signs
do not rank the paths by strength. A track on silence also never times out,
because the zero decisions of a silent line restart the track count. At
SF 4, a frame whose timing rests at the timing loop's wrap point makes
bursts of whole-chip moves in alternating directions, each of which spoils
a symbol and that symbol's early-late error, and loses its CRC.

The mend changes ``searcher``, ``rx_ctrl``, ``combiner`` (a zero flag of
Re Z) and ``timing_loop``, and the reference model with them. The rules are
in the specification, sections 2.2, 2.3, 5.2 and 5.7, the supported settings
in the interface specification, section 3, and the review of the change in
the design review record, section 6.

Cases
=====

Four cases of the case bench carry the inputs of the defects. Each was run
on release 1.3's RTL (afd95ab with the new cases, ``make sim``) and fails
there, and each passes on the mended RTL with 3 and 5 fingers.

============ ============================================================ ========================
Case         Content                                                      Release 1.3
============ ============================================================ ========================
``silence``  SF 16, code 0x1308, one clean path of 16.4 LSB, 8.2 ppm,     fingers on the silence,
             ``smp_cs`` high 293 cycles ahead of the frame with samples   frame lost, a false frame
             of 0                                                         follows
``pulse``    SF 8, code 0x08, threshold 240, 16.2 LSB, phase 5.43 rad,    placed on phase 0, frame
             chip peaks 0.45 chip from the samples, no noise              lost, a false frame
``twopath``  SF 16, 17.5 LSB, a second path of −0.27 − 0.27j at 2 chips,  finger 0 on the weaker
             −12.1 ppm, L = 475, no noise                                 path, length error and
                                                                          false frames (3 fingers;
                                                                          5 fingers decode it)
``wrap``     SF 4, code 0x8DFD, threshold 128, 19 LSB, 3.2 LSB rms, chip  third frame's CRC fails
             peaks 0.02 chip before the samples, three frames of L = 282  after 110 moves
============ ============================================================ ========================

.. code-block:: text

   release 1.3, make sim with the new cases
   BENCH FAIL case silence frame 0 word 0: expected 93c36a71 tuser 0 tlast 0, got 00023174 tuser 1 tlast 1 at cycle 3821
   BENCH FAIL case pulse frame 0 word 0: expected faac69ec tuser 0 tlast 0, got 0002779a tuser 1 tlast 1 at cycle 1903
   BENCH FAIL case twopath frame 0 word 0: expected ffc1bc64 tuser 0 tlast 0, got 00020000 tuser 1 tlast 1 at cycle 3533
   BENCH FAIL case wrap frame 2 word 10: expected 6a41c983 tuser 0 tlast 0, got ea41c983 tuser 0 tlast 0 at cycle 12815

The same run failed the locked bench's ``acq``, ``drift_pos``,
``drift_neg``, ``b2b``, ``errors``, ``config``, ``backpressure`` and
``reset_core``, whose expected words now come from the mended model, and
passed the other twelve runs.

Expected words of the locked cases
==================================

The samples and packets of the locked cases are unchanged, and the case
generator still writes them byte for byte (``fewpaths`` now fixes the start
and due cycle of its last frames, which the placement search of the old
model chose). Their expected words and frame lists were generated again from
the mended model. The words change for ``acq``, ``capstall``, ``cfgedge``,
``cfgsearch``, ``config``, ``coresweep``, ``drift_neg``, ``drift_pos``,
``ends``, ``fade``, ``fewpaths`` and ``gaps``, because acquisition takes
one search more and the searcher's sums and placements differ, which moves
the soft decisions of capture mode and the cycles of the words. Every frame
of these cases keeps its status (length and CRC), except the frames that a
reset or a configuration set cuts in ``cfgedge`` and ``coresweep``, whose
decoded lengths are garbage either way, and ``cfgsearch``. ``workload``,
``sf16``, ``idle``, ``b2b``, ``errors``, ``traffic`` and ``stall`` keep
their words.

``cfgsearch`` now loses its second frame. It sends SF 4 frames at a chip
amplitude of 11 LSB, below the supported 14, while the receiver holds the
SF 16 reset set, and the set for SF 4 falls due 100 cycles into the second
frame's preamble. The SF 4 code 0x8, repeated, correlates with 0x1308 at up
to half of a matched code's energy, so the levels find the first frame's
preamble, which the signs missed. The receiver takes a false SFD in it and
is in data when the set falls due, so the set waits for that false frame's
bad length and the 256 idle cycles after it, and the second frame's
preamble has passed by then. The case now reports two length errors and
the third frame. The stimulus is locked and was not changed.

``fewpaths`` sends its single-path frames spread with the default code
while the receiver is set to 0x0897, because the generator gives the
transmitter no code. Its check of fewer fingers on every second frame
holds on the mended model (3, 1, 3, 1 at SF 4 and 3, 2, 3, 2 at SF 8 and
16), and all twelve frames pass their CRC.

Of the project's own cases, ``longpre`` and ``cutlag`` now use a threshold
of 136 and the flush cases 220, inside the supported ranges, and the flush
cases plant their SFDs 30 symbols later (at e + 206, 252 and 298 after the
carrier losses), since acquisition takes a search more. Each still shows
what it was written for.

Searcher
========

A first version summed the 7-bit parts in 16-term trees and compared
Emax / 6 with the threshold. It received every frame of the model, but its
searcher synthesized to 192,115 µm² against 49,259 µm² (Yosys and ABC on the
searcher alone, typical corner), the start utilization rose to 59%, and the
trees read −5.72 ns at placement. The parts now enter as 4-bit levels, and
each row's sum is formed once and kept while the row is in the window. The
figures of ``make place`` are listed in the following table.

================================ =========================== =========== ===========================
Searcher                         Cells after scan (µm²)      Start       Detailed placement WNS / TNS
================================ =========================== =========== ===========================
Release 1.3, signs (dab8afa)     1,226,623                   52.8%       −0.67 / −4.12 ns (flow of
                                                                         dab8afa, no combiner fence)
7-bit trees (16576c6)            1,362,962                   58.7%       −5.72 ns
4-bit levels, 16-term trees      1,319,489                   56.8%       not run (−5.48 ns in
                                                                         global placement)
4-bit levels, kept row sums      1,267,708                   54.6%       −1.36 ns
(f638f16)
Rows outside the window load 0   1,267,601                   54.6%       −0.42 / −14.1 ns
(f1bfe19)
================================ =========================== =========== ===========================

The worst path of f638f16 ran from ``cfg_sf_sel`` through 2.9 ns of fanout
buffers into the spreading factor's select of the row sums. The select now
sits at the loads of the kept sums.

At SF 16 the two passes see different stretches of the signal. In the model
sweep of 16576c6 without the confirming search, a search whose first pass
lay ahead of the preamble found a far phase on its side lobes in the second
pass (code 0x0298, threshold 400, no noise), and the frame ended with a
length error:

.. code-block:: text

   393 search_done found 0 h* 0 Emax 0
   482 search_done found 1 h* 15 Emax 3131 f0 7 on f1 6 on f2 5 on o 1
   3920 len_valid 0

A search now places the fingers only after a search that also found a path.

Timing moves
============

A first mend held a move back for 255 updates after a move, with τacc at
the wrap point. The change review (J1) found that tint wound up against
the pinned τacc at SF 4 with ``t_kp`` = 1 and ``t_ki`` = 0, and the loop
swung from one hold to the other (11 of 48 frames lost; none without the
hold). The settings sweep of that version lost 5 frames and moved 7 taps
off the line among 420 supported timing-gain runs, and lost 59 of 384
frames in the carrier-gain runs at ``t_kp`` = 1. A margin with clamped
sampling and no time then locked the loop: once the step could not carry
τacc across the margin in one update, τacc stayed at 65,535 for the rest
of ``twopath``. τacc now runs up to an eighth of a chip past either end of
the chip and moves when it leaves that range, and the interpolator takes
it limited to the chip, so the loop keeps integrating across the margin.
The review's 48 frames at (1, 0) and its 360 frames with a second path at
±20 ppm lose none on the mended model.

Layout
======

A clean build of f1bfe19 was stopped at clock-tree synthesis, where the
repair took the path from the row sums into ``energy_sum`` from
−0.555 ns only to −0.278 ns over 2,220 iterations on 112 endpoints. The
correlations then took a register stage of their own (221ab8c), and the
newest row was masked outside the passes (ae0cc22), which the build of
221ab8c did not reach. The build of ae0cc22, in a clean checkout with an
empty ``build/`` and only ``PATH`` and an empty ``HOME`` set, gave the
figures below at the slow corner (stage reports).

================================ ============================================
Stage                            Result
================================ ============================================
Floorplan                        1,295,793 µm² after scan replacement, 55.8%
Detailed placement               WNS −0.20 ns, TNS −0.73 ns
Clock-tree synthesis             repair ends at +0.003 ns; report −0.19 ns,
                                 TNS −1.19 ns with the tree in
Global routing                   WNS −0.03 ns, TNS −0.03 ns; usage 30.61%,
                                 no overflow
Detailed routing                 3.220 m of wire, no violation, 610 s
Extraction before the ECO stage  setup −0.1004 ns, hold +0.0076 ns, TNS
                                 −0.1423 ns, 7 pins over a limit
================================ ============================================

The ECO stage's first round failed in incremental routing with DRT-0206,
as in release 1.3, and was repeated with every net routed again. It met
setup with two more pins over a slew limit:

.. code-block:: text

   5_3_fillcell.odb     -0.1004 0.0076 -0.1423 7
   6_0_eco1.odb         0.1330 0.0293 0.0000 9
   round 1: no improvement on 5_3_fillcell.odb, kept
   chosen 5_3_fillcell.odb

The stage ranked its rounds by hold met, then by the count of misses, then
by setup, and stopped at the first round that did not improve on a block
with hold met, so it kept the unrepaired block with −0.1004 ns of setup.
Setup met now ranks after hold met and before the misses, and the loop
goes on until its best block meets setup and hold with no miss (0836dcd).
The ECO stage was run again on the same routed block, in the same checkout,
with every stage before it up to date by content. Its first round again
failed with DRT-0206 and was repeated in full with the same result, and
its second round reached the target:

.. code-block:: text

   5_3_fillcell.odb     -0.1004 0.0076 -0.1423 7
   6_0_eco1.odb         0.1330 0.0293 0.0000 9
   6_0_eco2.odb         0.2165 0.0302 0.0000 0
   round 3: 6_0_eco2.odb is at the target, kept
   chosen 6_0_eco2.odb

``make views`` then passed, every view read back within tolerance, and the
timing model's arc of ``cfg_tready`` lies within 1 ps of the block's early
and late paths. The stages from the ECO to the views took 42 minutes.

Record and release run
======================

``signoff run --only bench,size,placement,routing,power,slack,constrained,
exceptions,goals --record`` on that build read SIGNOFF PARTIAL with the 9
checks passed in 6 minutes and wrote ``runs/signoff.csv`` (b3bca1c). One
``make signoff`` of b3bca1c in the same checkout, with only ``PATH`` and an
empty ``HOME`` set and the locked files present, found every stage up to
the views up to date by the content of its inputs, since the commits after
0836dcd change none. Sign-off took 50 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3015 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_tree   PASS  CLOCK TREE PASS: insertion delay 2.293 ns, skew 0.472 ns over 6631 sinks
   gating       PASS  GATING PASS: 92.68 % of flops are gated
   scan_shift   PASS  SCAN PASS: 8 chains shift exactly their lengths (233 to 947 flops, 6858 in all)
   power        FAIL  POWER FAIL: sf16 is 63.79% of full load in the window, over 55%, C + K is 51.66% of full load in the window, over 40%
   tm2          PASS  TM2 PASS: no TopMetal2 in the block
   reset_x      PASS  RESET_X PASS
   make signoff exit 2

Setup is +0.2166 ns (slow), hold +0.030 ns (fast), +0.096 ns (typical)
and +0.123 ns (slow). Sign-off's power is 61.41 mW, its static drop 0.133%
on VDD and 0.081% on VSS, coverage 97.0% of lines and 95.3% of branches,
and 29 of 30 and 19 of 20 mutants are caught (survivors 23 and 94 of the
decoder FIFO, as before). ``flow/scripts/report_loops.tcl`` with sign-off's
slow SPEF:

.. code-block:: text

   LOOP decision registers    4  worst setup slack 0.2632 ns  endpoint u_rake.u_combiner.last_neg_out[1]$_DFF_PN0_/D
   LOOP estimate registers  240  worst setup slack 0.2166 ns  endpoint u_rake.u_combiner.h_neg[24]$_DFF_PN0_/D

The SF 16 ratio rose from 61.61% to 63.79%. In the SF 16 window the
searcher takes 1.65 mW against 0.19 mW at full load (``power_ratio.py``
by unit). Outside the passes its chips are masked, but the code bits with
which the row sums invert them still follow the chunk counter, which steps
at SF 8 and 16 only, so the row-sum logic toggles in track and data. A mask
of the code outside the passes would hold it still; it was not made, since
it needs a new layout.

Sweep runs on the RTL
=====================

``scripts/settings_rtl.py`` ran 22 runs of the settings sweep as bench
cases on the ``make sim`` binary of 221ab8c: code runs at every SF without
noise and with it, at half a chip and with a second path, a code with side
lobes of 8, and gain runs. All 22 matched the model's words. With
``--corrupt`` (one expected word changed) both runs tried failed.

.. code-block:: text

   python3 scripts/settings_rtl.py
   PASS  code16       0      SF 16 code 0x0298, 72 words, 6 status words
   ...
   0 of 22 runs differ from the model or failed on the bench
   python3 scripts/settings_rtl.py --corrupt code4r0:0 code16:0
   2 of 2 runs differ from the model or failed on the bench

What was not run
================

* The RTL ran the four new cases and the existing 20 runs; the sweep's
  runs ran in the model only.
* The model's chip pulse, a raised cosine of roll-off 0.5, is the only one
  run. Noise between 0 and 2 LSB rms was not run except at 0 and 2.
* The rate at which noise alone passes two searches in a row was estimated
  from a vectorized copy of the searcher (design review record, J2), not
  run in the model.
