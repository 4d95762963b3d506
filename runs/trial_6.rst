.. ============================================================================
.. trial_6.rst : loop inside the combiner, lighter clock tree, ECO stage
.. ============================================================================

====================================================
Run trial-6: Estimate Loop, Clock Tree and ECO Stage
====================================================

Changes
=======

Trial-5 missed setup by 0.635 ns on the one-cycle channel-estimate loop,
and its clock tree took a large share of the power. Three variants of
trial-6 were run, each on the RTL of its commit:

======= ======== ==========================================================
Variant Commit   Change
======= ======== ==========================================================
s7      38a6f40  Both estimate candidates and one real-part tree for each;
                 the previous decision selects the sign. Operand copies in
                 the combiner, so that the loop stays inside it. Clock tree
                 of ``sg13g2_buf_2`` to ``sg13g2_buf_8``, a buffer every
                 400 µm. Slew and capacitance margins at global routing.
s8      267c643  Negation bits of each finger added up when its digits
                 load, one tree level less. Die re-derived for 54%.
s9      1a611d9  Decision registers behind a clock gate like the operand
                 registers. ECO stage on the routed block (0f23456).
s9n     6131d0d  s9's own routing with the flow's fill and final report,
                 without the ECO stage.
======= ======== ==========================================================

The twelve bench runs pass bit-exact on each. s7 was routed and served to
try the ECO stage, s8 was stopped in detailed routing, and s9n is the
database of record.

Clock tree
==========

The CTS builder used ``sg13g2_buf_16`` for every buffer, 1,949 of them, a
buffer every 100 µm, and the root buffer again at the top of every gated
branch. On the trial-5 placement the tree's buffers took 28.3 mW of the
75.6 mW full load (placement wires, typical corner, bench activity). The
same placement was built again with other settings:

====================================================== ========= ======= ======
Settings                                               Tree (mW) Latency Skew
====================================================== ========= ======= ======
``buf_16``, 100 µm (trial-5)                           28.3      2.78 ns 0.68
``buf_4``/``buf_8``, root ``buf_16``, 100 µm           24.2      2.91 ns 0.69
``buf_4`` to ``buf_16``, root ``buf_8``, 250 µm        16.8      2.61 ns 0.50
``buf_2`` to ``buf_8``, root ``buf_8``, 400 µm         14.5      2.54 ns 0.53
====================================================== ========= ======= ======

The last row was taken. The trunk's wires are short of what a ``buf_8``
drives within the slew limit, so fewer and smaller buffers also cut the
insertion delay.

Loop
====

With both real-part trees, the loop starts at the combiner's operand
registers and ends at its decision registers. In s7 the extracted path
read −1.20 ns, of which 0.58 ns was clock skew: the operand registers sit
behind gates, whose branches the tree builder delays with buffers, while
the decision registers were ungated on the register tree.

.. code-block:: text

   u_rake.u_combiner.g_operand[0].u_gate_digits.u_cell/GCLK     2.044
   u_rake.u_combiner.digits_neg[51]$_DFF_PN0_/CLK               2.399
   u_rake.u_combiner.last_neg_out[0]$_DFF_PN0_/CLK    9.339 - 7.520 = 1.819
   slack (VIOLATED)                                            -1.203

Gating the decision registers in s9 (enable: any finger's operand valid,
which covers every cycle after an estimate update) removed that skew.

============================== ========= ========= =========
Slow-corner setup WNS          s7        s8        s9
============================== ========= ========= =========
Placement (ideal clocks)       −0.85 ns  −0.47 ns  −0.34 ns
After the tree and repair      −0.59 ns  −0.50 ns  −0.14 ns
Global routing, after repair   −1.01 ns  −0.75 ns  −0.19 ns
============================== ========= ========= =========

ECO stage
=========

The flow's repair works on estimated wires, and antenna diodes load some
nets after the last repair. ``make eco`` (``flow/scripts/eco.tcl``) now
takes the routed block, extracts it as sign-off does, repairs slew and
capacitance on placement estimates with 40% margins, repairs setup and
then hold on the extraction, legalizes only new and resized cells, and
routes the whole block again. Its first forms failed on s7: incremental
detailed routing stopped on wires that it could not read back (DRT-1010 on
29 nets at SRAM pins), and the resizer under the incremental global router
stopped with GRT-0228 and GRT-0703. On s9:

.. code-block:: text

   before the repair    setup -0.06 ns   hold -0.12 ns   2 slew and 5 capacitance pins over
   after the repair     setup +0.035 ns  hold +0.030 ns  (on the old wires, before routing again)
   after routing again  setup +0.01 ns   hold -0.02 ns   3 slew and 1 capacitance pins over

The full sign-off run on that database passed setup (+0.014 ns at the slow
corner) but failed the routing check, which the flow's own routing passes:

.. code-block:: text

   fail rules/Min_Area/Metal2: 8664 in routing/violations.txt: _000011_ at 59.040 1115.940 um, ...
   fail rules/Min_Area/Metal3: 625
   fail rules/Min_Area/Metal4: 235
   fail rules/Metal_Spacing/Metal2: 4

The ECO's detailed route, run in the same session as the extraction and
the repairs, wrote stacked vias without the minimum-area patches that the
flow's routing step adds (``NEW Metal2 ... RECT``). The cause was not found
in this run. The stage stays in the repository as ``make eco``, writing
``6_0_eco.odb`` beside the final database, and the database of record is
s9n, the flow's own routing of s9. Hold and the last slew and capacitance
pins are left to the next ECO round, which must run its detailed route in a
session of its own.

Results
=======

The full ``signoff run signoff/bbrx.toml`` and ``scripts/own_checks.sh``
were run on s9n. The sign-off checks gave the results in the following
table.

=========== ============ ===================================================
Check       Result       Figure or cause
=========== ============ ===================================================
design      pass         14 of 14
bench       pass         16 of 16
coverage    pass         lines 97.0%, branches 95.6%
equiv, rtl  pass         netlist against synthesis and RTL
structure   pass
crossings   pass         8 of 8
placement   pass
routing     pass         6 of 6
antenna     pass
grid        pass
lvs         pass         SRAMs as black boxes
parasitics  pass
corners     pass
clocks      pass         16 of 16
sdc         pass         23 of 23
power       pass         activity from ``workload``
ir          pass         0.11% VDD, 0.10% VSS, feed points from the
                         integration notes
macros      pass         11 of 11
gatesim     pass         24 of 24, bench on the final netlist
mutants     pass         29 of 30 (96.7%), control 17 of 20 (85.0%)
slack       fail         setup −0.057 ns on 1 of 13,468 endpoints; hold
                         −0.125 ns (slow), −0.096 ns (typical), −0.093 ns
                         (fast, 26 endpoints)
electrical  open         slew 2 pins (worst SRAM A_DIN 0.679 ns for
                         0.595), capacitance 5 pins (worst 340.9 fF for 300)
drc         pass         3 of 3, 61 minutes; SRAMs as black boxes
record      fail         figures changed from trial-5; runs/signoff.csv
                         then written with ``--record``
=========== ============ ===================================================

The run ended as follows. Slack failed rather than stood open because the
pending rows of the slow and typical hold misses were written after the run
had started; they are in ``signoff/pending`` now.

.. code-block:: text

   SIGNOFF FAIL bbrx (not signed off): 27 passed; failed: slack, record; open: electrical;
     not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.056696 ns (at least 0),
     u_rake.u_combiner.digits_neg[64]$_DFF_PN0_/Q to u_rake.u_combiner.sym_neg$_DFF_PN0_/D; 1 of 13468 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.12478 ns (at least 0),
     u_out.u_out_buffer.wq_data[2]$_DFFE_PN0P_/Q to u_rake.u_combiner.held_re[25]$_DFF_PN0_/SCD; 4 of 13391 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.092665 ns (at least 0), same path; 26 of 13391 endpoints miss

The project's own checks gave the results in the following table.

=============== ======== ====================================================
Check           Result   Figure
=============== ======== ====================================================
clock tree      fail     insertion 2.811 ns (limit 2.7), skew 0.918 ns (0.6)
gating share    pass     92.67% of flops behind clock gates
scan shift      pass     8 chains shift exactly 889 (chains 0 to 6) and 231
power ratios    fail     61.90 mW full load, idle 13.08%, SF 16 72.47%,
                         C + K 55.35%
TopMetal2       pass     no shape
four-state      pass     no control output unknown after reset
=============== ======== ====================================================

The power of each unit, from ``power_ratio.py --split`` (mW, typical
corner, extracted wires, bench activity):

======================= ======== ======= ======
Unit                    Workload SF 16   Idle
======================= ======== ======= ======
Clock tree              15.69    11.31   4.87
ACS array               8.16     2.35    0.34
Fingers                 7.22     6.12    0.00
Combiner                6.74     3.29    0.00
Derotator               5.82     6.41    0.00
Interpolator            5.31     5.65    0.00
Early-late pair         2.47     2.56    0.00
Delay line              1.76     1.90    0.00
======================= ======== ======= ======

Against trial-5 the full load fell from 72.34 to 61.90 mW, mainly in the
clock tree, and idle from 17.86% to 13.08%. The SF 16 ratio hardly moved:
the chip-rate units take 22.7 of the 44.9 mW at SF 16, as at SF 4, and the
plan's budget of C + K ≤ 40% is not met by the architecture as built.

Mutant 102 is new and survives: ``u_rake.u_combiner.last_neg`` stuck at 1
as the select of ``last_neg ? sign_neg : sign_pos``. The two candidate sums
differ only by the last update of each estimate (y8 / 16 in h), so the sign
of Re Z rarely depends on the select, and no bench case has a symbol near
zero right after an update. It needs a case with such symbols; the other
survivors (decoder FIFO pointer, ``next_first``, ``out_pack`` length) are
as in trial-5.

Diagnosis
=========

The setup endpoint is the loop's second copy of the decision, by 57 ps;
the ECO stage met it. The hold misses sit on scan-data pins of the
combiner's output registers, whose scan predecessor lies in the output
stage, and on the survivor SRAMs' data pins; the ECO stage repaired them
too. The clock tree reads about 0.3 ns later on routed wires than on
placement estimates: the tree builder balances the gated branches with
delay buffers whose long routed nets (up to 0.38 pF on a ``buf_8``) slow
them, so the combiner's operand registers end at 2.81 ns and the earliest
registers at 1.89 ns. A tree with a buffer every 200 to 250 µm, or an own
trunk, is the next step, judged at global routing with the clock check run
on extracted wires.

RTL freeze
==========

RTL freeze is declared at commit 1a611d9 (the RTL of s9 and s9n). The die
is 1,848.00 × 1,319.22 µm with the core at 1,813.44 × 1,281.42 µm, and the
cells after scan replacement and the SRAMs fill 53.8% of the core at the
start of placement (floorplan check, s9n). The remaining timing misses are
for the layout, and the clock insertion and skew for the tree's settings.
The SF 16 power ratio is the known reason for a later RTL change: the
chip-rate units would have to take about half their present power.
