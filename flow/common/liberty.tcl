define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach macro $macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner($corner).lib
  }
}

# hardened blocks by their own timing views
if {[info exists blocks]} {
  foreach corner $corners {
    foreach block $blocks { read_liberty -corner $corner $block_view_dir/${block}_$corner.lib }
  }
}
