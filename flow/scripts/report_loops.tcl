# ============================================================================
# report_loops.tcl : routed slack of the rake's decision and estimate loops
# ============================================================================

# Reads a final database with a slow-corner SPEF (BBRX_ODB, BBRX_SPEF) and
# prints the worst setup slack into each loop's registers.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(BBRX_ODB)
read_spef $::env(BBRX_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/bbrx_func.sdc

# ----------------------------------------------------------------------------
# Loop endpoints
# ----------------------------------------------------------------------------

# Decision loop: digit and estimate copies, trees, sign, decision registers.
# Estimate loop: decision, estimate select, update, estimate registers and
# the combiner's estimate copies.
set loops {
  decision {u_rake.u_combiner.last_neg* u_rake.u_combiner.sym_neg*}
  estimate {u_rake.g_finger*.u_finger.est_* u_rake.u_combiner.h_pos* u_rake.u_combiner.h_neg*}
}

foreach {loop patterns} $loops {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells $pattern] {
      set d [get_pins -quiet [get_full_name $inst]/D]
      if {[llength $d] > 0} {
        lappend pins {*}$d
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "LOOP $loop: no register found"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "LOOP %-8s registers %4d  worst setup slack %.4f ns  endpoint %s" \
    $loop [llength $pins] [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  report_checks -path_delay max -to $pins -format end -group_path_count 5
}
