# ============================================================================
# make_tracks.tcl : routing tracks on the cell grid
# ============================================================================

# The platform's own tracks miss the cells' grid. Metal1 to Metal5 use the
# site width (0.48 um) in x and a ninth of the row (0.42 um) in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 carries only the supply straps
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
