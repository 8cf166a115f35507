define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach macro $macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner($corner).lib
  }
}
