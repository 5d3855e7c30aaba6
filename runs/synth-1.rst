synth-1: first synthesis and the outlines
==========================================

Each level was synthesized on its own at the slow corner (0.63 V, 100 C) with RVT and LVT cells,
register names kept and equal or constant registers left in, and the levels below it as black
boxes. Cell area below is without the RAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - RAMs
     - Estimated slack (ps)
   * - ``mru_slice``
     - 11,864
     - 3,640
     - 1,895.5
     - 1
     - -65
   * - ``mru_writeback``
     - 7,481
     - 3,116
     - 1,194.5
     - 2
     - -13
   * - ``mru``
     - 1,239
     - 456
     - 189.7
     - 0
     - met

The misses are port paths (``out_beat[1]`` of the slice, ``pointer_out_data[26]`` of the writeback)
timed with synthesis's own wire estimate. Both met after placement.

The slice has half the planned 24,000 cells with 4 resolve lanes. Two lanes would take it further
from 24,000, so the lane count stays at 4. The whole unit comes to about 56,000 placed cells, against
the 125,000 of the requirements' estimate.

Outlines
--------

Utilization counts cells, taps and RAMs over the core, as sign-off does. The placed cell area is
taken as the synthesized area plus 0.0729 um2 a flop for the scan swap (``SDFHx1`` against
``DFFHQNx1``), 5% for repair, and one ``BUFx2`` (0.0729 um2) a port.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after placement (um2)
     - RAMs (um2)
     - Core (um)
     - Die (um)
     - Utilization planned / placed
   * - ``mru_slice``
     - 2,353 (placed 2,411)
     - 281
     - 101.52 x 50.76
     - 103.68 x 51.84
     - 52% / 52.8%
   * - ``mru_writeback``
     - 1,854 (placed 1,864)
     - 562
     - 23.76 x 254.88
     - 25.92 x 256.128
     - 52% / 41.0%

The slice core is 5,114 um2 at 52%, twice as wide as tall, rounded to 188 rows and 1,880 sites.
Its height, 51.84 um, is also 135 pin slots of 0.384 um, so the slice, writeback and top pins share
tracks.

The writeback's height is fixed by the stack: four slices 56.064 um apart and 36.096 um past the
south end, 256.128 um in all. At 52% that leaves a core 18.3 um wide, but the two mask RAMs side by
side with their pins facing each other need 2 x 8.36 um, 2 um of keep-out on each pin side and room
for the merge logic between, so the core is 23.76 um wide. The writeback therefore sits at 41%.

The top is 148.8 x 262.656 um: a west strip of 9.984 um, the slices, a 3.072 um channel, the
writeback and an east strip of 6.144 um, with 4.224 um channels between slices and above slice 0.

Unchecked
---------

The 5% repair allowance was a guess. It came out at 7% for the slice and 4% for the writeback.
