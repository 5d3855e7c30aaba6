signoff-top: whole sign-off of the top
======================================

The top's first whole sign-off (signoff-top-1) ran on route-top-8 (``build/mru/final/mru.def``, its
GDS merged with the slice GDS of route-slice-10 and the writeback GDS of route-writeback-9), after the
slice's passing whole run and the writeback's first one. It ran alone under the sign-off lock with
``-j 6 --record`` and took 57 minutes, 41 of them in the DRC deck.

::

   SIGNOFF OPEN mru (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=44340 core_area_um2=43504 cell_area_um2=776.05 wire_length_um=93817
     power_mw=108.2 period_ns=0.909 setup_slack_ns=0.051813 hold_slack_ns=0.004473 timed_endpoints=16578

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
     - all pass; setup +51.8 ps, hold +4.5 ps over every mode and corner, by the partitions' Liberty views
   * - layout
     - placement, macros, grid, routing, power, ir
     - ir open, the rest pass; 7,988 placed cells, 64.4% utilization, no router violation, 108.2 mW
   * - decks
     - drc, lvs
     - both pass; DRC ran on 90 of 450 windows, and 139,608 markers lie in 14 rules that stock blocks break too
   * - project
     - lock, levels, goals, record
     - levels open, lock and goals pass, 17 figures recorded in ``runs/signoff.csv``

Failures and open items
-----------------------

- ``ir``: 2.00% on VDD (14.0 mV at ``u_slice2``) and 1.94% on VSS (13.6 mV at ``u_slice0``), against the
  top's 1.2%. Most of it is how the analysis loads the partitions (below), and the top's own cells
  drop at most 0.87%. It is listed in ``signoff/pending`` with ``tool:`` first.
- ``levels``: ``mru_slice`` passes, ``mru_writeback``'s whole run had failed shift-mode hold at its
  ``slice_*`` inputs, which its own row in ``signoff/pending`` covers. The writeback was being run again
  when the top's run ended, and the top's whole run must follow a passing one.

Two of the project's own checks fail on the same layout, outside sign-off, and are listed in
``signoff/pending`` too:

- ``make check-cells-mru CHECK_WORK=final``: hold buffers are 14.59% of the top's cell area, against 8%,
  after the second hold pass at the top's registers went wrong against the new slice views (route-top).
- ``make flat-timing FLAT_STAGE=final`` stops on route-slice-10's netlist. A guarded copy passes every
  mode and corner, worst hold +1.5 ps.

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
