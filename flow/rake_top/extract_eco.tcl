source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

# The patched wires, extracted in a session of their own for the ECO stage, as extract.tcl does for
# the patch (extraction drops the router's patches from the database that it reads).
read_db build/flow/rake_top/5_4_patch.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spefs build/flow/rake_top/5_5_eco
