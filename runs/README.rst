.. ============================================================================
.. README.rst : BBRX run table
.. ============================================================================

=========
BBRX Runs
=========

1 Run table
===========

``runs/signoff.csv`` holds the main figures of the routed block as
written by ``signoff run signoff/bbrx.toml --record`` on the checks that
give them, on the build of 8a4eaa4 (trial-15), whose ``make signoff`` at
92f2340 is the release run of release 1.5. The sign-off check ``record`` holds later runs to it. Each run of the
flow that decided something is listed in the following table, with the
stage it reached and its figures at the slow corner (setup) and fast corner
(hold). Records of the runs follow in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (µm²)
     - Record
   * - trial-1
     - 7b0e34a, old searcher
     - CTS
     - −13.63
     - −3,408
     - −0.016
     - n/a
     - n/a
     - see record
     - ``trial_1.rst``
   * - trial-2
     - 7b0e34a
     - placement
     - −4.40
     - −588.5
     - not run
     - n/a
     - n/a
     - 860,300 (after scan replacement)
     - ``trial_2.rst``
   * - trial-3
     - 5042bd9
     - placement
     - −4.41
     - −590.9
     - not run
     - n/a
     - n/a
     - 1,369,507 incl. SRAMs, 59% after repair
     - ``trial_3.rst``
   * - trial-3 GRT
     - 5042bd9 + flow changes
     - global route, stopped
     - −2.66 (after CTS)
     - −423.8
     - −0.001
     - about 5,400
     - n/a
     - as trial-3
     - ``trial_3.rst``
   * - trial-4 base
     - 3e1aaa8
     - CTS; global route on a copy (g1)
     - −0.25 (after CTS)
     - −4.6
     - +0.05
     - 14,721, not converging
     - n/a
     - 808,867 at the floorplan
     - ``trial_4.rst``
   * - trial-4 s4
     - fd33485 with the output band fenced
     - global route on a copy (g4)
     - −1.92 (after CTS)
     - −143.3
     - +0.02
     - 0
     - n/a
     - as above
     - ``trial_4.rst``
   * - trial-4 s6
     - c2e3581
     - global route
     - −1.15
     - −39.2
     - see record
     - 0
     - n/a
     - as above
     - ``trial_4.rst``
   * - trial-5
     - c2e3581 (variant s6 of trial-4)
     - routed, GDS, full sign-off
     - −0.635
     - −14.65
     - +0.009
     - 0
     - 0 router markers, DRC clean
     - 1,397,216 incl. SRAMs, 63% after routing
     - ``trial_5.rst``
   * - trial-6
     - 1a611d9 (variant s9n; s7, s8 and s9 in the record)
     - routed, GDS, full sign-off
     - −0.057
     - −0.06
     - −0.093 (fast), −0.125 (slow)
     - 0
     - 0 router markers, routing check clean
     - 1,378,430 incl. SRAMs, 59% after routing
     - ``trial_6.rst``
   * - trial-7
     - 1a611d9 RTL, flow of 269a68a (variants s10 to s10c, release run at
       a3af8a7)
     - routed, ECO, GDS, views, full sign-off: SIGNOFF PASS
     - +0.050
     - 0.00
     - +0.019 (fast), +0.130 (slow)
     - 0
     - 0 router markers, DRC and routing checks clean
     - 1,378,860 incl. SRAMs, 59.3% after routing
     - ``trial_7.rst``
   * - trial-8
     - 0b5cd4c (RTL of change 1 and the decoder fixes), earlier attempts
       at 42cae8f, dfa173c, 5e41363, 0c0847d
     - routed, ECO, GDS, views, sign-off: every finished check passes but
       ``record`` against release 1.0's file (wire length +3.25%); the
       clean run of 990d9d2, which holds the renewed file, gave SIGNOFF
       PASS with the same database
     - +0.032
     - 0.00
     - +0.033 (fast), +0.106 (slow)
     - 0
     - routing check clean, DRC see ``trial_8.rst``
     - 982,773 standard cells
     - ``trial_8.rst``
   * - trial-9a
     - f2e3b1b ECO stage (trunk routed under its rule in every round,
       rounds to 0.06 ns) on the routed block of 0b5cd4c
     - ECO, GDS, views, full sign-off: SIGNOFF PASS
     - +0.048
     - 0.00
     - +0.033 (fast), +0.073 (slow)
     - 0
     - 0 router markers, DRC and routing checks clean
     - 982,706 standard cells
     - ``trial_9.rst``
   * - trial-9b
     - trunk kept out of the detailed router (not in the flow), on the
       routed block of 0b5cd4c
     - ECO, GDS, views; sign-off ``routing``, ``lvs``, ``drc`` and
       ``slack`` only, all passed
     - +0.012
     - 0.00
     - +0.033 (fast)
     - 0
     - 0 router markers in every round, DRC and routing checks clean
     - n/a
     - ``trial_9.rst``
   * - release 1.1
     - f2e3b1b, clean checkout, empty ``build/`` and ``HOME``
     - one ``make signoff``: SIGNOFF PASS
     - +0.048
     - 0.00
     - +0.033 (fast), +0.073 (slow)
     - 0
     - 0 router markers, DRC and routing checks clean
     - 982,706 standard cells
     - ``trial_9.rst``
   * - trial-10 ECO
     - d5320a3 ECO stage (best round kept) on the routed block of release
       1.1 (f2e3b1b), six threads
     - ECO only: rounds 1 to 4 read -0.037, -0.001, +0.048 and -0.034;
       round 3's block kept
     - +0.048
     - 0.00
     - +0.033 (ECO extraction)
     - 0
     - n/a
     - n/a
     - ``trial_10.rst``
   * - trial-10 run A
     - 75406e7 (derotator sums, trunk settings, smaller branch buffers),
       clean checkout, empty ``build/`` and ``HOME``
     - ``make signoff`` stopped in ``make views``: model of
       ``cfg_tready`` 0.254 ns from the flat block
     - +0.199 (ECO extraction)
     - 0.00
     - -0.009 (ECO extraction)
     - 0
     - 0 router violations
     - n/a
     - ``trial_10.rst``
   * - trial-10 run B
     - 8630409 (derotator sums, trunk settings), clean checkout, empty
       ``build/`` and ``HOME``
     - one ``make signoff``: SIGNOFF FAIL, ``electrical`` (one pin
       300.6 fF against 300 fF) and ``record`` (figures of release 1.1);
       28 checks passed
     - +0.213
     - 0.00
     - +0.003 (fast), +0.091 (slow)
     - 0
     - 0 router violations, DRC and routing checks clean
     - 947,712 standard cells
     - ``trial_10.rst``
   * - trial-10 preview of 569f732
     - 569f732 ECO stage on run B's routed block (stages up to routing up
       to date by content)
     - ``make signoff`` stopped in ``make views``: model of ``cfg_tready``
       0.252 ns from the flat block; ``signoff --record`` on its final
       block: SIGNOFF PASS, 29 checks passed, record not compared
     - +0.214
     - 0.00
     - +0.036 (fast), +0.112 (slow)
     - 0
     - DRC and routing checks clean
     - 947,687 standard cells
     - ``trial_10.rst``
   * - trial-10 preview of a1bba67
     - a1bba67 ECO stage (late register of ``cfg_tready`` sized) on run
       B's routed block
     - one ``make signoff``: views pass (``cfg_tready`` 0.136 ns), SIGNOFF
       FAIL on ``record`` only (file of release 1.1); 29 checks passed
     - +0.214
     - 0.00
     - +0.036 (fast), +0.112 (slow)
     - 0
     - DRC and routing checks clean
     - 947,670 standard cells
     - ``trial_10.rst``
   * - trial-10 release run
     - ea5036e (release 1.2), clean checkout, empty ``build/`` and
       ``HOME``, locked files present
     - one ``make signoff``: SIGNOFF PASS, 30 checks passed (``lock`` and ``record`` among
       them); own checks pass but power; 141 minutes
     - +0.214
     - 0.00
     - +0.036 (fast), +0.112 (slow)
     - 0
     - DRC and routing checks clean
     - 947,670 standard cells
     - ``trial_10.rst``
   * - trial-11 base
     - 175c125 (release 1.2 sources), clean checkout
     - ``make signoff`` through ``make views``; sign-off stopped in DRC
     - +0.214 (ECO extraction)
     - 0.00
     - +0.036 (ECO extraction)
     - 0
     - not run to the end
     - final database bit-identical to release 1.2's
     - ``trial_11.rst``
   * - trial-11 preview of b86b54d
     - b86b54d (receiver repair), clean checkout
     - ``make signoff``: stopped in ``make views`` (``cfg_tready`` early
       arc 0.469 ns)
     - +0.0025 (ECO extraction)
     - 0.00
     - +0.033 (ECO extraction)
     - 0
     - two SRAM pins over their slew limit
     - see record
     - ``trial_11.rst``
   * - trial-11 build of 677adf4
     - 677adf4, clean checkout
     - ``make route``: stopped in global routing (GRT-0116 after the
       repair)
     - -0.312 (global routes)
     - -27.0
     - not reached
     - 180 gcells
     - n/a
     - n/a
     - ``trial_11.rst``
   * - trial-12a
     - 677adf4's clock-tree database, repair on a first global route
     - global routing (scratch)
     - -0.48 (fresh route)
     - -6.11
     - not reached
     - 0
     - n/a
     - n/a
     - ``trial_12.rst``
   * - trial-12b
     - 7b01303 with the combiner fence (preview, global and detailed
       routing stamps written by hand)
     - ``make views``; ``signoff --only`` 9 checks with ``--record``
     - +0.1756 (ECO extraction)
     - 0.00
     - +0.0305 (ECO extraction)
     - 0
     - 0 (router)
     - 939,725
     - ``trial_12.rst``
   * - trial-12 build of 7b01303
     - 7b01303, clean checkout
     - ``make signoff``: SIGNOFF FAIL, 28 passed; ``electrical`` (clock
       fanout 32 for 8) and ``record`` (release 1.2's file) failed
     - +0.1756
     - 0.00
     - +0.0305 (fast)
     - 0
     - 0 (sign-off ``drc``)
     - 939,725
     - ``trial_12.rst``
   * - trial-12d
     - 8f44311's ECO stage on the routed block of 7b01303 (first round
       routed in full by a local change)
     - ``make views``; ``signoff --only`` 15 checks: all but ``record``
       pass, then ``--record``
     - +0.1146
     - 0.00
     - +0.0140 (fast)
     - 0
     - 0 (sign-off ``routing``)
     - 939,999
     - ``trial_12.rst``
   * - trial-12 release run
     - afd95ab (release 1.3), clean checkout
     - ``make signoff``: SIGNOFF PASS, 30 passed; own check ``power``
       fails (SF 16 61.61%, C + K 51.53%)
     - +0.1146
     - 0.00
     - +0.0140 (fast)
     - 0
     - 0 (sign-off ``drc``)
     - 939,999
     - ``trial_12.rst``
   * - trial-13 place, 7-bit searcher
     - 16576c6, ``make place``
     - placement
     - -5.72
     - not read
     - not run
     - n/a
     - n/a
     - 968,469 (58.7% start)
     - ``trial_13.rst``
   * - trial-13 place, row sums
     - f638f16 and f1bfe19, ``make place``
     - placement
     - -1.36, then -0.42
     - -14.1 (f1bfe19)
     - not run
     - n/a
     - n/a
     - 873,108 (54.6% start)
     - ``trial_13.rst``
   * - trial-13 build of f1bfe19
     - f1bfe19, clean checkout
     - clock-tree synthesis, stopped in the repair
     - -0.278 (repair)
     - -4.1
     - not reached
     - n/a
     - n/a
     - as above
     - ``trial_13.rst``
   * - trial-13 build of ae0cc22
     - ae0cc22, clean checkout; ECO stage of 0836dcd on its routed block
     - ``make views``; ``signoff --only`` 9 checks with ``--record``
     - +0.2166
     - 0.00
     - +0.0302 (fast)
     - 0
     - 0 (sign-off ``routing``)
     - 1,028,043
     - ``trial_13.rst``
   * - trial-13 release run
     - b3bca1c (release 1.4), the checkout of the build above
     - ``make signoff``: SIGNOFF PASS, 30 passed; own check ``power``
       fails (SF 16 63.79%, C + K 51.66%)
     - +0.2166
     - 0.00
     - +0.0302 (fast)
     - 0
     - 0 (sign-off ``drc``)
     - 1,028,043
     - ``trial_13.rst``
   * - trial-14 build of 121ca05
     - 121ca05, clean checkout
     - ``make views``; ``signoff --only`` 9 checks with ``--record``
     - +0.1185
     - 0.00
     - +0.031 (fast)
     - 0
     - 22 open nets (sign-off ``routing``)
     - 1,020,850
     - ``trial_14.rst``
   * - trial-15 build of 8a4eaa4
     - 8a4eaa4, empty ``build/``
     - ``make views``; ``signoff --only`` 10 checks with ``--record``
     - +0.1258
     - 0.00
     - +0.0392 (fast)
     - 0
     - 0 (sign-off ``routing``)
     - 1,016,026
     - ``trial_15.rst``
   * - trial-15 release run
     - 92f2340 (release 1.5), the checkout of the build above
     - ``make signoff``: SIGNOFF PASS, 30 passed; own check ``power``
       fails (SF 16 61.53%, C + K 51.54%)
     - +0.1258
     - 0.00
     - +0.0392 (fast)
     - 0
     - 0 (sign-off ``drc``)
     - 1,016,026
     - ``trial_15.rst``
