# Abstract and parasitics of a level's final database
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set name $::env(DESIGN_NAME)
set dir $::env(VIEW_DIR)

# parasitics
# The kit's extraction rules hold a single corner, so each corner's file is
# this one extraction under the corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(VIEW_CORNERS) {
  write_spef $dir/${name}_$corner.spef
}

# abstract
# It is written under a temporary name, so that a session that fails leaves
# no abstract for make to take as built.
write_abstract_lef -bloat_occupied_layers $dir/$name.lef.part
if {[info exists ::env(KEEP_OUT_SIZE)]} {
  source $::env(PROJECT_DIR)/flow/views/keep_out.tcl
}
file rename -force $dir/$name.lef.part $dir/$name.lef
