source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_part/settings.tcl

# The ECO's routed wires at sign-off's corners, in a session of their own: extraction drops the
# router's patches from the database that it reads, and detailed routing then stops on the
# shortened wires (DRT-1010), so the patch stage takes only these SPEFs.
read_db build/flow/rake_part/5_4_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spefs build/flow/rake_part/5_5_patch
