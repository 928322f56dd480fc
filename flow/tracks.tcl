# The kit's own track pitches miss the cells' pin grid: Metal1 to Metal5 run at the site width in x and
# at a ninth of the row height in y, which cuts routing time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(SITE_WIDTH) -y_offset 0 -y_pitch [expr {$::env(ROW_HEIGHT) / 9}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
