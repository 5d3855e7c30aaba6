signoff-slice: whole sign-off of the slice
==========================================

The slice was taken again from the clock tree once its outputs carried a minimum output delay of -25 ps
(route-slice-9), so that the writeback can count on 25 ps of hold at its ``slice_*`` inputs. The first whole
sign-off of that layout (signoff-slice-1) failed static IR drop and had no recorded figures. We then halved
the M5 strap pitch, ran the slice again from its power grid (route-slice-10), and the second whole run
(signoff-slice-2) passed:

::

   SIGNOFF PASS mru_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both runs used ``signoff/mru_slice.toml`` as committed, on ``build/mru_slice/final/mru_slice.def`` and its
GDS, one at a time under the sign-off lock with ``-j 6``. The second also read the shift constraints that
carry the -25 ps into the shift mode (see signoff-writeback).

Output hold budget
------------------

Hold repair after the tree found the same 666 endpoints and inserted the same 653 buffers as in
route-slice-8. The output ports needed none. In route-slice-9 the worst output hold at the fast corner is
+17.5 ps in the flow's timing and +33.9 ps in sign-off's, against a requirement that now includes the
25 ps. The two differ by the register that each session takes as the SDC's reference pin.

Setup repair moved a little, because it keeps the hold slack of every path it changes and the slice's
worst setup paths end at ``out_*``. It inserted 1,748 buffers where it had inserted 1,793, and repair after
global routing added 116 hold buffers where it had added 268. The same stage run in a scratch folder with
the old minimum delay gave route-slice-8's counts exactly, so the flow repeats itself and the difference
comes from the constraint alone. The clock tree (209.1 to 221.7 ps, 12.5 ps of skew) did not move, and the
LEF is the same file byte for byte.

IR drop
-------

signoff-slice-1 failed the ir check:

::

   FAIL  ir           0 of 2 items passed, 761 s
           fail drop/VDD: 0.83843 % (at most 0.8), 5.87 mV at u_pointer_ram.u_macro (34.444, 34.224)
           fail drop/VSS: 0.938 % (at most 0.8), 6.57 mV at ram_rclk22303 (27.702, 49.14)

The pointer RAM draws 8.48 mW of the slice's 20.2 mW in sign-off's power run (6.48 mW from its Liberty
view and the 2.0 mW that the limits add to each RAM). Its M4 supply stripes join the grid only where M5
straps cross them, and with straps every 5.4 um a single pair crossed the 8.36 um wide RAM. The VSS peak
is at the two BUFx12 cells that drive the RAM's clock pins. They stand in rows that end at the RAM's halo,
4.5 um of M1 and M2 rail from the nearest strap.

The slice's M5 straps are now 2.7 um apart (``M5_STRAP_PITCH`` in ``flow/mru_slice/config.mk``), so three
pairs cross the RAM and the rails beside it reach a strap within 2.5 um. The M6 straps, which are the
supply pins, are unchanged, and so are the LEF and the pins that the top is placed against. The writeback
keeps 5.4 um, since its drop is 0.65% with two pairs over each of its RAMs. A scratch run of the slice
with the new pitch gave 0.55% before the change went into the flow.

The slice was then run from the grid stage (``make place-mru_slice FROM=2_4_floorplan_pdn``, then the later
stages and the views). Placement moved, since the placer sees the straps, but the netlist, the pins and the
clock tree settings did not.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-1 (route-slice-9)
     - signoff-slice-2 (route-slice-10)
   * - Static drop, VDD
     - 0.838% (5.87 mV), fails
     - 0.395% (2.76 mV)
   * - Static drop, VSS
     - 0.938% (6.57 mV), fails
     - 0.554% (3.88 mV)
   * - Power (RAM)
     - 20.21 mW (8.48 mW)
     - 20.28 mW (8.48 mW)
   * - Setup WNS, SS
     - +42.1 ps
     - +41.6 ps
   * - Hold WNS, FF
     - +6.3 ps
     - +6.6 ps
   * - Output hold, FF
     - +33.9 ps
     - +30.2 ps
   * - Clock latency, skew, port skew (SS)
     - 226, 27.8, 18.6 ps
     - 224, 29.2, 18.5 ps
   * - Cells, cell area
     - 18,152, 2,700.9 um2
     - 18,237, 2,712.9 um2
   * - Utilization
     - 58.4%
     - 58.6%
   * - Signal wire, vias
     - 113,673 um, 158,045
     - 114,010 um, 159,582
   * - Global route overflow (gcell edges), router violations
     - 73, 0
     - 78, 0
   * - Record
     - error, no row in ``runs/signoff.csv``
     - 16 figures written (``--record``)

The group lines of signoff-slice-2:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  macros       7 of 7 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 232 s
   PASS  corners      11 of 11 items passed, 233 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  crossings    2 of 2 items passed, 235 s
   PASS  routing      6 of 6 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 537 s
   PASS  power        4 of 4 items passed, 603 s
   PASS  bench        16 of 16 items passed, 747 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 787 s
   PASS  clocks       16 of 16 items passed, 788 s
   PASS  constrained  19 of 19 items passed, 788 s
   PASS  sdc          23 of 23 items passed, 790 s
   PASS  rtl          6 of 6 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  drc          3 of 3 items passed, 978 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Our own checks
--------------

On route-slice-10's final netlist, DEF and parasitics, with ``CHECK_STAGE=6_final`` and the extracted
parasitics passed as ``CHECK_SPEF_mru_slice_ss`` and ``_ff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cells
     - PASS, SLVT 0.3% of cells, hold buffers 2.62% of cell area (850 buffers, 71.2 um2)
   * - Scan
     - PASS, 7 chains of 72 to 595 flops shifted 1,197 times
   * - Late change, SS
     - 1 of 19,557 nets over 75 ps (76.7 ps on ``clknet_0__03716_``, the trunk behind a clock gate,
       which the report counts as data), no hold endpoint under 10 ps
   * - Late change, FF
     - no net over 75 ps, 9 hold endpoints under 10 ps (worst 7.0 ps at ``fill_data_q[29]``), none under 5

Hold buffers before and after the minimum output delay, from ``make check-cells-mru_slice``:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Hold buffer area
     - Share of cell area
   * - route-slice-8
     - 921
     - 75.8 um2
     - 2.81%
   * - route-slice-9
     - 769
     - 64.7 um2
     - 2.40%
   * - route-slice-10
     - 850
     - 71.2 um2
     - 2.62%

The late-change script first read the mode SDC before it set ``::clock_tree_built``, so on a database
after the tree the port delays counted from the clock source and not from the registers' mean arrival,
and 610 endpoints showed up to -93.6 ps at the fast corner. The figures above come from the script that
sets the flag first. Its slew figures are the same either way.

Unchecked
---------

- The RAM has a typical view only, so every path through it, its power and the drop are estimates.
- The DRC deck ran on 36 of the die's 66 windows. 20,508 markers fall in the rules that stock blocks break
  too and are not judged.
- Crossings were searched in the functional mode only, and equivalence holds ``scan_en`` at 0.
- Flat timing across the hierarchy is the top's own check and is not repeated here.
