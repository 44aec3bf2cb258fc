include = "signoff/pitta_idd.limits.toml"
design = "designs/pitta_idd.json"
patience = 3

# the builds that a run judges, so that a trial build can be judged as well (-D top_build=...)
[vars]
top_build = "build/pitta_idd"
engine_build = "build/pitta_engine"

[[mode]]
name = "func"
sdc = ["constraints/pitta_idd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitta_idd/shift.sdc"]

# Scan ports in the functional mode, on the clock of their chain.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port while shifting.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The engines take rst_n as it comes and release it through their own reset
# synchronizers, which the engine's own run checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
modes = ["func"]
reason = "each engine releases rst_n through its own reset synchronizer, checked as a reset crossing by the engine's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through reset synchronizers; rst_n reaches the reg_clk side only through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins reach every flop directly; both are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_to_core", "u_reg_port.done", "u_core_reset_sync.u_stage2"]
reason = "register port handshake: the request into clk, the completion back into reg_clk, and the released core reset, which reg_clk sees only through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_addr", "u_reg_port.port_write", "u_reg_port.port_wdata", "u_reg_port.read_hold"]
reason = "address, write and write data are held from a reg_clk period before the request reaches clk; the read data is held from before the completion is raised"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "CONTROL bit 0 (CLEAR) is the only writable register bit, so the other write-data bits are ignored, as the register map specifies"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched by the flow; the RTL ties the top's own scan outputs low"

# The hardened engine, four copies.
[[macro]]
name = "pitta_engine"
lef = "$engine_build/abstract/pitta_engine.lef"
gds = "$engine_build/final.gds"
lib = { slow = "$engine_build/abstract/pitta_engine_slow.lib", typical = "$engine_build/abstract/pitta_engine_typ.lib", fast = "$engine_build/abstract/pitta_engine_fast.lib" }

# Memories inside the engine.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Interface rules: counts at the symbol transfer, STATUS bit 8, reads across rst_n, accesses cut by reg_rst_n.
[[extra_bench]]
top = "pitta_idd_rules_tb"
files = ["tb/pitta_idd_rules_tb.sv"]
plusargs = ["+test=count_at_transfer +seed=1", "+test=count_at_transfer +seed=2", "+test=status_in_frame +seed=3",
            "+test=read_over_reset +seed=4", "+test=read_over_reset +seed=5", "+test=port_reset_tear +seed=6",
            "+test=port_reset_tear +seed=7"]

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"
