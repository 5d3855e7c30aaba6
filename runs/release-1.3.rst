release-1.3: the closing make signoff and make meco
===================================================

One ``make signoff`` ran from a clean clone of commit ``fbc5245`` on an empty build folder under
``/var/cache``, with twelve jobs for each sign-off run (``SIGNOFF_JOBS=12``) and the flow at its default of
four threads. The clone stood beside the working folder, so the sign-off command ran its lock check. The run
did not record, so each record check compared the run's figures with the committed ``runs/signoff.csv``:
the six 1.1 GHz configurations with the rows of run record-1.1, unchanged since release 1.1, and the three
grade configurations with the rows of run spares-1. It rebuilt every level of both grades to GDS, the
grade with its spares, ran the B0 ECO on each 1.1 GHz level, signed off the nine configurations one at a
time and ran the own checks of both grades. CI of another clone of the same commit ran beside it for its
first 21 minutes. It took 150 minutes (8,979 s) and ended::

   PASS signoff: every level and revision, and every own check

``make meco`` then ran on the same build with ``SIGNOFF_ARGS=--record``: it built the rehearsal on the grade's
routed layouts of this run and signed off its three configurations one at a time, recording their first rows
of ``runs/signoff.csv``. It took 49 minutes (2,947 s) and ended with two SIGNOFF PASS, one SIGNOFF OPEN on the
top's frozen check, which sign-off cannot run on a layout equal to its start (``signoff/pending``), and the
stand-in comparison passing.

Every DEF of this run compared equal byte for byte with the working build's: the six 1.1 GHz layouts with
those of release 1.2's closing run (so with release 1.1's), the grade's with run spares-1's, and the
rehearsal's with run meco-1's.

.. image:: spares-1-top.png
   :width: 160

The routed top of the 1.2 GHz grade from this run, with its spare modules highlighted, the same layout byte
for byte as in run spares-1.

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
   SIGNOFF PASS mru_slice_1200_meco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mru_writeback_1200_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mru_1200_meco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   PASS meco top: the rehearsal's top DEF and netlist are the grade's, byte for byte

Per configuration of the grade (sign-off's figures; slack at its worst corner and mode, slew at SS):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Drop VDD / VSS
     - Worst slew at SS
     - Cells, routed utilization
     - Power, TT
   * - ``mru_slice_1200``
     - +26.9
     - +6.6
     - 0.42% / 0.44%
     - 67.6 ps
     - 19,226 (391 spares), 60.5%
     - 25.1 mW
   * - ``mru_writeback_1200``
     - +8.5
     - +6.9
     - 0.694% / 0.687%
     - 64.5 ps
     - 17,015 (408 spares), 59.7%
     - 25.9 mW
   * - ``mru_1200``
     - +20.2
     - +6.9
     - 0.85% / 0.98%
     - 60.8 ps
     - 7,938 (225 spares), 81.7%
     - 132.6 mW, the unit

The six 1.1 GHz configurations read the figures of release 1.1 to the last digit (for example ``mru`` setup
+57.9 ps, hold +15.5 ps, drop 0.75% / 0.86%; ``mru_b0`` hold +10.5 ps).

Own checks
----------

Every own check of both grades passed. For the grade (``build/checks_1200``, ``build/flat_1200``)::

   PASS scan mru_slice: 7 chains of 72 to 603 flops shifted 1213 times
   PASS scan mru_writeback: 5 chains of 632 to 633 flops shifted 1273 times
   PASS scan mru: 35 chains of 72 to 633 flops shifted 1273 times
   PASS cells mru_slice: SLVT 0.1% of cells (limit 25%), hold buffers 3.19% of cell area (limit 8%)
   PASS cells mru_writeback: SLVT 0.1% of cells (limit 25%), hold buffers 7.40% of cell area (limit 8%)
   PASS cells mru: SLVT 1.4% of cells (limit 25%), hold buffers 3.61% of cell area (limit 8%)
   PASS spares mru_slice_1200: 1.66% of cell area (limits 1.5 to 3%), coverage 12.3 um (limit 15 um)
   PASS spares mru_writeback_1200: 2.27% of cell area (limits 1.5 to 3%), coverage 12.2 um (limit 15 um)
   PASS spares mru_1200: 2.56% of cell area (limits 1.5 to 3%), coverage 14.3 um (limit 15 um)
   PASS flat timing final: every mode and corner, in build/flat_1200/final/summary.txt
   PASS handoff-1200: build/handoff/1200

The chains now count the spare flops (8 more a slice chain, 9 a writeback chain). Flat timing of the grade,
both modes at SS and FF: worst setup +14.9 ps (``color_in_valid`` to ``u_ingress.start_slot[4]``, func SS),
worst hold +7.5 ps (``pointer_fill_data[24]`` to ``u_fill_side.fill_data[24]``, func FF), against +14.7 and
+7.3 ps in release 1.2. The RAM paths of the grade: worst setup +26.7 ps (slice, out of the pointer RAM, SS),
worst hold +9.6 ps (writeback, into the lower mask RAM's write data, FF), against +20.4 and +15.6 ps.

Bump offsets
------------

``make -j 3 bump-offsets`` ran on the same build once ``make signoff`` had ended, beside ``make meco``
(1,127 s), and passed for both tops at the signed-off offset and at the worst offsets of each rail::

   PASS bump-offsets mru_1200: 5 offsets
   PASS bump-offsets mru: 5 offsets

   mru_1200  36,8.9   drop/VDD 0.88443 %  drop/VSS 1.1261 % (at most 1.2), 7.88 mV at u_slice3 (64.308, 27.273)
   mru_1200  36,30.5  drop/VDD 1.1383 % (at most 1.2), 7.97 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.61014 %
   mru       36,8.9   drop/VDD 0.77814 %  drop/VSS 0.99114 %
   mru       36,30.5  drop/VDD 1.0017 %  drop/VSS 0.52557 %

The grade's worst offsets read 1.126% VSS and 1.138% VDD, against 1.108% and 1.120% in release 1.2, with
its power 1.5% higher. The 1.1 GHz top reads as in release 1.1.
