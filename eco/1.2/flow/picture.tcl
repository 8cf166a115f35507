set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach block $blocks { read_lef $block_view_dir/$block.lef }
read_def $::env(PICTURE_DEF)

# the changed nets and the spare cells, and no other wire, in um
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false}
  -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false}}
set block [ord::get_db_block]
foreach pattern $::env(PICTURE_NETS) {
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} { select -type Net -name [$net getName] -highlight 0 }
  }
}
foreach name $::env(PICTURE_CELLS) {
  select -type Inst -name $name -highlight 1
}
save_image -area $::env(PICTURE_AREA) -resolution 0.02 {*}$hidden $::env(PICTURE)
exit
