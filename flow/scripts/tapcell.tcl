# ============================================================================
# tapcell.tcl : rows cut around the SRAMs and their halos
# ============================================================================

# The kit needs no tap cells. Rows are removed under each SRAM and its halo,
# so the backs of neighbouring pairs keep the one halo between them free.
cut_rows -halo_width_x $::env(BBRX_MACRO_HALO) -halo_width_y $::env(BBRX_MACRO_HALO)
