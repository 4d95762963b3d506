# ============================================================================
# pdn.tcl : BBRX power grid, TopMetal1 and below
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block's supply pins are its TopMetal1 straps. TopMetal2 is left to
# the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 \
  -core_offsets 3.0

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

# Metal5 straps run midway between two rails, clear of the rails' via
# stacks up to TopMetal1.
add_pdn_stripe -grid core_grid -layer Metal5    -width 2.0  -pitch 75.6 -offset 20.79 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The stock grid does not reach the SRAMs: their VDD!, VDDARRAY! and VSS!
# pins run upright on Metal4, so Metal5 stripes cross them, close enough to
# meet both the VDD! and the VDDARRAY! part of each column.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells [list $::env(BBRX_SURV_RAM) $::env(BBRX_OUT_RAM)] \
  -halo [list $::env(BBRX_MACRO_HALO) $::env(BBRX_MACRO_HALO) $::env(BBRX_MACRO_HALO) $::env(BBRX_MACRO_HALO)]

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
