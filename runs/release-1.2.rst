release-1.2: the closing make signoff
=====================================

One ``make signoff`` ran from a clean clone of commit ``ad0797a`` on an empty build folder under
``/var/cache``, at the make defaults (four threads for the flow, eight jobs for each sign-off run). The clone
stood beside the working folder, so the sign-off command found the reference copy of the locked limits and
ran its lock check, and the run did not record, so each record check compared the run's figures with the
committed ``runs/signoff.csv``: the 1.1 GHz configurations with the rows of run record-1.1, unchanged since
release 1.1, and the 1.2 GHz configurations with the rows of run signoff-1200. It rebuilt every level of both
grades to GDS, ran the B0 ECO on each 1.1 GHz level, signed off the nine configurations one at a time and ran
the own checks of both grades. It took 153 minutes (9,159 s; CI of another clone ran beside it for its last 20 minutes) and ended::

   PASS signoff: every level and revision, and every own check

Every DEF of this run, A0, B0 and the grade, compared equal byte for byte with those of the working build
(release 1.1's layouts for the six 1.1 GHz configurations, run signoff-1200's for the grade).

.. image:: release-1.2-top.png
   :width: 160

The routed top of the 1.2 GHz grade from this run (``make picture-final-mru_1200``, M5 to M7), the same
picture byte for byte as route-1200-top.png.

Sign-off
--------

::

   SIGNOFF PASS mru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_writeback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mru_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_writeback_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mru_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_writeback_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lock and record passed in all nine, for example::

   mru_b0    lock: files: 0 of 7 locked files are missing or changed
   mru_b0    record: setup_slack_ns: 0.057854, recorded as 0.057854 (within 0.0182)
   mru_b0    record: hold_slack_ns: 0.010484, recorded as 0.010484 (within 0.0182)
   mru_1200  lock: limits: 0 locked limits files of this name are not included
   mru_1200  record: setup_slack_ns: 0.004821, recorded as 0.004821 (within 0.0167)
   mru_1200  record: hold_slack_ns: 0.012034, recorded as 0.012034 (within 0.0167)
   mru_1200  levels: mru_slice: build/signoff/mru_slice_1200/report.json says PASS

Per configuration (sign-off's figures; slack at its worst corner and mode, slew at SS):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Drop VDD / VSS
     - Worst slew at SS, limit
     - Cells, routed utilization
     - Power, TT
   * - ``mru_slice``
     - +35.6
     - +8.3
     - 0.40% / 0.49%
     - 85.7 ps, 100 ps
     - 18,095, 55.8%
     - 22.1 mW
   * - ``mru_writeback``
     - +127.1
     - +5.2
     - 0.65% / 0.64%
     - 84.4 ps, 100 ps
     - 15,100, 54.5%
     - 23.5 mW
   * - ``mru``
     - +57.9
     - +15.5
     - 0.75% / 0.86%
     - 66.3 ps, 100 ps
     - 7,115, 81.3%
     - 117.1 mW, the unit
   * - ``mru_slice_b0``
     - +35.6
     - +6.3
     - 0.40% / 0.49%
     - 70.4 ps, 75 ps
     - 18,129, 55.8%
     - 22.1 mW
   * - ``mru_writeback_b0``
     - +127.1
     - +5.2
     - 0.65% / 0.64%
     - 70.1 ps, 75 ps
     - 15,286, 54.7%
     - 23.5 mW
   * - ``mru_b0``
     - +57.9
     - +10.5
     - 0.75% / 0.86%
     - 66.3 ps, 75 ps
     - 7,119, 81.3%
     - 117.2 mW, the unit
   * - ``mru_slice_1200``
     - +24.2
     - +7.8
     - 0.42% / 0.44%
     - 65.7 ps, 75 ps
     - 19,850, 59.5%
     - 24.7 mW
   * - ``mru_writeback_1200``
     - +31.3
     - +8.6
     - 0.795% / 0.69%
     - 64.5 ps, 75 ps
     - 16,404, 58.4%
     - 25.7 mW
   * - ``mru_1200``
     - +4.8
     - +12.0
     - 0.83% / 0.96%
     - 67.5 ps, 75 ps
     - 7,695, 81.5%
     - 130.7 mW, the unit

Own checks
----------

Both grades' own checks passed in the same run (``signoff-checks`` for 1.1 GHz, ``signoff-checks-grade`` for
the grade): floorplan and scan targets, reset on the RTL and the synthesized netlists, scan shift through
every chain, SLVT and hold-buffer shares, the slew and hold report, clock insertion and skew, RAM paths at SS
and FF, flat timing, the B0 record, timing and equivalence, and the hand-off views of A0, B0 and the grade::

   PASS cells mru_slice: SLVT 0.3% of cells (limit 25%), hold buffers 3.33% of cell area (limit 8%)
   PASS cells mru_writeback: SLVT 0.1% of cells (limit 25%), hold buffers 6.74% of cell area (limit 8%)
   PASS cells mru: SLVT 2.5% of cells (limit 25%), hold buffers 3.47% of cell area (limit 8%)
   PASS flat timing final: every mode and corner, in build/flat_1200/final/summary.txt
   PASS handoff-1200: build/handoff/1200

Flat timing, worst setup and hold over both modes and corners (ps):

.. list-table::
   :header-rows: 1

   * - Build
     - Setup
     - Hold
   * - 1.1 GHz A0
     - +68.0, ``pointer_fill_valid`` into the fill data gate
     - +12.0, ``color_in_valid`` into the ingress
   * - 1.1 GHz B0
     - +63.7, writeback to ``color_out_data[642]``
     - +9.3, inside the writeback's mask table
   * - 1.2 GHz
     - +14.7, writeback to ``mask_out_addr[10]``
     - +7.3, ``pointer_out_credit`` into its credit counter

The grade's worst RAM paths are +20.4 ps of setup at SS (slice, ``start_beat[0]`` into the pointer RAM's
read address) and +15.6 ps of hold at FF (slice, fill data into the write port).

Bump offsets and CI
-------------------

``make -j 3 bump-offsets BUMP_ROOTS=/tmp/mru-bump-release12`` then ran in the same clone on the same build
and passed for both tops, five offsets each::

   PASS bump-offsets mru_1200: 5 offsets    worst VSS 1.1077 % at 36,8.9   worst VDD 1.1196 % at 36,30.5
   PASS bump-offsets mru: 5 offsets         worst VSS 0.99114 % at 36,8.9  worst VDD 1.0017 % at 36,30.5

CI (``.ci/run`` with an empty home folder, from a clean clone of commit ``f3bcb14``, whose changes after
``ad0797a`` are documents and run records) passed: 18 passed, 0 failed, in 1,199 s.

Not run here
------------

The bump sweep over all 34 offsets was not run for the grade; the five offsets are the signed-off one and
the worst of release 1.1's sweep, and the grade's grid and bump pattern are release 1.1's.
