include = ["signoff/leshan_eq.limits.toml", "signoff/leshan_eq.bumps.toml"]
design = "designs/leshan_eq.json"
patience = 3


# The locked limits give cells at twice the specification's planned size; a ratio of 0.75 puts the bar at
# 1.5 times the planned size, as the size check intends.
[limits]
size_ratio = 0.75

[vars]
engine = "build/handoff/eq_engine"
top = "build/leshan_eq/results/asap7/leshan_eq/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leshan_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leshan_eq.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/leshan_eq.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The engine's delivered views are an early and a late view a corner, and a macro takes one
# file a corner: the late view at slow and typical, where setup binds, and the early view at
# fast, where hold binds. scripts/check_pair.tcl (make checks) times the top with both views
# at SS and FF in every mode.
[[macro]]
name = "eq_engine"
lef = "$engine/eq_engine.lef"
gds = "$engine/eq_engine.gds"
lib = { slow = "$engine/eq_engine_slow_max.lib", typical = "$engine/eq_engine_typ_max.lib", fast = "$engine/eq_engine_fast_min.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the top's chains 32 to 36 stitched after global placement; their scan_out bits are tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously at the pins and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request", "u_rst_sync.ring_rst", "u_ring_bridge.acknowledge", "u_ring_bridge.core_hold"]
reason = "four-phase bridge: the request and the ring reset level into the core, the acknowledge and the core reset level into the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame", "u_ring_node.bridge_write", "u_ring_bridge.read_data", "u_ring_bridge.error_hold"]
reason = "address, data and direction are held from the request until the acknowledge is seen; read data and error from the acknowledge until the request falls"

# u_dft_ctrl.test_mode needs no entry: the SDC holds it constant by case analysis in every mode (the
# test-control register takes no write while shifting or in test mode), so no path leaves it, and an
# entry for it matched no crossing in the final netlist (leshan_eq-signoff-1)

# The engine's delivered views are written from the routed engine with its own derates (5% on its
# cells and nets, 10% on its SRAMs), so the top's SDC sets 1.0 early and late on their arcs, which
# the derate bar would otherwise read as a cell derate under 5%.
[timing]
depth_derates = "the engine's views already carry the engine's own early and late derates, so the top sets 1.0 on the eq_engine cell to avoid derating its arcs twice; the whole design keeps 0.95 and 1.05 on cells and nets"

# scan ports, a fifth of the period each way in every mode
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift", "bist"]
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift", "bist"]
output_pct = [0, 20]

[[coverage.exclude]]
module = "eq_acc"
text = ["assign field_sum[f] = overflow ? (write_negative[f] ? FIELD_MIN : FIELD_MAX) : old_value ^ flip;"]
reason = "no input saturates a field: the readout clears each word once an epoch, and in an epoch of at most 2^16 blocks a word takes the gradients of one block in 16, two from each, so it moves by at most 4096 x 2 x 2 = 16,384 against the 2^23 limit"

[[coverage.exclude]]
module = "eq_adapt"
text = ["end else if (sum[f][SUM_BITS-1] != sum[f][SUM_BITS-2]) begin"]
reason = "no input takes a sum past 32 bits: an epoch of at most 2^16 blocks gives 8 gradients a block of weight at most 2, so a field sums to at most 2^20 in magnitude"

# the project's own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/fourstate_ready_reset.patch"
command = "scripts/check_fourstate.sh"
says = "FOURSTATE FAIL"

[[fault]]
name = "signals_on_m9"
build = "tests/faults/top_layer_m9.sh"
command = "openroad -exit -no_init scripts/check_top_floorplan.tcl"
says = "MAX_ROUTING_LAYER is not M7"
needs = ["build/leshan_eq/results/asap7/leshan_eq/base/3_place.odb"]
