# ============================================================================
# write_views.tcl : one hand-off view in a session of its own
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set view     $::env(BBRX_VIEW)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $srams/lef/$macro.lef
}

switch -- $view {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
      read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
    }
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macros {
      read_liberty $srams/lib/${macro}_fast_1p32V_m55C.lib
    }
  }
}

read_db $::env(BBRX_RESULTS)/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(BBRX_VIEWS)/bbrx.lef
  exit
}

# Parasitics first: the port budgets are placed against the built tree
read_spef $::env(BBRX_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(BBRX_VIEWS)/bbrx_model.sdc
set_propagated_clock [all_clocks]

# The model carries no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bbrx_$view $::env(BBRX_VIEWS)/bbrx_$view.lib
report_checks -path_delay max -format end
report_checks -path_delay min -format end
