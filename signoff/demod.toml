include = "signoff/demod.limits.toml"
design = "design.json"
# The assembled block is about 90,000 cells flat, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/demod/synth.v"
odb = "build/demod/final.odb"
gds = "build/demod/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's own views: the flow platform's copy of this Liberty gives A_DOUT a capacitance limit that no driver meets
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "hyp_engine"
lef = "build/engine/views/hyp_engine.lef"
gds = "build/engine/final.gds"
report = "build/signoff/engine/report.json"
lib = { slow = "build/engine/views/hyp_engine_slow.lib", typical = "build/engine/views/hyp_engine_typ.lib", fast = "build/engine/views/hyp_engine_fast.lib" }

# Ports that the locked budgets leave out: reg_phase, the resets' timed side and the scan ports, in both modes
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Lockup latches where a chain crosses into another branch of the tree and before each engine's chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock-tree branches and before each engine's chain, inserted by the stitching stage"

# AXI4-Lite ports that the interface fixes: the registers ignore the write strobes, and every response is OKAY
# or SLVERR, whose low bit is 0 (interface, Registers)
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb*"]
reason = "the register interface ignores wstrb: every write is a full 32-bit word"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]"]
reason = "write responses are OKAY (00) or SLVERR (10) only, so the low bit of bresp is always 0"

# Resets
# In shift mode test_mode takes both reset ports straight to the flops, and scan holds them inactive.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, where the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "each reset port drives only the data input of its two-flop synchronizer on clk, which passes both edges"

# Stitching feeds each engine's scan_in from the top's chain, where the RTL ties it low. The top's scan_en drives the
# engines' scan_en, so in the compared functional mode the engines ignore scan_in; it is held at 0 on both sides.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_engine*.u_engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the stitching drives the engines' scan_in pins, which scan_en = 0 leaves unread"
