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
