include = "signoff/carrier_recovery.limits.toml"
name = "carrier_recovery-eco"
design = "build/eco/design/design.json"

# Release 1.1: the acquisition change as an ECO on release 1.0's routed
# database. The synthesized netlist is that of the patched RTL.
[files]
synth = "build/eco/synth/carrier_recovery.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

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

# Release 1.0's routed database is the start. Only the fan-in cones of the
# changed registers were replaced, and repair resized or added cells around
# them, each listed below.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """release 1.0's routed database, changed only in the fan-in cones of the \
changed registers. The netlist stage sweeps the old cones (its report lists \
each cell), repair resized and moved one buffer, and the 40 new flops join \
existing leaves of the clock tree."""
except = [
  # repair buffers: 16 swept
  "rebuffer2679", "rebuffer2778", "rebuffer2779", "rebuffer2780", "rebuffer2781",
  "rebuffer2782", "rebuffer2883", "rebuffer2884", "rebuffer2915", "rebuffer4685",
  "rebuffer4818", "rebuffer4824", "rebuffer4825", "rebuffer4829", "rebuffer4830",
  "rebuffer4831",
  # u_frame_timing: 163 swept
  "u_frame_timing._0764_", "u_frame_timing._0765_", "u_frame_timing._0767_",
  "u_frame_timing._0768_", "u_frame_timing._0769_", "u_frame_timing._0771_",
  "u_frame_timing._0772_", "u_frame_timing._0774_", "u_frame_timing._0775_",
  "u_frame_timing._0776_", "u_frame_timing._0790_", "u_frame_timing._0804_",
  "u_frame_timing._0816_", "u_frame_timing._0817_", "u_frame_timing._0818_",
  "u_frame_timing._0821_", "u_frame_timing._0826_", "u_frame_timing._0841_",
  "u_frame_timing._0846_", "u_frame_timing._0847_", "u_frame_timing._0848_",
  "u_frame_timing._0850_", "u_frame_timing._0852_", "u_frame_timing._0855_",
  "u_frame_timing._0857_", "u_frame_timing._0860_", "u_frame_timing._0862_",
  "u_frame_timing._0865_", "u_frame_timing._0867_", "u_frame_timing._0870_",
  "u_frame_timing._0872_", "u_frame_timing._0875_", "u_frame_timing._0877_",
  "u_frame_timing._0883_", "u_frame_timing._0885_", "u_frame_timing._0886_",
  "u_frame_timing._0887_", "u_frame_timing._0888_", "u_frame_timing._0889_",
  "u_frame_timing._0890_", "u_frame_timing._0892_", "u_frame_timing._0893_",
  "u_frame_timing._0894_", "u_frame_timing._0895_", "u_frame_timing._0896_",
  "u_frame_timing._0897_", "u_frame_timing._0898_", "u_frame_timing._0899_",
  "u_frame_timing._0911_", "u_frame_timing._0912_", "u_frame_timing._0914_",
  "u_frame_timing._0915_", "u_frame_timing._0916_", "u_frame_timing._0917_",
  "u_frame_timing._0928_", "u_frame_timing._0929_", "u_frame_timing._0958_",
  "u_frame_timing._0960_", "u_frame_timing._0965_", "u_frame_timing._0966_",
  "u_frame_timing._0967_", "u_frame_timing._0968_", "u_frame_timing._0969_",
  "u_frame_timing._0970_", "u_frame_timing._0971_", "u_frame_timing._0973_",
  "u_frame_timing._0974_", "u_frame_timing._0975_", "u_frame_timing._0976_",
  "u_frame_timing._0977_", "u_frame_timing._0978_", "u_frame_timing._0990_",
  "u_frame_timing._1002_", "u_frame_timing._1003_", "u_frame_timing._1013_",
  "u_frame_timing._1014_", "u_frame_timing._1017_", "u_frame_timing._1018_",
  "u_frame_timing._1019_", "u_frame_timing._1021_", "u_frame_timing._1022_",
  "u_frame_timing._1023_", "u_frame_timing._1027_", "u_frame_timing._1042_",
  "u_frame_timing._1043_", "u_frame_timing._1044_", "u_frame_timing._1045_",
  "u_frame_timing._1046_", "u_frame_timing._1047_", "u_frame_timing._1068_",
  "u_frame_timing._1069_", "u_frame_timing._1070_", "u_frame_timing._1071_",
  "u_frame_timing._1108_", "u_frame_timing._1117_", "u_frame_timing._1118_",
  "u_frame_timing._1241_", "u_frame_timing._1242_", "u_frame_timing._1251_",
  "u_frame_timing._1252_", "u_frame_timing._1253_", "u_frame_timing._1254_",
  "u_frame_timing._1270_", "u_frame_timing._1273_", "u_frame_timing._1274_",
  "u_frame_timing._1275_", "u_frame_timing._1276_", "u_frame_timing._1277_",
  "u_frame_timing._1279_", "u_frame_timing._1280_", "u_frame_timing._1281_",
  "u_frame_timing._1282_", "u_frame_timing._1285_", "u_frame_timing._1286_",
  "u_frame_timing._1287_", "u_frame_timing._1288_", "u_frame_timing._1289_",
  "u_frame_timing._1292_", "u_frame_timing._1293_", "u_frame_timing._1296_",
  "u_frame_timing._1304_", "u_frame_timing._1305_", "u_frame_timing._1307_",
  "u_frame_timing._1308_", "u_frame_timing._1309_", "u_frame_timing._1310_",
  "u_frame_timing._1311_", "u_frame_timing._1313_", "u_frame_timing._1314_",
  "u_frame_timing._1315_", "u_frame_timing._1316_", "u_frame_timing._1317_",
  "u_frame_timing._1318_", "u_frame_timing._1319_", "u_frame_timing._1320_",
  "u_frame_timing._1321_", "u_frame_timing._1322_", "u_frame_timing._1323_",
  "u_frame_timing._1324_", "u_frame_timing._1330_", "u_frame_timing._1331_",
  "u_frame_timing._1332_", "u_frame_timing._1333_", "u_frame_timing._1334_",
  "u_frame_timing._1335_", "u_frame_timing._1336_", "u_frame_timing._1337_",
  "u_frame_timing._1339_", "u_frame_timing._1343_", "u_frame_timing._1346_",
  "u_frame_timing._1347_", "u_frame_timing._1348_", "u_frame_timing._1349_",
  "u_frame_timing._1350_", "u_frame_timing._1351_", "u_frame_timing._1352_",
  "u_frame_timing._1353_", "u_frame_timing._1354_", "u_frame_timing._1362_",
  "u_frame_timing._1363_", "u_frame_timing._1364_", "u_frame_timing._1366_",
  "u_frame_timing._1372_",
  # u_register_port: 11 swept
  "u_register_port._0814_", "u_register_port._0817_", "u_register_port._0818_",
  "u_register_port._0819_", "u_register_port._0820_", "u_register_port._0821_",
  "u_register_port._0824_", "u_register_port._0826_", "u_register_port._0827_",
  "u_register_port._0829_", "u_register_port._0841_",
  # resized and moved by repair
  "rebuffer3802",
  # new flops on existing clock leaves
  "u_frame_timing.searching*", "u_frame_timing.confirming*", "u_frame_timing.search_count*",
  "u_frame_timing.best_magnitude*", "u_header_correlator.peak_magnitude*",
]

# Cells added: the changed cones as synthesized are 388 cells (40 flops), and
# repair on the routes added a fifth as much in release 1.0's own ECO stage.
# One percent of release 1.0's 48,282 cells covers both. No release cell moves
# but the one buffer that repair resized.
[[goal]]
figure = "cells_added"
max = 482

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# release 1.1's hand-off views, committed beside the ones make eco-views builds
[[rebuilt]]
committed = "eco/views/carrier_recovery.lef"
built = "build/eco/root/build/views/carrier_recovery.lef"

[[rebuilt]]
committed = "eco/views/carrier_recovery_func_slow_1p08V_125C.lib"
built = "build/eco/root/build/views/carrier_recovery_func_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "eco/views/carrier_recovery_func_typ_1p20V_25C.lib"
built = "build/eco/root/build/views/carrier_recovery_func_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "eco/views/carrier_recovery_func_fast_1p32V_m40C.lib"
built = "build/eco/root/build/views/carrier_recovery_func_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "eco/views/carrier_recovery_shift_slow_1p08V_125C.lib"
built = "build/eco/root/build/views/carrier_recovery_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "eco/views/carrier_recovery_shift_typ_1p20V_25C.lib"
built = "build/eco/root/build/views/carrier_recovery_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "eco/views/carrier_recovery_shift_fast_1p32V_m40C.lib"
built = "build/eco/root/build/views/carrier_recovery_shift_fast_1p32V_m40C.lib"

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

# clock-domain crossings, all inside the register port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously and released through the two-stage reset synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_register_port.core_active"]
reason = "core-in-reset level into the front end; its synchronizer clears the acknowledge synchronizer and holds reg_ack low while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "request level from the front end into the core, a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge"]
gated_by = ["u_register_port.u_core_running_sync.second_stage"]
reason = "acknowledge level from the core into the front end, cleared while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.capture_write", "u_register_port.capture_address", "u_register_port.capture_data"]
to = ["u_register_port.core_write", "u_register_port.core_address", "u_register_port.core_data"]
reason = "held by the handshake from the request until the acknowledge is seen low, taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held by the core while its acknowledge is high, taken when the synchronized acknowledge completes the access"

# bench checks of the second review of the plan, on the patched design
[[fault]]
patch = "eco/faults/false_peak_retimes.patch"
fails = "bench:run/test=false_peaks"

[[fault]]
patch = "eco/faults/estimator_sums_gated.patch"
fails = "bench:run/test=idle_strobes"

[[fault]]
patch = "eco/faults/phase_event_gate.patch"
fails = "bench:run/test=idle_strobes"

[[fault]]
patch = "eco/faults/frame_event_gate.patch"
fails = "bench:run/test=idle_strobes"

[[fault]]
patch = "eco/faults/ack_async_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "eco/faults/request_served_again.patch"
fails = "bench:run/test=ack_reset"

[[fault]]
patch = "eco/faults/smoothing_residual.patch"
fails = "bench:run/test=loop"

[[fault]]
patch = "eco/faults/lag_sums_kept.patch"
fails = "bench:run/test=loop"

# bench checks of the acquisition change
[[fault]]
patch = "eco/faults/search_keeps_first_peak.patch"
fails = "bench:run/test=acquisition"

[[fault]]
patch = "eco/faults/unconfirmed_lock.patch"
fails = "bench:run/test=acquisition"
