place-writeback: writeback through placement
============================================

Port buffers
------------

In place-writeback-1 the port buffers were left to the router's choice, which was the smallest
buffer of the strongest kind, ``BUFx3_ASAP7_75t_SL``. The writeback has 4,944 ports, so SLVT
cells came to 37.7% of the level against the limit of 25%. From place-writeback-2 on, the ports
get ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - place-writeback-1
     - -4.3
     - 13,223
     - 1,930.2
     - 37.7%
   * - place-writeback-2
     - -6.3
     - 13,272
     - 1,864.0
     - 0.6%
   * - place-writeback-3
     - +2.6
     - 13,263
     - 1,864.0
     - 0.7%

The miss in the first two runs was the line-state merge, fed straight from slice 1's count pins
about 130 um north of the merge:

::

   slice_count[15] (in)                      230.0
   input9164/Y (BUFx2_ASAP7_75t_SL)          256.7
   load_slew14127/Y (BUFx3_ASAP7_75t_R)      307.8
   load_slew14128/Y (BUFx3_ASAP7_75t_R)      363.7
   load_slew14129/Y (BUFx5_ASAP7_75t_R)      434.4
   ... five gates of the merge
   u_mask.u_high.grew$_DFFE_PP_/D            853.4   required 849.2   slack -4.3

In place-writeback-3 the west pins moved with the slice's east edge, which no longer carries the
scan outputs, and the path met by 2.6 ps. It stays the writeback's tightest path, and the tree's
latency will decide it.

Utilization
-----------

The writeback is at 41.0% against the planned 52%, and the floorplan check fails on it. The strip's
height is set by the stack, and its width by the two mask RAMs side by side (see synth-1). It stays
open: 52% needs a writeback about a quarter larger, or the mask RAMs one above the other in an
extension about 71 um long.

Unchecked
---------

Hold with ideal clocks only, no routing, no congestion map.

Mask RAMs stacked
-----------------

place-writeback-4 stacks the two mask RAMs in the strip's south extension instead of placing them
side by side, and narrows the strip to the width that gives 52%. Side by side, the RAMs and the keep-out
on their pin sides fixed a core 23.76 um wide, and the strip sat at 41%. Stacked, they take 8.36 um of
width and 2 x 33.6 um of height, so the extension grows from 36.096 um to 71.424 um (186 pin slots)
and the core narrows to 16.848 um (312 sites):

- Cells after placement (about 1,920 um2 with the 75 ps slew repair), taps on 1,075 rows (63 um2) and
  the RAMs (562 um2) come to about 2,545 um2.
- At 52% that is 4,894 um2 of core, and over 290.25 um of rows a core 16.86 um wide, rounded to 312
  sites.

The RAMs stand against the west core edge in the extension, where the strip has no pins, turned MY so
that their pins face east. The merge logic sits between their pins and the mask stream's pins on the
east edge, which can now use M4 as well as M6. The upper RAM ends at 70.32 um and its keep-out at
72.32 um, while the first pin of quarter 3 is at 71.96 um on the west edge, so no RAM stands in front
of a pin edge (R10). Every slice-facing pin stays level with its slice, so the slice's views and the
stack pitch do not change. The top keeps its width and grows south by 35.328 um, to 148.8 x 297.984 um,
and its east strip widens from 6.144 um to 13.056 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (um)
     - Cell area (um2)
     - Cells
     - Utilization
     - Worst setup (ps)
   * - place-writeback-3
     - 25.92 x 256.128
     - 23.76 x 254.88
     - 1,864.0
     - 13,263
     - 41.0%
     - +2.6
   * - place-writeback-4
     - 19.008 x 291.456
     - 16.848 x 290.25
     - 1,879.3
     - 13,377
     - 51.2%
     - -50.0

The floorplan and scan check passes (51.2%, RAMs MY MY, five chains of 623 or 624 flops). Setup after
placement is 50 ps short on the merge's ``grew`` registers, which slice 0 and 1 counts now reach over
about 35 um more of strip, through RVT buffers that placement chose for slew alone:

::

   slice_count[6] (in)                      230.0
   input8487/Y (BUFx3_ASAP7_75t_L)          257.9
   load_slew13496/Y ... load_slew13499/Y    510.4   (four buffers)
   ... six gates of the merge
   u_mask.u_high.grew$_DFFE_PP_/D           898.4   required 849.3   slack -49.1

Placement does not repair timing, and the repair after the clock tree closed it with 43 ps to spare
(see route-writeback). The RAM x later moved 16 nm east of the core edge (route-writeback-8), which
changed nothing above.

Unchecked: the top was not placed again on the new outline, and the plan's floorplan section still
describes the RAMs side by side.
