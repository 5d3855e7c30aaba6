release-1.4: the closing make signoff, make meco and bump offsets
=================================================================

One ``make signoff`` ran from a clean clone of commit ``a57a538`` on an empty build folder under
``/var/cache``, with twelve jobs for each sign-off run (``SIGNOFF_JOBS=12``) and the flow at its default of
four threads. The clone stood beside the working folder, so the sign-off command ran its lock check. The run
did not record, so each record check compared the run's figures with the committed ``runs/signoff.csv``: the
six 1.1 GHz configurations with the rows of run record-1.1, the grade's three with the rows of run spares-1,
both unchanged, and the derivative's two with the rows of run derivative-1. It rebuilt every level of both
grades and of the derivative to GDS, ran the B0 ECO on each 1.1 GHz level, signed off the eleven
configurations one at a time and ran the own checks of both grades and of the derivative. CI of another
clone (commit ``59a1971``) ran beside it for its first 30 minutes. The machine was a new one, with an empty
cache. It took 172 minutes (10,346 s) and ended::

   PASS signoff: every level and revision, and every own check

The B0 ECO's records (``runs/b0/``) came out unchanged, and the clone held no changed file after the run.
The derivative's DEFs and netlists, and the B0 writeback's, compared equal byte for byte with those of the
working build of run derivative-1. The released layouts of earlier releases were built on another machine and
are gone, so their sameness rests on the record checks, which compare every recorded figure.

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
   SIGNOFF PASS mru_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mru_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of the derivative, from the same run::

   PASS reset synth: no control output unknown in 89 core and 101 fabric cycles after reset, 20/20 color, 16/16 pointer and 4/4 mask beats
   PASS scan mru_slice: 7 chains of 72 to 497 flops shifted 1001 times
   PASS scan mru: 35 chains of 72 to 624 flops shifted 1255 times
   PASS cells mru_slice: SLVT 0.8% of cells (limit 25%), hold buffers 3.17% of cell area (limit 8%)
   PASS cells mru: SLVT 0.1% of cells (limit 25%), hold buffers 3.81% of cell area (limit 8%)
   PASS spares mru_slice_l2: 2.00% of cell area (limits 1.5 to 3%), coverage 13.7 um (limit 15 um)
   PASS spares mru_l2: 2.54% of cell area (limits 1.5 to 3%), coverage 14.3 um (limit 15 um)
   PASS flat timing final: every mode and corner, in /work/release14/build/flat_l2/final/summary.txt
   PASS save-latency: save-only first-beat latency 6 cycles (shortest 6) over 24 lines, limit 13, 0 cycles of ready low
   PASS handoff-l2: /work/release14/build/handoff/l2

Flat timing, worst over both modes and corners (setup / hold): A0 +68.0 / +12.0 ps, B0 +63.7 / +9.3 ps,
the 1.2 GHz grade +14.9 / +7.5 ps, the derivative +24.6 / +9.3 ps. The first three equal release 1.3's.

Metal-only ECO rehearsal
------------------------

``make meco`` then ran on the same build with ``SIGNOFF_ARGS=--record``. It built the rehearsal on the grade's
routed layouts of this run and signed off its three configurations one at a time. It took 50 minutes
(2,977 s), beside the bump offsets, and left ``runs/signoff.csv`` unchanged, so the rehearsal's figures are
those of release 1.3. The top's configuration has no frozen table now (Plan, section Metal-only ECO), and
its run passed where release 1.3's stood open on that table::

   SIGNOFF PASS mru_slice_1200_meco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mru_writeback_1200_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_1200_meco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS meco top: the rehearsal's top DEF and netlist are the grade's, byte for byte

Bump offsets
------------

``make -j 3 bump-offsets`` ran on the same build beside ``make meco`` and took 33 minutes (1,979 s). The two
four-lane tops gave the figures of release 1.3 at their five offsets each. The derivative's top ran at 13
offsets, every east-west position of the pattern at the worst north-south offsets of each rail:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - VDD
     - VSS
   * - 0, 0 (signed off)
     - 0.597%
     - 0.652%
   * - 0, 8.9
     - 0.564%
     - 0.763%
   * - 0, 30.5
     - 0.782%
     - 0.654%
   * - 7.2, 8.9
     - 0.529%
     - 0.771%
   * - 7.2, 30.5
     - 0.796%
     - 0.672%
   * - 14.4, 8.9
     - 0.629%
     - 0.789%
   * - 14.4, 30.5
     - 0.784%
     - 0.674%
   * - 21.6, 8.9
     - 0.671%
     - 0.855%
   * - 21.6, 30.5
     - 0.868%
     - 0.575%
   * - 28.8, 8.9
     - 0.680%
     - 0.870%
   * - 28.8, 30.5
     - 0.883%
     - 0.466%
   * - 36, 8.9
     - 0.662%
     - 0.888%
   * - 36, 30.5
     - 0.875%
     - 0.571%

::

   PASS bump-offsets mru: 5 offsets
   PASS bump-offsets mru_1200: 5 offsets
   PASS bump-offsets mru_l2: 13 offsets

The derivative's worst drop is 0.888% (VSS) against 1.2%, lower than the four-lane top's 0.991% because its
power is lower (105.2 against 117.1 mW), although some of its rows carry a pad fewer. The worst falls at the
same north-south offsets as on the released top, with the pattern shifted east.
