include = "signoff/carrier_recovery_lp.limits.toml"
name = "carrier_recovery_lp"
design = "build/low_power/design/design.json"

# Release 1.4: the 115 MHz product at lower power, with release 1.3's frame
# rule. Its sources are release 1.3's with the release's own patch, in
# build/low_power/design, and it is built in the root build/low_power/root.
[files]
synth = "build/low_power/root/build/synth/carrier_recovery.v"
def = "build/low_power/root/build/layout/final.def"
gds = "build/low_power/root/build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/low_power/design/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/low_power/design/constraints/shift.sdc"]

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

# The chip takes release 1.4 in place of release 1.1 without a floorplan
# change, so the ports, their pin shapes and order and the outline are those
# of release 1.1's routed database. Everything inside is laid out anew.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 keeps release 1.1's outline and pins, so that the chip takes it without a floorplan change"

# release 1.4's hand-off views, committed beside the ones make low-power-views builds
[[rebuilt]]
committed = "low_power/views/carrier_recovery.lef"
built = "build/low_power/root/build/views/carrier_recovery.lef"

[[rebuilt]]
committed = "low_power/views/carrier_recovery_func_slow_1p08V_125C.lib"
built = "build/low_power/root/build/views/carrier_recovery_func_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "low_power/views/carrier_recovery_func_typ_1p20V_25C.lib"
built = "build/low_power/root/build/views/carrier_recovery_func_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "low_power/views/carrier_recovery_func_fast_1p32V_m40C.lib"
built = "build/low_power/root/build/views/carrier_recovery_func_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "low_power/views/carrier_recovery_shift_slow_1p08V_125C.lib"
built = "build/low_power/root/build/views/carrier_recovery_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "low_power/views/carrier_recovery_shift_typ_1p20V_25C.lib"
built = "build/low_power/root/build/views/carrier_recovery_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "low_power/views/carrier_recovery_shift_fast_1p32V_m40C.lib"
built = "build/low_power/root/build/views/carrier_recovery_shift_fast_1p32V_m40C.lib"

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
from = ["u_core_reset_sync.second_stage"]
to = ["u_register_port.u_core_ready_sync.first_stage", "u_register_port.u_core_ready_sync.second_stage"]
modes = ["func"]
reason = "core reset into the front end, asserted at once and released through the two-stage reset synchronizer on reg_clk. Its assertion comes between reg_clk edges, a reset-domain crossing read by the reg_ack register and, as a clear, by the acknowledge synchronizer: from the first edge after the assertion until the second after the core's release reg_ack does not rise and no acknowledge is seen, and the request stays raised for the core to perform after the reset. Either value that a register settles to on the edge the assertion meets is safe"

[[crossing]]
scheme = "reset"
from = ["u_register_port.core_active"]
reason = "core-in-reset level into the front end. Its synchronizer lowers reg_ack on the third reg_clk edge after the core reset's assertion and clears the acknowledge synchronizer from then until the core has left reset. Before that edge, the core reset's own synchronizer on reg_clk keeps reg_ack from rising"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "request level from the front end into the core, a four-phase handshake. It falls one reg_clk edge after reg_ack rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.reg_ack"]
reason = "reg_ack into the core, where it ends the request. It reconverges with the request's synchronizer: the request rises only while reg_ack is low, at least two reg_clk edges after it falls, and the core takes an access only on a rising request with reg_ack low, so the two levels falling together start nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge"]
gated_by = ["u_register_port.u_core_running_sync.second_stage", "u_register_port.u_core_ready_sync.second_stage"]
reason = "acknowledge level from the core into the front end, cleared from the third reg_clk edge after the core reset's assertion until the core has left reset. An acknowledge seen before that completes no access, since the core reset's own synchronizer on reg_clk blocks reg_ack at once"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.capture_write", "u_register_port.capture_address", "u_register_port.capture_data"]
to = ["u_register_port.core_write", "u_register_port.core_address", "u_register_port.core_data"]
reason = "held by the handshake from the request until the acknowledge is seen low, taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held by the core from the access until its acknowledge falls, and taken only while the synchronized acknowledge is high, which the core reset clears on the first reg_clk edge after its assertion, so that a load on that edge takes the core's value from before the reset. With a clk period above about 4.2 ns, six clk cycles outlast a reg_clk period, so no load meets the core rewriting it after a short core reset"

# bench checks of the second review of the plan, on release 1.4's design
[[fault]]
patch = "low_power/faults/false_peak_retimes.patch"
fails = "bench:run/test=false_peaks"

[[fault]]
patch = "low_power/faults/estimator_sums_gated.patch"
fails = "bench:run/test=idle_strobes"

[[fault]]
patch = "low_power/faults/phase_event_gate.patch"
fails = "bench:run/test=idle_strobes"

[[fault]]
patch = "low_power/faults/frame_event_gate.patch"
fails = "bench:run/test=idle_strobes"

[[fault]]
patch = "low_power/faults/ack_async_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "low_power/faults/request_served_again.patch"
fails = "bench:run/test=ack_reset"

[[fault]]
patch = "low_power/faults/smoothing_residual.patch"
fails = "bench:run/test=loop"

[[fault]]
patch = "low_power/faults/lag_sums_kept.patch"
fails = "bench:run/test=loop"

# bench checks of release 1.1's acquisition change, on release 1.4's design
[[fault]]
patch = "low_power/faults/search_keeps_first_peak.patch"
fails = "bench:run/test=acquisition"

[[fault]]
patch = "low_power/faults/unconfirmed_lock.patch"
fails = "bench:run/test=acquisition"

# bench checks of release 1.3's window rule, on release 1.4's design
[[fault]]
patch = "low_power/faults/window_keeps_first_peak.patch"
fails = "bench:run/test=largest_peak"

[[fault]]
patch = "low_power/faults/seed_after_close.patch"
fails = "bench:run/test=false_peaks"

# a leaf clock gate that closes one cycle early, in each gated unit
[[fault]]
patch = "low_power/faults/slot_buffer_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "low_power/faults/input_derotator_gate_early.patch"
fails = "bench:run/test=loop"

[[fault]]
patch = "low_power/faults/pilot_estimator_gate_early.patch"
fails = "bench:run/test=loop"

[[fault]]
patch = "low_power/faults/register_port_gate_early.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "low_power/faults/output_derotator_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "low_power/faults/frame_timing_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "low_power/faults/header_correlator_gate_early.patch"
fails = "bench:run/test=workload"
