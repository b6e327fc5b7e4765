source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

# The routed wires, extracted in a session of their own: extraction drops the router's patches from
# the database that it reads, and detailed routing then stops on the shortened wires (DRT-1010).
read_db build/flow/rake_top/5_3_antennas.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spefs build/flow/rake_top/5_4_patch
