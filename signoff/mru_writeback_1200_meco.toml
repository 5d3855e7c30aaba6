include = ["signoff/mru_writeback_1200.limits.toml", "signoff/mru_writeback_1200_common.toml"]
design = "designs/mru_writeback_1200_meco.json"

[files]
synth = "build/meco/synth/mru_writeback_1200/mru_writeback.v"
def = "build/mru_writeback_1200/meco/final/mru_writeback_1200.def"
gds = "build/mru_writeback_1200/meco/final/mru_writeback_1200.gds"

# FROZEN
# A metal-only change: every cell of the signed-off layout, fill and taps included, stays where it
# is, and the clock tree, pins and outline stay as they are.
[frozen]
start = "build/mru_writeback_1200/final/mru_writeback_1200.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
