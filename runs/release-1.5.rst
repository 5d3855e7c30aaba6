release-1.5: overlapping resets mended, and the closing make signoff
=====================================================================

The overlapping resets
----------------------

The specification's testbench gained a third part in test ``both_resets``: a fabric reset that falls in the
last core cycle of a core reset of the minimum length, at ten offsets from 0.05 to 0.725 ns before
``core_rst_n`` rises, with the color cache restarting once both pins are high and the fill partner at the
link's rise. Copied into ``tb/mru_tb.sv`` at commit ``6f1b96b`` and run on the RTL of release 1.4 (bench
check only, four cores each), it failed at both grades and at two lanes::

   mru:      fail run/test=both_resets: BENCH FAIL at core cycle 592: color_out_data of line 124 beat 0,
             pixel 0 slot 0: expected c1bc83f8, got dedc20a3 (core clock 0.909 ns, fabric clock 0.800 ns)
   mru_1200: fail run/test=both_resets,fabric_period_ns=0.733: BENCH FAIL at core cycle 618: color_out_data
             of line 124 beat 0, pixel 0 slot 0: expected 6aeb1eef, got a761879c
   mru_l2:   fail run/test=both_resets: BENCH FAIL at core cycle 685: color_out_data of line 124 beat 0,
             pixel 0 slot 1: expected b4e57192, got 00000000

The test stood in ``tb/pending`` at that commit, where sign-off read it as open (SIGNOFF PARTIAL, "open:
bench"). The empty ``signoff/pending`` went at the next commit, since sign-off refused two lists.

Cause: the core side's queue reset held only until it had seen the fabric side's queue reset begin. That
beginning had come from the core reset itself, so the core side left as soon as its own reset ended, while
the fabric side was still held by ``fabric_rst_n`` and the fabric reset had not yet come through its
synchronizer into the core domain. In that gap of two to three core cycles the ingress raised
``color_in_ready`` at the line boundary and took line A's first beat; when the fabric reset arrived, the line
went on zero pointers with no slot, so line B took line A's plane, and every later line the one before.

The mend (commit ``0f036eb``, ``rtl/mru_queue_reader.sv``) holds the core side until it has seen the fabric
side's queue reset begin and end. The fabric side keeps its exit, once it has seen the core side's queue reset
begin, so neither side waits for the other to leave; when ``core_rst_n`` falls near the end of a fabric
reset, ``pointer_fill_link_up`` can then rise for a few fabric cycles before the core reset takes it down,
which loses nothing because the partner discards what it sent. The bench check then passed in all three with
the pending row still in place, and failed only on that row ("nothing fails under the pending row"), which
went with the mend. The function checks (lock, design, bench, coverage, mutants) then passed on ``mru``,
``mru_1200`` and ``mru_l2``; the top's mutant survivor is release 1.0's (``u_slice2.ram_read`` stuck at 1).

A trace of tests ``core_reset`` and ``random_resets`` at 1.1 GHz (``+trace``, sampled at each falling core
edge) showed ``color_in_ready`` high 7 to 8 core cycles after ``core_rst_n`` was first seen high in each of
the four core resets alone, inside the Interface document's bound of 8 ``core_clk`` plus 4 ``fabric_clk``
cycles.

The slices and the writeback do not contain the queue control, and their layouts came out unchanged. Each
top (``mru`` with its B0, ``mru_1200`` and ``mru_l2``) took the change in a new layout from synthesis, by the
unchanged flow and scripts; no ECO or metal-only change was made for it.

Closing run
-----------

One ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran from a clean clone of commit ``0f036eb`` on an
empty build folder under ``/var/cache``, the flow at its default of four threads, on a new machine with an
empty cache. It rebuilt every level of both grades and of the derivative to GDS, ran the B0 ECO on each
1.1 GHz level, signed off the eleven configurations one at a time and ran the own checks of both grades and
of the derivative. CI of two other clones (commits ``0f036eb`` and ``e1fc2df``, the second at lowered
priority) ran beside it for about 80 minutes in all. It took 214 minutes (05:31 to 09:05) and ended::

   PASS signoff: every level and revision, and every own check

The run renewed ``runs/signoff.csv``, so no record check judged (each reads "not applicable: ... record" below).
Against the rows of release 1.4 the seven partition configurations came out with every figure equal but power,
which moved by 0.004% at most, and the four tops' rows changed. The B0 ECO renewed ``runs/b0/mru.csv``; the
slice's and the writeback's B0 records came out unchanged.

::

   SIGNOFF PASS mru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mru_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mru_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mru_slice_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The four tops
-------------

.. image:: release-1.5-mru.png
   :width: 120

.. image:: release-1.5-mru_1200.png
   :width: 120

.. image:: release-1.5-mru_l2.png
   :width: 110

The routed tops of ``mru``, ``mru_1200`` and ``mru_l2`` at M5 to M7, with the cells of the core side's queue
control (``u_queue_reader``) in green in the west strip beside slice 1 (``scripts/picture.tcl`` as ``make
picture-final-TOP`` runs it, with ``HIGHLIGHT='u_queue_reader*'``). The pictures of runs spares-1 and
derivative-1 that the README shows, drawn again from the new tops of the grade and the derivative with their
spare modules highlighted, came out the same byte for byte.

Sign-off figures of the tops, release 1.4's in brackets:

.. list-table::
   :header-rows: 1

   * - Top
     - Cells at synthesis
     - Cells after routing
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Worst slew, SS (ps)
     - Drop VDD / VSS
     - SLVT / hold buffers
     - Power (mW)
   * - ``mru``
     - 1,228 (1,216)
     - 7,303 (7,115)
     - +15.2 (+57.9)
     - +15.9 (+15.5)
     - 65.2 (66.3)
     - 0.745% / 0.859%
     - 1.4% / 5.05%
     - 117.1
   * - ``mru_b0``
     - 1,228
     - 7,311, 8 added by the ECO (4)
     - +15.2 (+57.9)
     - +10.9 (+10.5)
     - 65.2 (66.3)
     - 0.745% / 0.859%
     - 1.4% / 5.11%
     - 117.1
   * - ``mru_1200``
     - 1,215 (1,221)
     - 7,787 (7,938), 225 spares
     - +14.4 (+20.2)
     - +10.0 (+6.9)
     - 63.9 (60.8)
     - 0.847% / 0.977%
     - 0.4% / 4.04%
     - 132.7
   * - ``mru_l2``
     - 1,223 (1,220)
     - 7,339 (7,727), 225 spares
     - +34.0 (+33.7)
     - +8.4 (+11.4)
     - 68.6 (60.0)
     - 0.597% / 0.652%
     - 0.0% / 3.61%
     - 105.1

The worst paths: the 1.1 GHz top's setup is ``pointer_fill_valid`` into the enable of the fill link's data
clock gate (``u_fill_side.u_fill_data_gate``), which the tree clocks 211 ps before the mean arrival at the
port registers that the 400 ps input budget counts from; release 1.4 read this top's worst setup at +57.9 ps.
The grade's and the derivative's setup is ``color_in_config`` into the ingress (``start_slot[0]``,
``line_slot[1]``). Hold at FF: ``u_queue_reader.plane_available`` into ``u_ingress.line_slot[2]`` (1.1 GHz),
``pointer_fill_data[61]`` into the fill side (grade), a scan path inside the fill side (derivative). The
drop at the signed-off bump offset is that of release 1.4 in every top, since the partitions' current
dominates it.

Own checks
----------

Every own check passed. Those that read the new tops::

   PASS reset rtl: no control output unknown in 73 core and 83 fabric cycles after reset, 20/20 color, 16/16 pointer and 4/4 mask beats
   PASS reset synth: no control output unknown in 73 core and 83 fabric cycles after reset, 20/20 color, 16/16 pointer and 4/4 mask beats
   PASS scan mru: 35 chains of 72 to 624 flops shifted 1255 times
   PASS cells mru: SLVT 1.4% of cells (limit 25%), hold buffers 5.05% of cell area (limit 8%)
   PASS late change mru func ss: 0 of 14585 data nets over 75 ps, 0 of 4 nets behind clock gates, 0 hold endpoints under 10 ps
   PASS B0 record mru
   PASS cells mru: SLVT 1.4% of cells (limit 25%), hold buffers 5.11% of cell area (limit 8%)        (B0)
   PASS scan mru: 35 chains of 72 to 633 flops shifted 1273 times                                     (1.2 GHz)
   PASS cells mru: SLVT 0.4% of cells (limit 25%), hold buffers 4.04% of cell area (limit 8%)        (1.2 GHz)
   PASS spares mru_1200: 2.56% of cell area (limits 1.5 to 3%), coverage 14.3 um (limit 15 um)
   PASS cells mru: SLVT 0.0% of cells (limit 25%), hold buffers 3.61% of cell area (limit 8%)        (two lanes)
   PASS spares mru_l2: 2.62% of cell area (limits 1.5 to 3%), coverage 14.3 um (limit 15 um)
   PASS save-latency: save-only first-beat latency 6 cycles (shortest 6) over 24 lines, limit 13, 0 cycles of ready low
   PASS handoff-a0, handoff-b0, handoff-1200, handoff-l2

Flat timing, worst over both modes and corners (setup / hold), release 1.4's in brackets: A0 +17.2 / +14.2 ps
(+68.0 / +12.0), B0 +17.2 / +9.3 ps (+63.7 / +9.3), the 1.2 GHz grade +20.4 / +7.6 ps (+14.9 / +7.5), the
derivative +17.7 / +9.3 ps (+24.6 / +9.3). The A0 and B0 setup is the fill link's clock gate enable above;
the grade's is inside a slice, and the derivative's ``color_in_config`` into the ingress.

Metal-only ECO rehearsal
------------------------

``make meco SIGNOFF_ARGS=--record`` then ran on the same build, beside the bump offsets, and took 64 minutes.
It rebuilt the rehearsal on the grade's partitions, which are those of release 1.4, and signed off its three
configurations one at a time; the rehearsal's top is the grade's new top::

   SIGNOFF PASS mru_slice_1200_meco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mru_writeback_1200_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_1200_meco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS meco top: the rehearsal's top DEF and netlist are the grade's, byte for byte

Its partitions' rows came out unchanged but power (0.003% at most), and the top's rows are those of
``mru_1200`` with the rehearsal's partitions.

Bump offsets
------------

``make -j 3 bump-offsets`` ran on the same build beside ``make meco`` and took 36 minutes. Worst drop at
each offset, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - ``mru``
     - ``mru_1200``
     - ``mru_l2``
   * - 0, 0 (signed off)
     - 0.745% / 0.859%
     - 0.847% / 0.977%
     - 0.597% / 0.652%
   * - 0, 8.9
     - 0.749% / 0.971%
     - 0.851% / 1.104%
     - 0.564% / 0.763%
   * - 0, 30.5
     - 0.964% / 0.647%
     - 1.095% / 0.735%
     - 0.782% / 0.654%
   * - 36, 8.9
     - 0.778% / 0.991%
     - 0.884% / 1.126%
     - 0.662% / 0.888%
   * - 36, 30.5
     - 1.001% / 0.526%
     - 1.138% / 0.597%
     - 0.875% / 0.571%

The derivative's top also ran at 7.2, 14.4, 21.6 and 28.8 um east at both north offsets; its worst VDD is
0.883% at 28.8, 30.5 um. Every offset passed 1.2%::

   PASS bump-offsets mru: 5 offsets
   PASS bump-offsets mru_1200: 5 offsets
   PASS bump-offsets mru_l2: 13 offsets

Each rail's worst figure is release 1.4's within 0.001 point, since the partitions' current sets the
drop.
