include = "signoff/rake_part.limits.toml"
design = "designs/rake_part.json"

[files]
synth = "build/flow/rake_part/1_synth.v"
odb = "build/flow/rake_part/6_final.odb"
gds = "build/flow/rake_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rake_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rake_part.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance a thousand times too
# small, so the kit's own views are named.
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# PORT BUDGETS
# Each west-edge port has a transport register in the top's band at its other end, which
# takes 40% of the period (derived in doc/floorplan.rst), so the partition keeps 6.0 ns.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# REGROUPED REGISTERS
# The channel estimator, the despreader and the SIR estimator each keep their fingers' state in a
# ring of eight entries, read only at fixed entries. Yosys infers each ring as a memory, and
# opt_mem_widen folds it into two words of four entries each (Yosys 0.69 on each module alone,
# synth -run coarse: "Widening base width of memory ring in module rake_chest by factor 4", and
# the same for rake_despreader and rake_sir; the flow's 1_synth.v names the two words ring[0] and
# ring[1]). No name then pairs with the RTL's entries, and the rtl check found the rings' registers
# unmatched or different (runs/017, runs/019). The rings' contents, and the registers that they
# feed, rest on the random runs; equiv proves the final netlist against the synthesised one
# register by register.
[[retimed]]
registers = ["u_dsp.u_chest.ring", "u_dsp.u_despreader.ring", "u_dsp.u_sir.ring"]
reason = "synthesis folds each ring of eight entries into two memory words of four entries each"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's reset, resynchronised in the partition"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset synchroniser out, so the port drives the resets directly while shifting"
