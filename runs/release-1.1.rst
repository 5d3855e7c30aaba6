release-1.1: the closing make signoff
=====================================

One ``make signoff`` ran from a clean clone of commit ``170e064`` on an empty build folder under
``/var/cache``, at the make defaults (four threads for the flow, eight jobs for each sign-off run). The clone
stood beside the working folder, so the sign-off command found the reference copy of the locked limits and
ran its lock check, and the run did not record (no ``SIGNOFF_ARGS``), so each record check compared the
run's figures with the committed ``runs/signoff.csv`` of run record-1.1. It rebuilt every level of A0 to GDS
with the RAMs' kit-scaled views, ran the B0 ECO on each, signed off the six configurations one at a time
and ran the own checks. It took 124 minutes (7,426 s; for its first 20 minutes CI and a bump-offsets run of the working folder
shared the machine) and ended::

   PASS signoff: every level and revision, and every own check

Every A0 and B0 DEF of this run compared equal byte for byte with those of the build of run record-1.1.
Then ``make -j 3 bump-offsets BUMP_ROOTS=/tmp/mru-bump-release`` ran in the same clone on the same build
(480 s) and passed. CI (``.ci/run`` with an empty home folder, from another clean clone of the same commit)
passed: 11 passed, 0 failed, in 760 s.

.. image:: release-1.1-top.png
   :width: 160

The routed top of this run (``make picture-final-mru``, M5 to M7; the same picture, byte for byte, as that of
the record runs' build).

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

   lock: files: 0 of 4 locked files are missing or changed
   record: listed: 0 figures are not in runs/signoff.csv (--record writes them)
   record: measured: 0 recorded figures were not measured
   record: setup_slack_ns: 0.057854, recorded as 0.057854 (within 0.0182)
   record: hold_slack_ns: 0.010484, recorded as 0.010484 (within 0.0182)
   frozen: clock_tree, logic, placement, pins, pin_order, outline: 0 changes each
   levels: mru_slice: build/signoff/mru_slice_b0/report.json says PASS
   levels: mru_writeback: build/signoff/mru_writeback_b0/report.json says PASS
   ir: drop/VDD: 0.74557 % (at most 1.2), 5.22 mV at u_slice0 (64.308, 195.849)
   ir: drop/VSS: 0.85943 % (at most 1.2), 6.02 mV at u_slice3 (64.308, 27.273)
   electrical: slew/func/SS: 0 pins over; worst _03619_/A 0.06631 ns (at most 0.075)

Every recorded figure of every configuration equalled the record (the record check's bars are 2% of
each figure, or 18.2 ps for slack).

The antenna check has nothing to judge (the kit has no antenna rules), no view is rebuilt from a
characteriser and no fault is planted. Frozen applies to the B0 configurations, and levels to the tops.

Per configuration (sign-off's figures; slack at its worst corner and mode, slew at SS):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop VDD / VSS
     - Worst slew at SS (a data net in each), limit
     - B0 cells added, moved
   * - ``mru_slice``
     - PASS
     - +35.6
     - +8.3
     - 0.40% / 0.49%
     - 85.7 ps, 100 ps
     - 
   * - ``mru_writeback``
     - PASS
     - +127.1
     - +5.2
     - 0.65% / 0.64%
     - 84.4 ps, 100 ps
     - 
   * - ``mru``
     - PASS
     - +57.9
     - +15.5
     - 0.75% / 0.86%
     - 66.3 ps, 100 ps
     - 
   * - ``mru_slice_b0``
     - PASS
     - +35.6
     - +6.3
     - 0.40% / 0.49%
     - 70.4 ps, 75 ps
     - 34, 0
   * - ``mru_writeback_b0``
     - PASS
     - +127.1
     - +5.2
     - 0.65% / 0.64%
     - 70.1 ps, 75 ps
     - 186, 0
   * - ``mru_b0``
     - PASS
     - +57.9
     - +10.5
     - 0.75% / 0.86%
     - 66.3 ps, 75 ps
     - 4, 0


Hold counts 5 ps of uncertainty in A0 and 10 ps in B0. The worst pin of sign-off's slew check lies on a
data net in each configuration. The top's drop is that at the signed-off bump offset.

Drop at the worst bump offsets
------------------------------

::

   0,0  PASS  drop/VDD 0.74543 % (at most 1.2), 5.22 mV at u_slice0 (64.308, 195.849)  drop/VSS 0.85929 % (at most 1.2), 6.02 mV at u_slice3 (64.308, 27.273)
   0,8.9  PASS  drop/VDD 0.749 % (at most 1.2), 5.24 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.97129 % (at most 1.2), 6.8 mV at u_slice3 (64.308, 27.273)
   0,30.5  PASS  drop/VDD 0.964 % (at most 1.2), 6.75 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.64714 % (at most 1.2), 4.53 mV at u_slice2 (64.308, 83.337)
   36,8.9  PASS  drop/VDD 0.77814 % (at most 1.2), 5.45 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.99114 % (at most 1.2), 6.94 mV at u_slice3 (64.308, 27.273)
   36,30.5  PASS  drop/VDD 1.0017 % (at most 1.2), 7.01 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.52557 % (at most 1.2), 3.68 mV at u_slice2 (64.308, 83.337)
   PASS bump-offsets: 5 offsets

The worst offset of each rail: VSS 0.991% with the pattern 36 um east and 8.9 um north, VDD 1.002% at 36 um
east and 30.5 um north, against 1.309% and 1.336% on the grid of release 1.0 (run bump-offsets-2).

Own checks
----------

Every own check passed (excerpts of the run's log, paths shortened):

::

   mru_slice: floorplan and scan targets met      (utilization 52.3%)
   mru_writeback: floorplan and scan targets met  (utilization 51.5%)
   mru: floorplan and scan targets met            (utilization 81.1%)
   PASS reset rtl: no control output unknown in 73 core and 83 fabric cycles after reset, 20/20 color, 16/16 pointer and 4/4 mask beats
   PASS reset synth: (the same)
   PASS scan mru_slice: 7 chains of 72 to 595 flops shifted 1197 times
   PASS scan mru_writeback: 5 chains of 623 to 624 flops shifted 1255 times
   PASS scan mru: 35 chains of 72 to 624 flops shifted 1255 times
   PASS cells mru_slice: SLVT 0.4% of cells (limit 25%), hold buffers 2.75% of cell area (limit 8%)
   PASS cells mru_writeback: SLVT 0.1% of cells (limit 25%), hold buffers 4.22% of cell area (limit 8%)
   PASS cells mru: SLVT 0.3% of cells (limit 25%), hold buffers 5.37% of cell area (limit 8%)
   PASS late change mru_slice func ss: 1 of 19386 data nets over 75 ps (worst 86.2 ps), 0 of 33 nets behind clock gates, 0 hold endpoints under 10 ps
   PASS late change mru_writeback func ss: 6 of 17430 data nets over 75 ps (worst 84.9 ps), 0 of 29 nets behind clock gates, 7 hold endpoints under 10 ps (worst 7.4 ps)
   PASS late change mru func ss: 0 of 14397 data nets over 75 ps, 0 of 4 nets behind clock gates, 0 hold endpoints under 10 ps
   PASS RAM paths mru_slice func ss: 3 classes on 1 RAMs       (and func ff, shift ss, shift ff)
   PASS RAM paths mru_writeback func ss: 6 classes on 2 RAMs   (and func ff, shift ss, shift ff)
   PASS flat timing final: every mode and corner, in build/flat/final/summary.txt
   mru_slice: 34 of 19055 A0 instances changed (34 added), limit 571 (3%); largest move 0.000 um, limit 2 um
   mru_writeback: 186 of 16722 A0 instances changed (186 added), limit 501 (3%); largest move 0.000 um, limit 2 um
   mru: 4 of 12131 A0 instances changed (4 added), limit 363 (3%); largest move 0.000 um, limit 2 um
   PASS B0 record mru_slice / mru_writeback / mru
   PASS late change mru_slice func slow: ... data nets (worst 72.5 ps), 33 of 33 nets behind clock gates (worst 58.5 ps)      (B0)
   PASS late change mru_writeback func slow: ... data nets (worst 70.6 ps), 29 of 29 nets behind clock gates (worst 65.5 ps)  (B0)
   PASS late change mru func slow: ... data nets (worst 70.0 ps), 4 of 4 nets behind clock gates (worst 48.2 ps)              (B0)
   PASS cells mru_slice: SLVT 0.4% of cells (limit 25%), hold buffers 2.80% of cell area (limit 8%)      (B0)
   PASS cells mru_writeback: SLVT 0.1% of cells (limit 25%), hold buffers 4.61% of cell area (limit 8%)  (B0)
   PASS cells mru: SLVT 0.3% of cells (limit 25%), hold buffers 5.40% of cell area (limit 8%)            (B0)
   Verdict: EQUIVALENT (exit 0), for each level's B0 netlist against its A0 netlist
   PASS flat timing final: every mode and corner, in build/flat/b0/summary.txt
   PASS handoff-a0: build/handoff/a0
   PASS handoff-b0: build/handoff/b0

Flat timing, worst over both modes and corners: A0 setup +68.0 ps (``pointer_fill_valid`` into the fill-data
clock gate, slow), hold +12.0 ps (``color_in_valid`` into the top's ingress, fast); B0 with 10 ps of hold
uncertainty setup +63.7 ps (a writeback register to ``color_out_data[642]``, slow), hold +9.3 ps (inside the
writeback's mask table, fast).

The A0 late-change report reads A0 against B0's targets: the slice had one data net over 75 ps at SS and the
writeback six, which the B0 ECO mended (186 buffers in the writeback, 34 in the slice, 4 at the top).

RAM paths
---------

``make report-ram`` in the same run, worst slack in ps in functional mode (shift mode gave the same hold figures):

.. list-table::
   :header-rows: 1

   * - Level, worst RAM path
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``mru_slice``: release 1.0, typical view with 10% derate (run ram-corners-1)
     - +132.3
     - +102.5
     - +385.2
     - +19.6
   * - ``mru_slice``: release 1.0 layout, scaled views (run ram-corners-1)
     - -11.0
     - +69.4
     - +402.4
     - +19.6
   * - ``mru_slice``: release 1.1
     - +85.5, pointer RAM to ``sample_low_c3[185]``
     - +60.3, ``fill_data_q`` into the pointer RAM (fabric_clk)
     - +398.2, ``start_zero_pointers`` to the read enable
     - +15.6, ``fill_data_q`` into the pointer RAM (fabric_clk)
   * - ``mru_writeback``: release 1.0, typical view with 10% derate
     - +295.2
     - +94.1
     - +571.2
     - +14.0
   * - ``mru_writeback``: release 1.0 layout, scaled views
     - +262.1
     - +61.0
     - +579.7
     - +14.0
   * - ``mru_writeback``: release 1.1
     - +290.7, ``line_index`` to the low mask RAM's read enable
     - +56.9, ``line_index`` into the high mask RAM's read address
     - +588.9, ``line_index`` to the high mask RAM's read enable
     - +16.7, the same path

Every class meets timing in both modes at both corners. The RAM's own hold check is 83 ps at SS and 50 ps at
FF in these views (Plan, section RAM corners).

