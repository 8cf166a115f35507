set root $::env(PROJECT_ROOT)
set build $::env(BUILD_DIR)
source $root/flow/common/platform.tcl
source $root/flow/$::env(DESIGN)/config.tcl
source $root/flow/common/liberty.tcl
