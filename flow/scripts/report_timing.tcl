# ============================================================================
# report_timing.tcl : slack by clock of a flow database
# ============================================================================

# openroad -exit report_timing.tcl with BBRX_ODB, BBRX_SDC and BBRX_REPORT in
# the environment. Both corners are loaded, as in the flow.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $srams/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/lib/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(BBRX_ODB)
read_sdc $::env(BBRX_SDC)
source $platform/setRC.tcl
if {[llength [get_nets -quiet -hierarchical *]] > 0 && [info exists ::env(BBRX_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $::env(BBRX_REPORT) w]
foreach group {clk_core clk_mac asynchronous} {
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths -path_group $group -path_delay $side -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    set wns 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set tns [expr {$tns + $slack}]
      set wns [expr {min($wns, $slack)}]
    }
    puts $report [format "%-12s %-4s %-4s  WNS %8.3f ns  TNS %10.2f ns  failing endpoints %d" \
      $group $side $corner $wns $tns [llength $paths]]
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -path_group clk_core -fields {fanout cap slew}
report_checks -path_delay max -corner slow -path_group clk_mac
