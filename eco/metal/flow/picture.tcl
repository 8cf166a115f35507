set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach block $blocks { read_lef $block_view_dir/$block.lef }
read_def $::env(PICTURE_DEF)

# only the rerouted nets drawn, around the bit's tie pair, in um
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false}
  -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false}}
foreach name $::env(PICTURE_NETS) {
  select -type Net -name $name -highlight 0
}
save_image -area $::env(PICTURE_AREA) -resolution 0.02 {*}$hidden $::env(PICTURE)
exit
