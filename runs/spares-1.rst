spares-1: spare cells in the 1.2 GHz grade
==========================================

The grade's three levels took spare modules (``flow/spares.tcl``, from the global placement hook) and went
from global placement to GDS again with the flow of release 1.2, four threads a level, partitions side by
side, then the top. Sign-off figures come from the record runs of ``mru_slice_1200``, ``mru_writeback_1200``
and ``mru_1200`` on this build; the others are the flow's own reports after routing.

spares-1a: the grid
-------------------

A first grid 12 um apart gave the slice 33 modules, 2.96% of its placed cell area, with the farthest point
of its rows 9.7 um from a module. The rule asks for 15 um and at most 3%, and routing adds cells, so the
grid went to 15 um: 23 modules in the slice and 24 in the writeback, 12.0 to 12.6 um from the farthest
point.

spares-1b: spare flops behind a clock gate
------------------------------------------

Each module first had its own ``ICGx1`` for its two flops, functional enable tied low and test enable on
``scan_en``, so that the flops would cost no clock power in functional mode. The writeback's sign-off run
failed on it:

::

   ERROR equiv        error registers: 2 of 3118 registers' next states are undecided: spare_21_flop_0, spare_23_flop_1
   FAIL  constrained  fail endpoints/func: 3 endpoints are unconstrained: pointer_out_data[206]$_DFF_P_/SI, scan_out[4],
                      u_tag_queue.g_slot[1].addr[1]$_DFF_P_/SI (shift: the same three)
   FAIL  ir           fail drop/VSS: 0.83886 % (at most 0.8), 5.87 mV at ram_rclk30386 (11.88, 107.46)

The three endpoints are the scan inputs and the scan output that spare flops drive, so sign-off took the
spare flops behind their held gates as unclocked in both modes, and its equivalence check could not decide
the next state of two of them. The spare flops went onto the ungated core clock instead, with D tied low, so they hold 0 in
functional mode. They add 46 and 48 sinks to trees of about 3,600 and 3,100 flops.

The same layout's drop at the lower mask RAM's clock buffers rose to 0.839% VSS, against 0.69% in
release 1.2 (there the VDD figure of 0.795% was at the upper RAM's read-clock buffer). With the gates gone
the tree was built again and the drop came back under the limit (below), so we did not look further at
the hot spot of that layout.

spares-1c: modules pulled apart by legalization
-----------------------------------------------

Module cells were first placed as a block at each grid point with status PLACED, over cells that global
placement had left there. At the top, 81% full, legalization moved ``spare_09_invx1`` 50 um west of its
module, and the module's tie net then ran on M6 and M7 to it, with 148 ps of slew at the inverter's input
against the 75 ps limit. The top's setup on the fill clock gate's enable also fell to -4.2 ps, from 0.3 ps at
global routing.

Each module is now placed on legal sites of consecutive rows, clear of taps and macros, and FIRM, so that
legalization moves the logic around it. With instance padding set on the port buffers, the legalizer's
check then failed every abutted spare cell (69 of them in the slice) until the spares got a padding of 0
of their own (``flow/padding.tcl``). The top also repairs setup 10 ps past the limit
(``SETUP_SLACK_MARGIN``), since routing took 4.5 ps from the fill gate's enable after repair.

spares-1d: the grade with its spares
------------------------------------

Spare figures from ``make check-spares CHECK_GRADE=_1200 CHECK_STAGE=6_final`` on the routed DEFs:

::

   mru_slice_1200: 23 spare modules, 391 cells, 49.3 um2 of 2963.9 um2 of cells; farthest point of the rows 12.3 um from a module at (40.9, 51.0)
   PASS spares mru_slice_1200: 1.66% of cell area (limits 1.5 to 3%), coverage 12.3 um (limit 15 um)
   mru_writeback_1200: 24 spare modules, 408 cells, 51.4 um2 of 2267.9 um2 of cells; farthest point of the rows 12.2 um from a module at (22.8, 71.3)
   PASS spares mru_writeback_1200: 2.27% of cell area (limits 1.5 to 3%), coverage 12.2 um (limit 15 um)
   mru_1200: 15 spare modules, 225 cells, 21.2 um2 of 828.0 um2 of cells; farthest point of the rows 14.3 um from a module at (157.8, 0.5)
   PASS spares mru_1200: 2.56% of cell area (limits 1.5 to 3%), coverage 14.3 um (limit 15 um)

Sign-off figures against release 1.2 (run signoff-1200). Slew is the worst data-net pin at SS; the hold-buffer
and SLVT shares are of the cells other than spares (``make check-cells``).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Slew (ps)
     - Drop VDD / VSS
     - SLVT
     - Hold buffers
     - Cells, with spares (without)
     - Utilization placed / routed, with spares (without)
   * - slice, release 1.2
     - +24.2, +7.8
     - 65.7
     - 0.42 / 0.44%
     - 0.3%
     - 3.33%
     - 19,850
     - 53.8% / 59.5%
   * - slice, spares-1
     - +26.9, +6.6
     - 67.6
     - 0.42 / 0.44%
     - 0.1%
     - 3.19%
     - 19,226 (18,835)
     - 54.8% / 60.5% (59.6%)
   * - writeback, release 1.2
     - +31.3, +8.6
     - 64.5
     - 0.795 / 0.69%
     - 0.1%
     - 6.74%
     - 16,404
     - 52.3% / 58.4%
   * - writeback, spares-1
     - +8.5, +6.9
     - 64.5
     - 0.694 / 0.687%
     - 0.1%
     - 7.40%
     - 17,015 (16,607)
     - 53.5% / 59.7% (58.6%)
   * - top, release 1.2
     - +4.8, +12.0
     - 67.5
     - 0.83 / 0.96%
     - 2.5%
     - 3.47%
     - 7,695
     - 81.1% / 81.5%
   * - top, spares-1
     - +20.2, +6.9
     - 60.8
     - 0.847 / 0.976%
     - 1.4%
     - 3.61%
     - 7,938 (7,713)
     - 81.6% / 81.7% (81.6%)

The placed figure is the legalizer's, which counts the FIRM spare modules with the fixed cells, so it
leaves them out. Power at TT on the workload: slice 25.1 mW (24.7 in release 1.2), writeback 25.9 mW (25.7),
the unit 132.6 mW (130.7). Sign-off's last lines:

::

   SIGNOFF PASS mru_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The three were record runs (``--record``), which renewed the grade's rows of ``runs/signoff.csv``.

The writeback's thin margins moved both ways. Its drop fell from 0.795% to 0.694% VDD, and its hold
buffers rose from 6.74% to 7.40% of cell area (still under 8%). The tree that the 48 spare flops join
arrives 9 ps later on average (245.9 against 236.5 ps at SS), and the pointer registers behind its slice
inputs lost half of their 4 ps lead on the mean, so hold repair added 89 buffers there. Its setup fell from
+31.3 to +8.5 ps, on ``core_reset`` into the low merge half's clock gate enable. The top's ingress setup rose
from +4.8 to +20.2 ps with the 10 ps repair margin, and its hold fell from +12.0 to +6.9 ps, on
``color_in_data`` into ``u_slice0`` at FF.

Picture
-------

``runs/spares-1-slice.png``: the routed slice at M5 and M6 with its 23 spare modules highlighted.

Not checked here: the 34-offset bump sweep of the top (``make bump-offsets`` checks five offsets).
