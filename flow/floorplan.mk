# CORE MARGINS
# Pins stand in the margin, clear of the M6 straps, which end at the core.
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 0.54
export RAM_HALO = 2

# SLICE
# 188 rows by 1880 sites. The height is also 135 slots of 0.384 um, so that slice and writeback pins
# share tracks.
export SLICE_WIDTH = 103.68
export SLICE_HEIGHT = 51.84
export SLICE_CORE_RIGHT = 102.6
export SLICE_CORE_TOP = 51.3
export SLICE_RAM_X = 30.24

# STACK
# Slices are 56.064 um apart (146 slots), leaving 4.224 um channels. The writeback runs 71.424 um
# (186 slots) past the south end of the stack, where its two mask RAMs stand one above the other.
export SLICE_PITCH = 56.064
export WRITEBACK_EXTENSION = 71.424

# WRITEBACK
# 1075 rows by 312 sites.
export WRITEBACK_WIDTH = 19.008
export WRITEBACK_HEIGHT = 291.456
export WRITEBACK_CORE_RIGHT = 17.928
export WRITEBACK_CORE_TOP = 290.79

# TOP
# A west strip of 9.984 um for the ingress, the input buffers and the fill side, the writeback
# 3.072 um east of the slices and an east strip of 13.056 um for the output buffers. Every partition
# origin is a multiple of 0.384 um.
export TOP_WIDTH = 148.8
export TOP_HEIGHT = 297.984
export TOP_CORE_RIGHT = 147.69
export TOP_CORE_TOP = 297.27
export TOP_SLICE_X = 9.984
export TOP_WRITEBACK_X = 116.736
export TOP_WRITEBACK_Y = 1.92
export TOP_HALO = 0.54
