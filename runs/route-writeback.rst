route-writeback: writeback from clock tree to GDS and views
===========================================================

The writeback goes on from place-writeback-4 (mask RAMs stacked, 19.008 x 291.456 um) through the
clock tree, global and detailed routing, fill cells, extraction, GDS and the views for the top. Timing
is at a slow (SS, 0.63 V, 100 C) and a fast corner (FF) in one session, the RAM's typical view standing
in at both, and the figures that rest on the RAMs are estimates.

Clock tree
----------

The tree is built of BUFx8 and BUFx12 cells with clock wires estimated as M5. The RAM clock pins are
taken off the clock net while it is built and hung back on it afterwards, from a BUFx12 beside each
pin (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). Then the flow SDC is read again, so that the port
delays count from the registers' mean arrival, and timing is repaired with 5 ps of hold margin.

In cts-writeback-1 the RAM clock pins went back on the leaf nets behind the registers' clock gates,
so the RAMs would have been clocked only while a gate was open. The hook searched the tree upward from
the leaf and marked the nets below a gate as the ungated ones. From cts-writeback-2 on it takes only
nets that buffers alone join to the port. Those nearest the registers' mean arrival less 40 ps are
40 to 56 ps ahead:

::

   u_mask.u_high.u_ram.u_macro/wclk from clknet_4_4__f_core_clk at 258.9 ps, 15.4 um away, 72 registers at 305.5 ps on average
   u_mask.u_low.u_ram.u_macro/rclk from clknet_4_0__f_core_clk at 251.8 ps, 59.8 um away, 81 registers at 307.6 ps on average

After routing the RAM inputs keep at least 20.5 ps of hold slack at the fast corner, and 67 of the 162
timed RAM input nets carry a hold buffer. The tree has 284 to 303 ps of latency at the slow corner and
19 ps of skew.

Hold buffers at the slice ports
-------------------------------

Hold repair after the tree found 2,573 endpoints short of hold and inserted 2,572 buffers, almost all
between a ``slice_*`` input and its output register. In cts-writeback-1 it stopped at its buffer limit
with hold still 44 ps short. The SDC gives those inputs a minimum delay of 0 against the registers'
mean arrival, and with a reference pin the timer takes no common clock path out, so 5% derates on
about 160 ps of latency, the skew between the quarters, the uncertainty and the flop's hold time must
all be padded at the input (sign-off's worst hold path, fast corner):

::

   u_mask.u_high.entry_low[6]$_DFFE_PP_/CLK     0.1502   (reference pin, early)
   slice_data[1191] (in)                         0.1510
   input7763/Y (BUFx2_ASAP7_75t_R)               0.1655
   hold16276/Y (HB3xp67_ASAP7_75t_R)             0.1990
   g_quarter[2].data[167]$_DFF_P_/CLK            0.1821   (capture, late)
   required 0.1914                               slack 0.0077

The hold buffers HB1xp67 to HB4xp67 are barred by the platform's ``*xp*`` pattern and are freed for
this repair, since they give two to three times a BUFx2's delay for its area. Even so the hold buffers
are 12.0% of cell area, over the 8% allowed. A copy of the constraints outside the repository with a
minimum delay of 25 ps on ``slice_*`` (the slice's output registers give about 53 ps at the fast corner
through their output buffers) cut them to 3.0% at the same stage:

.. list-table::
   :header-rows: 1

   * - Run
     - ``slice_*`` minimum delay
     - Hold buffers
     - Hold buffer area
     - Cells
     - Cell area (um2)
   * - cts-writeback-2
     - 0 ps
     - 2,489
     - 10.9%
     - 16,516
     - 2,184.5
   * - cts-writeback-2-min25
     - 25 ps
     - 974
     - 3.0%
     - 14,948
     - 2,004.3

This stays open until the port budgets are split between the slice's outputs and the writeback's
inputs. The committed constraints were used for every later run. The split came next, and
route-writeback-9 (in signoff-writeback) is the run under it, at 5.45%.

Routing
-------

Global routing ends without overflow (5 tracks of first-pass overflow cleared, tightest area 94%
full), and detailed routing ends with no violations in every run. The writeback also took the changes
made for the slice (route-slice): the RAM clock buffers and, in route-writeback-8, the RAM x set so
that the pin centres fall midway between M5 tracks (16 nm east of the core edge). A via keep-out beside
the RAMs, tried in runs 4 and 5, left 4 and 1 violations at pins that sit beside the RAM's own M4
supply stripes, and was dropped here.

The first GDS merge failed because the flow's ``GDS_ALLOW_EMPTY`` had been lost from the settings, so
the merge looked for the RAM's layout.

Results
-------

Flow figures are from the extracted parasitics, each corner in a session of its own
(``make report-final-mru_writeback``). Sign-off's are from ``signoff run --only slack,electrical`` on
the final DEF, all modes and three corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-writeback-1
     - route-writeback-8
     - Sign-off on route-writeback-8
   * - Setup WNS, slow (ps)
     - +48.7 (global route)
     - +83.7
     - +82.2
   * - Setup WNS, fast (ps)
     - +209.1 (global route)
     - +229.4
     - +240.0
   * - Hold, slow (ps)
     - +25.8 (global route)
     - +37.0
     - +40.7
   * - Hold, fast (ps)
     - +4.6 (global route)
     - +9.4
     - +7.7
   * - Global route overflow
     - 0
     - 0
     -
   * - Router violations
     - 0
     - 0
     -
   * - Data nets over 75 ps
     - 6 (global route)
     - 0
     -
   * - Hold endpoints under 10 ps
     - 149 (global route)
     - 3
     -
   * - Hold endpoints under 5 ps (B0 misses)
     - 1 (global route)
     - 0
     -
   * - Cells, cell area (um2)
     - 16,739, 2,196.8
     - 16,793, 2,210.5
     -
   * - Utilization
     - 57.7%
     - 58.0%
     -
   * - SLVT, hold buffer area
     - 0.1%, 11.6%
     - 0.1%, 12.0%
     -

Sign-off's electrical group passes (slew, capacitance). The floorplan and scan check passes on the
routed DEF except for utilization, which it holds at 52% within 3 points and which is 58.0% after the
tree, repair and hold buffers.

Sign-off's clocks group passes as well: 298 ps of latency at SS, 30 ps of skew, port registers
within 19 ps of the mean, 28.7 ps of clock slew at the typical corner.

Unchecked
---------

Sign-off ran only slack, electrical and clocks, from a copy of ``signoff/mru_writeback.toml`` outside
the repository whose DEF is the final one: the committed file still names the placed DEF. Routing,
DRC, LVS, power and IR were not run. The fakeregfile has a typical view only, so every path through
the RAMs is an estimate. The views were not read by the top.
