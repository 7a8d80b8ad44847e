include = "signoff/carrier_recovery.limits.toml"
design = "design.json"

[files]
synth = "build/synth/carrier_recovery.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan inputs carry nothing in the functional mode, and the constraints give
# them the budgets of the functional inputs on their chain's clock.
[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan chains and their ports are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan and the first global placement"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
