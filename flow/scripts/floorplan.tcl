# ============================================================================
# floorplan.tcl : SRAM column, ACS fence, mouths and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

set halo [expr {double($::env(BBRX_MACRO_HALO))}]

# ----------------------------------------------------------------------------
# SRAMs by master, ordered by their array index
# ----------------------------------------------------------------------------

set surv_rams {}
set out_rams  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq $::env(BBRX_SURV_RAM) && [regexp {\[(\d+)\\?\]} $name -> index]} {
    lappend surv_rams [list $index $inst]
  } elseif {$master eq $::env(BBRX_OUT_RAM) && [regexp {\[(\d+)\\?\]} $name -> index]} {
    lappend out_rams [list $index $inst]
  }
}
if {[llength $surv_rams] != 4 || [llength $out_rams] != 2} {
  utl::error FLW 901 "expected 4 survivor and 2 output SRAMs, found [llength $surv_rams] and [llength $out_rams]"
}
set surv_rams [lmap entry [lsort -integer -index 0 $surv_rams] {lindex $entry 1}]
set out_rams  [lmap entry [lsort -integer -index 0 $out_rams] {lindex $entry 1}]

set surv_w [expr {[[[lindex $surv_rams 0] getMaster] getWidth]  / double($dbu)}]
set surv_h [expr {[[[lindex $surv_rams 0] getMaster] getHeight] / double($dbu)}]
set out_w  [expr {[[[lindex $out_rams 0] getMaster] getWidth]   / double($dbu)}]
set out_h  [expr {[[[lindex $out_rams 0] getMaster] getHeight]  / double($dbu)}]

# ----------------------------------------------------------------------------
# Band heights
# ----------------------------------------------------------------------------

# Each band is faced by the pins of two SRAMs, all on Metal2 at their bottom
# edge. A survivor band carries 64 write bits, 2 x 64 read bits and about 20
# address and control nets out through its mouth, about 210 nets, and holds
# only the cells that serve its own two SRAMs (read registers, enables, tie
# cells). On Metal3 and Metal5 at 0.42 um pitch, half of the tracks free,
# the nets take 90 um; the rows inside hold the band's cells at about 40%.
# The output band takes the rest of the height. It holds the output stage
# and the 73 east pins of the MAC streams at 2.52 um, which take 185 um of
# edge. The column fills the core height (survivor pair 0 flush south,
# output pair flush north, pairs back to back with one halo between them).
set column_h [expr {4 * $surv_h + 2 * $out_h + 2 * $halo}]
set surv_band_h [expr {double($::env(BBRX_SURV_BAND))}]
set band_h   [expr {$core_y1 - $core_y0 - $column_h - 2 * $surv_band_h}]
if {$band_h < 185.0} {
  utl::error FLW 902 "output band of [format %.1f $band_h] um is below the 185 um its pins need"
}
utl::info FLW 903 [format "column %.2f um, survivor bands %.2f um, output band %.2f um" $column_h $surv_band_h $band_h]

# ----------------------------------------------------------------------------
# SRAM column, flush with the east core edge
# ----------------------------------------------------------------------------

proc bbrx_place_ram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 10.0) * 10}] [expr {round($y * $dbu / 10.0) * 10}]
  $inst setPlacementStatus FIRM
}

set surv_x [expr {$core_x1 - $surv_w}]
set out_x  [expr {$core_x1 - $out_w}]

set y $core_y0
bbrx_place_ram [lindex $surv_rams 0] $surv_x $y MX
set band_v0_y0 [expr {$y + $surv_h}]
set y [expr {$band_v0_y0 + $surv_band_h}]
bbrx_place_ram [lindex $surv_rams 1] $surv_x $y R0
set y [expr {$y + $surv_h + $halo}]
bbrx_place_ram [lindex $surv_rams 2] $surv_x $y MX
set band_v1_y0 [expr {$y + $surv_h}]
set y [expr {$band_v1_y0 + $surv_band_h}]
bbrx_place_ram [lindex $surv_rams 3] $surv_x $y R0
set y [expr {$y + $surv_h + $halo}]
bbrx_place_ram [lindex $out_rams 0] $out_x $y MX
set band_o_y0 [expr {$y + $out_h}]
set y [expr {$band_o_y0 + $band_h}]
bbrx_place_ram [lindex $out_rams 1] $out_x $y R0

foreach inst [concat $surv_rams $out_rams] {
  set box [$inst getBBox]
  utl::info FLW 904 [format "%s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Band mouths
# ----------------------------------------------------------------------------

# Soft blockages keep unrelated logic out of the strip just west of each
# band, where the band's nets leave the column.
set mouth [expr {double($::env(BBRX_MOUTH_DEPTH))}]
foreach {band_y0 height column_x} [list $band_v0_y0 $surv_band_h $surv_x \
                                          $band_v1_y0 $surv_band_h $surv_x \
                                          $band_o_y0  $band_h      $out_x] {
  set x1 [expr {$column_x - $halo}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x1 - $mouth) * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($band_y0 + $height) * $dbu)}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------

# Synthesis keeps the names of the flops only, so a unit's logic is found as
# the fan-in of its flops' data pins, back to the nearest flops. Cells in
# another fence already are left out.
proc bbrx_cone {flops} {
  set block [ord::get_db_block]
  set front {}
  foreach inst $flops {
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend front $data
    }
  }
  set cells {}
  set seen  [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell   [$driver getInst]
        set master [$cell getMaster]
        if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock]
            || [dict exists $seen [$cell getName]] || [$cell getGroup] ne "NULL"} {
          continue
        }
        dict set seen [$cell getName] 1
        lappend cells $cell
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $cells
}

proc bbrx_area {insts} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Survivor band fences
# ----------------------------------------------------------------------------

# No layer below Metal5 crosses an SRAM, so a net between two bands has to
# leave one band by its mouth and enter the other, about 1.6 mm round. Each
# survivor band is therefore fenced to the cells whose SRAM pins all lie in
# that band; a cell that drives SRAMs of both pairs, such as a decision
# register, stays west of the column. Clock pins do not count. The fences
# hold for global placement only and are removed after it (place_regions.tcl),
# so that repair and tree buffers are legalized where they are put.
set band_of {}
foreach inst $surv_rams index {0 1 2 3} {
  dict set band_of [$inst getName] [expr {$index / 2}]
}
set members {}
foreach inst $surv_rams {
  set band [dict get $band_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isBlock]} {
        dict lappend members [$cell getName] $band
      }
    }
  }
}

# Cells tied to both survivor pairs, or to an output SRAM, stay unfenced
foreach inst $out_rams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[dict exists $members [$cell getName]]} {
        dict lappend members [$cell getName] O
      }
    }
  }
}

foreach band {0 1} band_y0 [list $band_v0_y0 $band_v1_y0] {
  set region [odb::dbRegion_create $block "surv_band_$band"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($surv_x - $halo) * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round(($band_y0 + $surv_band_h) * $dbu)}]
  set group [odb::dbGroup_create $region "surv_band_${band}_cells"]
  set count 0
  dict for {name bands} $members {
    if {[lsort -unique $bands] eq $band} {
      $group addInst [$block findInst $name]
      incr count
    }
  }
  utl::info FLW 907 "survivor band $band: $count cells fenced"
}

# ----------------------------------------------------------------------------
# ACS and traceback fence, west of the survivor pairs, between V0 and V1
# ----------------------------------------------------------------------------

# The traceback shares the fence. It reads both survivor pairs, and left free
# it was placed inside the output band, where the read data of pair 1 then
# had to cross the wall between the pairs. A fence of the output band itself
# stops the placer's timing-driven buffering (RSZ-2008).
set acs_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach pattern $::env(BBRX_ACS_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      lappend acs_flops $inst
      break
    }
  }
}
if {[llength $acs_flops] == 0} {
  utl::error FLW 905 "no flop matches $::env(BBRX_ACS_PATTERNS)"
}
set acs_insts [concat $acs_flops [bbrx_cone $acs_flops]]
set acs_area  [bbrx_area $acs_insts]

# Square, at the fence utilization, no taller than the survivor pairs
set fence_area [expr {$acs_area / $::env(BBRX_FENCE_UTIL)}]
set pairs_h    [expr {4 * $surv_h + 2 * $surv_band_h + $halo}]
set fence_h    [expr {min(sqrt($fence_area), $pairs_h)}]
set fence_w    [expr {$fence_area / $fence_h}]
set fence_x1   [expr {$surv_x - $halo - $mouth}]
set fence_x0   [expr {$fence_x1 - $fence_w}]
set fence_yc   [expr {($band_v0_y0 + $band_v1_y0 + $surv_band_h) / 2.0}]
set fence_y0   [expr {$fence_yc - $fence_h / 2.0}]
set fence_y1   [expr {$fence_yc + $fence_h / 2.0}]

# On whole sites and rows, so that no legal cell straddles the fence
set fence_x0 [expr {$core_x0 + ceil(($fence_x0 - $core_x0) / 0.48) * 0.48}]
set fence_x1 [expr {$core_x0 + floor(($fence_x1 - $core_x0) / 0.48) * 0.48}]
set fence_y0 [expr {$core_y0 + round(($fence_y0 - $core_y0) / 3.78) * 3.78}]
set fence_y1 [expr {$core_y0 + round(($fence_y1 - $core_y0) / 3.78) * 3.78}]

set region [odb::dbRegion_create $block acs_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
set group [odb::dbGroup_create $region acs_group]
foreach inst $acs_insts {
  $group addInst $inst
}
utl::info FLW 906 [format "ACS fence: %d flops and %d other cells, %.0f um2, box (%.2f %.2f) to (%.2f %.2f)" \
  [llength $acs_flops] [expr {[llength $acs_insts] - [llength $acs_flops]}] $acs_area $fence_x0 $fence_y0 $fence_x1 $fence_y1]

# ----------------------------------------------------------------------------
# Combiner fence, between the fingers and the ACS array
# ----------------------------------------------------------------------------

# The decision loop runs through the combiner's trees in one cycle with
# almost no slack. Left free, its cells spread over 400 to 500 um, and
# placement buffers took 1.3 ns of the loop (trial-12). The fence keeps the
# trees together, east-aligned with the ACS fence and midway between that
# fence and the north edge of the core.
if {$::env(BBRX_COMBINER_PATTERNS) ne ""} {
  set combiner_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    foreach pattern $::env(BBRX_COMBINER_PATTERNS) {
      if {[string match $pattern [$inst getName]]} {
        lappend combiner_flops $inst
        break
      }
    }
  }
  if {[llength $combiner_flops] == 0} {
    utl::error FLW 908 "no flop matches $::env(BBRX_COMBINER_PATTERNS)"
  }
  set combiner_insts [concat $combiner_flops [bbrx_cone $combiner_flops]]
  set combiner_area  [bbrx_area $combiner_insts]

  set side  [expr {sqrt($combiner_area / $::env(BBRX_FENCE_UTIL))}]
  set cx1   $fence_x1
  set cx0   [expr {$cx1 - $side}]
  set cyc   [expr {($fence_y1 + $core_y1) / 2.0}]
  set cy0   [expr {$cyc - $side / 2.0}]
  set cy1   [expr {$cyc + $side / 2.0}]
  set cx0   [expr {$core_x0 + ceil(($cx0 - $core_x0) / 0.48) * 0.48}]
  set cy0   [expr {$core_y0 + round(($cy0 - $core_y0) / 3.78) * 3.78}]
  set cy1   [expr {$core_y0 + round(($cy1 - $core_y0) / 3.78) * 3.78}]

  set region [odb::dbRegion_create $block combiner_fence]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($cx0 * $dbu)}] [expr {round($cy0 * $dbu)}] \
    [expr {round($cx1 * $dbu)}] [expr {round($cy1 * $dbu)}]
  set group [odb::dbGroup_create $region combiner_group]
  foreach inst $combiner_insts {
    $group addInst $inst
  }
  utl::info FLW 909 [format "combiner fence: %d flops and %d other cells, %.0f um2, box (%.2f %.2f) to (%.2f %.2f)" \
    [llength $combiner_flops] [expr {[llength $combiner_insts] - [llength $combiner_flops]}] $combiner_area $cx0 $cy0 $cx1 $cy1]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east edges on Metal3, north and south on Metal2; each location is
# on the routing grid (0.48 um in x, 0.42 um in y).
proc bbrx_pin {name layer x y} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc bbrx_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Core clock and reset at the south-west corner
bbrx_pin clk_core   Metal2 [expr {$core_x0 + 20.0}] 0
bbrx_pin rst_core_n Metal2 [expr {$core_x0 + 30.0}] 0

# Sample bus up the west edge from its south end
set y [expr {$core_y0 + 5.0}]
foreach name [concat [bbrx_bus smp_data 96] smp_valid smp_cs] {
  bbrx_pin $name Metal3 0 $y
  set y [expr {$y + 3.36}]
}

# MAC side on the east edge, centred on band O
set east_pins [concat clk_mac rst_mac_n \
  [bbrx_bus dout_tdata 32] dout_tvalid dout_tready dout_tlast dout_tuser \
  [bbrx_bus cfg_tdata 32] cfg_tvalid cfg_tready cfg_tlast]
set pitch 2.52
set y [expr {$band_o_y0 + ($band_h - $pitch * ([llength $east_pins] - 1)) / 2.0}]
foreach name $east_pins {
  bbrx_pin $name Metal3 $die_x1 $y
  set y [expr {$y + $pitch}]
}

# Test pins on the north edge, west of the column: one scan pair a chain,
# spread across the logic, with the controls in the middle
set north_x0 [expr {$core_x0 + 40.0}]
set north_x1 [expr {$out_x - $halo - 40.0}]
set step     [expr {($north_x1 - $north_x0) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$north_x0 + ($chain + 0.5) * $step}]
  bbrx_pin "scan_in\[$chain\]"  Metal2 [expr {$x - 5.0}] $die_y1
  bbrx_pin "scan_out\[$chain\]" Metal2 [expr {$x + 5.0}] $die_y1
}
bbrx_pin scan_en   Metal2 [expr {$north_x0 + 4 * $step - 20.0}] $die_y1
bbrx_pin test_mode Metal2 [expr {$north_x0 + 4 * $step + 20.0}] $die_y1
