# ============================================================================
# report_trunk.tcl : non-default rules on the nets of a routed database
# ============================================================================

# Reads a database (BBRX_ODB) and prints, for each net under a non-default
# rule, the rule, its width on each layer, and the drawn length of the
# net's wire on each layer. Exits with an error when no net has a rule.

read_db $::env(BBRX_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  incr count
  set widths {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] ne "NULL"} {
      lappend widths "[$layer getName] [expr {[[$rule getLayerRule $layer] getWidth] / double($units)}]"
    }
  }
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr  [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          set long [expr {max([$shape getDX], [$shape getDY]) / double($units)}]
          set name [[$shape getTechLayer] getName]
          if {![dict exists $lengths $name]} {
            dict set lengths $name 0.0
          }
          dict set lengths $name [expr {[dict get $lengths $name] + $long}]
        }
      }
    }
  }
  set drawn [join [lmap {layer long} $lengths {format "%s %.1f um" $layer $long}] ", "]
  puts "TRUNK [$net getName] rule [$rule getName] ([join $widths ", "] um wide), wire: [expr {$drawn eq "" ? "none" : $drawn}]"
}
if {$count == 0} {
  puts "TRUNK: no net has a non-default rule"
  exit 1
}
