.. ============================================================================
.. trial_9.rst : clock trunk rule through the ECO stage, decision loop, release 1.1
.. ============================================================================

=========================================================
Run trial-9: Trunk Rule, Decision Loop and Release 1.1
=========================================================

Starting point
==============

The candidate for release 1.1 (0b5cd4c, with the record file of 9f80595)
passed all 29 sign-off checks in trial-8 with two items of the release
open: the clock trunk lost its non-default rule in the first ECO round,
and the decision loop's routed slack (+0.032 ns) was below release 1.0's
(review condition C4, ``doc/design_review.rst``, section 2). The RTL and
the flow up to routing do not change in this run, so every variant below
starts from the routed block of 0b5cd4c (``5_3_fillcell``), which a clean
run rebuilds bit for bit.

Each variant was taken through the ECO stage in a checkout of its own that
reused that routed block; the stages up to routing were up to date there by
the content of their inputs.

The clean run of 990d9d2, which holds the record file renewed from the
block of 0b5cd4c, gave SIGNOFF PASS on all 29 checks, ``record`` among
them, and exit status 2 from the own power check, in 141 minutes from an
empty ``build/`` with only ``PATH`` and an empty ``HOME`` set. Its final
database was bit-identical to those of the two trial-8 runs (SHA-1
3b116419).

How the trunk breaks
====================

Trial-8 found that the detailed router breaks a trunk wire that it reads
back from the database and partly reroutes. Two scratch rounds on release
1.0's routed block, with the wires of the 1,276 signal nets within 3 µm of
the trunk removed so that the router works beside it, tested whether the
router leaves a trunk wire alone when it is marked as not to be routed:

============================ ============== ====================================
Trunk nets in the round      Violations     Trunk wires afterwards
============================ ============== ====================================
wire type ``FIXED``          0 at the end   rewritten; the 44.1 µm Metal4
                                            segment of ``delaynet_70_clk_core``
                                            and the first Metal2 segment of
                                            ``clk_core`` became one-point stubs
special nets, each with a    1,165, then 41 rewritten; the 28.3 µm Metal3
special wire that copies     for 7          segment of ``delaynet_70_clk_core``
its wire, wire attached      iterations,    became the stub
                             0 at the end   ``NEW Metal3 ( 564000 388920 200 )``
============================ ============== ====================================

So the router rewrites the wire of every net that it reads from the
database, special nets and fixed wires included, and the breaks come from
that rewrite, not from a rip-up near the trunk. The second round's
scratch check (the wire compared shape by shape before and after routing)
stopped it with ``[ERROR FLW-0957] ECO: the wire of trunk net delaynet_70_clk_core
changed in detailed routing``.

Two ways through the ECO stage
==============================

Trial-9a: routed again in every round
-------------------------------------

Every round, and every antenna repeat, removes the trunk's wires and keeps
its rule, so that the router routes the trunk from nothing (the change of
53a1078, taken back in trial-8 on a cause that the evidence did not bear
out). The rounds now go on until the extraction reads 0.06 ns of setup,
0.01 ns above release 1.0's decision loop, in up to five rounds:

===== ===================== ================ ======= ======= ============ ==============
Round Start (extracted)     Repair claims    Resized Swapped Nets changed Latest clock
===== ===================== ================ ======= ======= ============ ==============
1     −0.534 ns             +0.189 ns        95      139     296          2.517 ns
2     −0.037 ns             +0.100 ns        18      73      57           2.450 ns
3     −0.000 ns             +0.183 ns        15      85      88           2.443 ns
4     +0.048 ns             +0.144 ns        4       51      15           2.444 ns
5     −0.034 ns             +0.201 ns        1       42      4            2.437 ns
final +0.048 ns
===== ===================== ================ ======= ======= ============ ==============

"Latest clock" is the latest register clock arrival at the start of the
round, before clock sizing (``FLW-0960``). Every round reported the four
trunk nets as ``routed again under clock_trunk`` (``FLW-0955``).

Round 4 lost 0.082 ns. Both databases, extracted as in the ECO stage, show
where: on the decision loop's worst path (``h_pos[33]`` to
``last_neg_out[1]``) the launch clock arrived 3 ps later and the capture
clock 6 ps earlier, and the data arrived 0.083 ns later. The new trunk
route moved the clock by a few picoseconds; the loss came from the data
path, on which the repair had judged its changes.

Trial-9b: the trunk kept out of the router
------------------------------------------

For each detailed route, each trunk net was made special, with a special
wire that copies its wire and no global-route guides, and its own wire was
detached from it; afterwards the wire was attached again and compared
shape by shape with its state before. In five rounds the check never
fired, the router routed every round to no violation, and the clock
arrivals stayed the same from round 2 on (latest 2.427 ns, earliest
1.928 ns after sizing). The rounds did not converge either:

===== ===================== ================ ======= =======
Round Start (extracted)     Repair claims    Resized Swapped
===== ===================== ================ ======= =======
1     −0.534 ns             +0.189 ns        95      139
2     −0.103 ns             +0.148 ns        23      78
3     −0.049 ns             +0.177 ns        9       86
4     +0.025 ns             +0.147 ns        5       55
5     +0.038 ns             +0.197 ns        2       48
final +0.012 ns
===== ===================== ================ ======= =======

Its block was taken through four sign-off checks only, ``routing``,
``lvs``, ``drc`` and ``slack``, which all passed (setup +0.012 ns, hold
+0.033 ns); the full run was left out to leave the machine to the release
run. The method stays in this record; it is not in the flow.

What the repair claims
======================

The repair judges each round on the extraction of the round before, with
estimates for the nets that it changes. Round 3 of trial-8 was repeated in
a scratch session with the decision loop reported after the repair and
compared, cell by cell, with the extraction of that round's result:

======================== =============== =============== ===============
Path ``digits_pos[54]``  Extraction      After the       Next
to ``last_neg_out[1]``   before          repair          extraction
======================== =============== =============== ===============
Slack                    +0.058 ns       +0.218 ns       +0.032 ns
``_152027_`` (xor2_1)    0.316 ns, 13 fF 0.265 ns, 8 fF  0.309 ns, 13 fF
``_152111_`` (xnor2_1)   0.361 ns, 21 fF 0.275 ns, 16 fF 0.365 ns, 22 fF
``_151912_`` (xnor2_1)   0.595 ns, 50 fF 0.596 ns, 50 fF 0.636 ns, 53 fF
======================== =============== =============== ===============

The repair read the loads of ``_152027_`` and ``_152111_`` 5 fF lower than
routing made them, and its gain on this path did not survive routing. No
larger ``xnor2`` exists in the library, and the ECO stage inserts no
buffer, so a 50 fF load on an ``xnor2_1`` stays. Trial-9a and trial-9b
kept between −0.08 and +0.08 ns of the 0.10 to 0.25 ns that each of rounds
2 to 5 claimed. The ECO stage did not reach its target in five rounds and
ends on the fifth round's block, which need not be its best (trial-9a:
+0.048 ns after rounds 3 and 5, −0.034 ns after round 4); it is listed as
open.

Choice
======

Trial-9a was taken into the flow (f2e3b1b): it passed every sign-off check
(below), its trunk keeps its rule in the final database, and its decision
loop is no worse than release 1.0's. Trial-9b keeps the route step's trunk
and clock arrivals, but ended at +0.012 ns, below release 1.0's decision
loop, and passed only the four checks that it was given.

Release run
===========

The release run is one ``make signoff`` of f2e3b1b in a clean checkout
with an empty ``build/``, started with only ``PATH`` and an empty ``HOME``
set (``env -i``). It took 140 minutes (8,399 s, 06:43 to 09:03 UTC) and
exited with status 2, from the own power check. The ECO stage took the
same five rounds as trial-9a, and the final database is bit-identical to
trial-9a's (SHA-1 fc352d620f7439956f63f148167d8006f95fe9d0). Its record
check compared against the file renewed from the block of 0b5cd4c
(9f80595); ``runs/signoff.csv`` was then renewed with ``--record`` on the
release run's build (10 checks, the same file as from trial-9a's).
The sign-off lines, long lines cut:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  crossings    8 of 8 items passed, 144 s
   PASS  placement    3 of 3 items passed, 302 s
   PASS  grid         7 of 7 items passed, 440 s
   PASS  antenna      1 of 1 items passed, 443 s
   PASS  lvs          11 of 11 items passed, 692 s
   PASS  routing      6 of 6 items passed, 1064 s
   PASS  parasitics   3 of 3 items passed, 1295 s
   PASS  electrical   19 of 19 items passed, 1295 s
   PASS  slack        39 of 39 items passed, 1296 s
   PASS  corners      12 of 12 items passed, 1296 s
   PASS  equiv        6 of 6 items passed, 1675 s
   PASS  bench        16 of 16 items passed, 1766 s
   PASS  constrained  19 of 19 items passed, 1861 s
   PASS  clocks       16 of 16 items passed, 1862 s
   PASS  sdc          23 of 23 items passed, 1862 s
   PASS  exceptions   3 of 3 items passed, 1862 s
   PASS  power        4 of 4 items passed, 2175 s
   PASS  macros       11 of 11 items passed, 2414 s
   PASS  coverage     3 of 3 items passed, 2420 s
           note: lines: 97.2% by the design's own bench alone, which is what binds at a release
           note: branches: 95.5% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 2582 s
           note: not a full proof: 63 of 21546 compare points rest on 20000 random cycles (u_fe.u_nco.p ...
   PASS  ir           2 of 2 items passed, 2640 s
   PASS  gatesim      24 of 24 items passed, 2675 s
   PASS  mutants      2 of 2 items passed, 3006 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 23 (all): rtl/vit_fifo.sv:73: u_vit.u_fifo.rd_ptr[0] stuck at 0 (Yosys's $ald ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): rtl/vit_fifo.sv:87: u_vit.u_bmu.next_first stuck at 0
   PASS  drc          3 of 3 items passed, 3767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock_tree   PASS  CLOCK TREE PASS: insertion delay 2.459 ns, skew 0.496 ns over 6234 sinks
   gating       PASS  GATING PASS: 92.46 % of flops are gated
   scan_shift   PASS  SCAN PASS: 8 chains shift exactly their lengths (231 to 890 flops, 6459 in all)
   power        FAIL  POWER FAIL: sf16 is 63.34% of full load in the window, over 55%, C + K is 52.77%  ...
   tm2          PASS  TM2 PASS: no TopMetal2 in the block
   reset_x      PASS  RESET_X PASS

The worst paths of the slow and fast corners, from sign-off's timing
reports of the release run (``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   slow setup +0.048 ns  u_rake.u_delay_line.chunk_k[1]/Q -> u_rake.u_searcher.corr_q[33]/D
   slow hold  +0.073 ns  u_rake.u_delay_line.g_row[0].mid_i[26]/Q -> u_vit.u_bmu.row[1]/SCD
   typ  setup +2.623 ns  dout_tready -> u_out.u_dout_axis.skid[61]/D
   typ  hold  +0.074 ns  u_rake.u_delay_line.g_row[0].mid_i[26]/Q -> u_vit.u_bmu.row[1]/SCD
   fast setup +3.392 ns  dout_tready -> u_out.u_dout_axis.skid[61]/D
   fast hold  +0.033 ns  u_out.u_out_buffer.wq_addr[7]/Q -> u_out.u_out_buffer.u_out_ram[1].u_macro/A_ADDR[7]

Power
-----

The own power check of the release run gives, at the typical corner with
extracted wires (``scripts/power_ratio.py --split``):

================ ============================= =============================
Figure           Release 1.0 (trial-7)         Release 1.1 (trial-9)
================ ============================= =============================
Full load        74.74 mW window, 61.76 whole  74.96 mW window, 61.83 whole
SF 16            50.72 mW window, 44.79 whole  47.48 mW window, 42.06 whole
SF 16 ratio      67.86% window, 72.53% whole   63.34% window, 68.02% whole
Idle ratio       10.03% window, 13.20% whole   9.78% window, 12.02% whole
C + K (plan)     53.06% window, 55.38% whole   52.77% window, 55.12% whole
================ ============================= =============================

Release 1.0's window figures come from its routed block read by the
window script (trial-8). The per-unit table of the specification, section
10.1, was renewed from this run with ``scripts/power_units.py``; it
differs from trial-8's by at most 0.02 mW a unit.

Results of trial-9a
===================

Trial-9a ran ``make signoff`` on the reused routed block at the flow
inputs of f2e3b1b: SIGNOFF PASS on all 29 checks (``record`` against the
file of 9f80595 among them), setup +0.048 ns at the slow corner
(``corr_q[33]`` of the searcher), hold +0.033 ns at the fast corner, and
the own checks as in the release run. Its ECO stage took 2,093 s.

Loops
-----

``flow/scripts/report_loops.tcl`` on each release run's final database
with its sign-off's slow-corner SPEF. The script now prints four
decimals, since to three it gives +0.050 ns for both releases:

========================= ============ ============ ============
Loop                      Release 1.0  0b5cd4c      f2e3b1b
========================= ============ ============ ============
Decision (4 registers)    +0.0496 ns   +0.032 ns    +0.0499 ns
Estimate (240 registers)  +0.6932 ns   +0.606 ns    +0.6000 ns
========================= ============ ============ ============

Review condition C4 asks the decision loop to be no worse than release
1.0's: +0.0499 against +0.0496 ns meets it, by 0.3 ps. The ECO stage's
own target of 0.06 ns was not reached in five rounds, so the margin is
this block's and no more. The estimate loop lost 0.093 ns against release
1.0 and keeps 0.600 ns of slack.

Trunk
-----

``flow/scripts/report_trunk.tcl`` on the final database:

.. code-block:: text

   TRUNK delaynet_67_clk_core rule clock_trunk, wire: Metal2 1.9 um, Metal3 52.9 um, Metal4 44.1 um
   TRUNK net18630 rule clock_trunk, wire: Metal4 351.7 um, Metal2 12.3 um, Metal3 425.6 um, Metal5 36.6 um
   TRUNK clknet_0_clk_core rule clock_trunk, wire: Metal3 585.0 um, Metal4 166.3 um, Metal2 16.9 um, Metal5 30.6 um
   TRUNK clk_core rule clock_trunk, wire: Metal5 344.4 um, Metal4 335.2 um, Metal2 7.9 um, Metal3 98.7 um

The rule ``clock_trunk`` is 0.40 µm wide on Metal2 to Metal5 (the lines
above leave out its widths). Sign-off's routing check holds nets under a
non-default rule to the LEF's spacing and not to the rule's (its note);
the rule's own spacing is the router's. On the final database of 0b5cd4c
the script fails with ``TRUNK: no net has a non-default rule``.
