place-top: top level through placement
======================================

The top is placed with the slices and the writeback as fixed macros, from LEF and Liberty views
written from their placed databases (estimated wires, slow corner). The views block M1 to M6 over
each partition, so the top routes over them on M7 alone, which runs north to south.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (ps)
     - TNS (ps)
   * - place-top-1
     - first floorplan
     - -263.9
     - -1,824.1
   * - place-top-2
     - slice scan ports level with each slice on the west edge
     - -776.8
     - -7,091.8
   * - place-top-3
     - east strip closed to the global placer
     - -46.7
     - -68.4
   * - place-top-4
     - credits on the west edge, scan ports in the middle channel
     - -56.4
     - -56.4
   * - place-top-5
     - scan_en branch of its own for the partitions
     - +2.8
     - 0
   * - place-top-6
     - M9 straps made the top's supply pins
     - +3.5
     - 0

place-top-1 had the slices' scan outputs on their east edges, facing the writeback, and the top's
scan outputs north of the writeback. Slice 3's fabric chain crossed most of the die:

::

   u_slice3/scan_out[6] (mru_slice)        256.9
   load_slew18465/Y ... load_slew18470/Y   639.3   (six buffers)
   scan_out[27] (out)                      716.9   required 453.0   slack -263.9

The slice's scan outputs moved to its west edge beside the scan inputs, and the top's scan ports for
slice k now take the slots of slice k's west edge, so those wires are a few microns long.

place-top-2 was worse for another reason. The global placer put part of the ingress in the east
strip, beyond the writeback, since nothing told it that the writeback is a wall:

::

   u_ingress.tag_addr[14]$_DFFE_PP_  at x = 114.6 um
   _03603_ (INVx1), its only load     at x = 144.4 um, east of the writeback
   u_ingress.tag_addr[14]$_DFFE_PP_/QN   44.8 fF   729 ps slew
   u_writeback/tag_addr[14]          1178.8   required 617.6   slack -561.2

A net from the east strip to the west can only pass round the end of the writeback. The east strip
is now a placement blockage during global placement and is opened again before the ports are
buffered, so it holds the output buffers alone.

In place-top-3 the output credits, which entered north of the writeback on the east edge, took the
same way round (six slew buffers, -16.3 ps), and the fill link's valid missed by 46.7 ps. The
credits now enter on the west edge in the middle channel, beside the ingress. That left the
writeback's ``scan_en`` pin at the end of a chain of buffers shared with the top's scan flops
(-56.4 ps against the flow's 800 ps bound, of which the writeback's own tree takes 378 ps). The
partitions' ``scan_en`` pins now have a buffer of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Utilization
   * - place-top-1
     - 6,821
     - 634.3
     - 75.5%
   * - place-top-6
     - 6,543
     - 612.9
     - 75.5%

The grid check found no supply terminal at the top until the M9 straps were made its pins
(place-top-6); the partitions' M6 pins then reach the mesh through the M7 straps. Of the 6,543 cells, 4,977 are port buffers. The top's two chains hold 315 flops on ``fabric_clk``
and 141 on ``core_clk``. The tightest paths of place-top-5 are ``u_fill_side.fill_slot[1]``
(+2.8 ps, fabric) and ``u_ingress.line_slot[1]`` (+3.8 ps, core), both from input ports.

Open
----

- The fill side's valid path meets by 2.8 ps in place-top-5 but missed by 46.7 ps in
  place-top-3. Eight gates follow the 400 ps input budget before ``u_fill_side.fill_slot``, so it
  moves with placement. Registering ``pointer_fill_valid`` ahead of that logic would settle it.
- The area south of the stack and west of the writeback (about 104 x 36 um) holds almost nothing,
  a consequence of the writeback's extension.

Unchecked
---------

The partition views rest on estimated wires and ideal clocks, and the flat timing across the levels
was not run. The power grid was checked for connection only, not for drop.
