meco-1: the metal-only ECO rehearsal
====================================

The drill of the interface note (section ECO drill) went onto the signed-off layouts of the 1.2 GHz grade
with spares (run spares-1) by ``make meco``: the patch ``eco/drill/drill.patch`` applied to a copy of the
RTL and the model, the patched RTL synthesized whole as each partition's reference, the drill's two
modules synthesized from the spare cells' functions alone, and ``eco/meco.tcl`` on a copy of each
partition's routed database, four threads. The top's layout is the grade's; only its GDS was merged again.
The figures of the mapping, the changed nets and the layers come from the ECO's own log and reports on the
development build; the closing run rebuilt the same layouts (run release-1.3).

The patch and the spares used
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Patch cells (synthesis from the spares' functions)
     - Spares used
   * - slice
     - 7: ``DFFHQNx1``, 2 ``NOR2x1``, 4 ``OR2x2``
     - 10 of 391: one ``SDFHx1``, 2 ``NOR2x1``, 4 ``OR2x2`` and 3 ``BUFx4`` on long nets
   * - writeback
     - 9: ``DFFHQNx1``, 2 ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OAI22x1``, 2 ``OR2x2``
     - 14 of 408: one ``SDFHx1``, the nine gates' spares and 5 ``BUFx4``
   * - top
     - none
     - none

Each spare and the farthest load of its output (``scripts/meco_report.py`` on the ECO's DEF), in um:

::

   slice                                                      writeback
   _04_ NOR2x1   spare_17_nor2x1   eco_02              0.7    _10_ OR2x2     spare_12_or2x2    eco_cut_grew_drill   12.9
   _05_ OR2x2    spare_17_or2x2    low_bit_drill_3     4.3    _11_ OR2x2     spare_21_or2x2    eco_03                1.4
   _06_ OR2x2    spare_08_or2x2    low_bit_drill_1     8.4    _12_ NOR2x1    spare_12_nor2x1   eco_04                0.7
   _07_ OR2x2    spare_12_or2x2    low_bit_drill_2     9.4    _13_ AND2x2    spare_15_and2x2   eco_05                1.7
   _08_ OR2x2    spare_03_or2x2    low_bit_drill_0     5.2    _14_ NAND2x1   spare_18_nand2x1  eco_06                0.4
   _09_ NOR2x1   spare_07_nor2x1   eco_03              0.7    _15_ INVx1     spare_15_invx1    eco_07                1.5
   both_high     spare_12_flop_0   (its chain net)     1.3    _16_ OAI22x1   spare_15_oai22x1  eco_08                0.4
   buffer        spare_12_bufx4    eco_01__buffered   26.7    first_full     spare_15_flop_1   (its chain net)       7.9
   buffer        spare_17_bufx4    eco_02__buffered   49.0    _09_ INVx1     spare_14_invx1    eco_02                0.6
   buffer        spare_07_bufx4    eco_03__buffered   24.8    buffers        spare_15/14/21/12/18_bufx4  21.9, 21.2, 88.2, 30.2, 30.0

The slice's four changed registers are bit 0 of its four output groups, spread over the slice's east
half, so the shared term reaches them through one buffer over 49 um. The writeback's new logic starts at
``slice_valid``, ``slice_beat``, ``slice_count[1:0]`` and ``core_reset``, whose pins lie up to 88 um from
the mask output register. Where a register's output or a port already drove buffers, the ECO took the
buffer nearest to the patch (``cut_red_high_1`` and ``cut_resolved`` in the slice, ``cut_valid`` in the
writeback).

Changed nets and layers
-----------------------

``scripts/route_changes.py`` compares the grade's DEF with the ECO's:

::

   slice      nets: 20430 before, 20439 after; 9 added, 0 removed, 13 with other connections, 13 with other wiring
   writeback  nets: 19223 before, 19236 after; 13 added, 0 removed, 13 with other connections, 15 with other wiring
   both       layers and vias of the changed wiring: M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56

Sign-off's frozen check counts 22 nets rerouted in the slice and 28 in the writeback, exactly the nets
that the ECO rewired, and no cell added, removed, resized or moved. The M1 shapes are pin access at the
spares.

Slew and slack on the changed nets (``5_meco_nets.rpt``, the ECO's own extraction at SS and FF), worst of
each:

::

   slice      slew 67.2 ps  eco_02__buffered (4 loads)        setup 167.7 ps  eco_cut_low_bit_drill_1   hold 20.6 ps  spare_12_flop_0.scan_out
   writeback  slew 67.9 ps  eco_03__buffered (88 um)          setup  20.8 ps  net24141 (core_reset)      hold 12.8 ps  net24141

Before the buffers and taps (the first runs of the development build), a ``NOR2x1`` driving the slice's
four ``OR2x2`` read 154 ps of slew, a ``BUFx2`` over 88 um in the writeback 106 ps, and the writeback's
``OR2x2`` into ``mask_out_grew``, placed by the mean of its connections and then buffered, cost that
register 91 ps of setup (-32.5 ps). Placing each cell by its least total distance to its connections,
buffering only nets over 20 um and taking taps brought every changed net under 68 ps and the register's
path to +37.6 ps.

Sign-off
--------

The rehearsal's sign-off ran in the closing ``make meco`` of release 1.3 (``SIGNOFF_ARGS=--record``, twelve
jobs), on layouts equal byte for byte to the development build's:

::

   SIGNOFF PASS mru_slice_1200_meco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mru_writeback_1200_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mru_1200_meco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   PASS meco top: the rehearsal's top DEF and netlist are the grade's, byte for byte

   slice      frozen 5 of 5 (base_layers, clock_tree, pins, pin_order, outline); cells added, removed, resized,
              moved 0, 0, 0, 0; nets rerouted 22; equiv 6 of 6 against the resynthesized patched RTL;
              faults 2 of 2 (a moved spare fails frozen, a spare input wired to its tie fails equiv)
   writeback  frozen 5 of 5; cells 0, 0, 0, 0; nets rerouted 28; equiv 6 of 6
   top        frozen: error run: frozen.start is the final layout itself [open: tool: ...]

Against the grade's own runs, the slice kept setup +26.9 ps and hold +6.6 ps, and its worst slew (67.6 ps)
is the grade's net. The writeback's setup went from +8.5 to +7.6 ps, on ``core_reset`` into a merge half's
clock gate enable, whose buffered net now also feeds the drill's beat decode; its worst slew at SS is now
the drill's ``spare_12_nor2x1/A`` at 65.3 ps, and its hold stayed +6.9 ps. The top, timed with the changed
partitions' views, kept setup +20.2 ps and hold +6.9 ps, and its drop moved by under 0.001 points.

The top's frozen check cannot run: the rehearsal changes only the partitions, so the top's final layout is
the grade's, and sign-off refuses a frozen start that equals the final layout, also as a copy under another
name. It stands in ``signoff/pending`` as a tool limit, and ``make check-meco-top`` compares the two
instead (seen to fail on a copy with one cell moved, ``make check-meco-top-bad``). The mutant checks leave
the survivors of the released levels (``!resolved_c3`` in the slice, ``start_index`` in the mask table);
the drill's logic drew none.

Picture
-------

``runs/meco-1-slice.png``: the slice after the ECO at M5 and M6, with the two spare modules whose flop and
shared gates the drill uses (``spare_12`` and ``spare_17``) highlighted. No cell moved, so the picture
differs from spares-1-slice.png only in those highlights.

Not done: the rehearsal is not a product change and no netlist of either released grade carries it. The
bump-offset sweep was not run on the rehearsal's top, whose layout is the grade's.
