include = ["signoff/mru_1200.limits.toml", "signoff/bumps.toml", "signoff/mru_1200_common.toml"]
design = "designs/mru_1200.json"

[files]
synth = "build/mru_1200/synth/mru.v"
def = "build/mru_1200/final/mru_1200.def"
gds = "build/mru_1200/final/mru_1200.gds"

# PARTITIONS
[[macro]]
name = "mru_slice"
lef = "build/mru_slice_1200/final/mru_slice_1200.lef"
gds = "build/mru_slice_1200/final/mru_slice_1200.gds"
lib = { slow = "build/mru_slice_1200/final/mru_slice_1200_slow.lib", typical = "build/mru_slice_1200/final/mru_slice_1200_typical.lib", fast = "build/mru_slice_1200/final/mru_slice_1200_fast.lib" }

[[macro]]
name = "mru_writeback"
lef = "build/mru_writeback_1200/final/mru_writeback_1200.lef"
gds = "build/mru_writeback_1200/final/mru_writeback_1200.gds"
lib = { slow = "build/mru_writeback_1200/final/mru_writeback_1200_slow.lib", typical = "build/mru_writeback_1200/final/mru_writeback_1200_typical.lib", fast = "build/mru_writeback_1200/final/mru_writeback_1200_fast.lib" }
