[[mode]]
name = "func"
sdc = ["constraints/mru_writeback_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_writeback_1200_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/ram/fakeregfile_128x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/ram/fakeregfile_128x64_fast.lib" }
model = ["model/fakeregfile_128x64.v"]

# PORT BUDGETS
# Shares of the top's port budgets, split by the floorplan's wire lengths. At 833 ps the slices
# get 263 ps from the clock to their output pins and the writeback the rest of the period.
[[timing.port]]
name = ["slice_*"]
modes = ["func"]
input_ns = [0.025, 0.263]

[[timing.port]]
name = ["tag_*", "core_reset"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["color_out_*", "pointer_out_*", "mask_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["slice_*"]
modes = ["shift"]
input_ns = [0.025, 4.5]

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
