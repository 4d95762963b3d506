.. ============================================================================
.. trial_8.rst : release 1.1, decoder fixes, change 1, trunk rule
.. ============================================================================

=====================================================
Run trial-8: Decoder Fixes, Held Operands and Release
=====================================================

Starting point
==============

Release 1.0 (commit a3af8a7) passed sign-off with the SF 16 power figures
open. Its record noted, from reading the RTL only, that the decoder FIFO
might overflow after a core reset, and that the finger and combiner
registers loaded two or three times per symbol. The trunk had lost its
non-default rule in the ECO stage. This run adds the bench cases and
checkers for those items, shows each on release 1.0's RTL, fixes them,
and takes the changed RTL through the whole flow in one ``make signoff``.

Decoder FIFO after a core reset
===============================

Case ``coresweep`` (run ``reset_core``) asserts the core reset 840 symbols
into a frame's coded stream, holds it for 16 ``clk_mac`` edges and releases
it, and the same transmission then carries the next frame's SFD. The
offset is counted from the rising edge of ``rst_core_n`` to the next
frame's first coded symbol on ``smp_data``. The case holds 35 such resets
at SF 4 (21 offsets from 0 to 300 cycles), SF 8 (9) and SF 16 (7), and two
resets in track. The model is restarted at the release, every frame that
it completes must arrive, and no status word may be left unmatched. Below
80 cycles at SF 4, about 96 at SF 8 and about 152 at SF 16 the receiver
cannot catch the SFD, and the frame is lost in the model and the RTL
alike.

On release 1.0's RTL the case failed (``BENCH FAIL "model frame 7 was not
delivered"``). A probe in a scratch bench, counted from the cycle in which
the core leaves reset, gave the cause:

================================= ==========================================
Item                              Release 1.0
================================= ==========================================
First FIFO pop possible           cycle 128 (reset into a whole pad bank,
                                  64 steps of two cycles)
First symbol into the FIFO        offset + 12 cycles
SF 4, offsets 80 to 108           frame lost, length-error or carrier-loss
                                  status words, 4 to 106 symbols dropped
SF 4, offset 112                  delivered, FIFO full (4), no margin
SF 8, offsets 97 to 104           frame lost, 1 to 4 symbols dropped
SF 16, every offset               delivered, about 45 cycles of margin
================================= ==========================================

The existing core resets of run ``reset_core`` had already dropped 572
and 66 symbols without a failure, because the tally accepts an unmatched
frame that is not good after a restart. The decoder now resets into the
pad's last step, whose restart sets the start metrics, and the traceback's
write position resets to the same row. That register moved to the
ungated clock, since a simulator applies an asynchronous reset to a gated
register only at a falling reset or an open gate; on the gated clock the
bench saw every frame shifted by one bit.

The same case showed a second fault. A bad length ends a frame at once,
while the rest of the frame is still on the air, and the receiver found a
false SFD 90 to 135 cycles later, inside the decoder's pad. The pad reads
no symbol, so 20 symbols were dropped in ``coresweep`` and 91 to 136 in
the older core resets, and the RTL closed the false frame with carrier
loss where the model gave a length error. The receiver now waits in idle
for 256 cycles after a bad length, in the model and the RTL (the
specification, sections 2.2 and 2.3). The ``errors`` case was lengthened
so that both frames after its bad lengths are still received, with one
track time-out left in it.

On the changed RTL every run passes with no symbol dropped. The first
symbol after a core reset reached the FIFO 92 cycles after the core left
reset and was popped 2 cycles later (peak fill 2); the smallest gap
between one frame's last coded symbol and the next frame's first was 378
cycles.

FIFO checks
-----------

Mutants 23 (``rd_ptr[0]`` stuck at 0) and 94 (``next_first`` stuck at 0)
of ``vit_fifo`` survive because their faults matter only with two frames
in the FIFO at once. The extra bench binds ``tb/fifo_check.sv`` into the
FIFO with four checks, each evaluated in every cycle of every run:

========================= =================================================
Check                     Condition
========================= =================================================
``first_into_empty``      a frame's first symbol enters an empty FIFO
``nothing_after_last``    no symbol enters behind one marked last
``single_pop_empties``    a pop of one symbol leaves the FIFO empty (the
                          condition under which mutant 23 changes nothing)
``last_ahead_of_first``   with a first symbol behind the head, the head is
                          marked last (the only case in which
                          ``next_first`` changes the pairing, mutant 94)
========================= =================================================

On a copy of ``rx_ctrl`` that marked the symbol before the last as last,
11 of 12 runs failed on ``nothing_after_last``; on a copy that marked the
second symbol as first, 11 of 12 failed on ``first_into_empty``, and
``last_ahead_of_first`` fired one cycle later. On release 1.0's RTL the
checks counted the dropped symbols above and no violation; the two-frame
case needs a false frame that ends by carrier loss inside another frame's
pad, which no run produces. Both mutants still survive (29 of 30 and 19
of 20), now with their conditions checked.

Held operands (change 1)
========================

The hold checker ``tb/rake_hold_check.sv`` samples the fingers' operand
and estimate registers and the combiner's copies and decision registers
at the falling edge, and counts the pulses of their clock gates. A group
may change only after a cycle with its reason: a new symbol or a
placement for operands and copies, an update or a placement for the
estimates, a symbol in the MRC stage for the decisions. The extra bench
runs it in all twelve runs, with SF 8 in ``acq`` and ``config``.

On release 1.0's RTL 11 of 12 runs failed (``idle`` has no symbols):

.. code-block:: text

   [3204.00 ns] %Error: rake_hold_check.sv:182: Assertion failed in
     bbrx_tb.dut.u_rake.u_hold_check.check_gate: RAKE_HOLD decision gate
     pulsed after a cycle without a symbol in the MRC stage

With the error limit raised, the changes in held cycles were:

===================== ========== ============ ========= ========= =========
Run (symbols at       Operands   Estimates    Digit     Estimate  Decisions
SF 4 / 8 / 16)                                copies    copies
===================== ========== ============ ========= ========= =========
sf16 (0/0/4430)       11070      11070        11070     21338     1683
acq (1617/1638/0)     4911       4911         4911      4659      547
config (32616/4137/0) 12435      12435        12435     12392     1328
workload (SF 4)       14         14           14        24        3
===================== ========== ============ ========= ========= =========

On the changed RTL every run shows 0 changes and 0 gate pulses in held
cycles, for example in ``sf16``:

.. code-block:: text

   RAKE_HOLD ... changes in held cycles: operands 0 of 43730, estimates 0,
   digit copies 0, estimate copies 0, decisions 0 of 13841; gate pulses in
   held cycles: all 0

Change 1 took the prototype of ``runs/power_sf16.rst`` with the review's
conditions closed (``doc/design_review.rst``, section 2). A per-cycle trace
of the rake's outputs (symbol valid, soft value, decision, Im Z, both loop
errors) was identical to release 1.0 in all twelve runs, and six RTL
assertions in ``rake`` each fired on a broken copy.

Clock trunk rule
================

The ECO stage of release 1.0 routed the four trunk nets again without
their non-default rule, because the detailed router had left them open
under it. Dumps of the databases of s10 and s10b, with the trunk nets
traced, showed where the opens came from:

================================= ================================= =====
Database                          Trunk in that session             Opens
================================= ================================= =====
release 1.0 ``5_3_fillcell``      routed from nothing (route step)  0
s10 ``6_0_eco1`` (full round)     wires removed, routed again       0
s10 ``6_0_eco2`` (incremental)    wires kept and read back          3
s10b ``6_0_eco1`` (incremental)   ``clknet_0`` removed, 3 kept      3
================================= ================================= =====

The router breaks a wide wire that it reads back and partly reroutes: in
s10's second round the 384 µm Metal3 segment of ``clk_core``
(``NEW Metal3 ( 119520 320460 200 ) ( 500640 * 200 )``) became the stub
``NEW Metal3 ( 116640 320460 200 )``, and the sign-off minimum-area
markers of s10 sit at both of its ends. The layer range, the via-in-pin
layers and the router's options are the same as in the stock route step,
and the rule (0.40 µm wide, 0.42 µm apart) takes three tracks and routes
clean there. A scratch round on release 1.0's routed block, with the four
trunk wires removed and the rule kept, routed them with no violation, no
antenna and no open in 612 s; the control, with the trunk wires kept and
the signal nets within 3 µm of them removed, left three opens. The ECO
stage was changed so that every round and every antenna repeat removed
the trunk's wires and kept the rule (53a1078). In the release runs of
dfa173c and 5e41363 the trunk came out under its rule in every round
(FLW-0955 "routed again under clock_trunk" in each round, and sign-off's
routing check was not reached with it). The rounds did not converge on
setup, the trunk was suspected, and 0c0847d took the change back. The run
of 0c0847d showed the same loss without it (section "Release runs"), so
the rule was dropped on a cause that the evidence did not bear out. It
stays open.

The trunk's latency was measured on the scratch block at the slow corner:
the four rule nets carry about 0.2 ns of wire delay, with or without the
rule within 5 ps, and most of the 1.3 to 2.2 ns from the port to the gates
lies in the buffer levels below ``clknet_0``. With ``set_routing_layers
-clock Metal4-Metal5`` the port-to-gate latency fell by about 0.05 ns and
skew did not change. That range would apply to every clock net that a
round reroutes, not only the trunk, and was not taken into the flow.

Power windows
=============

The bench prints the window of each power run, and
``scripts/power_ratio.py`` reads each run over its window beside the whole
run (the specification, section 10.1). Verilator ignores ``$dumpoff``, so
the window activity is the difference of two SAIF files of the same
binary, one dumped from the window's start to its end and one opened and
closed at its start. Over a 300-cycle window this gave 79.2160 mW against
79.2153 mW from a VCD of the window alone. The script fails when a run
prints no window (shown on release 1.0's bench). On release 1.0's block:

============ ========================== ========== ========== ===============
Run          Window (ns)                Whole run  Window     Window ratio
============ ========================== ========== ========== ===============
workload     32,648.080 to 77,738.000   61.76 mW   74.74 mW
sf16         26,075.600 to 68,789.200   44.79 mW   50.72 mW   67.86% (72.53%)
idle         1,688.240 to 22,744.240    8.15 mW    7.50 mW    10.03% (13.20%)
============ ========================== ========== ========== ===============

C + K over the workload window is 53.06% (C 24.28%, K 28.78%), against
55.38% over the whole run.

Release runs
============

Each release run is one ``make signoff`` in a clean checkout with an empty
``build/``, started with only ``PATH`` and an empty ``HOME`` set
(``env -i``), so that the defaults of ``PDK_ROOT`` and ``FLOW_HOME`` that
the Makefile now exports are the ones used. The flow took 77 minutes from
the sources to the views. Five attempts stopped before the run of record.
From the second on, the routed block of the first attempt, whose flow
inputs up to routing did not change, was taken through the changed ECO
stage and sign-off in a checkout of its own to see the result early; the
tables below come from those runs.

========== ============================================================ =============================
Commit     Result                                                       Change that followed
========== ============================================================ =============================
42cae8f    ``make views`` failed: the model's clock-to-output arc of    dfa173c: every output held
           ``cfg_tready`` was 0.182 ns later than the flat block's      to 0.025 ns, the early arc
           earliest path at the slow corner, over the tolerance of      of ``cfg_tready`` to 0.25 ns
           0.15 ns                                                      with its reason
dfa173c    sign-off ``slack`` failed: setup −0.078 ns at the slow       5e41363: ECO setup margin
           corner on the decision loop (``digits_neg[3]`` to            0.15 ns
           ``last_neg_out[1]``)
5e41363    ECO: the decision loop, repaired to +0.155 ns, read −0.010   0c0847d: the trunk loses its
           and −0.016 ns at the starts of rounds 2 and 3                rule in the first round
0c0847d    sign-off ``slack`` failed: setup −0.015 ns, 3 endpoints,     5a9a1bb: ECO setup margin
           decision loop (``digits_pos[51]`` to ``last_neg_out[1]``);   0.2 ns, up to five rounds
           every other check that had finished passed
5a9a1bb    the own reset check of the run of 0c0847d had failed:        0b5cd4c: the simulation
           Icarus stops on the rake's concurrent assertions; the        takes the supported
           clean run of 5a9a1bb was stopped in synthesis                assertions only
0b5cd4c    run of record (section "Results")
========== ============================================================ =============================

The ECO rounds show where the decision loop lost its slack. Each round
repairs it on the extraction, and the next extraction, after the changed
nets have been routed again, reads it lower:

============ ====================== ====================== ======================
Round        dfa173c (margin 0.03)  5e41363 (margin 0.15)  0c0847d (margin 0.15,
                                                           trunk routed once)
============ ====================== ====================== ======================
1 start      −0.391                 −0.391                 −0.391
1 repaired   +0.030                 +0.139                 +0.139
2 start      −0.161                 −0.010                 −0.022
2 repaired   +0.034                 +0.155                 +0.152
3 start      −0.089                 −0.016                 +0.029
3 repaired   +0.031                 +0.155                 +0.151
sign-off     −0.078                                        −0.015
============ ====================== ====================== ======================

Figures are the worst setup slack in ns at the slow corner. The path
launches at 2.308 ns behind the operand gate of finger 2 and is captured
at 1.936 ns behind the decision gate, so it carries 0.37 ns of negative
skew. The run of 5e41363 suggested that routing the trunk again in every
round moved the clock arrivals, and 0c0847d routed the trunk once, as in
release 1.0. Its second round then rerouted no net at all and still lost
0.12 ns, so the trunk was not the main cause: the repair judges the nets of
the cells that it resizes on placement estimates, which read this loop
0.12 to 0.16 ns better than the next extraction. The margin of 0.2 ns and
up to five rounds cover that. The trunk rule was not put back, since a
further clean run of the whole flow did not fit the session; it stays
open with the evidence above.

With 0b5cd4c the ECO took four rounds on the same routed block:

===== ======================= ============================ ===========================
Round Start (extracted)       After repair                 Cells resized, pins swapped
===== ======================= ============================ ===========================
1     −0.534 ns, hold −0.077  +0.189 ns                    95, 139
2     −0.095 ns, hold −0.019  +0.155 ns                    24, 81
3     −0.016 ns, hold +0.030  +0.199 ns                    10, 52
4     +0.032 ns, hold +0.033  nothing to repair (FLW-0953)
===== ======================= ============================ ===========================

The repair of rounds 1 and 2 stopped short of the margin on the
searcher's correlator paths (+0.189 and +0.155 ns), not on the decision
loop.

Power
=====

The own power check of the run of record gives, at the typical corner with
extracted wires (``scripts/power_ratio.py --split``):

================ ============================= =============================
Figure           Release 1.0 (trial-7)         0b5cd4c (trial-8)
================ ============================= =============================
Full load        74.74 mW window, 61.76 whole  74.97 mW window, 61.84 whole
SF 16            50.72 mW window, 44.79 whole  47.49 mW window, 42.07 whole
SF 16 ratio      67.86% window, 72.53% whole   63.35% window, 68.03% whole
Idle ratio       10.03% window, 13.20% whole   9.79% window, 12.04% whole
C + K (plan)     53.06% window, 55.38% whole   52.78% window, 55.13% whole
================ ============================= =============================

The SF 16 record estimated 68.6% over the whole runs for change 1 on the
routed block; the block gives 68.03%. Over the windows the finger operands
and estimates fell from 2.54 to 1.79 mW at SF 16 and the combiner from
4.90 to 2.71 mW, while the chip-rate units stayed at 29.85 mW
(``scripts/power_units.py``, the table in the specification, section
10.1). Both ratios stay open in ``signoff/pending``.

Loops
=====

``flow/scripts/report_loops.tcl`` reads the final database with sign-off's
slow-corner SPEF and reports the worst setup slack into each loop's
registers:

========================= ============ ============
Loop                      Release 1.0  0b5cd4c
========================= ============ ============
Decision (4 registers)    +0.050 ns    +0.032 ns
Estimate (240 registers)  +0.693 ns    +0.606 ns
========================= ============ ============

The decision loop is 0.018 ns worse than in release 1.0, so review
condition C4 is not met; it stays open in ``doc/design_review.rst``. Both
loop latencies are unchanged: no register was added or removed on either
loop, and the per-cycle trace of the rake's outputs matched release 1.0.

Results
=======

The run of 0b5cd4c on the routed block reused from 42cae8f (same flow
inputs up to routing, ECO and everything after built at 0b5cd4c) gave the
following sign-off lines, long lines cut:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  crossings    8 of 8 items passed, 89 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  lvs          11 of 11 items passed, 661 s
   PASS  routing      6 of 6 items passed, 812 s
   PASS  grid         7 of 7 items passed, 837 s
   PASS  parasitics   3 of 3 items passed, 945 s
   PASS  electrical   19 of 19 items passed, 946 s
   PASS  slack        39 of 39 items passed, 947 s
   PASS  corners      12 of 12 items passed, 947 s
   PASS  power        4 of 4 items passed, 1590 s
   PASS  bench        16 of 16 items passed, 1603 s
   PASS  macros       11 of 11 items passed, 2362 s
   PASS  coverage     3 of 3 items passed, 2367 s
           note: lines: 97.2% ..., branches: 95.5% by the design's own bench alone
   PASS  constrained  19 of 19 items passed, 2414 s
   PASS  clocks       16 of 16 items passed, 2414 s
   PASS  exceptions   3 of 3 items passed, 2414 s
   PASS  sdc          23 of 23 items passed, 2414 s
   PASS  ir           2 of 2 items passed, 2535 s
   PASS  gatesim      24 of 24 items passed, 2611 s
   PASS  rtl          7 of 7 items passed, 2636 s
           note: not a full proof: 67 of 21546 compare points rest on 20000 random cycles (u_fe.u_nco...
   PASS  mutants      2 of 2 items passed, 2919 s
           note: all: 96.7% ..., survivor 23; control: 95.0% ..., survivor 94
   PASS  drc          3 of 3 items passed, 3376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock_tree   PASS  CLOCK TREE PASS: insertion delay 2.533 ns, skew 0.511 ns over 6234 sinks
   gating       PASS  GATING PASS: 92.46 % of flops are gated
   scan_shift   PASS  SCAN PASS: 8 chains shift exactly their lengths (231 to 890 flops, 6459 in all)
   power        FAIL  POWER FAIL: sf16 is 63.35% of full load in the window, over 55%, C + K is 52.78% ...
   tm2          PASS  TM2 PASS: no TopMetal2 in the block
   reset_x      PASS  RESET_X PASS

The worst paths of the slow and fast corners, from sign-off's timing
reports of that run (``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   slow setup  +0.032 ns  u_rake.u_combiner.digits_pos[54]/Q -> u_rake.u_combiner.last_neg_out[1]/D
   slow hold   +0.106 ns  u_rake.u_delay_line.g_row[0].mid_i[26]/Q -> u_vit.u_bmu.row[1]/SCD
   typ  hold   +0.079 ns  u_out.u_out_buffer.wq_addr[2]/Q -> u_out.u_out_buffer.u_out_ram[1].u_macro/A_ADDR[2]
   fast setup  +3.392 ns  dout_tready -> u_out.u_dout_axis.skid[61]/D
   fast hold   +0.033 ns  u_out.u_out_buffer.wq_addr[7]/Q -> u_out.u_out_buffer.u_out_ram[1].u_macro/A_ADDR[7]

Against release 1.0's ``runs/signoff.csv`` the wire length moved by
3.25% (3.092 to 3.192 m), beyond the record check's 2%, so a run of
0b5cd4c fails ``record``. The file was renewed from this block with
``signoff run --record`` on the checks that give the main figures
(9f80595). While that ran, the run above was still going, and its own
``record`` check, at the end, read the renewed file; its SIGNOFF PASS
therefore shows nothing about the change from release 1.0, and it is not
a release run: its stages up to routing came from 42cae8f and its record
file changed during the run. The run took 89 minutes from the ECO stage
to the verdict.

The clean run of 0b5cd4c from an empty ``build/`` repeated the ECO rounds
of the table above exactly and wrote a final database bit-identical to
this run's (SHA-1 3b1164194a45fdc9279d6021a5e4abb2f94223c2, picture in
``runs/images/bbrx_route_11.png`` by ``flow/scripts/layout_image.py``). It
took 73 minutes from the sources to the views and had reached sign-off
when this record was written. It compares against the
old file and will fail ``record``. A clean run of a commit that holds the
renewed file is the step that remains before release 1.1.

That run, of 990d9d2, gave SIGNOFF PASS on all 29 checks with the same
final database (``runs/trial_9.rst``, "Starting point"). Release 1.1 is
f2e3b1b, whose ECO stage keeps the trunk's rule (trial-9).

Not checked
===========

* No clean run of a commit that holds the renewed ``runs/signoff.csv``
  was made, so release 1.1 is not signed off.
* The trunk under its rule through the whole ECO stage was seen in the
  rounds of dfa173c and 5e41363, but sign-off's routing check never read
  such a block.
* Global-route estimates for the nets that the ECO repair changes were not
  tried against the placement estimates that read the decision loop too
  well.
* The two-frame case of the decoder FIFO (a false frame ending by carrier
  loss inside another frame's pad) is not produced by any run; the FIFO
  checks would fail on it.
* The ``errors`` case was lengthened for the new wait after a bad length;
  its frames after both bad lengths are received again, and no case
  measures how often a real frame is missed during the wait.
