include = "signoff/rake_top.limits.toml"
design = "designs/rake_top.json"
patience = 4

# The die is over 10,000 cells: drc runs the kit's main rules, as a release run does. The extra
# rules ran to the end on run 012's top (6,939 s); on run 018's top their latch-up deck LU.d1
# (flat, one thread) had not ended after four hours. The partition's runs keep them.
[decks]
extra_rules = false

[files]
synth = "build/flow/rake_top/1_synth.v"
odb = "build/flow/rake_top/6_final.odb"
gds = "build/flow/rake_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rake_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rake_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance a thousand times too
# small, so the kit's own views are named.
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "rake_part"
lef = "build/flow/rake_part/views/rake_part.lef"
gds = "build/flow/rake_part/6_final.gds"
lib = { slow = "build/flow/rake_part/views/rake_part_slow.lib", typical = "build/flow/rake_part/views/rake_part_typ.lib", fast = "build/flow/rake_part/views/rake_part_fast.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["sym_tdata[30]", "sym_tdata[31]"]
reason = "a beat carries five 6-bit soft values in bits 29 to 0, and bits 31 and 30 are driven low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset in the address is not decoded"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave starts a transfer from psel in the setup phase and holds pready low until the core answers, so the access phase needs no penable"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the chains in the flow after synthesis"

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.link_ack", "u_apb_slave.link_req", "u_apb_core.link_up", "u_apb_slave.link_idle"]
reason = "the request, its acknowledge and the two flags of the handshake's reset each pass two flip-flops on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.link_addr", "u_apb_slave.link_write", "u_apb_slave.link_wdata"]
reason = "held from the request until the acknowledge, and taken by the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.link_rdata", "u_apb_core.link_err"]
reason = "loaded before the acknowledge rises and held until the request falls, and taken by the APB side only after the synchronised acknowledge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously only into its own domain and into synchronisers, and released through them; presetn reaches the core side of the handshake through u_apb_core_sync and u_link_sync as a synchronous clear at clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronisers out, so the ports drive the resets directly while shifting"
