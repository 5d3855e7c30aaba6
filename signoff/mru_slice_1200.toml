include = ["signoff/mru_slice_1200.limits.toml", "signoff/mru_slice_1200_common.toml"]
design = "designs/mru_slice_1200.json"

[files]
synth = "build/mru_slice_1200/synth/mru_slice.v"
def = "build/mru_slice_1200/final/mru_slice_1200.def"
gds = "build/mru_slice_1200/final/mru_slice_1200.gds"
