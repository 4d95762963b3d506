.. ============================================================================
.. trial_5.rst : first routed block and full sign-off run
.. ============================================================================

===========================================
Run trial-5: Routed Block and Full Sign-off
===========================================

Flow
====

Variant s6 of run trial-4 (commit c2e3581, fd33485's flow) was taken on
from global routing through detailed routing, antenna repair, fill, the
final report and the GDS. Detailed routing with twelve threads took 15
minutes and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 1397216 um^2 63% utilization.

The full ``signoff run signoff/bbrx.toml`` was then run on the final
database and GDS, and ``scripts/own_checks.sh`` beside it.

Results
=======

The sign-off checks gave the results in the following table.

=========== ============ ===================================================
Check       Result       Figure or cause
=========== ============ ===================================================
design      pass         14 of 14
bench       pass         16 of 16
coverage    pass         lines 96.9%, branches 95.5%
mutants     pass         29 of 30, control 18 of 20
gatesim     pass         24 of 24, bench on the final netlist
equiv, rtl  pass         netlist against synthesis and RTL
structure   pass
crossings   pass         8 of 8 in a run of its own, once listed; failed
                         in the full run, which had no entries
placement   pass
macros      pass
grid        pass
routing     pass         no router marker
antenna     pass
lvs         pass         SRAMs as black boxes
parasitics  pass
corners     pass
clocks      pass         16 of 16
sdc         pass         23 of 23
power       pass         activity from ``workload``
ir          pass         feed points from the integration notes
slack       fail         setup −0.635 ns, 36 of 12,949 endpoints, TNS −14.65 ns
electrical  fail         slew 39 pins (worst 2.673 ns for 2.507), cap 3 pins
drc         pass         3 of 3, 50 minutes; SRAMs as black boxes, density not checked
=========== ============ ===================================================

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.63459 ns (at least 0),
     u_rake.g_finger[1].u_finger.pick_minus[2]$_DFF_PN0_/Q to
     u_rake.g_finger[2].u_finger.pick_minus[1]$_DFF_PN0_/D; 36 of 12949 endpoints miss
   fail slew/func/slow_1p08V_125C: 39 pins over; worst
     u_vit.u_surv_ram[0].read_done$_DFF_PN0_/D 2.673 ns (at most 2.507)

The run ended as follows; record failed because ``runs/signoff.csv`` had
no row yet, and a later run with ``--record`` wrote it.

.. code-block:: text

   figures: synth_cells=97531 die_area_um2=2.34e+06 core_area_um2=2.2282e+06
     cell_area_um2=1.0027e+06 wire_length_um=3.0767e+06 power_mw=74.029
     setup_slack_ns=-0.63459 hold_slack_ns=0.008993 decoded_mbps=66.489
   SIGNOFF FAIL bbrx (not signed off): 26 passed; failed: crossings, slack,
     electrical, record; not applicable: frozen, rebuilt, levels, faults

The project's own checks gave the results in the following table.

=============== ======== ====================================================
Check           Result   Figure
=============== ======== ====================================================
clock tree      fail     insertion 2.743 ns (limit 2.7), skew 0.501 ns
gating share    pass     92.40% of flops behind clock gates
scan shift      pass     8 chains shift exactly 853 to 231 flops
power ratios    fail     72.34 mW full load, idle 17.86%, SF 16 73.40%
TopMetal2       pass     no shape
four-state      pass     no control output unknown after reset
=============== ======== ====================================================

Diagnosis
=========

The setup miss is the channel-estimate loop at SF 4, one cycle from the
pick flops through the estimate multiplexers, the Booth partial products
of three fingers, the carry-save tree and the sign of the sum, back to the
pick flops. Repair at the clock tree left it at −0.84 ns and at global
routing at −1.15 ns, and extraction gives −0.63 ns. It needs an RTL change:
one carry-save tree for each of the two possible decisions, so that the
decision only selects the sign.

The slew misses sit on long nets from the west into the survivor bands
(``read_done`` and the SRAM data inputs), loaded after the last repair by
antenna diodes. A scripted ECO on the routed database was
tried; its result is in the next section.

The insertion delay misses by 43 ps at the read registers of the survivor
bands, the farthest sinks from the south-west clock pin. The power ratios
miss because too much of the power runs at the chip rate or in every
state. C and K were not split by unit. Read through the plan's model, in
which idle is K and SF 16 is C + K + S/4, the three totals give K ≈ 17.9%,
C ≈ 46.6% and S ≈ 35.5% of full load, so C + K ≈ 64.5% against the 40%
that the SF 16 limit needs.

ECO
===

A first ECO script read ``5_route.odb``, ran ``repair_design`` with 10%
slew and capacitance margins on placement estimates, legalized, removed the
wires of every net that was split or had a moved pin (136 nets) and routed
them again, then filled and extracted. It routed clean, but sign-off on its
result was worse, so it was not kept and the database of record stays the
one above:

.. code-block:: text

   fail parasitics: 2 of 64574 loaded nets have no or partial parasitics: net20462, clk_core
   fail slew/func/slow_1p08V_125C: 37 pins over; worst u_vit.u_surv_ram[0].read_done$_DFF_PN0_/D 2.673 ns
   fail hold/func/fast_1p32V_m40C: -0.026614 ns; 22 of 12870 endpoints miss

The placement estimates did not show the worst nets, legalization moved a
clock buffer on ``clk_core`` whose wires were then removed and not fully
routed again, and moved cells broke hold. The next ECO must take sign-off's
extracted parasitics, hold the clock nets and unchanged cells fixed, and end
with a hold repair.
