include = ["signoff/mru_slice_1200.limits.toml", "signoff/mru_slice_1200_common.toml"]
design = "designs/mru_slice_1200_meco.json"

[files]
synth = "build/meco/synth/mru_slice_1200/mru_slice.v"
def = "build/mru_slice_1200/meco/final/mru_slice_1200.def"
gds = "build/mru_slice_1200/meco/final/mru_slice_1200.gds"

# FROZEN
# A metal-only change: every cell of the signed-off layout, fill and taps included, stays where it
# is, and the clock tree, pins and outline stay as they are.
[frozen]
start = "build/mru_slice_1200/final/mru_slice_1200.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# FAULTS
# Sign-off's frozen and equivalence checks are the proof of the ECO, and each is seen to fail once:
# on a spare cell moved by one site, and on a spare gate's input wired back to its tie.
[[fault]]
name = "moved_spare"
build = "python3 eco/faults/move_spare.py build/mru_slice_1200/meco/final/mru_slice_1200.def"
fails = "frozen"

[[fault]]
name = "misconnected_spare"
build = "python3 eco/faults/misconnect_spare.py build/mru_slice_1200/meco/final/mru_slice_1200.def"
fails = "equiv"
