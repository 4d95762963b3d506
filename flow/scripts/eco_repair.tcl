# ============================================================================
# eco_repair.tcl : repair on the extraction, then routing again
# ============================================================================

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set block [ord::get_db_block]

# The resizer follows global routes on a routed block and crashed without
# them (signal 11 in getPinGridPositions and addDirtyNet), so the block is
# routed globally first. The extraction times it, and new and changed nets
# get placement estimates.
set ::bbrx_eco 1
source $here/pre_global_route.tcl
global_route -congestion_iterations 30
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}
est::set_parasitics_src placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Misses on the extraction
# ----------------------------------------------------------------------------

source $here/eco_clock.tcl
source $here/eco_size.tcl
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + ([capacitance_near] ne "")
                      + [llength [clock_fanout_misses]]}]
set clock_miss [clock_cost [clock_spread]]
set spreads [llength [port_spreads]]
puts [format "before the repair: setup %.3f ns, hold %.3f ns, %d slew and capacitance pins over, clock %.3f ns over, %d ports with early and late paths too far apart" \
        $setup $hold $electrical $clock_miss $spreads]
if {$setup >= $::env(BBRX_ECO_SETUP_TARGET) && $hold >= 0.0 && $electrical == 0 && $clock_miss == 0.0 && $spreads == 0} {
  utl::info FLW 953 "ECO: nothing to repair"
  close [open $::env(RESULTS_DIR)/$::env(ECO_OUT).clean w]
  exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

clock_size
utl::info FLW 964 "ECO: [clock_fanout_split] clock buffers added below drivers over the fanout limit"

# The clock nets stay as they are: the repair would otherwise buffer
# clk_core at the port and leave part of it without wires.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

remove_fillers

utl::info FLW 978 "ECO: [port_spread_size] registers made larger for the early arcs of output ports"

# Buffering would follow the global routes and fails on them (RSZ-0074),
# so setup is repaired by sizing and pin swaps. The extraction after a
# round reads the decision loop up to 0.17 ns below what the repair
# leaves, and the margin covers that loss.
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -sequence sizeup,swap

# Hold buffers are plain buffers: a delay cell's slow edge broke the slew
# limit of SRAM pins, and only a buffer can be made larger afterwards.
set_dont_use [get_lib_cells */sg13g2_dlygate*]
repair_timing -hold -hold_margin 0.03
utl::info FLW 972 "ECO: [electrical_size] drivers made larger or buffered for slew and capacitance"
utl::info FLW 975 "ECO: [capacitance_size] drivers made larger within 2% of the capacitance limit"

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells move in legalization
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr moved
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose
utl::info FLW 951 "ECO: $moved new or resized cells"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net is routed again when it has gained or lost a pin or touches a cell
# that is new, resized or moved. In a full round every signal net is.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 950 "ECO: [dict size $touched] nets changed"

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$::env(ECO_ROUTE) eq "full" || [dict exists $touched [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

# Trunk nets keep their rule and lose their wires in every round and
# before every antenna repeat, so that the detailed router routes them
# from nothing. The router rewrites the wire of every net that it reads
# from the database, special nets and wires of type FIXED included, and
# breaks wide wires under the rule as it does: a long segment is lost and
# a one-point stub is left, an open. Routed from nothing under the rule,
# the trunk comes out whole. Each round gives it a new route, which moves
# the latest clock arrival by a few picoseconds.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    utl::info FLW 955 "ECO: [$net getName] routed again under [[$net getNonDefaultRule] getName]"
  }
}
utl::info FLW 954 "ECO: wires of $destroyed nets removed ($::env(ECO_ROUTE) round)"

# ----------------------------------------------------------------------------
# Routing, antennas, fill
# ----------------------------------------------------------------------------

global_connect
source $here/pre_global_route.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_SPEF)_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  # Each repeat routes the trunk from nothing too, since a repeat that
  # read back its wide wires could break them as above.
  foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_SPEF)_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
