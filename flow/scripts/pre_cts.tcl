# ============================================================================
# pre_cts.tcl : clock gates cloned by placement ahead of the tree
# ============================================================================

# The tree builder does not balance gated branches against each other: a
# gate with 320 registers gets a subtree a few levels deeper than a gate
# with 30, and the registers behind it were clocked 1.2 ns after the rest.
# Each gate with more than BBRX_GATE_SINKS registers is cloned, with every
# copy on the same clock, enable and scan enable, and the registers are
# shared out among the copies in slices along the longer side of their
# spread. Each copy is placed at the centre of its slice.

set block     [ord::get_db_block]
set max_sinks $::env(BBRX_GATE_SINKS)
set cloned    0

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }

  # Registers behind the gate, with their places
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [llength $sinks]
  if {$count <= $max_sinks} {
    continue
  }

  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis  [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set parts [expr {($count + $max_sinks - 1) / $max_sinks}]

  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set slice [lrange $sinks $first $last]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $slice {lindex $sink 0}]] / double([llength $slice]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $slice {lindex $sink 1}]] / double([llength $slice]))}]

    # The original gate keeps the first slice
    if {$part == 0} {
      $gate setLocation $x $y
      continue
    }

    set name  "[$gate getName]_clone$part"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_clone$part"]
    [$clone findITerm GCLK] connect $net
    foreach sink $slice {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr cloned
  }
  $gate setPlacementStatus PLACED
}

global_connect
detailed_placement
utl::info FLW 940 "clock gates: $cloned copies added for gates over $max_sinks registers"
