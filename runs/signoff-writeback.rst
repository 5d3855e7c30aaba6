signoff-writeback: whole sign-off of the writeback
==================================================

The writeback was taken again from the clock tree (route-writeback-9) once the slice-to-writeback hold budget
was split: the slices hold their outputs for 25 ps, and the writeback's ``slice_*`` inputs carry a minimum
input delay of 25 ps in the functional mode, where they had 0. Hold buffers fell from 12.0% to 5.45% of cell
area. The whole sign-off of that layout (signoff-writeback-1) failed hold in the shift mode, on the same
inputs, and had no recorded figures:

::

   SIGNOFF FAIL mru_writeback (not signed off): 26 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The shift constraints then took the same 25 ps (``-min 25`` on ``slice_*``, and ``-min -25`` on the slice's
``out_*``), with a shift-mode port entry for ``slice_*`` in ``signoff/mru_writeback.toml``. signoff-writeback-2
ran on those constraints with ``--record`` while ``signoff/pending`` still listed the shift hold. Slack passed
36 of 36, and the row that no longer matched a failure failed the check:

::

   FAIL  slack        36 of 37 items passed, 228 s
           fail pending/hold/shift/*: nothing fails under the pending row mru_writeback:slack:hold/shift/*: remove the row

With the row gone, signoff-writeback-3 gave:

::

   SIGNOFF PASS mru_writeback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

All three runs used ``signoff/mru_writeback.toml`` on ``build/mru_writeback/final/mru_writeback.def`` and its
GDS, the same layout, one at a time under the sign-off lock with ``-j 6``.

Hold buffers
------------

The run started again at the tree (``make views-mru_writeback FROM=4_1_cts``). Note that ``FROM=4_cts`` would
only copy the old tree's database again, since ``4_cts.odb`` is a copy of ``4_1_cts.odb``. Repair after the
tree found 2,506 endpoints short of hold, most of them a few ps short at the slice inputs, and mended them
with 1,236 resized cells and 1,312 buffers. Repair after global routing added 254. The clock tree and the
RAM clock taps are those of route-writeback-8, and the LEF is the same file byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-writeback-8 (``slice_*`` at -min 0)
     - route-writeback-9 (-min 25)
   * - Hold buffers (``make check-cells-mru_writeback``)
     - 2,783, 265.2 um2, 12.00% of cell area, FAIL
     - 1,566, 112.0 um2, 5.45% of cell area, PASS
   * - Cells, cell area
     - 16,793, 2,210.5 um2
     - 15,522, 2,053.5 um2
   * - Utilization
     - 58.0%
     - 54.8%
   * - Setup WNS, slow, flow (sign-off)
     - +83.7 ps (+82.2)
     - +85.4 ps (+78.1)
   * - Hold WNS, fast, flow (sign-off, functional)
     - +9.4 ps (+7.7)
     - +10.4 ps (+11.5)
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

Static drop in sign-off is 0.654% on VDD and 0.647% on VSS, both at the lower mask RAM, with the M5
straps at the platform's 5.4 um pitch.

Hold in the shift mode
----------------------

::

   FAIL  slack        33 of 36 items passed, 132 s
           fail hold/shift/SS: -0.005835 ns (at least 0), slice_data[1067] to g_quarter[2].data[43]$_DFF_P_/D; 148 of 6407 endpoints miss, by 0.259 ns in all
           fail hold/shift/TT: -0.01009 ns (at least 0), slice_data[1067] to g_quarter[2].data[43]$_DFF_P_/D; 513 of 6407 endpoints miss, by 2.327 ns in all
           fail hold/shift/FF: -0.013513 ns (at least 0), slice_data[1067] to g_quarter[2].data[43]$_DFF_P_/D; 1011 of 6407 endpoints miss, by 5.357 ns in all

The shift constraints still gave every core input, ``slice_*`` included, a minimum input delay of 0. The
flow times one SDC with the functional budgets, so it repaired these paths to 25 ps and no further. The
same path in the functional mode has +11.5 ps at the fast corner:

::

   u_mask.u_high.entry_high[4]$_DFFE_PP_/CLK    0.1490   (reference pin, early)
   slice_data[1067] (in)                        0.1496   input delay 0
   input7625/Y (HB2xp67_ASAP7_75t_R)            0.1748
   g_quarter[2].data[43]$_DFF_P_/D              0.1751   arrival
   g_quarter[2].data[43]$_DFF_P_/CLK            0.1811   (capture, late)
   required 0.1886                              slack -0.0135

The slices hold their outputs the same 25 ps in either mode, so the shift constraints must say so too. We
proposed the change with a scratch copy of the constraints and configuration outside the repository, on
which ``signoff run --only slack,sdc,constrained`` passed 36 of 36, 22 of 22 and 19 of 19 items with
hold at +11.5 ps. The committed change is the same. Padding the 1,011 inputs for the shift mode alone would
have given back most of the area that the split saved, so the layout was not changed.

Record
------

signoff-writeback-1 found no row for the writeback in ``runs/signoff.csv``. signoff-writeback-2 ran with
``--record`` and wrote 16 figures, against which signoff-writeback-3 was compared.

Group lines
-----------

signoff-writeback-3:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  macros       7 of 7 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  corners      11 of 11 items passed, 143 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  coverage     3 of 3 items passed, 602 s
   PASS  bench        15 of 15 items passed, 602 s
   PASS  power        3 of 3 items passed, 613 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  gatesim      24 of 24 items passed, 849 s
   PASS  exceptions   3 of 3 items passed, 883 s
   PASS  clocks       10 of 10 items passed, 885 s
   PASS  constrained  19 of 19 items passed, 886 s
   PASS  sdc          22 of 22 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  record       18 of 18 items passed, 0 s

Our own checks
--------------

On route-writeback-9's final netlist, DEF and parasitics, run as for the slice (see signoff-slice) and
with the shift constraints above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cells
     - PASS, SLVT 0.1% of cells, hold buffers 5.45% of cell area (1,566 buffers, 112.0 um2)
   * - Scan
     - PASS, 5 chains of 623 to 624 flops shifted 1,255 times
   * - Late change, SS
     - 1 of 17,883 nets over 75 ps (75.2 ps, ``net7840`` into ``g_quarter[2].data[236]``), no hold endpoint
       under 10 ps
   * - Late change, FF
     - no net over 75 ps, no hold endpoint under 10 ps in either mode

Under the old shift constraints the late-change report gave 2,265 endpoints under 10 ps in the shift mode at
the fast corner, worst -12.1 ps, the miss above.

Unchecked
---------

- The RAMs have a typical view only, so paths through them, their power and the drop are estimates.
- The DRC deck ran on 36 of the die's 60 windows. 18,478 markers fall in the rules that stock blocks break
  too and are not judged.
- Crossings were searched in the functional mode only, and equivalence holds ``scan_en`` at 0.
- Flat timing across the hierarchy is the top's own check and is not repeated here.
