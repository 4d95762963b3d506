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
(commit 75406e7) were both taken. The branches save 4.5 mW at full load and
2.4 mW at SF 16, so the ratio rises by 0.6 points while the excess over
55% of full load stays the same (6.14 against 6.08 mW), and C + K falls by
3 points. Unit figures of the same RTL moved by up to 0.5 mW between builds
(the combiner read 9.83 to 10.32 mW), which is the spread of this
measurement.
