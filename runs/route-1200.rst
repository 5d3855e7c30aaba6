route-1200: the 1.2 GHz grade from synthesis to GDS
===================================================

The grade's three levels went from synthesis to GDS with the flow of the 1.1 GHz levels, their own SDCs
(833 and 733 ps, 10 ps of hold uncertainty, 75 ps on data nets) and the settings in
``flow/*_1200/config.mk``. Six threads a level, partitions side by side, then the top. Each figure here is
the flow's own report after routing at SS with extracted parasitics (``make report-final-LEVEL``,
``make report-classes-LEVEL``), unless sign-off is named; the sign-off runs are in signoff-1200.

route-1200-1: the first shares
------------------------------

The slice's output share was 600 ps and the writeback's slice inputs 233 ps, the 229 ps that the slice
had from its clock to its pins at 0.909 ns. The slice missed setup on its output ports and the
writeback kept slack on the same paths:

::

   mru_slice      corner slow setup_ps -17.2 tns_ps -209.0 hold_ps 25.3 cells 22511 utilization 61.9 slvt_pct 1.6 hold_buffer_pct 3.3
   mru_writeback  corner slow setup_ps 28.2 tns_ps 0.0 hold_ps 7.9 cells 16615 utilization 58.9 slvt_pct 0.2 hold_buffer_pct 7.2

The slice's worst path runs from ``groups[0].data[126]`` to ``out_data[126]``. Its register is clocked at
237 ps, through a leaf buffer, the group's clock gate and two more levels, while the reference register
of the output delay (the mean arrival) is at 199 ps; in release 1.1 the same registers were 8 ps after the
mean. The writeback's worst path from its slice inputs had 45.9 ps. The flow's repair had inserted 4,404
buffers in the slice to reach +13 ps after the tree, and routing took 24 ps of that back on the output
ports.

The fix is the first in the plan's order, the share: the slice's output delay went to 570 ps and the
writeback's input delay to 263 ps. Pulling the output registers earlier instead would have cut into the
25 ps of output hold that the writeback takes at its 2,300 slice inputs.

route-1200-2: partitions at 570 and 263 ps
------------------------------------------

::

   mru_slice      corner slow setup_ps 7.3 tns_ps 0.0 hold_ps 24.4 cells 19850 cell_area_um2 2907.3 utilization 59.5 slvt_pct 0.3 hold_buffer_pct 3.3
   mru_slice      corner fast setup_ps 130.7 tns_ps 0.0 hold_ps 6.2
   mru_writeback  corner slow setup_ps 37.4 tns_ps 0.0 hold_ps 5.1 cells 16404 cell_area_um2 2203.9 utilization 58.4 slvt_pct 0.1 hold_buffer_pct 6.7
   mru_writeback  corner fast setup_ps 183.7 tns_ps 0.0 hold_ps 8.8

Both met setup and hold with no data net over 75 ps. The slice needed 1,794 setup buffers, against 4,404
at the first share, and its placed utilization is 53.8% (52.3% in release 1.1). These are the grade's
partitions from here on. Classes (ps):

::

   mru_slice      out_ports 7.3  ram_read 25.7  control_inputs 32.5  resolve_round 35.1  scan_ports 55.6
   mru_writeback  tag_inputs 37.4  stream_outputs 42.2  slice_inputs 51.8  core_other 73.5

route-1200-3 and route-1200-4: the top, and its SLVT
----------------------------------------------------

The first top (route-1200-3) met timing (setup +7.7 ps, hold +12.5 ps) with 23.2% SLVT against the 25% limit:

::

   mru   corner slow setup_ps 7.7 tns_ps 0.0 hold_ps 44.3 cells 7694 utilization 81.5 slvt_pct 23.2 hold_buffer_pct 3.5

Of its 1,783 SLVT cells, 1,417 were output buffers (BUFx3 SLVT), given SLVT by the placement's repair when
the estimates still missed the 455 ps output time. After routing the worst output path had 69.9 ps in the
top, and every one of those buffers more than 60 ps. The flow's power recovery stopped on its power report
(``there are several scenes``), and ``repair_timing -recover_power 100`` run in the hook changed no cell.
The hook now swaps each SLVT cell whose outputs keep over 30 ps of slack back to RVT, or LVT where RVT
would leave under 15 ps (``flow/vt_recovery.tcl``, ``VT_RECOVERY_SLACK = 30``), and the top went again
from global routing (route-1200-4):

::

   [INFO FLW-0932] SLVT recovery: 1587 cells to RVT, 6 to LVT, worst setup slack 5.0 ps
   mru   corner slow setup_ps 5.5 tns_ps 0.0 hold_ps 43.0 cells 7695 utilization 81.5 slvt_pct 2.5 hold_buffer_pct 3.5
   mru   corner fast setup_ps 175.1 tns_ps 0.0 hold_ps 11.3

The top's worst path is the ingress (``color_in_addr[0]`` to ``u_ingress.tag_addr[0]``, +5.5 ps), against
14.9 ps predicted. The stream outputs keep 48.0 ps in the top.

Flat timing of the grade (``make flat-timing FLAT_STAGE=final CHECK_GRADE=_1200``) passed in both modes at
both corners:

::

   final func slow   setup 14.7  u_writeback/u_mask.mask_out_addr[10]$_DFF_P_/QN -> mask_out_addr[10]
                     hold  27.7
     mru_slice -> mru_writeback  131.1   top -> mru_slice  28.1   top -> mru_writeback  16.7
   final func fast   hold   7.3  pointer_out_credit -> u_pointer_credits.credit_returned$_DFF_P_/D
   PASS flat timing final: every mode and corner

Before the SLVT recovery the writeback-to-output class read 30.4 ps flat, so the recovery took 15.7 ps
from it, and it keeps 14.7 ps.

.. image:: route-1200-top.png
   :width: 160

The routed top of the grade (M5 to M7), the floorplan of release 1.1.

.. image:: route-1200-slice.png
   :width: 240

The routed slice of the grade, at 59.5%.

Not checked here
----------------

The flow's figure for the slice's output ports is not sign-off's: release 1.1's slice read -3.5 ps in the
flow and +35.6 ps at sign-off on the same layout, because the two time the reference register's capture
arrival differently. The sign-off figures are in signoff-1200. The fill side into the slices is not
listed by the flat report, which keeps the worst path for each pair of levels; the top alone gives it
140.0 ps.
