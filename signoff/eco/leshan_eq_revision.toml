# Judgement of the rehearsal's scratch revision flip at the top (eco/leshan_eq_revision.patch): the top's own
# configuration, run with --only layout,decks,frozen, since the flip changes the ID constant and so the logic;
# make eco-signoff gives -D top=build/leshan_eq/results/asap7/leshan_eq/leshan_eq_revision and the engine's views.
include = "signoff/leshan_eq.toml"

[frozen]
start = "build/leshan_eq/results/asap7/leshan_eq/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
