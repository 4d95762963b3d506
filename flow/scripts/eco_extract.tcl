# ============================================================================
# eco_extract.tcl : routed block extracted as at sign-off
# ============================================================================

# Extraction reorders the wires of every net and drops the minimum-area
# patches from them, so this session never writes the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

# The kit's rules with its via resistances, capacitance scaled by 1.12 for
# the slow corner and by 0.88 for the fast one
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

set raw $::env(RESULTS_DIR)/$::env(ECO_SPEF).raw
write_spef $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

set_propagated_clock [all_clocks]
puts "extracted $::env(ECO_IN)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Figures for the choice of the best round: setup, hold, total negative
# slack, and the misses that the repair mends (pins over their slew or
# capacitance limit or within 2% of it, ports whose early and late paths
# lie too far apart, clock drivers over the fanout limit)
source [file dirname [file normalize [info script]]]/eco_size.tcl
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + ([capacitance_near] ne "") + [llength [port_spreads]] + [llength [clock_fanout_misses]]}]
set channel [open $::env(RESULTS_DIR)/$::env(ECO_SPEF).slack w]
puts $channel [format "%.4f %.4f %.4f %d" [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] $misses]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators
