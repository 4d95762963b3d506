.. ============================================================================
.. power_sf16.rst : SF 16 power of the rake and front end
.. ============================================================================

===========================
Run power-sf16: SF 16 Power
===========================

Problem
=======

On the routed block of run trial-6 the SF 16 run takes 44.86 mW, 72.47% of
the 61.90 mW full load, against the limit of 55% (the specification,
section 10). Idle takes 8.10 mW (13.08%) and passes. The specification,
section 10.1, splits both figures by unit and sets a target for each. This
run looks for the causes and tries three RTL changes on a synthesis-level
flow. None of the changes is in the repository.

Method
======

Each RTL variant was synthesized with the project's own synthesis
(``make synth``, flat, ABC for 7.52 ns). The bench ran at gate level on
that netlist, and ``scripts/power_ratio.py --split --spef none`` read its
SAIF into OpenROAD and reported power at the typical corner (1.20 V,
25 °C), standard cells only. The netlist has no clock tree (ideal clocks),
no placement and no wires, and the activity comes from a zero-delay
simulation, so no figure in this record holds glitch power. The same script
and the same per-unit grouping as the specification, section 10.1, were
used for the routed block of trial-6, which calibrates the flow as shown in
the following table (mW).

=============================== ========= ========= =========
Figure                          Routed    Synthesis Ratio
=============================== ========= ========= =========
Full load                       61.90     69.91     1.13
SF 16                           44.86     49.51     1.10
Idle                            8.10      4.99      0.62
SF 16 share of full load        72.47%    70.81%
Clock tree, full load           15.69     none
Interpolator, full load         6.27      8.44      1.35
Derotator, full load            5.88      10.30     1.75
Combiner and phase detector     7.07      13.04     1.84
Delay line                      1.95      1.65      0.84
=============================== ========= ========= =========

The unit rows leave out each unit's clock-tree branch. Synthesis maps the
arithmetic with large buffers that the routed flow later resizes, so logic
reads 1.3 to 1.8 times its routed power, while the missing clock tree
takes most of idle away. The shares of full load agree within two points.
Two netlists of different RTL are mapped differently throughout, and units
whose RTL did not change moved by up to 7% between runs (the combiner in
the run of change 3). Differences below about 0.5 mW in one unit are
therefore not meaningful.

Causes at SF 16
===============

The symbol-rate units do one symbol in four cycles but take about half of
their full-load power. The toggles of their registers per symbol, counted
from the synthesis-level SAIF of the unchanged RTL, are listed in the
following table.

=========================================== ========== ========== ==========
Register group (toggles per bit and symbol) SF 4       SF 16      SF 16 with
                                                                  change 1
=========================================== ========== ========== ==========
Combiner copies of the Booth digits         0.330      0.583      0.250
Combiner negation words                     0.386      0.555      0.279
Combiner copies of the estimates            0.125      0.177      0.044
Finger Booth digits                         0.328      0.593      0.256
Finger estimate, negative candidate         0.245      0.372      0.200
=========================================== ========== ========== ==========

The finger operands load a symbol and return to zero in the next cycle, so
at SF 16 every bit that is set toggles twice. The combiner's three
partial-product trees follow them, and take 48% of their full-load power
at SF 16. The estimate registers and the combiner's copies are written
twice per symbol (the update and the write-back of the chosen value), and
the decision registers load in the cycle before each symbol as well as
with it.

The chip-rate units (interpolator, derotator, NCO, delay line, finger
windows and despread sums, early-late pair) do the same work at every
spreading factor, 25.9 mW at full load and 27.4 mW at SF 16 on the routed
block. They take more at SF 16 because the ``sf16`` run has a sample word
in 94.2% of its cycles and the ``workload`` run in 87.5%, and their logic
and flops follow the sample words. Their 1,767 flops are clocked with every
sample word (the delay-line rows in one cycle of four). A clock pin alone
takes 0.011 to 0.021 pJ an edge, and the 96 ungated flops of the input
register draw 0.55 mW in idle with no data, 5.7 µW each.

Of the 11.31 mW of clock tree at SF 16, 4.67 mW is the trunk and the
branches of the ungated flops, the same as in idle. The branches of the
chip-rate units take 4.42 mW and those of the symbol-rate units 2.22 mW.

Changes
=======

Three changes were tried, each on its own and then all together. Each was
described before it was written and checked bit-exact against the model.

======== ==================================================================
Change   Content
======== ==================================================================
1        Finger operands hold between symbols and are cleared at
         placement. The estimate write-back is removed, and the decision
         registers load only with a symbol in the MRC stage, so the
         estimate select stays valid between symbols. The combiner's
         estimate copies load with its digit copies, once per symbol, and
         share their clock gate (three gates fewer).
2        The interpolator's first stage holds the nine samples a word's
         lerps use instead of eight bases and eight differences (100 flops
         fewer). The differences move into the second stage.
3        The derotator forms three products a lane, C·(uI + uQ),
         uQ·(C − S) and uI·(C + S), instead of four (40 flops and four
         multipliers fewer). C + S and C − S come from constant tables.
======== ==================================================================

Results
=======

The twelve bench cases pass with each change and with all three together.
The cycle-by-cycle trace of every symbol (soft value, decision, Im Z),
every early-late error, every phase error and every derotated row is
identical to the unchanged RTL in every case.

Change 1 gives the following figures (mW, synthesis level).

=============================== ====== ====== ====== ====== ====== ======
                                  SF 4         SF 16          Idle
------------------------------- ------------- ------------- -------------
Unit                            Before  After Before  After Before  After
=============================== ====== ====== ====== ====== ====== ======
Fingers, operands and estimates   3.98   4.19   2.19   1.60   0.08   0.06
Combiner and phase detector      13.04  13.60   6.29   3.27   0.06   0.05
Other units, RTL unchanged       52.89  53.19  41.03  41.28   4.86   4.85
------------------------------- ------ ------ ------ ------ ------ ------
Total                            69.91  70.98  49.51  46.15   4.99   4.96
Share of full load                            70.81% 65.02%  7.14%  6.98%
=============================== ====== ====== ====== ====== ====== ======

The combiner falls to 24% of its full-load power at SF 16 and the finger
operands and estimates to 38%. The rise at full load lies within the
mapping spread of the unchanged units, because at SF 4 every register
loads in the same cycles as before.

Change 2 gives the following figures.

=============================== ====== ====== ====== ====== ====== ======
                                  SF 4         SF 16          Idle
------------------------------- ------------- ------------- -------------
Unit                            Before  After Before  After Before  After
=============================== ====== ====== ====== ====== ====== ======
Interpolator                      8.44   8.46   8.99   9.03   0.90   0.89
Other units, RTL unchanged       61.47  61.09  40.51  40.24   4.10   4.09
------------------------------- ------ ------ ------ ------ ------ ------
Total                            69.91  69.55  49.51  49.27   4.99   4.99
Share of full load                            70.81% 70.85%  7.14%  7.17%
=============================== ====== ====== ====== ====== ====== ======

The nine-sample registers take 1.48 mW less than the base and difference
registers at full load, but the second stage's logic takes 2.12 mW more,
because the subtractors now sit in the same cone as the product and are
mapped into it. The net change is nothing.

Change 3 gives the following figures.

=============================== ====== ====== ====== ====== ====== ======
                                  SF 4         SF 16          Idle
------------------------------- ------------- ------------- -------------
Unit                            Before  After Before  After Before  After
=============================== ====== ====== ====== ====== ====== ======
Derotator                        10.30  10.44  11.41  11.27   0.05   0.04
Other units, RTL unchanged       59.61  60.96  38.09  39.08   4.95   4.95
------------------------------- ------ ------ ------ ------ ------ ------
Total                            69.91  71.40  49.51  50.36   4.99   4.99
Share of full load                            70.81% 70.52%  7.14%  6.99%
=============================== ====== ====== ====== ====== ====== ======

The product registers take 0.55 mW less, and the logic takes 0.56 mW more.
The pre-sum uI + uQ toggles more bits than either sample, and the 7 × 8
and 6 × 9 products are larger than the 6 × 8 ones. The net change is
nothing.

All three together give the following figures.

=============================== ====== ====== ====== ====== ====== ======
                                  SF 4         SF 16          Idle
------------------------------- ------------- ------------- -------------
Unit                            Before  After Before  After Before  After
=============================== ====== ====== ====== ====== ====== ======
Interpolator                      8.44   8.59   8.99   9.18   0.90   0.89
Derotator                        10.30  10.22  11.41  11.05   0.05   0.04
Fingers, operands and estimates   3.98   4.08   2.19   1.55   0.08   0.06
Combiner and phase detector      13.04  13.55   6.29   3.27   0.06   0.05
Other units, RTL unchanged       34.15  34.17  20.62  20.67   3.91   3.91
------------------------------- ------ ------ ------ ------ ------ ------
Total                            69.91  70.61  49.51  45.73   4.99   4.95
Share of full load                            70.81% 64.77%  7.14%  7.00%
=============================== ====== ====== ====== ====== ====== ======

Timing
======

The worst setup path of each unit was taken from each netlist at the slow
corner (ideal clocks, no wires), as listed in the following table in ns.
The spread between runs of unchanged units is about 0.4 ns.

======================= ======== ======== ======== ======== ========
Endpoint group          Base     Change 1 Change 2 Change 3 All
======================= ======== ======== ======== ======== ========
Interpolator            1.04     1.43     −0.39    1.14     −0.20
Derotator               −0.68    −0.24    −0.40    −0.27    −0.34
Combiner decision       −0.23    −0.37    −0.27    −0.37    −0.30
======================= ======== ======== ======== ======== ========

Change 1 leaves the decision loop as it was. The same registers start and
end it with unchanged loads, and only the enable of the decision gate
differs (``mrc_valid`` of finger 0 instead of any finger's operand enable).
Change 2 puts a 7-bit subtractor ahead of the interpolator's product, which
lengthens the worst path of that stage by about eleven cells. Change 3 keeps
the derotator's first stage at its former depth once the tables are
constant vectors. A first form with the tables as chains of comparisons was
about ten cells deeper.

Limits
======

Only change 1 saves power, about 3.4 mW at SF 16 at synthesis level,
which brings the share from 70.8% to 65.0%. On the routed block the
combiner and finger figures are smaller by the calibration factors, and
the gated clock branches of these registers open half as often, so the
saving there is expected at about 2.4 mW, from 72.5% to about 68.6%. The
55% of the specification, section 10.1, further needs the chip-rate units
at half their power and the clock trunk at 3.5 mW. Neither change 2 nor
change 3 moved the chip-rate units, because the flops they remove are paid
back by logic with more activity.

Glitch power (zero-delay activity), the clock tree of the changed RTL,
placement and routing, the scan chains, the gating share (change 1 removes
three gates and three ungated flops) and the mutation run were not
checked.
