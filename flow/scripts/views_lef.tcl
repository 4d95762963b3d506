# ============================================================================
# views_lef.tcl : abstract read back into a fresh session
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(BBRX_VIEWS)/bbrx.lef

set master [[ord::get_db] findMaster bbrx]
if {$master eq "NULL"} {
  puts "views_lef: no macro bbrx in the abstract"
  exit 1
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out    [open $::env(BBRX_CHECK)/lef.txt w]

puts $out "size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]"
foreach term [$master getMTerms] {
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getSigType] \
        [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [format "obs %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $out
