compact-a0: the compact floorplan, the top's drop and the A0 sign-off
=====================================================================

The first full pass left the top open on static drop (2.00% against 1.2%) and about 104 x 71 um of it
empty, south of the stack beside the writeback's RAM extension. Its slice placed at 54.7% against the
specification's 52%. This round rebuilt all three outlines from the frozen netlist (RTL at 14e0485),
moved the mask RAMs into the writeback's span, and rebuilt the top's grid. The plan's sections
Floorplan and Power grid and static drop give the derivations.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die before (um)
     - Die after (um)
     - Area after, cap (um2)
     - Placed at
     - Routed at
     - Placed cells
   * - ``mru_slice``
     - 103.68 x 51.84
     - 108.672 x 51.84
     - 5,634 of 5,750
     - 52.2% (54.7%)
     - 55.7% (58.6%)
     - 18,414 (route-slice-12)
   * - ``mru_writeback``
     - 19.008 x 291.456
     - 24.192 x 220.032
     - 5,323 of 5,450
     - 51.5% (51.2%)
     - 55.3% (54.8%)
     - 15,589 (route-writeback-11)
   * - ``mru``
     - 148.8 x 297.984
     - 158.976 x 226.56
     - 36,018 of 37,000
     - 
     - 
     - 7,242 (route-top-20)

Bracketed figures are the first full pass's. The floorplan check now holds each partition to one point
of 52% at placement. On the old slice outline it fails:

::

   utilization 54.7%
   FAIL: utilization 54.7% is more than one point from 52%
   mru_slice: 1 failures

.. image:: route-top-20.png
   :width: 240

The top (route-top-20, M5 to M7): four slices on the west, the writeback spanning the stack, the
partitions' own M7 straps in pink. No area is left empty.

Writeback
---------

The mask RAMs stand one above the other against the east core edge, centred on the channel between
slices 1 and 2, pins west. Over the RAMs the east edge takes pins on M6 only (``mask_ram_keepout`` in
``flow/pins.tcl``), and the top's east edge keeps the same slots. The line headers and the mask stream
leave there. place-writeback-5 placed at 51.5% with +67.5 ps of setup, and route-writeback-10 routed
with no violation and +113 ps.

signoff-writeback-4 then failed the drop at the upper RAM:

::

   FAIL  ir           0 of 2 items passed, 576 s
           fail drop/VDD: 1.0116 % (at most 0.8), 7.08 mV at u_mask.u_high.u_ram.u_macro (18.892, 127.104)
           fail drop/VSS: 1.0516 % (at most 0.8), 7.36 mV at u_mask.u_high.u_ram.u_macro (18.892, 126.72)

With the RAMs against the east edge, the core's M5 straps every 5.4 um crossed each RAM with one pair
and a half strap, the last pair being cut at the core edge. Three grids were tried, each to GDS with a
drop-only sign-off run:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - Drop VDD / VSS
     - Hold, slow corner
     - Taken
   * - every 5.4 um, platform offset (route-writeback-10)
     - 1.01% / 1.05%
     - +6.9 ps
     - 
   * - every 2.7 um
     - 0.44% / 0.44%
     - -0.2 ps (south slice inputs)
     - 
   * - every 1.35 um over the RAMs only
     - 0.27% / 0.27%
     - +1.2 ps
     - 
   * - every 5.4 um, shifted 2.82 um (route-writeback-11)
     - 0.65% / 0.64%
     - +2.9 ps
     - yes

The shifted straps put two pairs over each RAM and left the routing least changed. The hold figures
are the flow's own report after extraction, at the slow corner, where the slice inputs at the south end
of the strip are clocked about 40 ps after the mean arrival.

Top's drop
----------

The drop analysis joins each partition's current at the middle of each M6 supply pin. The first grid
crossed the partitions with the core's M7 pairs every 10.8 um, so a slice pin's middle lay up to 4 um
from a via. We estimated grids on the new floorplan in a scratch session, with the partitions at their
own runs' power, before committing one:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - first grid on the new outline
     - 1.87%
     - 1.49%
   * - M7 pairs every 2.7 um over the whole die
     - 1.36%
     - 1.35%
   * - partition M7 grids, M8 at 67%
     - 1.07%
     - 1.16%
   * - partition M7 grids centred on the pins' middles, M8 at 92%
     - 0.91%
     - 1.04%
   * - partition M7 grids at a 2.7 um pitch, M8 at 92%, twice the partitions' supply pins
     - 0.92% (0.92% with the pins as built)
     - 1.05% (1.05%)

Twice the supply pins in the partitions changed nothing and cost the slice 14 ps of setup, so the
partitions keep theirs. The last grid went into route-top-16. Its first route shorted 54 of the slices'
east pins to the core's M6 straps, which the partitions' own grids had let run to 0.1 um of the slices'
east edge. A halo of 0.54 um on those grids keeps the straps clear, and the route came out clean.
signoff-top-4 read:

::

   PASS  ir           2 of 2 items passed, 685 s
   drop/VDD 0.99486 % (at most 1.2), 6.96 mV at u_slice0 (64.308, 195.849)
   drop/VSS 1.1391 % (at most 1.2), 7.97 mV at u_slice3 (64.308, 27.273)

This is above the estimate because the partitions' power rose with the sustained workload (slice
20.3 to 22.1 mW, writeback 22.2 to 23.7 mW, top 108 to 117 mW). VSS keeps 0.06 point of margin. Its
worst point is slice 3, at the south end of the stack, where the nearest VSS bump row is 13 um away.

Hold margins at the top
-----------------------

The top repairs hold from its ``core_clk`` inputs to 30 ps, because flat timing takes the clock of
those paths earlier than the top alone does. On the new views the gap is 15.2 ps (the worst such path,
``color_in_*`` into ``u_mask_credits.credit_returned``, has 35.0 ps alone and 19.8 ps flat at the fast
corner), against 24.2 ps before. The margin stays at 30 ps, which covers the gap and B0's 5 ps of extra
uncertainty with 10 ps to spare.

Sign-off runs of this round
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed
     - Cause, fix
   * - signoff-slice-3
     - FAIL
     - record
     - the figures moved with the outline and the workload; renewed by the closing run
   * - signoff-writeback-4
     - FAIL
     - ir, record
     - drop at the upper mask RAM; M5 straps shifted (route-writeback-11)
   * - signoff-top-4
     - FAIL
     - levels, record
     - the partitions' runs above failed; the drop passed

The closing run (``runs/release-1.0.rst``) passed all three A0 levels on the final layouts.

Clock trunks
------------

The first B0 round (``runs/eco-b0.rst``) showed that sign-off applies B0's 75 ps data-net limit to the
nets behind clock gates, which the frozen B0 tree cannot change. In route-slice-11 one gated trunk
fanned straight out to 21 leaf buffers at 76.1 ps. The slice's tree now gets a trunk buffer every
40 um (route-slice-12: no clock net over 75 ps, 18,414 cells, +3.7 ps of setup in the flow's own
report). The top's fill-data gate then showed 91 ps on its trunk in route-top-18. At 40 um the top's
fabric tree came out so late that ``pointer_fill_valid`` missed the gate's setup by 8.7 ps
(route-top-19), and at 80 um it met with +23.0 ps (route-top-20).

Flat timing on route-top-20 with route-slice-12 and route-writeback-11 passes in both modes at both
corners: worst setup +25.8 ps (``pointer_fill_valid`` into the fill-data clock gate, slow corner),
worst hold +12.9 ps (``color_in_data[1564]`` into slice 3, fast corner).
