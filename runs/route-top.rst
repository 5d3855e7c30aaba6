route-top: top level from placement to GDS
==========================================

The writeback was restacked, with its mask RAMs one above the other in a 71.424 um extension, so the
top grew south to 148.8 x 297.984 um (core 1.08, 0.54 to 147.69, 297.27 um). place-top-6 had used the
placement-stage view of the old writeback. From place-top-7 on the top reads the routed partitions'
views in ``final/``: the abstract LEF, the GDS for the merge, and a Liberty view per corner, the slow
view at the slow corner and the fast view at the fast one. The flow times both corners in one session
(``CORNERS = slow fast``), and the figures below are each corner in a session of its own from the
extracted parasitics (``make report-final-mru``).

Placement
---------

place-top-7 was synthesized afresh from the current RTL, which registers the fill link ahead of its
decode, and placed against the routed views. The floorplan and scan check passes (``make check-mru``).

::

   utilization 64.0%
   chain 33: 307 flops, fabric_clk
   chain 34: 141 flops, core_clk
   mru: floorplan and scan targets met
   setup_ps 4.1 wns_ps 0.0 tns_ps 0.0 hold_ps 31.0 cells 6473 cell_area_um2 608.6 utilization 64.0 slvt_pct 0.3

Utilization fell from 75.5% because the core grew by the writeback's extension, where the top places
almost nothing. place-top-9, under the final grid, passes the same check and is 5.2 ps short of setup
with ideal clocks (TNS -18.7 ps, hold +24.4 ps, 6,475 cells), which the repair after the tree closes.

Clock trees
-----------

The trees are built of BUFx8 and BUFx12 cells under a BUFx12f root, as in the partitions. The
partitions' timing views carry their insertion delay as ``max_clock_tree_path`` and
``min_clock_tree_path`` (slice 241 to 257 ps, writeback 304 to 324 ps at the slow corner), and the
tree builder balances against it, so ``core_clk`` reaches the slices' west pins and the writeback's pin
early and the top's own registers late:

::

   route-top-7
   Clock net "core_clk" has 146 sinks, 23 clock buffers
   Latency 112.9 - 417.5 ps, skew 304.7 ps, largest slew at a register 36.6 ps, wire 725 um
   Clock net "fabric_clk" has 311 sinks, 38 clock buffers
   Latency 151.0 - 286.2 ps, skew 135.2 ps, largest slew at a register 27.4 ps, wire 907 um

The skew figures count the partitions' pins at their own arrival, not at their registers. Over the
flat design the mean ``core_clk`` arrival of all registers is 337 ps at the slow corner and 181 ps at
the fast one. Timing is repaired after the tree in ``flow/mru/post_cts.tcl``, once the SDC is read
again, with slew repaired to 75 ps as in the partitions.

Hold from the input ports
-------------------------

route-top-1 repaired hold 5 ps past the SDC's uncertainty, as the partitions do. The top met setup and
hold alone at both corners, but flat timing (``make flat-timing FLAT_STAGE=final``) failed hold at the
fast corner on six endpoints, three a mode, all input ports into the top's own registers:

::

   color_out_credit (in)                        179.7   reference pin at 178.7
   input6093/Y (HB1xp67_ASAP7_75t_R)            192.7
   _04322_/Y (AND2x2_ASAP7_75t_R)               205.8
   hold9616/Y (HB2xp67_ASAP7_75t_R)             227.3
   u_color_credits.credit_returned$_DFF_P_/CLK  226.3   (221.3 clock, 5.0 uncertainty)
   library hold time                              5.8   slack -4.7

The port delays count from the mean clock arrival. The top alone takes the mean over its own
registers, 195 ps at the fast corner, and flat timing over every register of the unit, 180 ps, because
the partitions' trees shrink more than the top's from the slow corner to the fast. The same path
therefore has 15 ps less hold slack flat than alone. The slice and writeback inputs are not affected,
since the partitions' insertion delay is in their views.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair at the top's registers
     - Hold buffer area
     - Flat hold, fast (ps)
   * - route-top-1
     - 5 ps, as everywhere
     - 4.6%
     - -4.7 (6 endpoints)
   * - route-top-2
     - 20 ps everywhere
     - 17.2%
     - not run
   * - route-top-3
     - 20 ps after the tree, nets into the partitions held
     - 6.4%
     - -1.7 (1 endpoint)
   * - route-top-4
     - as route-top-3, again after global routing
     - 11.6%
     - not run
   * - route-top-5
     - 20 ps after the tree and after global routing, partition pins out of that pass
     - 6.3%
     - +6.6

A margin of 20 ps everywhere (route-top-2) also padded every slice data input and broke the 8% limit on
hold buffers. route-top-3 held the nets into the partitions during a second pass at 20 ps, but the
repair after global routing added a slew buffer behind ``color_in_data[0]`` and took the margin back
(-1.7 ps at ``u_ingress.config_resolve``). Repeating the pass after global routing with held nets
(route-top-4) made the repair pad the port nets ahead of them, 569 buffers for 54 endpoints. From
route-top-5 the pass (``flow/mru/port_hold.tcl``) takes the partitions' input pins out of the hold
check while it runs and puts them back after it, and runs after the tree and after global routing. In
route-top-7 it added 259 and 235 buffers, on top of 270 from the flow's own repair.

Against the views of route-slice-10 the hold buffers of route-top-8 rose to 14.6% of the top's cell
area, against the specification's 8%. Of the 867 buffers added after global routing, about 840 stand
in chains on the writeback's output streams, ending at an output buffer or a ``color_out_data``,
``pointer_out_data`` or ``pointer_out_addr`` port. Two things put them there:

- The pass at the top's registers checked every endpoint under 20 ps, the output ports included.
  At an output the earlier flat mean only adds slack, so these paths need no more than the flow's
  margin.
- The router's hold repair on routed estimates also pads every endpoint that meets hold narrowly,
  against crosstalk that no limit asks for. In route-top-12 it found no hold violation after global
  routing and still added 366 buffers in four rounds, with the worst slack at 9.2 ps throughout.

This is why the worst endpoint did not move while the buffers grew by some 245 a round. The flow's
own repair after global routing did the same, with 115 to 449 buffers in the runs below.

The flat report also shows that the 20 ps margin was aimed at the wrong paths. Only paths from the
input ports depend on the mean arrival, and at the fast corner the two means now differ by clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean, top alone (ps)
     - Mean, flat (ps)
     - Flat against alone (ps)
   * - ``core_clk``
     - 202.8
     - 178.6
     - -24.2
   * - ``fabric_clk``
     - 135.2
     - 140.0
     - +4.8

The gap on ``core_clk`` has grown from the 15 ps of route-top-1, so route-top-9, which only took the
outputs out of the pass, failed flat hold by 1.7 ps at ``color_in_rt[1]`` into
``u_ingress.config_rt[1]`` (22.5 ps alone). The 256 ``pointer_fill_data`` inputs, on ``fabric_clk``,
gain slack flat, so the gap gives no reason to pad them.

From route-top-14 ``flow/mru/port_hold.tcl`` checks only paths from the input ports, sorted by the
clock of their input delay, into the top's registers and the slices' scan inputs. It runs after the
tree and after global routing, and every other path is out of the hold check while it runs:

- Paths from the ``core_clk`` inputs are repaired to 30 ps, 5 ps past the gap above.
- Paths from the ``fabric_clk`` inputs are repaired to 18 ps. Flat timing adds slack there, but the
  routed estimates read these short paths up to 11 ps better than extraction (``fill_data[253]``
  was 12.0 ps at global routing and 1.7 ps extracted in route-top-13).
- Both passes take the router's options in ``HOLD_REPAIR_ARGS``, which stop that padding at the
  endpoints that meet their margin.

The flow's own repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR = 1``) and run in
``flow/mru/post_global_route.tcl`` with the same options. The router's make include in ``tools/``
does not set ``HOLD_REPAIR_ARGS`` yet, so route-top-14 took it on make's command line, and without it
the flow pads as route-top-12 did. The exceptions of the pass name ports, not clocks. route-top-10 and 11 took the fabric inputs out with ``-from
[get_clocks fabric_clk]``, and removing that exception afterwards also removed the constraints' own
hold false paths between the clocks. ``4_cts.sdc`` lost them, and the repair after global routing then
met -112 ps on the synchronizers' first stages and padded them.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair from the ports
     - Hold buffer area
     - Hold, fast (ps)
     - Flat hold, fast (ps)
   * - route-top-8
     - 20 ps at every endpoint but the partitions' inputs
     - 14.6%
     - +3.8
     - +1.5
   * - route-top-9
     - as route-top-8, outputs out of the pass
     - 6.5%
     - +4.0
     - -1.7
   * - route-top-10
     - 30 ps from ``core_clk`` inputs only, clock exceptions
     - 5.0%
     - +1.9
     - not run
   * - route-top-11
     - as route-top-10, fabric inputs to 12 ps
     - 9.1%
     - not run
     - not run
   * - route-top-13
     - as route-top-11 by port, no padding at met endpoints
     - 4.0%
     - +1.7
     - not run
   * - route-top-14
     - as route-top-13, fabric inputs to 18 ps
     - 5.0%
     - +11.0
     - +1.7

route-top-12 was route-top-13 without the change to the flow's repair, which added 366 buffers (above),
and was not measured further. In route-top-14 the two passes added 8 and 209 buffers after the tree
and 6 and 14 after global routing, each in one round, and the flow's repair after global routing found
no hold violation.

Routing
-------

The top routes signals on M2 to M7. The partitions block M1 to M6, so every horizontal top wire runs in
the channels, and the busiest is the middle channel between slices 1 and 2 (4.224 um), which carries the
ingress's rows, the tag path, the credits and the scan ports. Global routing ends with 102 gcell edges
over the router's adjusted capacity by 108 tracks, all with free tracks left, around x = 22 to 31 um,
y = 180 to 185 um. Detailed routing ends with no violations in every run but route-top-6 (below).

::

   [INFO GRT-9038] Overflow of the first routes: 1695 tracks on 803 gcell edges, 244 edges short of tracks.
   [INFO GRT-9010] 102 gcell edges exceed the adjusted capacity by 108 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 93157 um.
   Total number of vias = 62258.

Supply grid
-----------

Up to route-top-5 the mesh had M7 straps of 0.544 um every 10.8 um, dropping onto the partitions' M6
pins and the top's M5 and M6 straps, and M8 and M9 straps of 1.6 um every 21.6 um. Sign-off's drop
check (``signoff run --only power,ir`` outside the whole run, bumps as in ``signoff/mru.toml``)
read 4.66% on VDD and 4.07% on VSS against the top's 1.2%. It takes 0.4 ohm a square on M7 to M9, so
a 1.6 um strap has 0.25 ohm/um and the M7 straps 0.74 ohm/um, and the largest branch currents were
12 mA on M9, 6.6 mA on M8 and 3.5 mA on M7.

M7 allows no strap wider than 0.544 um, and M8 and M9 none wider than 2 um (PDN-0107 stopped a first
try at 3 um). route-top-6 doubled M7 to a pair every 5.4 um and made M8 and M9 2 um straps every
7.2 um. It left 517 router violations (255 spacing, 140 shorts, 96 end-of-line keep-outs), all at the
partitions' west and east edges, where an M7 pair now stood over the slices' west pins at x = 9.66 to
10.20 um and its vias blocked their access. route-top-7 keeps the two M7 pairs a 10.8 um period but
offsets them (2.0 and 9.8 um from the core edge) so that every strap clears the partitions' edges by at
least 0.85 um, and it routes clean.

.. list-table::
   :header-rows: 1

   * - Run
     - M7
     - M8 and M9
     - Router violations
     - Drop VDD
     - Drop VSS
   * - route-top-5
     - 0.544 um every 10.8 um
     - 1.6 um every 21.6 um
     - 0
     - 4.66%
     - 4.07%
   * - route-top-6
     - 0.544 um every 5.4 um
     - 2.0 um every 7.2 um
     - 517
     - not run
     - not run
   * - route-top-7
     - two pairs every 10.8 um
     - 2.0 um every 7.2 um
     - 0
     - 1.98%
     - 1.92%

Both drop figures count each slice with the 20.2 mW of its own run and the writeback with none, since
its run had not finished. In route-top-7 the top's own cells drop at most 5.8 mV (0.82%). The worst
figure lies at the middle of a slice, because the analysis puts each partition's current on one node
in the middle of each of its M6 supply pins: about 2.6 mA a pin runs some 4 um along a 0.288 um pin
to the nearest M7 via, which is about 8 mV of the 13.9 mV. The whole sign-off run has the final figure
(signoff-top).

The vias between M6 and M7 have a cut pitch of 0.078 um and those between M8 and M9 of 0.114 um. The
platform gives M8 and M9 no resistance, so ``flow/mru/final_report.tcl`` sets the extraction rules'
values before the final report, whose own drop analysis (fed over every strap, without partition
power) reads 0.44% and 0.46%.

The GDS merges the slice and writeback GDS of their final runs, with the RAMs left empty as in the
partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-1
     - route-top-5
     - route-top-7
     - route-top-8
     - route-top-14
   * - Setup WNS, slow (ps)
     - +60.2
     - +64.9
     - +56.1
     - +48.7
     - +53.5
   * - Hold, slow (ps)
     - +29.5
     - +49.4
     - +47.6
     - +36.6
     - +42.4
   * - Setup WNS, fast (ps)
     - +213.4
     - +215.2
     - +211.3
     - +202.1
     - +203.0
   * - Hold, fast (ps)
     - +9.5
     - +18.2
     - +17.1
     - +3.8
     - +11.0
   * - Data nets over 75 ps
     - 0
     - 0
     - 1 (slow)
     - 0
     - 0
   * - Cells (no taps or fill)
     - 6,975
     - 7,199
     - 7,338
     - 7,988
     - 7,097
   * - Cell area (um2)
     - 696.2
     - 708.6
     - 719.4
     - 776.0
     - 697.3
   * - Utilization
     - 64.2%
     - 64.2%
     - 64.2%
     - 64.4%
     - 64.2%
   * - Hold buffer area
     - 4.6%
     - 6.3%
     - 7.5%
     - 14.6%
     - 5.0%
   * - SLVT share
     - 0.0%
     - 0.1%
     - 0.1%
     - 0.1%
     - 0.6%
   * - Global route, tracks over adjusted capacity
     - 86
     - 108
     - 116
     - 67
     - 54
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Flat timing
     - fails hold by 4.7 ps
     - passes
     - passes
     - passes (guarded copy)
     - passes

.. image:: route-top-8.png
   :width: 120

route-top-8 on M2 to M7, without the supply nets: the ingress and fill side in the west strip, the
channels between the slices, and the output buffers east of the writeback. route-top-14 has the same
placement and looks the same at this scale.

route-top-14 is the final layout (``build/mru/final/mru.def`` and ``mru.gds``). It is route-top-8's
placement taken on from the tree (``make gds-mru FROM=4_1_cts``) with the hold repair described above,
against the same views, so its GDS merges the slice GDS of route-slice-10 and the writeback GDS of
route-writeback-9. It has 93,212 um of signal wire and 61,337 vias by the router's count, and the
final report's drop analysis reads 0.36% and 0.38%. The trees are as before (``core_clk`` 111.7 to
428.6 ps, ``fabric_clk`` 150.9 to 283.5 ps at the slow corner). Global routing ends with 50 gcell
edges over the adjusted capacity by 54 tracks, all with free tracks, and detailed routing with no
violation.

The project's own checks pass on route-top-14, with ``CHECK_STAGE=6_final`` and the final views:

- ``check-cells-mru``: 535 hold buffers of 34.6 um2, 4.96% of the top's cell area (limit 8%), and
  SLVT in 0.6% of the cells.
- ``report-late-mru``: no data net over 75 ps in either mode or corner, and 7 hold endpoints under
  10 ps at the fast corner by the mode constraints' own uncertainty, the worst ``u_slice2/scan_in[6]``
  at 5.7 ps.
- ``check-scan-mru``: 35 chains of 72 to 624 flops shifted through.
- ``check-mru`` on the placed DEF, which the rerun did not change: floorplan and scan targets met.

route-top-8 had been route-top-7's flow run again against the views of route-slice-10, after the
floorplan check's rule had placed the top again. Its pass after global routing found 23 endpoints
under 20 ps and added 245 buffers in each of three rounds while the worst of them did not move:

::

   Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 | ... |  14.184 |   0.000 | u_ingress.config_resolve$_DFF_P_/D
           5 |      63 |     735 | ... |  14.184 |   0.000 | u_ingress.config_resolve$_DFF_P_/D
       final |      70 |     752 | ... |  20.043 |   0.000 | u_fill_side.fill_data\[91\]$_DFF_P_/SI

Flat timing of route-top-14
---------------------------

The flat check as committed (``make flat-timing FLAT_STAGE=final``) now runs on route-slice-10's
netlist, counting its half-adder outputs without a net as unloaded, and passes every mode and corner
with every net annotated (18 unloaded drivers). Worst slack in ps, functional mode (the shift mode
has the same hold figures):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - all
     - +46.5
     - +14.8
     - +200.4
     - +1.7
   * - slice to writeback
     - +176.9
     - +91.7
     - +519.0
     - +30.7
   * - slice to top
     - +189.5
     - +117.0
     - +335.7
     - +57.6
   * - writeback to top
     - +55.3
     - +119.1
     - +235.7
     - +54.1
   * - top to slice
     - +138.0
     - +49.4
     - +355.0
     - +15.8
   * - top to writeback
     - +137.2
     - +161.0
     - +377.6
     - +68.7

The worst hold path is now ``scan_in[34]`` into ``u_ingress.tag_addr[0]`` SI at the fast corner, a
``core_clk`` scan input that the pass had met at 30 ps on routed estimates. ``color_in_rt[1]`` into
``u_ingress.config_rt[1]``, the worst in route-top-8 (+1.5 ps by a guarded copy of the check) and
route-top-9 (-1.7 ps), is no longer among the worst. The worst path into a partition is ``scan_in[20]``
into slice 2's ``fill_data_q[29]``, at +15.8 ps against +9.2 in route-top-8.

Unchecked
---------

- The partitions' last runs ended while place-top-7 ran, so it read the slice LEF of the run before.
  Pins and outlines did not change.
- The flat figures of route-top-8 come from a guarded copy of the check, which then stopped on
  route-slice-10's netlist.
- The RAMs have a typical view only, so figures that rest on them are estimates.
- The flow's drop analysis is not sign-off's, which feeds the grid at the bumps.
