source $::env(PROJECT_ROOT)/flow/common/open.tcl
foreach corner $corners {
  foreach block $blocks { read_liberty -corner $corner $block_view_dir/${block}_$corner.lib }
}
