# ============================================================================
# report_placed_timing.tcl : slow-corner timing of a placed database
# ============================================================================

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set odb  $::env(BBRX_ODB)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb
read_sdc flow/constraints/bbrx_func.sdc

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_mac} {
  puts "$clock setup WNS [format %.3f [sta::worst_slack_cmd max]]"
}
report_wns
report_tns
report_checks -path_delay max -group_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {fanout} -digits 2
foreach group {clk_core clk_mac} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -format end
}
