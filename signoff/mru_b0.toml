include = "signoff/mru.limits.toml"
design = "designs/mru.json"

[files]
synth = "build/mru/synth/mru.v"
def = "build/mru/b0/final/mru.def"
gds = "build/mru/b0/final/mru.gds"

# MODES
# B0's 10 ps of hold uncertainty and 75 ps of slew on data nets are set in the B0 SDCs. The locked
# limits name each clock, so their entries bind first and an entry here could not raise them.
[[mode]]
name = "func"
sdc = ["constraints/b0/mru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/mru_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "mru_slice"
lef = "build/mru_slice/b0/final/mru_slice.lef"
gds = "build/mru_slice/b0/final/mru_slice.gds"
report = "build/signoff/mru_slice_b0/report.json"
lib = { slow = "build/mru_slice/b0/final/mru_slice_slow.lib", typical = "build/mru_slice/b0/final/mru_slice_typical.lib", fast = "build/mru_slice/b0/final/mru_slice_fast.lib" }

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
# points 6 um apart along the strap beneath it. The partitions count with their own runs' power.
[power]
sources.VDD = [
  ["M9", 8.68, 13.2], ["M9", 8.68, 19.2], ["M9", 8.68, 25.2],
  ["M9", 51.88, 13.2], ["M9", 51.88, 19.2], ["M9", 51.88, 25.2],
  ["M9", 95.08, 13.2], ["M9", 95.08, 19.2], ["M9", 95.08, 25.2],
  ["M9", 138.28, 13.2], ["M9", 138.28, 19.2], ["M9", 138.28, 25.2],
  ["M9", 30.28, 56.4], ["M9", 30.28, 62.4], ["M9", 30.28, 68.4],
  ["M9", 73.48, 56.4], ["M9", 73.48, 62.4], ["M9", 73.48, 68.4],
  ["M9", 116.68, 56.4], ["M9", 116.68, 62.4], ["M9", 116.68, 68.4],
  ["M9", 8.68, 99.6], ["M9", 8.68, 105.6], ["M9", 8.68, 111.6],
  ["M9", 51.88, 99.6], ["M9", 51.88, 105.6], ["M9", 51.88, 111.6],
  ["M9", 95.08, 99.6], ["M9", 95.08, 105.6], ["M9", 95.08, 111.6],
  ["M9", 138.28, 99.6], ["M9", 138.28, 105.6], ["M9", 138.28, 111.6],
  ["M9", 30.28, 142.8], ["M9", 30.28, 148.8], ["M9", 30.28, 154.8],
  ["M9", 73.48, 142.8], ["M9", 73.48, 148.8], ["M9", 73.48, 154.8],
  ["M9", 116.68, 142.8], ["M9", 116.68, 148.8], ["M9", 116.68, 154.8],
  ["M9", 8.68, 186.0], ["M9", 8.68, 192.0], ["M9", 8.68, 198.0],
  ["M9", 51.88, 186.0], ["M9", 51.88, 192.0], ["M9", 51.88, 198.0],
  ["M9", 95.08, 186.0], ["M9", 95.08, 192.0], ["M9", 95.08, 198.0],
  ["M9", 138.28, 186.0], ["M9", 138.28, 192.0], ["M9", 138.28, 198.0],
  ["M9", 30.28, 229.2], ["M9", 30.28, 235.2], ["M9", 30.28, 241.2],
  ["M9", 73.48, 229.2], ["M9", 73.48, 235.2], ["M9", 73.48, 241.2],
  ["M9", 116.68, 229.2], ["M9", 116.68, 235.2], ["M9", 116.68, 241.2],
  ["M9", 8.68, 272.4], ["M9", 8.68, 278.4], ["M9", 8.68, 284.4],
  ["M9", 51.88, 272.4], ["M9", 51.88, 278.4], ["M9", 51.88, 284.4],
  ["M9", 95.08, 272.4], ["M9", 95.08, 278.4], ["M9", 95.08, 284.4],
  ["M9", 138.28, 272.4], ["M9", 138.28, 278.4], ["M9", 138.28, 284.4],
]
sources.VSS = [
  ["M9", 26.68, 34.8], ["M9", 26.68, 40.8], ["M9", 26.68, 46.8],
  ["M9", 69.88, 34.8], ["M9", 69.88, 40.8], ["M9", 69.88, 46.8],
  ["M9", 113.08, 34.8], ["M9", 113.08, 40.8], ["M9", 113.08, 46.8],
  ["M9", 5.08, 78.0], ["M9", 5.08, 84.0], ["M9", 5.08, 90.0],
  ["M9", 48.28, 78.0], ["M9", 48.28, 84.0], ["M9", 48.28, 90.0],
  ["M9", 91.48, 78.0], ["M9", 91.48, 84.0], ["M9", 91.48, 90.0],
  ["M9", 134.68, 78.0], ["M9", 134.68, 84.0], ["M9", 134.68, 90.0],
  ["M9", 26.68, 121.2], ["M9", 26.68, 127.2], ["M9", 26.68, 133.2],
  ["M9", 69.88, 121.2], ["M9", 69.88, 127.2], ["M9", 69.88, 133.2],
  ["M9", 113.08, 121.2], ["M9", 113.08, 127.2], ["M9", 113.08, 133.2],
  ["M9", 5.08, 164.4], ["M9", 5.08, 170.4], ["M9", 5.08, 176.4],
  ["M9", 48.28, 164.4], ["M9", 48.28, 170.4], ["M9", 48.28, 176.4],
  ["M9", 91.48, 164.4], ["M9", 91.48, 170.4], ["M9", 91.48, 176.4],
  ["M9", 134.68, 164.4], ["M9", 134.68, 170.4], ["M9", 134.68, 176.4],
  ["M9", 26.68, 207.6], ["M9", 26.68, 213.6], ["M9", 26.68, 219.6],
  ["M9", 69.88, 207.6], ["M9", 69.88, 213.6], ["M9", 69.88, 219.6],
  ["M9", 113.08, 207.6], ["M9", 113.08, 213.6], ["M9", 113.08, 219.6],
  ["M9", 5.08, 250.8], ["M9", 5.08, 256.8], ["M9", 5.08, 262.8],
  ["M9", 48.28, 250.8], ["M9", 48.28, 256.8], ["M9", 48.28, 262.8],
  ["M9", 91.48, 250.8], ["M9", 91.48, 256.8], ["M9", 91.48, 262.8],
  ["M9", 134.68, 250.8], ["M9", 134.68, 256.8], ["M9", 134.68, 262.8],
]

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

# FROZEN
# B0 only adds buffers to the A0 layout, so every A0 cell keeps its place, and the clock tree, pins
# and outline stay as they are.
[frozen]
start = "build/mru/final/mru.def"
keep = ["clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
