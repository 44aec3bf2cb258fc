include = "signoff/pitta_engine.limits.toml"
design = "$eco_build/design.json"

# The trial ECO on the spares of a routed base (make eco-trial-engine): its own build, the patched RTL and
# its netlist, and the base's final database as the start of [frozen].
[vars]
eco_build = "build/eco_trial/pitta_engine"

[[mode]]
name = "func"
sdc = ["constraints/pitta_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitta_engine/shift.sdc"]

# Drive and load at the partition's edge, as at the top.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Loader, decisions and status: half the period each way, the other half is the top's.
[[timing.port]]
name = ["ld_*", "dec_*", "st_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports in the functional mode.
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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the engine's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so rst_n reaches every flop directly; it is held inactive while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

[files]
synth = "$eco_build/synth/1_synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

# Spares change only their connections. The changed nets are routed again on Metal2 to Metal4 and lose
# their old wires on every layer, Metal5 included, so the layers held whole are those above.
[frozen]
start = "$eco_build/base/final.odb"
keep = ["base_layers", "placement", "pins", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The release's [[allow]] of ld_last as an unread input is left out: the trial's frame-mark error reads it.
