.. ============================================================================
.. trial_10.rst : SF 16 power recovery and release 1.2
.. ============================================================================

====================================================
Run trial-10: SF 16 Power Recovery and Release 1.2
====================================================

Starting point
==============

Release 1.1 (f2e3b1b, trial-9) gives SIGNOFF PASS and misses one target of
the requirements: standard-cell power at SF 16 is 63.34% of full load over
the power windows (47.48 of 74.96 mW) against at most 55%. This record
holds the inventory of the chip-rate ranks on release 1.1's routed block,
the placed-block measurements of each candidate change, and the release
run of release 1.2. The plan and its targets are in the specification,
section 10.1, and the review of the plan in the design review record,
section 4.

Register ranks of the chip-rate units
=====================================

The figures in this section come from release 1.1's release run (trial-9),
commit f2e3b1b, on its routed block. Every register rank of the chip-rate
units and of the loop filters is listed with its flop count, its load enable
or clock gate, its power over the windows of the specification, section
10.1, and its slow-corner setup slack. Power is given in mW and slack in ns.

The flops are counted in the final netlist by instance name, so bits that
synthesis found constant or merged are not counted. The NCO's acc keeps 15
of its 16 bits, and the carrier loop's kick and kick_s1 keep 15 each. The
early-late pair's own valid bits were merged with finger 0's flops of the
same value, so it keeps only el_valid.

The power is taken from the per-instance tables of the power check
(``scripts/power_ratio.py --split``) over the windows of the ``workload``
(SF 4), ``sf16`` and ``idle`` runs, at the typical corner with extracted
wires. Each instance is given to a unit exactly as
``scripts/power_units.py`` does it, and then to a rank by these rules:

* A flop goes to its own rank (Regs).
* A combinational cell goes to the register that owns it, which is the
  first register in name order whose input cone holds it (Logic).
* A clock gate, every clock buffer below it and the logic of its enable are
  divided over the ranks below the gate by flop count. The gate and its
  buffers count as Clock and the enable logic as Logic. Where one gate serves
  several ranks, as ``u_gate_s1`` of the interpolator does, each of its
  clones is divided over its own flops.

Idle is the sum of the three parts in the ``idle`` run.

Clock buffers whose names carry no unit belong to the clock trunk, as in
``scripts/power_units.py``, so the ungated ranks show no clock power of
their own. Their share of the trunk is given with the trunk below.

The slack was measured with OpenROAD on the routed database, with the slow
Liberty of the cells and SRAMs, the slow SPEF of sign-off and the functional
constraints read as sign-off reads them (setup uncertainty 0.225 ns, derate
0.95 and 1.05, ``scan_en`` and ``test_mode`` held at 0). The session
reproduces the sign-off's worst setup slack of 0.048 ns. In is the worst
slack of the paths that end at the rank's D pins, and Out that of the paths
that leave its Q pins, both from ``report_checks`` with clock reconvergence
pessimism removed.

The interpolator holds the input register, the two stages of the linear
interpolation and their valid bits. Its ranks are given in the following
table.

================================== ===== ============================= ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                                             SF 4            SF 16              Slack
---------------------------------- ----- ----------------------------- ---------------- ---------------- ---- ---------
Rank                               Flops Gate (enable)                 Clock Regs Logic Clock Regs Logic Idle   In  Out
================================== ===== ============================= ===== ==== ===== ===== ==== ===== ==== ==== ====
Input register in_data                96 load enable smp_valid | drain  0.00 0.96  0.29  0.00 0.94  0.27 0.55 1.62 3.54
Valid bits in, s1, out                 3 none                           0.00 0.02  0.00  0.00 0.02  0.00 0.02 2.11 0.58
Stage 1 back                          24 u_gate_s1 (in_valid)           0.09 0.23  0.01  0.09 0.22  0.01 0.00 5.71 3.90
Stage 1 base                          96 u_gate_s1 (in_valid)           0.39 0.97  0.36  0.39 0.95  0.33 0.00 3.12 3.98
Stage 1 diff                         112 u_gate_s1 (in_valid)           0.45 1.19  0.29  0.45 1.16  0.29 0.01 2.05 1.85
Stage 1 mu, move, quarter              9 u_gate_s1 (in_valid)           0.06 0.06  0.00  0.06 0.06  0.00 0.00 5.91 0.83
Stage 2 lerp (y, z), move, quarter   100 u_gate_s2 (s1_valid)           0.53 1.13  1.50  0.53 1.09  1.29 0.01 0.83 1.05
---------------------------------- ----- ----------------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                                  440                                1.52 4.54  2.45  1.52 4.43  2.19 0.58
================================== ===== ============================= ===== ==== ===== ===== ==== ===== ==== ==== ====

The derotator has the product stage with the delayed mid-chip lanes and the
output row that is written to the delay line. Its ranks are given in the
following table.

===================== ===== ==================== ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                       SF 4            SF 16              Slack
--------------------- ----- -------------------- ---------------- ---------------- ---- ---------
Rank                  Flops Gate (enable)        Clock Regs Logic Clock Regs Logic Idle   In  Out
===================== ===== ==================== ===== ==== ===== ===== ==== ===== ==== ==== ====
Stage 1 products        208 u_gate_s1 (in_valid)  0.77 1.71  2.34  0.77 1.80  2.66 0.01 0.56 2.61
Stage 1 mid lanes        56 u_gate_s1 (in_valid)  0.21 0.51  0.13  0.21 0.50  0.13 0.00 3.61 6.08
Stage 1 quarter, move     4 u_gate_s1 (in_valid)  0.02 0.03  0.00  0.02 0.03  0.00 0.00 5.68 0.82
Stage 2 output row      114 u_gate_s2 (s1_valid)  0.49 1.15  0.70  0.49 1.12  0.71 0.01 0.82 3.05
Valid bits s1, fe         2 none                  0.00 0.01  0.00  0.00 0.01  0.00 0.01 5.89 2.75
--------------------- ----- -------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                     384                       1.48 3.42  3.17  1.48 3.46  3.50 0.03
===================== ===== ==================== ===== ==== ===== ===== ==== ===== ==== ==== ====

The NCO registers share one gate, whose enable is the OR of four registered
control bits. They are given in the following table.

================== ===== ================================================== ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                                                  SF 4            SF 16              Slack
------------------ ----- -------------------------------------------------- ---------------- ---------------- ---- ---------
Rank               Flops Gate (enable)                                      Clock Regs Logic Clock Regs Logic Idle   In  Out
================== ===== ================================================== ===== ==== ===== ===== ==== ===== ==== ==== ====
acc                   15 u_gate (clear | row_valid | inc_load | kick_valid)  0.06 0.09  0.04  0.06 0.08  0.01 0.00 2.44 0.74
inc                   12 u_gate (clear | row_valid | inc_load | kick_valid)  0.05 0.07  0.00  0.05 0.07  0.00 0.00 4.38 1.24
Lane phases 1 to 3    18 u_gate (clear | row_valid | inc_load | kick_valid)  0.08 0.12  0.01  0.08 0.11  0.00 0.00 0.58 0.56
------------------ ----- -------------------------------------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                   45                                                     0.19 0.28  0.04  0.19 0.26  0.01 0.00
================== ===== ================================================== ===== ==== ===== ===== ==== ===== ==== ==== ====

The delay line has four rows, each behind its own gate and written once in
four valid cycles, and an ungated control group. Its ranks are given in the
following table.

=================== ===== ============================================== ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                                               SF 4            SF 16              Slack
------------------- ----- ---------------------------------------------- ---------------- ---------------- ---- ---------
Rank                Flops Gate (enable)                                  Clock Regs Logic Clock Regs Logic Idle   In  Out
=================== ===== ============================================== ===== ==== ===== ===== ==== ===== ==== ==== ====
Row 0                 114 g_row[0].u_gate_row (fe_valid & row_next == 0)  0.15 0.51  0.01  0.15 0.50  0.01 0.01 5.60 1.17
Row 1                 114 g_row[1].u_gate_row (fe_valid & row_next == 1)  0.14 0.50  0.01  0.14 0.49  0.01 0.01 5.58 1.21
Row 2                 114 g_row[2].u_gate_row (fe_valid & row_next == 2)  0.15 0.52  0.00  0.15 0.50  0.00 0.01 5.60 1.25
Row 3                 114 g_row[3].u_gate_row (fe_valid & row_next == 3)  0.15 0.51  0.01  0.15 0.50  0.01 0.01 5.59 1.26
Control and framing    21 load enables sym_acc, place, stop               0.00 0.14  0.00  0.00 0.17  0.03 0.12 3.22 0.05
------------------- ----- ---------------------------------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                   477                                                 0.59 2.19  0.02  0.59 2.15  0.06 0.14
=================== ===== ============================================== ===== ==== ===== ===== ==== ===== ==== ==== ====

Each of the three fingers has a window slot, the despread sums y_i and y_q
and its tap control. The chip-rate ranks of the fingers are given in the
following table.

==================== ===== ======================================= ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                                         SF 4            SF 16              Slack
-------------------- ----- --------------------------------------- ---------------- ---------------- ---- ---------
Rank                 Flops Gate (enable)                           Clock Regs Logic Clock Regs Logic Idle   In  Out
==================== ===== ======================================= ===== ==== ===== ===== ==== ===== ==== ==== ====
Finger 0 window slot    56 u_gate_window (sym_acc & on)             0.19 0.52  0.76  0.19 0.50  0.75 0.00 1.96 1.81
Finger 0 despread y     22 u_gate_acc (slot_valid)                  0.09 0.23  0.36  0.09 0.20  0.46 0.00 0.73 1.86
Finger 0 control        13 load enables stop, place, fe_valid & on  0.00 0.09  0.07  0.00 0.11  0.08 0.07 1.06 1.40
Finger 1 window slot    56 u_gate_window (sym_acc & on)             0.19 0.52  0.66  0.19 0.50  0.65 0.00 2.28 2.22
Finger 1 despread y     22 u_gate_acc (slot_valid)                  0.09 0.24  0.38  0.09 0.20  0.39 0.00 0.72 1.23
Finger 1 control        13 load enables stop, place, fe_valid & on  0.00 0.09  0.01  0.00 0.10  0.01 0.07 1.01 2.21
Finger 2 window slot    56 u_gate_window (sym_acc & on)             0.19 0.53  0.68  0.19 0.51  0.67 0.00 1.65 1.82
Finger 2 despread y     22 u_gate_acc (slot_valid)                  0.09 0.23  0.38  0.09 0.21  0.43 0.00 0.50 1.36
Finger 2 control        13 load enables stop, place, fe_valid & on  0.00 0.09  0.01  0.00 0.10  0.01 0.07 0.76 1.65
-------------------- ----- --------------------------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                    273                                          0.83 2.55  3.30  0.83 2.42  3.45 0.24
==================== ===== ======================================= ===== ==== ===== ===== ==== ===== ==== ==== ====

The early-late pair of finger 0 has four gated ranks in a chain. They are
given in the following table.

=================== ===== =============================== ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                                SF 4            SF 16              Slack
------------------- ----- ------------------------------- ---------------- ---------------- ---- ---------
Rank                Flops Gate (enable)                   Clock Regs Logic Clock Regs Logic Idle   In  Out
=================== ===== =============================== ===== ==== ===== ===== ==== ===== ==== ==== ====
Window slot            70 u_gate_window (sym_acc & on[0])  0.30 0.67  0.67  0.30 0.66  0.65 0.00 1.40 1.85
Early and late sums    44 u_gate_acc (slot_valid)          0.17 0.45  0.77  0.17 0.39  0.86 0.00 0.53 3.10
Energies               22 u_gate_energy (sum_valid)        0.09 0.18  0.11  0.03 0.08  0.11 0.00 3.10 3.00
Error el_err           12 u_gate_err (energy_valid)        0.05 0.12  0.06  0.02 0.03  0.02 0.00 3.00 0.80
Valid el_valid          1 none                             0.00 0.01  0.00  0.00 0.01  0.00 0.01 4.52 0.53
------------------- ----- ------------------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                   149                                  0.60 1.42  1.60  0.51 1.17  1.64 0.02
=================== ===== =============================== ===== ==== ===== ===== ==== ===== ==== ==== ====

The loop filters update once per symbol and are not chip-rate units, but
they close both loops through the front end. Their ranks are given in the
following table.

============================= ===== ============================ ===== ==== ===== ===== ==== ===== ==== ==== ====
                                                                       SF 4            SF 16              Slack
----------------------------- ----- ---------------------------- ---------------- ---------------- ---- ---------
Rank                          Flops Gate (enable)                Clock Regs Logic Clock Regs Logic Idle   In  Out
============================= ===== ============================ ===== ==== ===== ===== ==== ===== ==== ==== ====
Timing stage 1 tint, prop        34 u_gate_s1 (take | clear)      0.15 0.27  0.15  0.04 0.08  0.04 0.00 0.58 1.08
Timing stage 2 step              16 u_gate_s2 (valid_s1 | clear)  0.08 0.16  0.07  0.02 0.04  0.02 0.00 1.08 0.56
Timing tau_acc, quarter          18 u_gate_s3 (valid_s2 | clear)  0.13 0.14  0.02  0.04 0.05  0.01 0.00 0.56 0.87
Timing move, valid bits           4 none                          0.00 0.03  0.06  0.00 0.03  0.02 0.02 0.94 4.48
Carrier stage 1 cint, kick_s1    31 u_gate_s1 (take | clear)      0.15 0.21  0.07  0.04 0.05  0.02 0.00 0.43 1.67
Carrier stage 2 kick             15 u_gate_s2 (valid_s1 | clear)  0.08 0.11  0.01  0.02 0.03  0.01 0.00 4.35 1.50
Carrier valid bits                2 none                          0.00 0.01  0.00  0.00 0.02  0.01 0.01 3.36 0.74
----------------------------- ----- ---------------------------- ----- ---- ----- ----- ---- ----- ---- ---- ----
Sum                             120                               0.59 0.91  0.37  0.17 0.29  0.13 0.04
============================= ===== ============================ ===== ==== ===== ===== ==== ===== ==== ==== ====

The ranks of each unit add up to the unit's row of the specification,
section 10.1, as the following table shows.

============================ ===== ==== ===== ==== ===== ====
                               Flops       SF 4      SF 16
---------------------------- ---------- ---------- ----------
Unit                         Ranks 10.1 Ranks 10.1 Ranks 10.1
============================ ===== ==== ===== ==== ===== ====
Interpolator                   440  440  8.51 8.51  8.14 8.14
Derotator                      384  384  8.07 8.07  8.44 8.44
NCO                             45   45  0.51 0.51  0.46 0.46
Delay line                     477  477  2.80 2.80  2.80 2.80
Fingers, window and despread   273  273  6.69 6.69  6.70 6.70
Early-late pair                149  149  3.62 3.62  3.31 3.31
Loop filters                   120  120  1.87 1.87  0.59 0.59
============================ ===== ==== ===== ==== ===== ====

The input register ``in_data`` has 96 ungated ``sg13g2_sdfrbpq_1`` flops,
loaded with ``smp_valid | drain`` through a multiplexer in front of each D
pin, which is its Logic. It takes 1.25 mW at SF 4. In the ``idle`` run it
holds while its clock still runs, and it takes 0.55 mW, nearly all of it
internal power of the flops. That is about 5.7 µW a flop for the clock pin alone, or
57% of the rank's register power at SF 4. Its worst input path starts at
the ``smp_valid`` port with the 2.7 ns input delay, and its worst output
path ends in the interpolator's stage 1.

The clock trunk of ``clk_core`` runs from the port to the 160 ``clk_core``
clock gates, the 324 ungated ``clk_core`` flops and the six SRAM clock pins.
It holds 216 buffers (2 ``sg13g2_buf_16``, 113 ``sg13g2_buf_8`` and 101
``sg13g2_buf_4``), 42 load cells and 4 antenna diodes, on 46.8 mm of routed
wire. Below the gates there are 1,670 clock cells on 205.8 mm of wire. At
the slow corner the clock reaches the chip-rate gates at 1.25 to 1.83 ns and
the input register at 2.18 to 2.22 ns. The trunk row of the specification,
section 10.1 (4.54 mW at SF 4), holds 3.62 mW of ``clk_core`` trunk buffers,
0.20 mW of load cells and 0.72 mW of the ``clk_mac`` tree, whose buffers
carry no unit in their names.

The ``clk_core`` trunk power was divided over its sinks by count, each
trunk buffer over the gates, ungated flops and SRAM clock pins below it. The
chip-rate units and the loop filters take the shares in the following table,
at SF 4. The trunk runs in every cycle, so the shares are the same in the
other runs.

============================ ===== ==== ===== ======= =====
                               Gates    Ungated flops
---------------------------- ---------- ------------- -----
Unit                         Count   mW Count      mW Share
============================ ===== ==== ===== ======= =====
Interpolator                     9 0.10    99    0.35  0.45
Derotator                        9 0.11     2    0.02  0.13
NCO                              1 0.01     0    0.00  0.01
Delay line                      12 0.10    21    0.09  0.18
Fingers, window and despread     9 0.15    39    0.21  0.36
Early-late pair                  5 0.07     1    0.00  0.08
Loop filters                     5 0.06     6    0.04  0.11
---------------------------- ----- ---- ----- ------- -----
Sum                             50        168          1.31
============================ ===== ==== ===== ======= =====

Two adjacent stages are merged by removing the register B between them. The
slack of the merged path was estimated from the worst paths into and out of
B as in(B) + out(B) − 7.295 ns + t_CQ(B) + t_SU(B), because both stages then
share one period less the setup uncertainty, and the clock-to-output and
setup times of B leave the path. The credit t_CQ + t_SU is read from the same
two worst paths. Their clock latencies add up to those of the merged path,
so skew is counted, but the worst path in and the worst path out need not
pass through the same flop, which makes the estimate pessimistic. Where the
removed rank has several parts, the worst part is given. The following table
covers every pipeline register of these units. Ranks that hold state (the
delay-line rows, the despread and early-late sums, ``back``, the NCO's acc
and inc, tint, tau_acc and cint) cannot be removed and are left out.

================================= ==== ==== ====== ======
Register removed                    In  Out Credit Merged
================================= ==== ==== ====== ======
in_data                           1.62 3.54   0.86  -1.27
Interpolator stage 1              2.05 1.85   0.94  -2.45
Interpolator stage 2              0.83 1.05   1.08  -4.33
Derotator stage 1                 0.56 2.61   0.74  -3.38
Derotator stage 1, mid lanes only 3.61 6.08   0.86   3.25
NCO lane phases                   0.58 0.56   0.75  -5.39
Finger window slot                1.65 1.82   0.95  -2.88
Early-late window slot            1.40 1.85   0.81  -3.24
Early-late energies               3.10 3.00   0.76  -0.44
el_err                            3.00 0.80   0.96  -2.54
Timing loop step                  1.08 0.56   0.76  -4.90
Carrier loop kick                 4.35 1.50   0.74  -0.71
================================= ==== ==== ====== ======

Power concentrates in the datapath ranks that load with every sample word.
The derotator's product stage is the largest rank at 4.81 mW at SF 4 and
5.23 mW at SF 16, followed by the interpolator's stage 2 at 3.16 mW, the
derotator's output row at 2.34 mW and the interpolator's base and diff at
3.64 mW together. The four window slots (three fingers and the early-late
pair) take 5.88 mW. Regs holds the clock-pin power of the flops together
with their data power. At the 5.7 µW a flop that the input register shows
at idle, the clock pins of a rank that is clocked in every cycle take most
of its register power, for example about 1.19 mW of the 1.71 mW of the
derotator's products. The Clock column of every chip-rate rank is the same at
SF 4 and SF 16, because both windows have a sample word in every cycle and
each gate opens with it. Only the early-late energies and ``el_err``, which
load once per symbol, fall at SF 16. At idle the chip-rate ranks take
1.02 mW, of which 0.55 mW is the input register and 0.09 mW all gated ranks
together.

Apart from the mid-chip lanes, no pipeline register of these units can be
removed at 133 MHz. Every stage that holds a multiplication or the window
multiplexer has 0.5 to 2.3 ns of slack on its own, and the merged estimates
lie between −5.4 and −0.4 ns. The nearest are the early-late energies
(−0.44 ns) and the carrier loop's kick (−0.71 ns). The interpolator's stage
1, the derotator's product stage, the NCO's lane phases and the window slots
exist for timing, and each of them is needed. Note that every merge also
shortens the pipeline schedule of the specification, section 5.9, which the
reference model carries cycle by cycle. The mid-chip lanes of the
derotator's stage 1 (56 flops, 0.85 mW at SF 4) are the only rank with slack
to merge, an estimated 3.25 ns. That rank keeps the mid-chip lane in step
with the on-time lane, so removing it would need the cycle to be taken
elsewhere in the mid-chip lane. The block's worst path (0.048 ns) starts at
the delay line's ``chunk_k`` and ends in the searcher, so the delay line's
control group has no slack left.

The power comes from a zero-delay simulation, so glitch power in the product
and adder trees is not included. The merge estimates were not checked by
retiming a netlist, and the ``clk_mac`` side was not inventoried.

Placed-block power
==================

Each candidate was judged on its placed block after clock-tree synthesis
(``4_cts.odb``) with ``scripts/power_placed.sh``, which gives the
block wire estimates from placement at the typical corner and runs
``scripts/power_ratio.py --split`` and ``scripts/power_units.py`` on it as
on the routed block. On release 1.1's own placed block the script gives the
following figures, against the routed ones of trial-9.

====================== ========= ==========
Figure (windows)        Placed    Routed
====================== ========= ==========
Full load (mW)            75.23     74.96
SF 16 (mW)                47.90     47.48
Idle (mW)                  7.35      7.33
SF 16 / full load        63.67%    63.34%
C + K                    53.14%    52.77%
====================== ========= ==========

Every candidate in the following table was built from the sources through
clock-tree synthesis in a checkout of its own and measured with this
script. The figures are mW over the windows, and the slack is the worst
setup slack at the slow corner after the clock-tree stage's repair, with
placement estimates. Where a row names a stage, its slack is that of the
changed stage before repair.

====================================== ====== ====== ====== ====== ==========================
Candidate                               Full  SF 16  Ratio  C + K  Slack (ns)
====================================== ====== ====== ====== ====== ==========================
Release 1.1 (f2e3b1b)                   75.23  47.90 63.67% 53.14% -0.13; derotator stage 1
                                                                   -0.46
Derotator, sums in stage 1              73.02  45.76 62.66% 52.36% -0.04; stage 1 -0.25
Derotator and interpolator with the     71.33  44.28 62.07%        interpolator stage 2
selected samples in stage 1                                        +0.04 (release +0.71)
Interpolator alone with the selected    73.80  46.86 63.49% 52.61% -0.09; stage 2 -0.01
samples in stage 1                                                 (release +0.84)
Interpolator stages merged, input       74.41  47.13 63.34%        merged stage +0.03
copied, timing loop delayed one cycle
Symbol-rate gating, all variants        76.27  48.30 63.33%
``rx_ctrl`` symbol gate and counters    75.09  47.78 63.64% 53.19% -0.41 (searcher)
Clock trunk settings (t15)              74.01  46.79 63.22% 52.78% -0.04
Clock trunk and branches (t13)          69.50  44.37 63.84% 49.84% -0.04
====================================== ====== ====== ====== ====== ==========================

The derotator's sums were taken (commit 7f8ce39). Stage 1 forms the turned
sums X and Y directly, because S[i + 32] = −S[i] for every table entry
turns the quarter-turn step into a swap and negation of a 16-entry table,
and it keeps 8 bits of each sum, because bits 5 to 0 never reach the
rounded value. The unit falls from 384 to 232 flops, and its stage-1 path
is shorter than release 1.1's. A cycle-by-cycle comparison with release
1.1's derotator over every sample, phase and quarter of one lane (2^20
cases) found no difference, and a rounding mutant gave 1,080,705.

The interpolator's stage 1 can hold the nine samples that the fraction's
top bit selects (108 bits) in place of eight bases and eight differences
(208 bits), with the differences formed in stage 2 ahead of the product.
It saves 1.3 mW at both loads, but stage 2 then has +0.04 and −0.01 ns at
the clock-tree stage in two builds, against +0.71 and +0.84 ns, which
leaves no margin for routing. It was not taken (review finding G2).

No rank could come out of the front end. With the interpolator's stages
merged and one error register added to the timing loop, the bench failed
three runs (``acq``, ``config``, ``reset_core``): the rows reach the rake
one cycle earlier against ``rx_ctrl``'s port-driven control, and
``cfgedge`` fixes the cycle between the sample port and the SFD check
(review finding G1). A copy of the input register in place of the merged
rank restores function but saves nothing (63.34%).

At the symbol rate, ``rx_ctrl``'s symbol gate had its own pulse in its
enable and opened twice per symbol, and its loss, drain and hold counters
were clocked in every cycle. With the pulses on the free clock and the
counters behind a gate, control fell from 0.98 to 0.72 mW at SF 16 and from
1.49 to 1.38 mW at SF 4, about 0.2 mW of the excess, which is less than
the spread of the block figure. A gate on the decoder's branch-metric
registers was open in 63% of the cycles at SF 16 and cost more in its
branch than it saved, and a finger's symbol sum held before scaling left
0.18 ns of slack. None of these was taken. The largest loss above the work
share at SF 16 is in the ACS sums (0.47 mW), which switch twice per step
because the path metrics and the branch metrics change in different
cycles; isolating them would change the ACS loop, which stays as it is.

The clock trunk's settings (commit 8630409) and the smaller branch buffers
(commit 75406e7) were both taken into the full runs, and the branch buffers
came out again after run A (2011e54). The branches save 4.5 mW at full load and
2.4 mW at SF 16, so the ratio rises by 0.6 points while the excess over
55% of full load stays the same (6.14 against 6.08 mW), and C + K falls by
3 points. Unit figures of the same RTL moved by up to 0.5 mW between builds
(the combiner read 9.83 to 10.32 mW), which is the spread of this
measurement.

Glitches
========

The power figures come from zero-delay activity, which holds no glitches.
``scripts/glitch_activity.py`` replays the ports of an RTL run of the bench
into the gate-level netlist in Icarus twice over the same 400 cycles,
once with the kit's cell models and a typical SDF of the layout and once
with no delays, and compares the toggles of each unit's logic nets (cells
belong to units through their register's input cone, as in the power
figures). The cycles start 2% into the ``sf16`` and ``workload`` windows.
The outputs of both runs matched the RTL run in every sample, and the
register toggles of the two runs were equal. The method takes the typical
corner only, filters pulses shorter than a cell's delay, and counts each
glitch as a full transition.

The following table gives the ratio of timed to zero-delay toggles of the
logic nets, weighted by net capacitance, and the extra switching that it
implies, on the placed blocks of release 1.1 and of the release run of
release 1.2 (wire estimates from placement). On release 1.1's routed block
the ratios were within 3% of its placed ones.

============= ======== ============= ============= =============== ===============
Unit          Run       Ratio 1.1     Ratio 1.2     Extra 1.1 (mW)  Extra 1.2 (mW)
============= ======== ============= ============= =============== ===============
Interpolator  sf16      1.40          1.43          0.48            0.55
Derotator     sf16      1.64          2.04          1.18            1.85
Fingers       sf16      1.89          1.88          2.72            2.62
Interpolator  workload  1.50          1.51          0.69            0.75
Derotator     workload  1.63          2.07          1.22            1.87
Fingers       workload  1.66          1.69          2.27            2.35
============= ======== ============= ============= =============== ===============

The derotator's sums glitch more than the products did, because each
Booth tree now sums two products whose partial products settle at
different times. Its extra switching rises by about 0.7 mW at both loads,
and scaling its logic power by the ratio instead gives about 1.2 mW. Of the
1.8 to 2.0 mW that the change saves at zero delay, a third to two thirds
is therefore kept. The fingers' despread trees glitch most of all the
units measured (their logic toggles 1.9 to 2.5 times), which no change of
this release touches. Scaled the same way, the glitches of these three
units alone would add about 6 to 7 mW to each run, which would move the
SF 16 ratio of the standard cells up by about 4 points. Other units were
not measured.

ECO stage: best round
=====================

The ECO stage now extracts each round's block, ranks it by setup slack,
then total negative slack, a block with hold met ranking first, and keeps
the best (d5320a3). Taken through the stage on release 1.1's routed block
at six threads, it read the same figures as trial-9's rounds and kept
round 3's block:

.. code-block:: text

   5_3_fillcell.odb     -0.5337 -0.0769 -2.0519
   6_0_eco1.odb         -0.0373 -0.0173 -0.1107
   6_0_eco2.odb         -0.0005 0.0271 -0.0005
   6_0_eco3.odb         0.0479 0.0332 0.0000
   6_0_eco4.odb         -0.0336 0.0332 -0.0974
   round 4: no improvement on 6_0_eco3.odb, kept
   chosen 6_0_eco3.odb

Release runs
============

Two candidates were taken through one ``make signoff`` each, from clean
checkouts with an empty ``build/``, only ``PATH`` and an empty ``HOME``
set, and the locked files present, side by side from 11:40 UTC:

* Run A, commit 75406e7: the derotator's sums, the trunk settings and the
  smaller branch buffers.
* Run B, commit 8630409: the derotator's sums and the trunk settings.

Neither run is a release. Run A stopped in ``make views`` after 101
minutes. Run B took 175 minutes and gave SIGNOFF FAIL: 28 checks passed
(``lock`` among them, 3 of 3), and ``electrical`` and ``record`` failed.

Placed blocks
-------------

On their placed blocks after clock-tree synthesis (``scripts/power_placed.sh``)
the two runs gave the following figures, against release 1.1's placed
block. The excess is SF 16 power above 55% of full load.

======================= ========= ========= =========
Figure (windows)         1.1       Run A     Run B
======================= ========= ========= =========
Full load (mW)             75.23     67.71     72.01
SF 16 (mW)                 47.90     42.65     44.86
Idle (mW)                   7.35      6.55      6.55
SF 16 / full load         63.67%    62.98%    62.30%
Excess over 55% (mW)        6.52      5.41      5.25
======================= ========= ========= =========

ECO rounds
----------

The ECO stage kept the best round of each run (``6_0_eco_rounds.txt``;
setup, hold and total negative slack in ns on the stage's extraction):

.. code-block:: text

   run A  5_3_fillcell.odb     0.1325 -0.0058 0.0000
          6_0_eco1.odb         0.1867 -0.1649 0.0000
          6_0_eco2.odb         0.1992 -0.0094 0.0000
          6_0_eco3.odb         0.1867 -0.0094 0.0000
          round 3: no improvement on 6_0_eco2.odb, kept
   run B  5_3_fillcell.odb     0.1835 -0.1477 0.0000
          6_0_eco1.odb         0.2134 0.0029 0.0000
          6_0_eco2.odb         0.2128 0.0333 0.0000
          round 2: no improvement on 6_0_eco1.odb, kept

Both routed blocks had far more setup slack before the ECO than release
1.1's (+0.13 and +0.18 ns against -0.53 ns), so the rounds worked on hold.
In run A the first round's clock sizing (``clkbuf_2_2_0_clk_core`` to
``sg13g2_buf_16``) left -0.165 ns of hold at ``u_surv_ram[1]``'s address
pins. The repair started each later round from the extraction's figure and
ended at +0.031 ns on its own estimate with no cell inserted, so the miss
stayed (-0.009 ns at ``A_DIN[50]`` after round 2). The loop stopped on
round 3, which did not improve, and kept round 2's block with hold unmet.
In run B round 2 met hold with 0.030 ns more margin but 0.6 ps less
setup, so by its rule the stage kept round 1's block (+0.0029 ns of hold).

The stage now goes on while no round has met hold (569f732), and the
repair's blind spot at the SRAM pins stays open: its estimate reads the
SRAM input pins 0.04 to 0.2 ns more favourably than the extraction.

Run A: views
------------

``make views`` compares the Liberty models with the flat block, and the
slow model's minimum clock-to-output of ``cfg_tready`` differed by
0.254 ns against the 0.25 ns allowed for that port:

.. code-block:: text

   views_compare: FAIL slow_1p08V_125C: clock-to-output, min cfg_tready differs by +0.254 ns
   views_readback: FAIL timing models against the flat block

The model has one clock-to-output arc for the early and late paths of
``cfg_tready``, which start at different registers. The gap was 0.12 ns in
release 1.0 and 0.18 ns in release 1.1, and the smaller branch buffers
widened it. The branch buffers went back to ``sg13g2_buf_8`` (2011e54),
and the preview of main below shows that the trunk settings alone leave
the gap at the allowance.

Run A's final block was measured with the power check's script
(``scripts/power_ratio.py --split`` with its own extraction), although the
run did not reach sign-off: full load 67.28 mW, SF 16 42.15 mW (62.64%),
idle 6.57 mW (9.77%) and C + K 48.86% over the windows. Against run B the
smaller branch buffers take 4.31 mW off full load and 2.24 mW off SF 16,
mostly in the Viterbi decoder (1.48 mW at SF 4), the combiner and the
interpolator, and leave SF 16 5.14 mW above 55% of full load against
5.02 mW.

Run B: sign-off
---------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 977 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14453/X 300.6 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place14453/X 300.6 fF (at most 300)
   PASS  slack        39 of 39 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 2829 s
   PASS  mutants      2 of 2 items passed, 3183 s
   FAIL  record       17 of 24 items passed, 0 s
           fail cell_area_um2: 9.4771e+05, recorded as 9.8271e+05 (within 1.97e+04)
           fail power_mw: 60.479, recorded as 63.52 (within 1.27)
           fail setup_slack_ns: 0.21343, recorded as 0.047748 (within 0.15)
   SIGNOFF FAIL bbrx (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The ``record`` check holds a run to ``runs/signoff.csv``, which holds
release 1.1's block; the derotator and the tree change the cell area, the
power, the setup slack, the synthesized cells, the endpoints and the wire
length beyond its bands. As for release 1.1, the file is renewed with
``--record`` from a run of the candidate's own block before its release
run.

The ECO's extraction, made before fill, had every pin under its limit, and
sign-off's extraction of the finished block read ``place14453/X`` at
300.6 fF. Each repair round now makes a driver larger while the worst pin
is within 2% of its capacitance limit (569f732); on run B's final block
with sign-off's slow SPEF the step made ``place14453`` a ``sg13g2_buf_2``
and left no pin within 2%.

The worst paths of the slow and fast corners, from sign-off's timing
reports (``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   slow setup +0.213 ns  u_rake.u_delay_line.row_last[0]/Q -> u_rake.u_searcher.corr_q[16]/D
   slow hold  +0.091 ns  u_out.u_out_buffer.wq_data[7]/Q -> u_out.u_out_pack.crc_valid/SCD
   typ  setup +2.604 ns  dout_tready -> u_out.u_dout_axis.skid[16]/D
   typ  hold  +0.057 ns  u_out.u_out_buffer.wq_data[7]/Q -> u_out.u_out_pack.crc_valid/SCD
   fast setup +3.382 ns  dout_tready -> u_out.u_dout_axis.skid[16]/D
   fast hold  +0.003 ns  u_vit.u_acs.g_state[50].u_acs.decision/Q -> u_vit.u_surv_ram[2].u_mem/A_DIN[50]

The block has 49,763 logic cells and 6,311 flops (release 1.1: 52,193 and
6,459), 947,712 µm² of standard cells, 3.070 m of wire and 0.088% static
drop on each rail; ``clk_mac`` setup is +1.239 ns. Coverage is 97.1% of
lines and 95.2% of branches, and the mutants 23 and 94 survive as before.
The ``rtl`` check leaves 61 of 21,102 compare points to random cycles,
among them the derotator's sums. The routed block is in
``runs/images/bbrx_route_trial_10b.png``.

``flow/scripts/report_loops.tcl`` on run B's final block with sign-off's
slow SPEF:

.. code-block:: text

   LOOP decision registers    4  worst setup slack 0.2484 ns  endpoint u_rake.u_combiner.last_neg_out[2]$_DFF_PN0_/D
   LOOP estimate registers  240  worst setup slack 0.4476 ns  endpoint u_rake.g_finger[1].u_finger.est_neg_i[2]$_DFF_PN0_/D

The decision loop has 0.199 ns more slack than release 1.0's +0.0496 ns
(review condition C4). ``flow/scripts/report_trunk.tcl`` lists the rule
``clock_trunk`` on all four trunk nets of the final block. The own clock
tree check gives 2.331 ns of insertion delay and 0.501 ns of skew over
6,086 sinks, and 92.28% of the flops are behind gates.

Preview of main on run B's routed block
---------------------------------------

The ECO changes of 569f732 were taken through the ECO stage on run B's
routed block (stages up to routing up to date by the content of their
inputs, which main shares with 8630409). The first round made
``place14453`` a ``sg13g2_buf_2`` within the 2% margin, and the third found
round 2's block at the target:

.. code-block:: text

   5_3_fillcell.odb     0.1835 -0.1477 0.0000
   6_0_eco1.odb         0.2135 0.0122 0.0000
   6_0_eco2.odb         0.2140 0.0361 0.0000
   round 3: 6_0_eco2.odb is at the target, kept

The run then stopped in ``make views``, as run A had:

.. code-block:: text

   views_compare: FAIL slow_1p08V_125C: clock-to-output, min cfg_tready differs by +0.252 ns
   views_readback: FAIL timing models against the flat block

Run B's views had passed by 1 ps (+0.249 ns). The gap between the model's
single clock-to-output arc of ``cfg_tready`` and the block's earliest path,
which starts at another register than the latest, was 0.12 ns in release
1.0 and 0.18 ns in release 1.1, and the trunk settings alone bring it to
the 0.25 ns that the read-back allows and the integration notes give the
chip. The branch buffers are therefore not its only cause, and main as it
stands would stop in ``make views``. The allowance is not widened; the
model needs an early arc of its own for ``cfg_tready``, or the two
registers need one clock arrival.

Preview of a1bba67: the early arc of ``cfg_tready``
---------------------------------------------------

The early and late paths to ``cfg_tready`` start at ``u_cfg_rx.ready`` and
at the core reset's synchronizer output ``u_core_rst_mac.q``, which meet
in one gate. In the views of the preview above, both registers see their
clock at nearly the same time (0.696 and 0.717 ns at the slow corner);
the gap is in the data: the core reset's register drives seven loads
(0.061 pF) from a ``sg13g2_sdfrbpq_1``, and its path is 0.392 ns longer
than ready's without derates (clock-to-output 0.579 against 0.414 ns, the
NAND 0.329 against 0.176 ns). The model's one arc follows the later path.

On the preview's block, with the views' scripts and that register's next
size (``sg13g2_sdfrbpq_2``) in both the flat netlist and the session that
writes the model, the gap between the paths fell to 0.247 ns without
derates and 0.436 ns with them, and the model's early arc to 0.138 ns
after the block's (0.252 ns with ``sg13g2_sdfrbpq_1``). A liberty timing
group with ``min_delay_flag`` for an early arc of its own was tried
first: OpenSTA read it without a message and timed the port with the
late arc only (slack unchanged, 1.764 ns), so the model cannot carry it.

The ECO stage now makes the late path's first register larger for each
output port whose early and late paths start at different registers and
lie more than 0.5 ns apart with derates at the slow corner; such ports
count as misses in the choice of the best round (a1bba67). On run B's
routed block (stages up to routing up to date by content) the first round
made the register larger and left no such port:

.. code-block:: text

   before the repair: setup 0.184 ns, hold -0.148 ns, 7 slew and capacitance pins over, clock 0.292 ns over, 1 ports with early and late paths too far apart
   [INFO FLW-0976] cfg_tready: early and late paths 0.584 ns apart, u_core_rst_mac.q$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   5_3_fillcell.odb     0.1835 -0.1477 0.0000 8
   6_0_eco1.odb         0.2135 0.0096 0.0000 0
   6_0_eco2.odb         0.2140 0.0358 0.0000 0
   round 3: 6_0_eco2.odb is at the target, kept

``make views`` then passed, with the early arc of ``cfg_tready`` 0.136 ns
after the block's at the slow corner and 0.056 ns at the fast corner:

.. code-block:: text

   clock-to-output, min      36 cfg_tready           1.513     1.649    +0.136     1.435
   clock-to-output, min      36 cfg_tready           0.582     0.638    +0.056     0.550
   views_readback: every view read back and within tolerance

The allowance of 0.25 ns is unchanged.

``runs/signoff.csv`` was renewed ahead of the release run with
``signoff run signoff/bbrx.toml --record`` on the finished block of the
preview of 569f732, which differs from a1bba67's by the one register's
size and the rounds' rerouted nets (setup +0.2140 ns in both, hold
+0.0361 against +0.0358 ns). That run read SIGNOFF PASS with 29 checks
passed and record not compared (62 minutes); its figures against release
1.1's: cell area 947,687 against 982,706 µm², power 60.48 against
63.52 mW, setup +0.214 against +0.048 ns, hold +0.036 against +0.033 ns,
synthesized cells 99,295 against 103,813, wire 3.070 against 3.192 m.

Power of run B
--------------

The own power check of run B gives, at the typical corner with extracted
wires over the windows: full load 71.59 mW, SF 16 44.39 mW (62.01%), idle
6.60 mW (9.21%), and C + K 51.82%. The whole runs give 66.79%. Each unit
is given in the following table against release 1.1, in mW
(``scripts/power_units.py --idle``).

=============================== ====== ====== ====== ====== ====== ======
                                    SF 4          SF 16          Idle
------------------------------- ------------- ------------- -------------
Unit                               1.1  Run B    1.1  Run B    1.1  Run B
=============================== ====== ====== ====== ====== ====== ======
Interpolator                      8.51   8.42   8.14   8.06   0.58   0.58
Derotator                         8.07   6.31   8.44   6.46   0.03   0.02
NCO                               0.51   0.48   0.46   0.44   0.00   0.00
Delay line                        2.80   2.82   2.80   2.81   0.14   0.14
Fingers, window and despread      6.69   6.64   6.70   6.66   0.24   0.24
Early-late pair                   3.62   3.58   3.31   3.30   0.02   0.02
Fingers, operands and estimates   4.56   4.65   1.79   1.82   0.03   0.03
Combiner and phase detector      10.31   9.72   2.71   2.55   0.03   0.03
Searcher                          0.27   0.23   0.15   0.15   0.11   0.11
Loop filters                      1.87   1.87   0.59   0.59   0.04   0.04
Viterbi decoder                  19.52  19.49   5.75   5.70   0.45   0.45
Output stage                      2.23   2.17   1.17   1.15   0.72   0.72
Control and configuration         1.47   1.47   0.97   0.97   0.48   0.48
Clock trunk                       4.54   3.73   4.49   3.73   4.45   3.73
------------------------------- ------ ------ ------ ------ ------ ------
Total                            74.96  71.59  47.48  44.39   7.33   6.60
=============================== ====== ====== ====== ====== ====== ======

The derotator saves 1.76 mW at SF 4 and 1.98 mW at SF 16, and the trunk
0.81 and 0.76 mW. The combiner's 0.59 mW at SF 4 and the other small moves
come from a different placement of unchanged RTL; unit figures of the
same RTL moved by up to 0.5 mW between builds, which is the spread of this
measurement. No unit rises at SF 4 by more than 0.09 mW (the fingers'
operands). SF 16 stays 5.02 mW above 55% of full load, against 6.25 mW in
release 1.1.
