include = ["signoff/mru_writeback_1200.limits.toml", "signoff/mru_writeback_1200_common.toml"]
design = "designs/mru_writeback_1200.json"

[files]
synth = "build/mru_writeback_1200/synth/mru_writeback.v"
def = "build/mru_writeback_1200/final/mru_writeback_1200.def"
gds = "build/mru_writeback_1200/final/mru_writeback_1200.gds"
