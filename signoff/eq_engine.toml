include = "signoff/eq_engine.limits.toml"
design = "designs/eq_engine.json"


# The locked limits give cells at twice the specification's planned size; a ratio of 0.75 puts the bar at
# 1.5 times the planned size, as the size check intends.
[limits]
size_ratio = 0.75

[vars]
engine = "build/eq_engine/results/asap7/eq_engine/base"

[files]
synth = "$engine/1_2_yosys.v"
odb = "$engine/6_final.odb"
gds = "$engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eq_engine.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# readout at the engine's own ports, which the top's bench cannot see
[[extra_bench]]
top = "eq_engine_tb"
files = ["tb/eq_model_pkg.sv", "tb/eq_sram_fault_pkg.sv", "tb/eq_engine_tb.sv"]
plusargs = ["+test=readout"]

# port budgets of the partition: inputs arrive 0.02 to 0.55 ns after the clock,
# since each leaves a register of the top, and outputs 0 to 0.70 ns
[[timing.port]]
name = "bcast_*"
modes = ["func", "shift", "bist"]
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "res_*"
modes = ["func", "shift", "bist"]
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "bist"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "acc_*"
modes = ["func", "shift", "bist"]
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "bist_*"
modes = ["func", "shift", "bist"]
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "rst"
modes = ["func", "shift", "bist"]
input_ns = [0.02, 0.55]

# scan ports carry the end flops of the chains; they shift at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement; scan_out is tied low in the RTL"

[[coverage.exclude]]
module = "eq_acc"
text = ["assign field_sum[f] = overflow ? (write_negative[f] ? FIELD_MIN : FIELD_MAX) : old_value ^ flip;"]
reason = "no input saturates a field: the readout clears each word once an epoch, and in an epoch of at most 2^16 blocks a word takes the gradients of one block in 16, two from each, so it moves by at most 4096 x 2 x 2 = 16,384 against the 2^23 limit"

# the project's own checks, each seen to fail on a planted fault
[[fault]]
name = "mirrored_sram"
build = "openroad -exit -no_init tests/faults/mirror_sram.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "must face west"
needs = ["build/eq_engine/results/asap7/eq_engine/base/3_place.odb"]

[[fault]]
name = "flop_off_chain_floorplan"
build = "openroad -exit -no_init tests/faults/flop_off_chain.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "scan flops on no chain"
needs = ["build/eq_engine/results/asap7/eq_engine/base/3_place.odb", "build/eq_engine/results/asap7/eq_engine/base/6_final.odb"]

[[fault]]
name = "flop_off_chain_scan"
build = "openroad -exit -no_init tests/faults/flop_off_chain.tcl"
command = "python3 scripts/check_scan.py engine"
says = "scan flops on no chain"
needs = ["build/eq_engine/results/asap7/eq_engine/base/3_place.odb", "build/eq_engine/results/asap7/eq_engine/base/6_final.odb"]

[[fault]]
name = "spare_cluster_removed"
build = "openroad -exit -no_init tests/faults/spare_cluster_removed.tcl"
command = "make --no-print-directory check-spares-engine"
says = "spare check engine: FAIL"
needs = ["build/eq_engine/results/asap7/eq_engine/base/3_place.odb", "build/eq_engine/results/asap7/eq_engine/base/6_final.odb"]
