.. ============================================================================
.. trial_15.rst : SFD hunt after a preamble window, layout of release 1.5
.. ============================================================================

=======================================================
Run trial-15: SFD Hunt and the Layout of Release 1.5
=======================================================

Starting point
==============

At 6304e51 ``rx_ctrl`` took an SFD on every armed track symbol up to
symbol 1,023 of the track count. After a burst whose own SFD was missed,
the count ran on over the burst's coded stream, where about one symbol in
240 lies within two bits of 0x0F59 or its inverse. A false SFD whose
length read 32 to 512 held the receiver in data over the next frame, which
was lost. No layout of the mends after release 1.4 had passed sign-off:
the build of 121ca05 failed the routing check (``runs/trial_14.rst``), and
a ``make signoff`` of 6304e51 failed ``drc`` on one Metal2 space (rule
M2.b at 143.04, 931.63 µm) and ``record``.

SFD hunt
========

The SFD is now hunted only after a preamble window of the track and up to
symbol 63 of the count (``sfd_open`` in ``rx_ctrl``, 8a4eaa4; specification,
section 2.2). A frame's SFD completes on symbol 28 of the count when the
decisions are right. A track placed on noise or on a coded stream makes no
window and takes no SFD.

The case ``burst`` (2f21cf2) holds the two bursts of the defect, each
followed by a frame, with ``smp_cs`` high throughout. It was run on the RTL
of 6304e51 and fails there, and it passes on 8a4eaa4.

.. code-block:: text

   6304e51 RTL: 102 words, status [L=446 carrier_loss] and [L=351 carrier_loss], both frames lost
   8a4eaa4 RTL:  19 words, status [L=32 crc_ok] and [L=34 crc_ok]

The expected words of ``cfgedge``, ``cfgsearch`` and ``coresweep`` were
generated again from the mended model, and the carrier-loss parts of
``flushend`` and ``flushcap`` were rebuilt, since an SFD planted in random
coded data is no longer taken. The changes are listed in the following
table.

============== ============================ ================================
Case           6304e51                      8a4eaa4
============== ============================ ================================
``cfgedge``    19 words, 3 status words     18 words, 2 status words (the
                                            false frame's length error goes)
``cfgsearch``  15 words, 3 status words     30 words, 2 status words (the
                                            frame of L = 64 is received)
``coresweep``  1,008 words, 75 status words 967 words, 42 status words
``flushend``   78 words, 8 status words     83 words, 8 status words
``flushcap``   629 words, 8 status words    667 words, 8 status words
============== ============================ ================================

In ``coresweep`` 32 length-error words of false SFDs go. The frame after
core reset 37 (SF 16, a reset in data, SFD 302 cycles after the release)
is lost in the model and the RTL alike. Only about 75 preamble symbols
follow that release, fewer than the 512 of a frame (specification, section
2.1), so its track makes no window before the SFD.

``make sim`` passed 27 of 27 runs with 3 fingers and 27 of 27 with 5. The
settings sweep of the model received 30,882 of 30,882 frames of supported
settings (``runs/settings_sweep.rst``). One unsupported run more lost its
frame (``timingx20`` 0, t_kp = t_ki = 0, whose last window lay 60 counted
symbols before the SFD's end). ``scripts/burst_runs.py`` ran 6,000 model
bursts without a frame and found no false frame (interface specification,
section 3).

Layout
======

The block was built by ``make views`` at 8a4eaa4 from an empty ``build/``,
with the flow of 6304e51. The stage times are listed in the following
table.

========== ========= ===============================================
Stage      Time      Result
========== ========= ===============================================
Synthesis  76 s      106,722 cells with buffers, 53,687 logic cells
Floorplan  64 s      start utilization 55.6%
Placement  381 s
CTS        350 s
GRT        2,444 s   no overflow, setup −0.05 ns on estimates
Route      1,604 s   0 violations
ECO        5,435 s   four rounds, round 4 kept
Final      277 s
Views      152 s     every view read back within tolerance
========== ========= ===============================================

The ECO rounds read the following figures on their extraction (setup and
hold in ns, misses are pins over or near a slew or capacitance limit,
ports and clock drivers).

==================== ======== ======== ======== ======
Block                Setup    Hold     TNS      Misses
==================== ======== ======== ======== ======
5_3_fillcell.odb     −0.1998  +0.0042  −0.7496  5
6_0_eco1.odb         −0.1327  +0.0187  −0.1327  5
6_0_eco2.odb         +0.0404  +0.0360  0.0000   1
6_0_eco3.odb         +0.0686  +0.0293  0.0000   2
6_0_eco4.odb         +0.1258  +0.0392  0.0000   0
==================== ======== ======== ======== ======

The first round sized 9 drivers within the slew and load margins and
swapped pins on the combiner's decision loop (``held_im``), whose repair
claimed +0.084 ns and read −0.133 ns after the new route. Round 4 met the
stage's target, and the fifth repair left it as it was.

Metal2 spacing
==============

A KLayout space check of 0.21 µm (Euclidean, as rule M2.b) on the merged
Metal2 of a DEF of each database of this build (the routed block and ECO
rounds 1 to 4) found no marker. That check is a script run outside the
project and not kept, since sign-off's ``drc`` is the project's check.
Sign-off's ``drc`` on the final GDS passed (below).

The 6304e51 build was made again in a clean checkout with ``make eco``.
Its ECO rounds read the figures of that build (−0.2275 ns and 6 misses
before the repair, −0.0170 and −0.0515 ns after round 1, +0.0619 and
+0.0068 ns with no miss after round 2, which was kept), and the same check
found the one marker in the kept block, at the place that sign-off gave.

.. code-block:: text

   6_0_eco2.odb  M2.b-type space 0.2099 um: corners (143.140, 931.610) and (142.935, 931.655), net _067750_

The shapes there all belong to net ``_067750_``. A Via1 lands on the track
at x = 143.04 µm, a wrong-way Metal2 segment along y = 931.41 to 931.61 µm
leaves it, and a jog from the west ends 5 nm off the track (x = 142.935 to
143.135 µm). Merged, they make one polygon with two inner corners 0.205 µm
apart in x and 0.045 µm in y. The technology LEF holds Metal2 spacing
between different nets only and has no notch rule, so the router's own
check read 0 violations after that round, and sign-off's ``routing`` check
passed. The flow was not changed for it: a mend needs a rule that the
router applies within one net, and a layout to show it, which this run did
not have time for.

Record and sign-off
===================

``signoff run --record`` on the checks that give the recorded figures
(bench, size, placement, routing, power, slack, constrained, exceptions,
goals, electrical) passed all ten, and ``runs/signoff.csv`` was renewed
from it (92f2340). ``make signoff`` then ran at 92f2340 on the same build.

It read SIGNOFF PASS on 30 checks, ``lock``, ``drc`` and ``lvs`` among
them, with the SRAMs as the kit's black boxes and density not checked, in
about an hour. The project's own checks passed except ``power`` (SF 16 61.53%
and C + K 51.54% of full load), which ``signoff/pending`` lists, so
``make signoff`` exited with status 2.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1223 s
   PASS  slack        39 of 39 items passed, 2224 s
   PASS  electrical   19 of 19 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3578 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power        FAIL  POWER FAIL: sf16 is 61.53% of full load in the window, over 55%, C + K is 51.54% of full load in the window, over 40%

Coverage is 97.1% of lines and 95.5% of branches, 29 of 30 and 19 of 20
mutants are caught (survivors 23 and 94 of the decoder FIFO, as before),
and the static drop is 0.121% on VDD and 0.105% on VSS.

The figures of the build against release 1.4 are listed in the following
table.

=================================== =================== =================== ======================
Figure                              Release 1.4         This build          Source
=================================== =================== =================== ======================
clk_core setup, slow                +0.2166 ns          +0.1258 ns          sign-off ``slack``
Hold, fast / typical / slow         +0.030 / +0.096 /   +0.039 / +0.081 /   sign-off ``slack``
                                    +0.123 ns           +0.079 ns
Decision loop, routed slack         +0.2632 ns          +0.2064 ns          ``report_loops.tcl``
Estimate loop, routed slack         +0.2166 ns          +0.4089 ns          ``report_loops.tcl``
Logic cells / flops                 53,963 / 6,858      53,687 / 6,861      sign-off ``size``
Standard-cell area                  1,028,043 µm²       1,016,026 µm²       sign-off ``placement``
Wire                                3.221 m             3.039 m             sign-off ``routing``
Full load, window                   72.34 mW            70.89 mW            own check
SF 16 / full load, window           63.79%              61.53%              own check
Idle / full load, window            9.21%               9.27%               own check
C + K of full load, window          51.66%              51.54%              own check
clk_core insertion / skew           2.293 / 0.472 ns    2.329 / 0.492 ns    own check
Flops behind clock gates            92.68%              92.68%              own check
=================================== =================== =================== ======================

The routed block is in ``runs/images/bbrx_route_release_1_5.png``
(``flow/scripts/layout_image.py`` on its final DEF).

What was not run
================

No mend of the M2.b space was tried. ``make signoff``
ran in the checkout of the build, not in a fresh clone, and no stage was
built twice to show that the flow repeats. The RTL ran 25 sweep runs
(``scripts/settings_rtl.py``); the other sweep runs are the model's.
