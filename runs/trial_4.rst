.. ============================================================================
.. trial_4.rst : three fingers, new die, fenced bands
.. ============================================================================

===========================================
Run trial-4: Three Fingers and Fenced Bands
===========================================

Netlist and die
===============

The rake was rebuilt on radix-4 Booth partial products with one carry-save
tree across the fingers for the channel-estimate loop, and ``NUM_FINGERS``
was set to 3, the value nearest the planned 32,000 cells (commit 3e1aaa8).
Synthesis now takes 5.5 minutes. The cell count at the floorplan, after the
synthesis buffers are removed and the flops replaced by scan flops, is given
in the following table (variant s6, commit c2e3581).

=============================== ============
Item                            Count
=============================== ============
Standard cells                  50,785
Tie cells                       1,899
Logic cells without tie cells   48,886
Scan flops                      6,197
Clock gates                     76
ACS array and traceback (cones) 10,829
Standard-cell area              808,867 µm²
=============================== ============

The block stays about 17,000 cells above the plan with the smallest
allowed finger count, and no function was cut. The die was derived again
for 54% (1,810.08 × 1,292.76 µm, 53.95%, ratio 1.4002).

Placement and global routing
============================

The first placement on the new die (commit 3e1aaa8, base variant) gave WNS
−0.81 ns (TNS −16.4 ns), worst on the channel-estimate loop, and −0.25 ns
after the clock tree and repair (hold +0.05 ns). Its global routing, run on
a copy (g1), did not converge:

.. code-block:: text

   congestion-5.rpt   4,819 edges  overflow 14,960
   congestion-15.rpt  5,128 edges  overflow 14,721
   u_vit.ram_rdata[216]  vertical congestion over u_surv_ram[3] and u_out_ram[0]

The traceback had been placed in the output band, so the read data of
survivor pair 1 ran north over the wall between the pairs. The ACS fence
held only flops, since flat synthesis keeps no other names, so the array's
logic was pushed out of its own fence.

Three changes followed, all in ``flow/scripts/floorplan.tcl``. The
survivor bands are 120 µm high and fenced to the cells whose SRAM pins all
lie in the band. The ACS fence takes the fan-in cones of the ACS and
traceback flops (10,829 cells). The fences are released after global
placement. A fence of the output band itself stopped the timing-driven
placer in every form tried:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _176054_/Y: wire step options empty

With the output band fenced and the placer not timing driven (variant s4),
global routing had no overflow, but timing after the tree was −1.92 ns,
TNS −143 ns:

.. code-block:: text

   Metal2   170945   95521   55.88%   0 / 0 / 0
   Metal3   301139  164178   54.52%   0 / 0 / 0
   Metal4   421467   76241   18.09%   0 / 0 / 0
   Metal5   478680   97067   20.28%   0 / 0 / 0
   Total   1372231  433007   31.55%   0 / 0 / 0

Variant s6 keeps the timing-driven placer, drops the output band fence and
fences the traceback with the ACS array. It placed with WNS −1.38 ns (TNS
−50.4 ns) before the tree, on the channel-estimate loop, and the floorplan
check passed with no miss.

============ ============ ========== =========== ============ =========
Variant      Placer       WNS placed WNS tree    Hold         Overflow
============ ============ ========== =========== ============ =========
base (g1)    timing       −0.81      −0.25       +0.05        14,721
s4           wirelength   −7.26      −1.92       +0.02        0
s6           timing       −1.38      −1.34       +0.01        0
============ ============ ========== =========== ============ =========
