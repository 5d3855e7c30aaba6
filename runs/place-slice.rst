place-slice: slice through placement
====================================

Timing is at the slow corner with 5% OCV, 27 ps of setup uncertainty and ideal clocks, with the
flow SDC read again on the placed database so that the scan ports find their chains' clocks.

Placer repairs
--------------

In place-slice-1 the timing-driven global placer kept the buffers of its early repair passes. The
first pass ran while the cells were still spread, so many nets were long only then:

::

   Timing-driven: repair_design delta area: 357.458 um^2 (+16.52%)
   Timing-driven: repair_design delta area: 58.787 um^2 (+2.33%)

The slice grew to 19,693 cells and 58.4% utilization, with 6,621 buffers from those passes. In
place-slice-2 the placer still weights nets by timing but drops its repairs
(``GPL_KEEP_OVERFLOW = 0``), and the repair after global placement does the work on the final
places: it found 1,482 slew violations and inserted 1,835 buffers. Setup was met either way.

place-slice-3 is the current flow: RVT port buffers, and the scan outputs moved to the west edge
beside the scan inputs, where the top's scan ports for the slice stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - place-slice-1
     - met
     - 19,693
     - 2,700.1
     - 58.4%
     - 6.1%
   * - place-slice-2
     - met
     - 14,952
     - 2,428.6
     - 53.1%
     - 8.9%
   * - place-slice-3
     - +30.1
     - 14,945
     - 2,411.4
     - 52.8%
     - 0.9%

The worst paths of place-slice-3 are the output register to ``out_pointer`` and ``out_data``
against the 680 ps output delay. Chains: six of 594 or 595 flops on ``core_clk`` and one of 72 on
``fabric_clk``, so the seven chains of the package fit.

Floorplan check
---------------

The floorplan and scan check passes on place-slice-3. Given a copy of the DEF with the RAM turned
to ``FN`` and a copy of the settings with ``MAX_ROUTING_LAYER = M7``, it fails as it should:

::

   FAIL: MAX_ROUTING_LAYER is M7, not M6
   utilization 52.8%, target 52%
   FAIL: macro orientations are MY, planned R0
   mru_slice: 2 failures

The keep-out check also failed on the DEF after global placement alone, where a cell overlapped the
RAM's keep-out. The placer treats blockages as density, so the check is held to the legal placement,
and CI places the slice through detailed placement (half a minute more).

Unchecked
---------

Hold is shown with ideal clocks and means nothing before the tree. Congestion and routing were not
run.

Slew repaired to 75 ps
----------------------

From place-slice-4 on, the flow repairs slew with a 25% margin, so that the SDC's A0 limit of 100 ps
is repaired to B0's 75 ps (R11), and it times a slow and a fast corner. At 75 ps the placement repair
found 2,774 slew violations and inserted 2,983 buffers, where it had found 1,482 at 100 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Slew repaired to
     - Cells
     - Cell area (um2)
     - Utilization
     - Worst setup (ps)
   * - place-slice-3
     - 100 ps
     - 14,945
     - 2,411.4
     - 52.8%
     - +30.1
   * - place-slice-4
     - 75 ps
     - 16,101
     - 2,508.0
     - 54.7%
     - +35.4

The margin costs 4% of cell area and 1.9 points of utilization, which stays within the check's 3
points of 52%. The RAM moved 24 nm east in route-slice-8 (see route-slice), and placement gave the same
figures to within one cell.
