source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
gui::show "source $::env(TOP_FLOW)/placement_image.tcl" false
