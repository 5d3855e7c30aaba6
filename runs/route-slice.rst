route-slice: slice from clock tree to GDS and views
===================================================

The slice goes on from place-slice-4 (slew repaired to 75 ps, two corners) through the clock tree,
global and detailed routing, fill cells, extraction, GDS and the views for the top. Corners and
estimates are as in route-writeback.

Clock tree
----------

``core_clk`` has 209 to 222 ps of latency at the slow corner with 12.5 ps of skew, and ``fabric_clk``
113 to 122 ps with 8.7 ps. The RAM clock pins hang on the latest ungated nets that are 40 ps ahead of
their registers, each from a BUFx12 beside the pin:

::

   u_pointer_ram.u_macro/wclk from clknet_2_0__f_fabric_clk at 85.5 ps, 25.0 um away, 72 registers at 127.3 ps on average
   u_pointer_ram.u_macro/rclk from clknet_2_0__f_core_clk at 182.3 ps, 74.3 um away, 1104 registers at 227.4 ps on average

cts-slice-1 hung the RAM clock pins on gated leaf nets, as cts-writeback-1 did (see route-writeback),
and was run again with the corrected hook.

The read address comes straight from the ports, with a minimum delay of 0, and was 62 ps short of hold
before repair. Hold repair inserted 653 buffers (2.8% of cell area after routing), mostly on the fill
port and the read address. After routing the RAM inputs keep at least 15.3 ps of hold slack at the
fast corner.

In route-slice-6 the RAM clock pins were driven by BUFx4 cells, and sign-off failed the electrical
group on them:

::

   fail slew/func/SS: 2 pins over; worst ram_rclk22302/Y 0.1054 ns (at most 0.1), ram_wclk22301/Y 0.105 ns (at most 0.1)

The RAM's clock pins load 25 fF each, and the repairs leave clock nets alone, so the buffers are BUFx12
from route-slice-7 on.

Routing at the RAM's pins
-------------------------

route-slice-1 routed globally with 11 gcell edges over the adjusted capacity, all with free tracks,
and detailed routing stopped at 349 violations, every one of them in the column of RAM pins at
x = 30.24 um and most between the nets of neighbouring pins:

::

   Violations left: 175 Metal Spacing on M4, 77 Short on M4, 51 Lef58EolKeepOut on M4, 26 Lef58EolKeepOut on M5, ...
   Short  srcs: net:_03676_ net:_03678_  bbox = (30.2400, 22.3890) - (30.2640, 22.4030) on Layer M5

The RAM's pins are 24 nm squares on M4, 0.144 um apart, beside M4 supply stripes of the RAM that stop
24 nm inside its edge. With the RAM at x = 30.24 um an M5 track runs through the centre of every pin,
and the router reached the pins from above, each by a via and a stub on that one track. In the
writeback the pin centres lie 8 nm off an M5 track, and the router reached the same pins on M4 from
the side without a violation.

We first took this for congestion: nets that cross the RAM on M6, the only horizontal layer over it,
climb from M4 at its edge. Via keep-outs beside the pin edge moved the count but never settled it:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Violations
   * - route-slice-1
     - none
     - 349
   * - route-slice-2
     - no V4 or V5 within 1 um of the pin edge
     - 3
   * - route-slice-3
     - clock nets allowed on M4 again
     - 3
   * - route-slice-4
     - keep-out over the pins as well
     - 3
   * - route-slice-5
     - RAM clock pins driven by a buffer beside them
     - 71
   * - route-slice-6
     - keep-out 1.5 um
     - 0
   * - route-slice-7
     - BUFx12 at the RAM clock pins
     - 3
   * - route-slice-8
     - pin centres midway between M5 tracks, no keep-out
     - 0

Runs 2 to 7 each left the read clock pin or a pin beside a supply stripe, which the router wanted to
reach from above. The same database moved by 24 nm, so that no M5 track crosses a pin, routed with no
violations at 4 and at 8 threads, while the unmoved one gave 353. ``flow/ram_grid.tcl`` therefore
places every RAM at the x nearest the planned one at which its pin centres lie midway between two M5
tracks (30.264 um in the slice, 1.096 um in the writeback), and the keep-out was dropped.

Global routing of route-slice-8 ends with 36 gcell edges over the adjusted capacity, all with free
tracks, over and beside the RAM, where M6 alone carries the horizontal wires. Detailed routing closes
these.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-slice-1
     - route-slice-8
     - Sign-off on route-slice-8
   * - Setup WNS, slow (ps)
     - +9.3 (global route)
     - +5.1
     - +42.1
   * - Setup WNS, fast (ps)
     - +106.8 (global route)
     - +106.5
     - +125.4
   * - Hold, slow (ps)
     - +18.0 (global route)
     - +20.1
     - +19.8
   * - Hold, fast (ps)
     - +6.4 (global route)
     - +4.2
     - +5.2
   * - Global route overflow (edges over the adjusted capacity)
     - 11
     - 36
     -
   * - Router violations
     - 349
     - 0
     -
   * - Data nets over 75 ps
     - 8 (global route)
     - 0
     -
   * - Clock nets over 75 ps
     -
     - 1
     -
   * - Hold endpoints under 10 ps
     - 12 (global route)
     - 14
     -
   * - Hold endpoints under 5 ps (B0 misses)
     - 0 (global route)
     - 1
     -
   * - Cells, cell area (um2)
     - 17,436, 2,679.7
     - 18,244, 2,698.9
     -
   * - Utilization
     - 58.0%
     - 58.4%
     -
   * - SLVT, hold buffer area
     - 1.6%, 2.7%
     - 0.3%, 2.8%
     -

The flow's setup figure is 37 ps under sign-off's. Both worst paths run from the output registers to
``out_data`` and ``out_pointer`` against the 680 ps output budget, but the flow's session took another
register as the SDC's reference pin, and the required time counts from its arrival, 180.1 ps with the
early derate, where sign-off's reference arrives at 251.6 ps. Hold agrees
within 1 ps. Sign-off's electrical group passes. The floorplan and scan check passes on the routed DEF
except for utilization (58.4% against 52% within 3 points, after the tree and the repairs).

The clock net over 75 ps at the slow corner is the trunk behind one clock gate, which feeds 22 leaf
buffers. Sign-off's clocks group passes as well: 228 ps of latency at SS, 24 ps of skew, port registers
within 16 ps of the mean, 22.8 ps of clock slew at the typical corner.

Unchecked
---------

Sign-off ran only slack, electrical and clocks, from a copy of ``signoff/mru_slice.toml`` outside the
repository whose DEF is the final one. Routing, DRC, LVS, power and IR were not run.
The endpoint under 5 ps of hold (4.2 ps at the fast corner) appeared after detailed routing, where the
flow repairs nothing, and is left to the B0 ECO.
