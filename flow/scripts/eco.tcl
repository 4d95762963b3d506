# ============================================================================
# eco.tcl : timing and electrical repair on the routed block
# ============================================================================

# Repair in the flow works on estimated wires, which read the channel-
# estimate loop up to 0.5 ns worse than extraction, and antenna diodes load
# some long nets after the last repair. This stage extracts the routed block
# as sign-off does, repairs setup, slew and capacitance and then hold on
# those parasitics, and routes the whole block again. It writes
# 6_0_eco.odb beside the final database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules with its via resistances, capacitance scaled
# by 1.12 for the slow corner and by 0.88 for the fast one
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cuts  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc eco_extract {rules cuts} {
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::eco_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner 1
  }
  extract_parasitics -ext_model_file $rules
  set raw $::env(RESULTS_DIR)/6_0_eco.raw.spef
  write_spef $raw
  set channel [open $raw]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    set channel [open $::env(RESULTS_DIR)/6_0_eco_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  }
  file delete $raw
}

eco_extract $rules $cuts
set_propagated_clock [all_clocks]

puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells, masters, places and pin counts before the repair, to find what it
# touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# The clock nets stay as routed: an earlier repair split clk_core at the
# port and left part of it without wires.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
utl::info FLW 952 "ECO: [llength $clock_nets] clock nets held"

remove_fillers
estimate_parasitics -placement

# The resizer buffers only on estimated wires (EST-0027 and RSZ-0075 on
# extracted ones, which left four pins up to 10% over the capacitance
# limit in s7), so slew and capacitance are repaired on placement estimates
# with wide margins. Estimates from the global routes stopped the later
# legalization with GRT-0228. Timing is then repaired on the extraction,
# which still holds every net that the first step left alone.
repair_design -slew_margin 40 -cap_margin 40
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}
repair_timing -setup -setup_margin 0.03 -skip_last_gasp
repair_timing -hold -hold_margin 0.03

# Only new and resized cells move in legalization; the rest are held
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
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
utl::info FLW 951 "ECO: [llength $moved] new or resized cells"

# Nets that have gained or lost a pin, or have a pin on a cell that was
# resized or moved, are counted for the record. The router cannot read back
# some wires of the routed block (DRT-1010 on short diagonal pin-access
# steps at the SRAM pins, 29 nets in s7), so every signal and clock net
# loses its wires and the whole block is routed again.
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

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# New global routes on the flow's settings, since the old ones miss the
# new cells
global_connect
source [file join [file dirname [info script]] pre_global_route.tcl]
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Routing, antennas, fill
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result on the new wires
# ----------------------------------------------------------------------------

eco_extract $rules $cuts
puts "after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
  file delete $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
