# CORE MARGINS
# Pins stand in the margin, clear of the M6 straps, which end at the core.
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 0.54
export RAM_HALO = 2

# SLICE
# 188 rows by 1972 sites, which places the frozen netlist at 52%. The height is also 135 slots of
# 0.384 um, so that slice and writeback pins share tracks, and the width 283 slots.
export SLICE_WIDTH = 108.672
export SLICE_HEIGHT = 51.84
export SLICE_CORE_RIGHT = 107.568
export SLICE_CORE_TOP = 51.3
export SLICE_RAM_X = 30.24

# STACK
# Slices are 56.064 um apart (146 slots), leaving 4.224 um channels. The writeback spans the stack,
# 220.032 um (573 slots).
export SLICE_PITCH = 56.064

# WRITEBACK
# 810 rows by 408 sites. Its two mask RAMs stand one above the other against the east core edge,
# centred on the channel between slices 1 and 2.
export WRITEBACK_WIDTH = 24.192
export WRITEBACK_HEIGHT = 220.032
export WRITEBACK_CORE_RIGHT = 23.112
export WRITEBACK_CORE_TOP = 219.24
# The RAMs are 33.6 um tall and 34.56 um (16 slots of 2.16 um, whole rows and M4 tracks) apart, the
# lower one at 75.6 um, so that the pair spans 75.6 to 143.76 um around the channel's centre at
# 110.016 um.
export WRITEBACK_RAM_Y = 75.6
export WRITEBACK_RAM_PITCH = 34.56
export WRITEBACK_RAM_SPAN = 68.16

# TOP
# A west strip of 9.984 um for the ingress, the input buffers and the fill side, the writeback
# 3.072 um east of the slices and an east strip of 13.056 um for the output buffers. Every partition
# origin is a multiple of 0.384 um.
export TOP_WIDTH = 158.976
export TOP_HEIGHT = 226.56
export TOP_CORE_RIGHT = 157.842
export TOP_CORE_TOP = 225.72
export TOP_SLICE_X = 9.984
export TOP_WRITEBACK_X = 121.728
export TOP_STACK_Y = 1.92
export TOP_HALO = 0.54
