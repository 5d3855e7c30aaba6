release-1.0: the closing make signoff
=====================================

One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit ``4fa1014`` on an empty build
folder, at the make defaults (four threads for the flow, eight jobs for each sign-off run). It rebuilt
every level of A0 to GDS, ran the B0 ECO on each, signed off the six configurations one at a time and ran
the own checks. Its layouts are the same as the working folder's at that commit: every A0 and B0 DEF
compared equal byte for byte. The run took 120 minutes, about 105 of them in the six sign-off runs.

Sign-off
--------

::

   SIGNOFF PASS mru_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mru_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mru_b0 (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults, record

The B0 top's drop check could not run:

::

   ERROR ir           0 of 2 items passed, 476 s
           error drop/VDD: power.sources: ['M9', 30.28, 229.2] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 5.08, 250.8] lies on no wire of VSS

Its configuration carried its own copy of the first floorplan's bump points, two rows of which lie above
the new outline. The points now stand in one generated file, ``signoff/bumps.toml``, which both top
configurations include (commit ``a007285``; the A0 points are unchanged). The whole ``mru_b0`` run was then
made again in the same clone, on the same build, at that commit:

::

   PASS  ir           2 of 2 items passed, 625 s
   drop/VDD 0.991 % (at most 1.2), drop/VSS 1.135 % (at most 1.2)
   figures: setup_slack_ns=0.023351 hold_slack_ns=0.009416 power_mw=117.04
   SIGNOFF PASS mru_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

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
   * - ``mru_b0`` (rerun)
     - PASS
     - +23.4
     - +9.4
     - 0.99% / 1.14%
     - 68.9 ps, 75 ps
     - 10, 0

Hold counts 5 ps of uncertainty in A0 and 10 ps in B0. ``runs/signoff.csv`` holds the figures that these
runs recorded.

Own checks
----------

Every own check of the closing run passed:

::

   utilization 52.2%    mru_slice: floorplan and scan targets met
   utilization 51.5%    mru_writeback: floorplan and scan targets met
   PASS reset rtl: no control output unknown in 73 core and 83 fabric cycles after reset
   PASS scan mru: 35 chains of 72 to 624 flops shifted 1255 times
   PASS cells mru_slice: SLVT 0.9% of cells (limit 25%), hold buffers 2.58% of cell area (limit 8%)
   PASS cells mru_writeback: SLVT 0.3% of cells (limit 25%), hold buffers 5.64% of cell area (limit 8%)
   PASS cells mru: SLVT 1.1% of cells (limit 25%), hold buffers 4.13% of cell area (limit 8%)
   PASS flat timing final: every mode and corner
   PASS B0 record mru_slice (52 of 19374 A0 instances changed, largest move 0.000 um)
   PASS B0 record mru_writeback (48 of 17211, 0.000 um)
   PASS B0 record mru (10 of 12258, 0.000 um)
   PASS cells mru_slice (B0): SLVT 0.9% of cells, hold buffers 2.69% of cell area
   PASS cells mru_writeback (B0): SLVT 0.2% of cells, hold buffers 5.68% of cell area
   PASS cells mru (B0): SLVT 1.1% of cells, hold buffers 4.20% of cell area
   Verdict: EQUIVALENT (B0 against A0, each level)
   PASS flat timing final (B0 netlists and constraints): every mode and corner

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

The late-change report of A0 lists the partitions' slowest nets and thinnest hold ends against B0's
targets: the writeback had 7 data nets over 75 ps (worst 78.5 ps) and 17 hold ends under 10 ps, which its
B0 ECO mended (30 slew and 18 hold buffers).
