.. ============================================================================
.. README.rst : BBRX run table
.. ============================================================================

=========
BBRX Runs
=========

1 Run table
===========

Each run of the flow that decided something is listed in the following
table, with the stage it reached and its figures at the slow corner (setup)
and fast corner (hold). Records of the runs follow in this folder.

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
