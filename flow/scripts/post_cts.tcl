# ============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# only known now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(BBRX_FLOW_SDC)

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------

# Double width and spacing on the trunk: the clk_core nets of the top three
# levels of the tree, from the port down through the first buffers.
create_ndr -name clock_trunk -spacing {*2} -width {*2}

set block [ord::get_db_block]
set level [list [[$block findBTerm clk_core] getNet]]
set trunk {}
for {set depth 0} {$depth < 3 && [llength $level] > 0} {incr depth} {
  set next {}
  foreach net $level {
    lappend trunk [$net getName]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set output [[$buffer findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set level $next
}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 930 "clock trunk rule on [llength $trunk] nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, both loaded
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
