include = "signoff/mru_slice_l2.limits.toml"
design = "designs/mru_slice_l2.json"

[files]
synth = "build/mru_slice_l2/synth/mru_slice.v"
def = "build/mru_slice_l2/final/mru_slice_l2.def"
gds = "build/mru_slice_l2/final/mru_slice_l2.gds"

[[mode]]
name = "func"
sdc = ["constraints/mru_slice_l2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_slice_l2_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/ram/fakeregfile_128x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/ram/fakeregfile_128x64_fast.lib" }
model = ["model/fakeregfile_128x64.v"]

# PORT BUDGETS
# Shares of the top's port budgets, as the 1.1 GHz slice has them, so that the reused B0 writeback's
# constraints hold as written
[[timing.port]]
name = ["in_data"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["hold_load", "start", "start_*", "core_reset"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["fill_*", "fabric_reset"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# DIE AREA
# Set at the derivative's RTL freeze from 52% utilization at its first placement (94.464 x 51.84 um, 4,897 um2), with
# the 2% of room that the released ceilings leave over their dies.
[[goal]]
figure = "die_area_um2"
max = 5000
