eco-b0: hold and slew ECO of every level for B0
===============================================

B0 takes 10 ps of hold uncertainty and 75 ps of slew on data nets. Each level's B0 layout is made
by ``make eco`` (``eco/eco.tcl``) from a copy of its routed A0 database, with the A0 parasitics at
both corners and the B0 flow SDC. One repair round was enough at every level. The slice is changed
once, and its B0 views serve all four placements at the top.

There were two rounds. The first ran on route-slice-11, route-writeback-11 and route-top-17 and is
described below under First round. Its slice failed sign-off's electrical group on the clock tree,
which B0 may not change, so A0's trees were rebuilt with trunk buffers (route-slice-12 and
route-top-20) and the ECO ran again on those. The writeback's A0 layout did not change.

Final round
-----------

From the ECO's own log, A0 timed with the B0 SDCs and A0's extraction before the round:

.. list-table::
   :header-rows: 1

   * - Level
     - A0 under B0: setup, hold (ps)
     - Data pins over 75 ps
     - Added hold buffers
     - Added slew buffers
     - Changed, limit (3%)
     - Largest move
   * - slice (route-slice-12)
     - 10.4, 1.2
     - 0
     - 52
     - 0
     - 52 of 19,374, 581
     - 0
   * - writeback (route-writeback-11)
     - 102.9, -3.9
     - 29
     - 18
     - 30
     - 48 of 17,211, 516
     - 0
   * - top (route-top-20)
     - 22.4, 8.0
     - 0
     - 10
     - 0
     - 10 of 12,258, 367
     - 0

Hold here counts the 10 ps of uncertainty, and the ECO repairs to 5 ps beyond it. After the round
(``make report-b0``, the flow's extraction, one corner a session):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Slowest data net (ps)
     - Hold buffers (% of area)
     - SLVT (% of cells)
   * - slice B0
     - 10.3
     - 24.0
     - 6.0
     - 73.8
     - 2.69
     - 0.9
   * - writeback B0
     - 94.5
     - 10.7
     - 7.8
     - 70.4
     - 5.68
     - 0.2
   * - top B0
     - 23.0
     - 37.6
     - 8.5
     - 64.7
     - 4.20
     - 1.1

Flat timing across the B0 levels (``make flat-timing-b0``) passes in both modes at both corners:
worst setup +25.8 ps (``pointer_fill_valid`` into the fill-data clock gate, slow corner) and worst
hold +8.2 ps (a scan path inside the writeback's mask table, fast corner). Each B0 netlist is proved
equal to its A0 netlist (``make equivalence-b0``). The sign-off results are in the closing run.

First round
-----------

Before and after, first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 under the B0 SDCs against B0, from ``make report-b0`` (the flow's extraction, one corner a
session). Setup is the same in both modes, and so is hold. Nets are told apart by their signal type,
so the nets behind the clock gates count as clock nets here.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Data nets over 75 ps
     - Slowest data net (ps)
     - Hold buffers (% of area)
     - SLVT (% of cells)
   * - slice A0
     - 8.7
     - 18.9
     - 3.0
     - 1
     - 75.7
     - 3.5
     - 0.3
   * - slice B0
     - 8.0
     - 22.3
     - 6.5
     - 0
     - 69.9
     - 3.6
     - 0.3
   * - writeback A0
     - 94.5
     - 0.3
     - 2.9
     - 7
     - 78.5
     - 5.6
     - 0.3
   * - writeback B0
     - 94.5
     - 10.7
     - 7.8
     - 0
     - 70.4
     - 5.7
     - 0.2
   * - top A0
     - 47.3
     - 29.1
     - 6.0
     - 0
     - 71.2
     - 4.9
     - 0.4
   * - top B0
     - 47.3
     - 29.1
     - 6.0
     - 0
     - 66.7
     - 5.1
     - 0.4

Flat timing across the B0 levels (``make flat-timing-b0``) passes in both modes at both corners,
with 6.6 ps of hold at the fast corner (``pointer_fill_data[242] -> u_fill_side.fill_data[242]``).
A0 timed flat with the B0 constraints also had 6.6 ps, at ``color_in_addr[12]``.

What changed, first round
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO added buffers and changed nothing else (``runs/b0/*.csv``):

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Hold buffers
     - Slew buffers
     - Limit (3%)
     - Largest move
     - Runtime
   * - slice
     - 27
     - 25
     - 2
     - 590
     - 0
     - 45 s
   * - writeback
     - 48
     - 18
     - 30
     - 516
     - 0
     - 48 s
   * - top
     - 17
     - 16
     - 1
     - 363
     - 0
     - 44 s

Runtimes cover the ECO, the final extraction, the GDS and the views, at four threads. Two runs on
the same A0 gave the same DEF at every level.

The top's common hold pass found nothing under its margin. Its 16 hold buffers come from A0's pass
on the core_clk input paths, which the ECO repeats with A0's 30 ps margin, because flat timing takes
those ports' clock earlier than the top alone. The worst of them was ``u_ingress.tag_addr[12]`` at
18.7 ps. On the earlier floorplan this pass mended a flat hold miss of 3.3 ps at ``scan_in[34]``.

The first tries showed two things:

- Hold repair without the router's option that keeps it to the ends that miss padded every end
  near the margin. On the slice of the earlier floorplan it added 318 buffers and resized 198 cells for 17 ends, against 16
  buffers and 3 resizes with the option. The ECO now takes the flow's hold repair options.
- With the cells free during repair, the writeback round on route-writeback-10 resized 29 cells,
  swapped 25 to another threshold voltage and shifted 4 neighbours by 0.108 um. We now lock every
  placed cell while the repairs run, so they add buffers instead (109 in place of 130 changes on
  that database), no A0 cell moves, and the B0 sign-off can keep the placement frozen.

Sign-off groups, first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run ... --only frozen`` passes at every level, with the clock tree, logic, placement,
pins, pin order and outline kept against the A0 DEF. It counts the same added cells as the record,
and no removed, resized or moved cell.

``--only timing`` passes in full on the writeback and the top. Sign-off's own extraction gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Timing group
   * - slice
     - 44.7
     - 23.6
     - 5.9
     - electrical fails
   * - writeback
     - 97.7
     - 8.8
     - 6.8
     - pass
   * - top
     - 48.6
     - 29.5
     - 6.3
     - pass

The figures are the same in both modes. On the slice:

::

   PASS  slack        36 of 36 items passed, 226 s
   FAIL  electrical   11 of 13 items passed, 225 s
           fail slew/func/SS: 12 pins over; worst clkbuf_leaf_0__03716_/A 0.07608 ns (at most 0.075), clkbuf_leaf_12__03716_/A 0.07605 ns (at most 0.075)
   figures: period_ns=0.909 setup_slack_ns=0.044667 hold_slack_ns=0.005886 timed_endpoints=15934 exceptions=2 excepted_endpoints=0

The 12 pins are the inputs of the leaf clock buffers of two gated trees, fed from the ``BUFx12f``
root buffers behind their clock gates. The B0 SDCs set 75 ps on the clocks' data paths and leave
clock nets at A0's 100 ps, because the tree is frozen. Sign-off's timer counts a net behind a clock
gate as a data net, so the 75 ps falls on these clock nets too. They were at 76 ps in A0 as well,
and only a change of the frozen tree can mend them. A0's trees were therefore rebuilt with a trunk
buffer every 40 um in the slice and 80 um at the top (whose fill-data clock gate had 91 ps on its
trunk after the slice's change), and in the final round every B0 level passes the electrical group
(``--only electrical,slack`` on the slice and the top; the writeback did not change).

Configuration
-------------

The B0 configurations include the A0 limits. The limits file names each clock, and its entries
bind before the configuration's own, so an entry there cannot raise the hold uncertainty to 10 ps.
A copy of the slice's B0 configuration that read the A0 SDCs (5 ps) still passed the sdc check. The
10 ps and the 75 ps therefore stand in the B0 SDCs, which the slack and electrical checks time,
while the sdc check holds them to A0's limits only.

Not run
-------

- No whole sign-off of any B0 level, and no function, decks, layout or project group.
- The sign-off's own equivalence checks (equiv, rtl). ``make equivalence-b0`` proves each B0
  netlist equal to its A0 netlist instead.
