# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# This runs right after the floorplan, ahead of the power grid: on this kit
# scan_replace stops once the grid is built. The chains are stitched after
# global placement (scan_stitch.tcl).

set block [ord::get_db_block]

proc bbrx_count_flops {block} {
  set plain 0
  set scan  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan
    } elseif {[$master findMTerm RESET_B] ne "NULL" && [$master findMTerm CLK] ne "NULL"
              && [$master findMTerm GATE] eq "NULL"} {
      incr plain
    }
  }
  return [list $plain $scan]
}

lassign [bbrx_count_flops $block] plain_before scan_before
scan_replace
lassign [bbrx_count_flops $block] plain_after scan_after

utl::info FLW 910 "scan replacement: $plain_before plain flops before, $plain_after after; $scan_after scan flops"
if {$plain_after != 0} {
  utl::error FLW 911 "$plain_after flops have no scan twin"
}

report_design_area
