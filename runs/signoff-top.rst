signoff-top: whole sign-off of the top
======================================

The top's second whole sign-off (signoff-top-2) ran on route-top-14 (``build/mru/final/mru.def``, its
GDS merged with the slice GDS of route-slice-10 and the writeback GDS of route-writeback-9), after
both partitions' whole runs had passed on those GDS. It ran alone under the sign-off lock with
``-j 8 --record`` and took 33 minutes, 29 of them in the DRC deck.

::

   SIGNOFF FAIL mru (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=44340 core_area_um2=43504 cell_area_um2=697.3 wire_length_um=93213
     power_mw=108.04 period_ns=0.909 setup_slack_ns=0.05339 hold_slack_ns=0.01111 timed_endpoints=16578

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - function
     - design, bench, coverage, mutants, gatesim
     - all pass; the top keeps one surviving mutant (``u_slice2.ram_read`` stuck at 1)
   * - logic
     - size, equiv, rtl, structure, crossings
     - all pass; frozen not applicable
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - all pass; setup +53.4 ps, hold +11.1 ps over every mode and corner, by the partitions' Liberty
       views (signoff-top-1: +51.8 and +4.5 ps)
   * - layout
     - placement, macros, grid, routing, power, ir
     - ir open, the rest pass
   * - decks
     - drc, lvs
     - both pass; DRC ran on 90 of 450 windows, and 139,608 markers lie in 13 rules that stock blocks break too
   * - project
     - lock, levels, goals, record
     - levels fails on the pending row alone (below), lock and goals pass, 17 figures recorded in
       ``runs/signoff.csv``

Failures and open items
-----------------------

- ``ir``: 2.00% on VDD (14.0 mV at ``u_slice2``) and 1.94% on VSS (13.6 mV at ``u_slice0``), against the
  top's 1.2%, as in signoff-top-1. Most of it is how the analysis loads the partitions (below). In
  signoff-top-1 the top's own cells dropped at most 0.87%. It is listed in ``signoff/pending`` with
  ``tool:`` first.
- ``levels``: both partitions' whole runs pass on the GDS that the top merges, so the row ``mru:levels``
  in ``signoff/pending``, which had covered the writeback's failed run, covered nothing, and the check
  fails on that ("nothing fails under the pending row mru:levels: remove the row"). The row has been
  removed since, which leaves ``ir`` as the only open check, but the run was not repeated.

The project's own checks pass on route-top-14 (route-top): hold buffers are 4.96% of the top's cell
area, against 8%, and flat timing passes every mode and corner, worst hold +1.7 ps.

signoff-top-1, on route-top-8, had the same open ``ir``, and ``levels`` open because the writeback's
whole run had not passed yet. Outside sign-off its hold buffers were 14.59% of the top's cell area,
and the flat check stopped on route-slice-10's netlist.

Drop before and after
---------------------

The bumps are given in ``signoff/mru.toml``. The chip's bumps stand over the unit in rows 21.6 um apart
that alternate between the rails, so each rail has a row every 43.2 um, with a bump every 43.2 um along
the row, and the next row of the same rail shifted by 21.6 um. That puts 25 VDD and 21 VSS bumps over
the unit, each rail's bumps about 48 um apart. Each bump is a 16 um pad, taken as three points 6 um
apart along the M9 strap beneath it. The partitions count with their own runs' power (20.28 mW a slice,
22.21 mW the writeback), and the whole unit draws 108 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop VDD
     - Drop VSS
     - Worst top cell
   * - route-top-5, M8 and M9 1.6 um every 21.6 um, M7 every 10.8 um
     - 4.66%
     - 4.07%
     - 3.1%
   * - route-top-8, M8 and M9 2 um every 7.2 um, M7 twice every 10.8 um
     - 2.00%
     - 1.94%
     - 0.87%

The route-top-5 figures come from ``--only power,ir`` with the writeback counted at no power, and
those of route-top-8 from the whole run (route-top-7, on the same grid, read 1.98% and 1.92% with
the writeback at no power). The worst point lies at the middle of a slice. The analysis
puts each partition's current on one node in the middle of each of its M6 supply pins, and current
flows towards that node from both sides:

::

   M6 61.8240 152.4450 -> M6 66.0640 152.4450   1.514e-03 A
   M6 61.8240 157.8450 -> M6 66.0640 157.8450   1.420e-03 A

About 2.6 mA a pin thus runs some 4 um along a 0.288 um pin (1.3 ohm/um) to the nearest M7 via, which
accounts for about 8 mV of the 14 mV. In the slice the same current enters along the whole pin from
its own M5 straps, and the slice's own run counts that part of its grid. The top's own cells, which
the analysis feeds through the top's strips, drop at most 5.9 mV on VDD and 6.1 mV on VSS (0.85% and
0.87%).

Unchecked
---------

- DRC ran on 90 of the die's 450 windows, as sign-off draws them.
- LVS traces metal and vias to the cells' pins and extracts no device, and does not look inside the
  partitions.
- Sign-off times the top by the partitions' Liberty views, not flat. The flat figures are in route-top.
- Power and drop rest on the RAMs' typical view and on the partitions' own runs' power, and are
  estimates.

signoff-top-3
-------------

With the stale ``mru:levels`` row removed, the same layout (route-top-14) and configuration were run once more
under the lock, with ``-j 8`` and without ``--record``. It took 33 minutes, most of it in the DRC deck.

::

   SIGNOFF OPEN mru (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   OPEN  ir           0 of 2 items passed, 555 s
           fail drop/VDD: 2.0011 % (at most 1.2), 14 mV at u_slice2 (61.824, 155.145)
           fail drop/VSS: 1.9429 % (at most 1.2), 13.6 mV at u_slice0 (61.824, 266.889)
   PASS  levels       2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 61 s
   PASS  drc          3 of 3 items passed, 1606 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=697.3 power_mw=108.04 setup_slack_ns=0.05339 hold_slack_ns=0.01111

The static drop is the only open item, and it stays listed in ``signoff/pending`` with the cause above.
