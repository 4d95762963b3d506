# ============================================================================
# save_image.tcl : picture of a database, run headless
# ============================================================================

# openroad -no_splash save_image.tcl, with BBRX_ODB, BBRX_IMAGE and
# optionally BBRX_VIEW (placement, density or grid) in the environment.
# The picture is taken inside gui::show: save_image fails in a plain -gui
# session without a display.

read_db $::env(BBRX_ODB)

proc bbrx_image {view file} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false

  switch -- $view {
    grid {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Nets/Power" visible true
      gui::set_display_controls "Nets/Ground" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    density {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    default {
      gui::set_display_controls "Nets/*" visible false
    }
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1400.0}] $file
}

set view [expr {[info exists ::env(BBRX_VIEW)] ? $::env(BBRX_VIEW) : "placement"}]
gui::show "bbrx_image $view [file normalize $::env(BBRX_IMAGE)]; exit" false
