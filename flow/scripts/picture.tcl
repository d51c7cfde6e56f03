# ==============================================================================
# picture.tcl             Layout picture of the final database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $level_dir/6_final.odb

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set supply_hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -area $area -width 800 {*}$supply_hidden $level_dir/6_final.png
