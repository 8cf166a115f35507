set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/isabela_dsr/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
foreach block $blocks { read_lef $block_view_dir/$block.lef }
read_def $::env(PICTURE_DEF)

# the supply grid would hide the cells
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 2.0 {*}$hidden -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} $::env(PICTURE)

# the spine around the west fifo stack and the channel mouth
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set spine_area [list 600 [expr {$middle - 250}] 1900 [expr {$middle + 250}]]
save_image -area $spine_area -resolution 0.5 {*}$hidden [file rootname $::env(PICTURE)]_spine.png
