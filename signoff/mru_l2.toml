include = ["signoff/mru_l2.limits.toml", "signoff/bumps_l2.toml"]
design = "designs/mru_l2.json"

[files]
synth = "build/mru_l2/synth/mru.v"
def = "build/mru_l2/final/mru_l2.def"
gds = "build/mru_l2/final/mru_l2.gds"

# MODES
# The derivative takes B0's rules from the start: its SDCs carry 10 ps of hold uncertainty and 75 ps
# of slew, which the locked limits also set.
[[mode]]
name = "func"
sdc = ["constraints/mru_l2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_l2_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/ram/fakeregfile_128x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/ram/fakeregfile_128x64_fast.lib" }
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "mru_slice"
lef = "build/mru_slice_l2/final/mru_slice_l2.lef"
gds = "build/mru_slice_l2/final/mru_slice_l2.gds"
report = "build/signoff/mru_slice_l2/report.json"
lib = { slow = "build/mru_slice_l2/final/mru_slice_l2_slow.lib", typical = "build/mru_slice_l2/final/mru_slice_l2_typical.lib", fast = "build/mru_slice_l2/final/mru_slice_l2_fast.lib" }

[[macro]]
name = "mru_writeback"
lef = "build/mru_writeback/b0/final/mru_writeback.lef"
gds = "build/mru_writeback/b0/final/mru_writeback.gds"
report = "build/signoff/mru_writeback_b0/report.json"
lib = { slow = "build/mru_writeback/b0/final/mru_writeback_slow.lib", typical = "build/mru_writeback/b0/final/mru_writeback_typical.lib", fast = "build/mru_writeback/b0/final/mru_writeback_fast.lib" }

# BUMPS
# The chip's bumps stand over the unit in rows 21.6 um apart that alternate between the rails, so
# each rail has a row every 43.2 um, with a bump on every sixth of its M9 straps (43.2 um apart)
# and the next row of the rail shifted by 21.6 um. Each bump is a 16 um pad, taken as three
# points 6 um apart along the strap beneath it. scripts/bumps.py writes them into signoff/bumps_l2.toml
# for the derivative top's outline. The partitions count with their own runs' power.

# PORT BUDGETS
# The scan ports carry no functional data, and get the color input's budget in functional mode.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "the raw resets are asynchronous pins, each taken by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_side.write_gray", "u_queue_reader.read_gray"]
gated_by = ["u_fill_side.queue_reset", "u_queue_reader.queue_reset"]
reason = "Gray-coded queue pointers, one bit changing per slot, cleared with the queue in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset", "u_fabric_reset_sync.reset", "u_fill_side.queue_reset", "u_queue_reader.queue_reset"]
reason = "each domain's synchronized reset and queue reset, held for at least four cycles of both clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# DIE AREA
# Set at the derivative's RTL freeze from 52% utilization at its first placement (144.768 x 226.56 um, 32,799 um2), with
# the 2% of room that the released ceilings leave over their dies.
[[goal]]
figure = "die_area_um2"
max = 33500
