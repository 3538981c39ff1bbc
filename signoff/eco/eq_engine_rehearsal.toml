# Sign-off of the rehearsal's metal-only change of the engine (eco/eq_engine_rehearsal.patch, written by
# make eco-pick, applied by make eco-metal): the engine's own configuration and limits, judged on the
# change's flow variant, with [frozen] against the released final database. The change keeps the function:
# a register cloned onto a spare flop and a net rebuffered with a spare buffer.
# make eco-signoff gives -D engine=build/eq_engine/results/asap7/eq_engine/eq_engine_rehearsal; the
# variant holds a copy of the released synthesis netlist, the one that equiv compares with.
include = "signoff/eq_engine.toml"

[frozen]
start = "build/eq_engine/results/asap7/eq_engine/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["spare_011_flop0", "u_acc.u_ram0.u_ram", "u_acc.u_ram1.u_ram"]
reason = "spare_011_flop0 is the added flop: a clone of u_acc.bist_owned on the same D net and the same clock leaf, driving ten of its twenty loads, which are inputs of the two SRAMs; the frozen check compares logic register by register and sees the clone as a new register and the SRAM inputs behind it as changed, and the clock tree as gaining one sink; the equiv check proves the final netlist equal to the synthesized one, the clone included"
