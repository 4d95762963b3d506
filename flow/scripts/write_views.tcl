# ============================================================================
# write_views.tcl : one hand-off view in a session of its own
# ============================================================================

set results $::env(BBRX_RESULTS)
set views   $::env(BBRX_VIEWS)
set view    $::env(BBRX_VIEW)
set kit     $::env(PDK_ROOT)/ihp-sg13g2

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/bbrx.lef

  # Fill and spacer cells have no logic and stay out of both netlists
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/bbrx.v
  write_verilog -remove_cells $physical -include_pwr_gnd $views/bbrx_pg.v
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The database carries the flow's via resistances, a tenth of the kit's.
# Extraction takes the kit's values per cut from its technology LEF, as
# sign-off does. The database is never written back from this session,
# because extraction drops the router's minimum-area patches from the wires.
if {$view eq "extract"} {
  read_db $results/6_final.odb

  set tech  [ord::get_db_tech]
  set layer ""
  set lef   [open $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END } $line]} {
      set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      $layer setResistance $ohms
      puts "cut [$layer getName] $ohms ohm"
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $views/bbrx_extracted.spef
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $kit/libs.ref/sg13g2_sram/lib
set macros   {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

switch -- $view {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
  default         { error "write_views: unknown view $view" }
}

read_liberty $platform/lib/sg13g2_stdcell_$view.lib
foreach macro $macros {
  read_liberty $srams/${macro}_$sram_corner.lib
}
read_db $results/6_final.odb
read_spef $views/bbrx_$view.spef

set ::clock_tree_built 1
read_sdc $::env(BBRX_MODEL_SDC)
set_propagated_clock [all_clocks]

# The chip adds its own source latency
set_clock_latency -source 0 [all_clocks]

# Reference registers of the port budgets, picked in a session of their own:
# a model written after the picking gets clock-to-output 0.09 ns too late.
if {[info exists ::env(BBRX_PINS)]} {
  set chosen [open $::env(BBRX_PINS) w]
  foreach key [array names ::clock_arrival::chosen] {
    puts $chosen [join [split $key ,] " "]
  }
  close $chosen
  exit
}

write_timing_model -library_name bbrx_$view $views/bbrx_$view.lib

report_clock_latency -clock [all_clocks]
report_checks -path_delay max -format end
report_checks -path_delay min -format end
