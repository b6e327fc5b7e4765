source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

# The routed wires, extracted in a session of their own: extraction drops the router's patches from
# the database that it reads, and detailed routing then stops on the shortened wires (DRT-1010).
read_db build/flow/rake_top/5_3_antennas.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Sign-off times the slow corner with about 12% more capacitance than this extraction gives
# (runs/012: 224.5 fF against 200 fF on the same SPEF), so the patch repairs against that.
adjust_rc -cc_factor $patch_late_capacitance -gndc_factor $patch_late_capacitance
write_spef build/flow/rake_top/5_4_patch.spef
