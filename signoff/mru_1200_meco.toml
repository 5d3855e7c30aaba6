include = ["signoff/mru_1200.limits.toml", "signoff/bumps.toml", "signoff/mru_1200_common.toml"]
design = "designs/mru_1200_meco.json"

[files]
synth = "build/mru_1200/synth/mru.v"
def = "build/mru_1200/meco/final/mru_1200.def"
gds = "build/mru_1200/meco/final/mru_1200.gds"

# PARTITIONS
[[macro]]
name = "mru_slice"
lef = "build/mru_slice_1200/meco/final/mru_slice_1200.lef"
gds = "build/mru_slice_1200/meco/final/mru_slice_1200.gds"
lib = { slow = "build/mru_slice_1200/meco/final/mru_slice_1200_slow.lib", typical = "build/mru_slice_1200/meco/final/mru_slice_1200_typical.lib", fast = "build/mru_slice_1200/meco/final/mru_slice_1200_fast.lib" }

[[macro]]
name = "mru_writeback"
lef = "build/mru_writeback_1200/meco/final/mru_writeback_1200.lef"
gds = "build/mru_writeback_1200/meco/final/mru_writeback_1200.gds"
lib = { slow = "build/mru_writeback_1200/meco/final/mru_writeback_1200_slow.lib", typical = "build/mru_writeback_1200/meco/final/mru_writeback_1200_typical.lib", fast = "build/mru_writeback_1200/meco/final/mru_writeback_1200_fast.lib" }

# UNCHANGED LAYOUT
# The rehearsal changes only the partitions, so the top's layout is the grade's, byte for byte, and
# carries no [frozen] table: a frozen start equal to the final layout would have nothing to judge.
# make check-meco-top compares the two; the top is signed off here with the changed partitions' views.
