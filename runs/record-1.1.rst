record-1.1: the record runs of release 1.1
==========================================

These runs renewed ``runs/signoff.csv`` from a build of committed files, before the closing ``make signoff``
of release 1.1, whose record check compares its figures with that file.

What ran
--------

``make signoff-build`` (four threads for the flow) on an empty build folder at commit ``d1bd06c`` rebuilt
every level of A0 to GDS and ran the B0 ECO on each; the working tree differed from the commit in documents
only. Then ``signoff run signoff/CONFIG.toml --record`` ran once for each of the six configurations, on
that build, from this checkout and from a second checkout of the same commit that shared the build folder,
at most two runs at a time (8 and 7 cores). Each configuration's rows in ``runs/signoff.csv`` come from the
run of that configuration; the two checkouts' files were merged by configuration. ``make -k
signoff-checks`` ran the own checks on the same build.

A top's ``levels`` check takes its partitions' verdicts from their own runs' reports. The first ``mru`` run
started twelve minutes before the writeback's run ended and wrote its report, and failed that check alone,
though the report said PASS by the time the top's run ended::

   FAIL  levels       1 of 2 items passed, 0 s
           fail mru_writeback: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mru (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

``mru_b0`` had been started the same way and was stopped. Both tops ran again once their partitions'
runs had ended; ``make signoff`` runs the six configurations one after another, partitions first, so it
does not meet this.

The round before the clock-slew step
------------------------------------

The same record runs on the build of commit ``a90ed24`` (new top grid, partitions without the clock-slew
step) failed two B0 configurations in the electrical check, on clock-tree pins, and ``mru_b0`` then failed
``levels`` on them:

- ``mru_slice_b0``: 75.3 ps at SS on ``clkbuf_leaf_19__03716_/A``, against 75 ps;
- ``mru_writeback_b0``: 81.4 ps at SS on ``ram_wclk16775/A``, a buffer that hangs the write clocks of the
  mask RAMs on the tree.

The B0 SDCs set ``set_max_transition 75 -data_path``, and sign-off applies that limit to the clock trees'
pins too. B0 freezes the trees, so only A0 can mend them. Commit ``d1bd06c`` sizes up, after the tree and
the RAM clock hanging, the driver of every clock net whose worst load pin reads over 65 ps at SS (Plan,
section Clock, scan and power). It turned the writeback's ``clknet_leaf_6`` buffer from BUFx8 to BUFx12f
and four roots of the slice's gated trees from BUFx12f to BUFx16f, one of them on to BUFx24.

.. image:: release-1.1-top.png
   :width: 160

The routed top of this build, the same layout as release 1.1 (``make picture-final-mru``, M5 to M7): four slices stacked on the west, the
writeback strip on the east, the top's M7 straps over the partitions in pairs every 1.04 um.

Sign-off
--------

::

   SIGNOFF PASS mru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record         555 s
   SIGNOFF PASS mru_writeback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     722 s
   SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record                     1623 s
   SIGNOFF PASS mru_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record             781 s
   SIGNOFF PASS mru_writeback_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record         800 s
   SIGNOFF PASS mru_b0: 30 passed; not applicable: antenna, rebuilt, faults, record                         1763 s

Record is not applicable in each, since each run wrote its figures (``--record``) rather than comparing
them; the lock check ran and passed in each.

Per configuration (sign-off's figures; slack at the worst corner and mode, slew at SS):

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

Hold counts 5 ps of uncertainty in A0 and 10 ps in B0. The top's drop is that at the signed-off bump offset
(``signoff/bumps.toml``); the worst offsets of the pattern are analysed by ``make bump-offsets``
(``runs/bump-offsets-2.rst``). Power at the typical corner over the sustained workload: 117.1 mW for the
unit in ``mru`` (22.1 mW a slice, 23.5 mW the writeback), 117.2 mW in ``mru_b0``.

Excerpts, ``mru_b0``::

   lock: files: 0 of 4 locked files are missing or changed
   frozen: clock_tree, logic, placement, pins, pin_order, outline: 0 changes each
   levels: mru_slice: build/signoff/mru_slice_b0/report.json says PASS
   levels: mru_writeback: build/signoff/mru_writeback_b0/report.json says PASS
   ir: drop/VDD: 0.74557 % (at most 1.2), 5.22 mV at u_slice0 (64.308, 195.849)
   ir: drop/VSS: 0.85943 % (at most 1.2), 6.02 mV at u_slice3 (64.308, 27.273)
   electrical: slew/func/SS: 0 pins over; worst _03619_/A 0.06631 ns (at most 0.075)
   slack: setup/func/SS: 0.057854 ns (at least 0), pointer_fill_valid to u_fill_side.u_fill_data_gate.u_cell/ENA
   slack: hold/func/FF: 0.010484 ns (at least 0), pointer_fill_data[165] to u_fill_side.fill_data[165]$_DFF_P_/D

Own checks
----------

``make -k signoff-checks`` on the same build ended with exit status 0. Excerpts::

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

Drop at the worst bump offsets
------------------------------

``make -j 3 bump-offsets`` on the same build, after the record runs (580 s), ended::

   0,0  PASS  drop/VDD 0.74543 % (at most 1.2), 5.22 mV at u_slice0 (64.308, 195.849)  drop/VSS 0.85929 % (at most 1.2), 6.02 mV at u_slice3 (64.308, 27.273)
   0,8.9  PASS  drop/VDD 0.749 % (at most 1.2), 5.24 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.97129 % (at most 1.2), 6.8 mV at u_slice3 (64.308, 27.273)
   0,30.5  PASS  drop/VDD 0.964 % (at most 1.2), 6.75 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.64714 % (at most 1.2), 4.53 mV at u_slice2 (64.308, 83.337)
   36,8.9  PASS  drop/VDD 0.77814 % (at most 1.2), 5.45 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.99114 % (at most 1.2), 6.94 mV at u_slice3 (64.308, 27.273)
   36,30.5  PASS  drop/VDD 1.0017 % (at most 1.2), 7.01 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.52557 % (at most 1.2), 3.68 mV at u_slice2 (64.308, 83.337)
   PASS bump-offsets: 5 offsets

The worst VSS offset reads as in bump-offsets-2 (0.991%), and the worst VDD offset 1.002% against 1.001%
there; the partitions of that study were those of commit ``a90ed24``, without the clock-slew step.

RAM paths
---------

``make report-ram`` on the same build, worst slack in ps in functional mode (shift mode gave the same hold
figures), with the RAMs' kit-scaled views (Plan, section RAM corners):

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
   * - ``mru_slice``: this build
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
   * - ``mru_writeback``: this build
     - +290.7, ``line_index`` to the low mask RAM's read enable
     - +56.9, ``line_index`` into the high mask RAM's read address
     - +588.9, ``line_index`` to the high mask RAM's read enable
     - +16.7, the same path

Every class meets timing in both modes at both corners. The RAM's own hold check is 83 ps at SS and 50 ps at
FF in these views (Plan, section RAM corners).
