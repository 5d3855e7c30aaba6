release-1.0: the closing make signoff
=====================================

One ``make signoff`` ran from a clean clone of commit ``4530d68`` on an empty build folder, at the make
defaults (four threads for the flow, eight jobs for each sign-off run). The clone stood beside the working
folder, so the sign-off command found the reference copy of the locked limits and ran its lock check, and
the run did not record (no ``SIGNOFF_ARGS``), so each record check compared the run's figures with the
committed ``runs/signoff.csv``. It rebuilt every level of A0 to GDS, ran the B0 ECO on each, signed off the
six configurations one at a time and ran the own checks. It took 117.5 minutes and ended::

   PASS signoff: every level and revision, and every own check

Every A0 and B0 DEF of this run compared equal byte for byte with those of the earlier closing run
(commit ``4fa1014``, below) and of the working folder's build.

Sign-off
--------

::

   SIGNOFF PASS mru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_writeback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mru_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_writeback_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_b0: 31 passed; not applicable: antenna, rebuilt, faults

Lock and record passed in all six, for example in ``mru_b0``::

   lock: files: 0 of 3 locked files are missing or changed
   record: listed: 0 figures are not in runs/signoff.csv (--record writes them)
   record: measured: 0 recorded figures were not measured
   frozen: clock_tree, logic, placement, pins, pin_order, outline: 0 changes each
   ir: drop/VDD: 0.991 % (at most 1.2), 6.94 mV at u_slice0 (64.308, 195.849)
   ir: drop/VSS: 1.135 % (at most 1.2), 7.95 mV at u_slice3 (64.308, 27.273)
   electrical: slew/func/SS: 0 pins over; worst clkbuf_8_3_0_core_clk/A 0.06888 ns (at most 0.075)

The antenna check has nothing to judge (the kit has no antenna rules), no view is rebuilt from a
characteriser and no fault is planted. Frozen applies to the B0 configurations, and levels to the tops.

Per configuration (sign-off's figures, slack at its worst corner and mode):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop VDD / VSS
     - Worst slew, limit
     - B0 cells added, moved
   * - ``mru_slice``
     - PASS
     - +45.6
     - +8.0
     - 0.40% / 0.58%
     - 72.8 ps (a clock leaf), 100 ps
     - 
   * - ``mru_writeback``
     - PASS
     - +99.5
     - +6.5
     - 0.65% / 0.64%
     - 75.0 ps (a hold buffer's input), 100 ps
     - 
   * - ``mru``
     - PASS
     - +23.4
     - +14.4
     - 0.99% / 1.13%
     - 68.9 ps (a clock buffer), 100 ps
     - 
   * - ``mru_slice_b0``
     - PASS
     - +45.6
     - +5.6
     - 0.40% / 0.58%
     - 72.8 ps, 75 ps
     - 52, 0
   * - ``mru_writeback_b0``
     - PASS
     - +97.7
     - +6.8
     - 0.65% / 0.64%
     - 69.1 ps, 75 ps
     - 48, 0
   * - ``mru_b0``
     - PASS
     - +23.4
     - +9.4
     - 0.99% / 1.14%
     - 68.9 ps, 75 ps
     - 10, 0

Hold counts 5 ps of uncertainty in A0 and 10 ps in B0. The figures lie within sign-off's record bar of
``runs/signoff.csv``, which the earlier closing run and its ``mru_b0`` rerun wrote.

Own checks
----------

Every own check passed (excerpts of the run's log, paths shortened):

::

   mru_slice: floorplan and scan targets met          (utilization 52.2%)
   mru_writeback: floorplan and scan targets met      (utilization 51.5%)
   mru: floorplan and scan targets met
   PASS reset rtl: no control output unknown in 73 core and 83 fabric cycles after reset, 20/20 color, 16/16 pointer and 4/4 mask beats
   PASS reset synth: (the same)
   PASS scan mru_slice: 7 chains of 72 to 595 flops shifted 1197 times
   PASS scan mru_writeback: 5 chains of 623 to 624 flops shifted 1255 times
   PASS scan mru: 35 chains of 72 to 624 flops shifted 1255 times
   PASS cells mru_slice: SLVT 0.9% of cells (limit 25%), hold buffers 2.58% of cell area (limit 8%)
   PASS cells mru_writeback: SLVT 0.3% of cells (limit 25%), hold buffers 5.64% of cell area (limit 8%)
   PASS cells mru: SLVT 1.1% of cells (limit 25%), hold buffers 4.13% of cell area (limit 8%)
   PASS flat timing final: every mode and corner, in build/flat/final/summary.txt
   mru_slice: 52 of 19374 A0 instances changed (52 added), limit 581 (3%); largest move 0.000 um, limit 2 um
   mru_writeback: 48 of 17211 A0 instances changed (48 added), limit 516 (3%); largest move 0.000 um, limit 2 um
   mru: 10 of 12258 A0 instances changed (10 added), limit 367 (3%); largest move 0.000 um, limit 2 um
   PASS B0 record mru_slice / mru_writeback / mru
   PASS cells mru_slice: SLVT 0.9% of cells (limit 25%), hold buffers 2.69% of cell area (limit 8%)      (B0)
   PASS cells mru_writeback: SLVT 0.2% of cells (limit 25%), hold buffers 5.68% of cell area (limit 8%)  (B0)
   PASS cells mru: SLVT 1.1% of cells (limit 25%), hold buffers 4.20% of cell area (limit 8%)            (B0)
   Verdict: EQUIVALENT (exit 0), for each level's B0 netlist against its A0 netlist
   PASS flat timing final: every mode and corner, in build/flat/b0/summary.txt
   PASS handoff-a0: build/handoff/a0
   PASS handoff-b0: build/handoff/b0

Flat timing, worst over both modes and corners:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup (ps)
     - Hold (ps)
   * - A0
     - +25.8, ``pointer_fill_valid`` into the fill-data clock gate, slow
     - +12.9, ``color_in_data[1564]`` into slice 3, fast
   * - B0, 10 ps of hold uncertainty
     - +25.8, the same path
     - +8.2, a scan path inside the writeback's mask table, fast

The late-change report now counts the nets behind clock gates apart from the data nets. On A0, against
B0's targets, the writeback had 7 data nets over 75 ps (worst 78.5 ps) and 17 hold ends under 10 ps at SS,
which its B0 ECO mended (30 slew and 18 hold buffers); no net behind a clock gate was over 75 ps at any
level. On B0 the slowest data nets at SS are 65.3 ps (slice), 70.4 ps (writeback) and 64.7 ps (top), and
the slowest nets behind clock gates 73.8, 55.5 and 38.7 ps.

The earlier closing run
-----------------------

The first ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, of commit ``4fa1014``, gave SIGNOFF PASS
for five configurations and failed ``mru_b0``, whose drop check could not run::

   ERROR ir           0 of 2 items passed, 476 s
           error drop/VDD: power.sources: ['M9', 30.28, 229.2] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 5.08, 250.8] lies on no wire of VSS

That configuration carried its own copy of the first floorplan's bump points, two rows of which lie above
the present outline. Commit ``a007285`` put the points in one generated file, ``signoff/bumps.toml``, that
both top configurations include, and a rerun of ``mru_b0`` on the same build passed. That run recorded its
figures, so its record checks wrote ``runs/signoff.csv``, and it ran in a folder without the reference copy
of the locked limits, so its lock checks were not applicable. The release run above settles both.
