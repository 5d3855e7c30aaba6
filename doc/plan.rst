Lunette-MRU plan
================

Lunette-MRU is the multisample resolve unit of one render-backend cluster, and the chip carries four of them.
During a flush the color cache streams the lines of an 8-sample, up-to-4-fragment RGBA8 surface. The unit either
saves each line compressed (fragments compacted, pointers renumbered, fragment counts merged into a mask table)
or resolves it to one color per pixel. It runs at 1.1 GHz and takes one 2,048-bit beat a cycle, so a line of
8x8 pixels passes every 4 cycles in both modes. Across the four units that is 256 B a cycle each, which matches
the chip's memory interface.

The port-level behaviour is in the Interface document. This note covers the structure, the timing budgets and
the floorplan, and derives the main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Macros
   * - ``mru``
     - top
     - ingress, port buffers, configuration table, pointer-queue control on both clocks, credit counters, reset
       synchronizers, tag path
     - none of its own
   * - ``mru_slice``
     - ``u_slice0`` to ``u_slice3``
     - holding register, pointer RAM, sample decode, save compaction, resolve lanes, output register
     - one ``fakeregfile_128x64``
   * - ``mru_writeback``
     - ``u_writeback``
     - tag queue, beat assembly, line-state merge, mask table, output registers
     - two ``fakeregfile_128x64``

The lane count ``RESOLVE_LANES`` in ``mru_pkg`` sets the slice size. The plan is 4 lanes, and 2 are accepted.
Only 4 and 2 are built, because 3 lanes would also need two cycles a beat. It is never overridden at
instantiation.

Data flow
---------

Slice k always takes pixels 4k to 4k+3 of every beat, which are bits ``[512k +: 512]`` of the color data and
bits ``[64k +: 64]`` of a fill beat. Each sample is decoded through its pointer, so each fragment bit fans out to
eight sample selects. Output quarter k of every beat comes from slice k in both modes, including the tiled order
of a resolved line. No data crosses the stack vertically, and every output bit has one source. A linear order
for resolved lines would send about 1,000 nets across the middle of the writeback strip, which has roughly 800
vertical tracks there.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - c0
     - ingress, slice holding register
     - beat captured, header decoded from the ports, admission decided
   * - c1
     - ingress, slice
     - beat starts (or waits in the holding register), pointer RAM read
   * - c2
     - slice
     - samples selected through the pointer word, fragment-use masks
   * - c3
     - slice
     - save: packed ranks and fragment select. Resolve: carry-save reduction of eight samples
   * - c4
     - slice
     - save: renumbered pointers, counts, packed fragments. Resolve: final add, rounding, quarter register
   * - c5
     - writeback
     - line-state merge, beat assembly, output registers
   * - c6
     - ports
     - first output beat

Save latency is 6 cycles and resolve latency is 9 with 4 lanes (the line's output follows its beat 3). With 2
lanes, resolve beats are taken every other cycle and spend two cycles in c2 to c4, so a resolved line takes 8
cycles and its latency is 13. The limit is 13 cycles, so 4 cycles are kept spare with 4 lanes for a stage that
placement may call for. The wide buses take no further stage.

The slice input registers are a one-beat holding stage. A beat is taken whenever that stage is free. A
configuration packet is applied in c1 and needs nothing else, so it never waits. A line's first beat waits in the
holding stage until its pointer plane is complete, the credits of its mode are held, and its first output beat
would leave after the previous line's last. Once started, a line never stalls, so no stall signal runs back
across the die. ``color_in_ready`` comes from a register in the ingress.

Partition boundaries
--------------------

The top keeps all control that spans the stack. The slices and the writeback are fixed-latency pipelines that
never stall, so no stall signal crosses a partition edge. All boundary signals are registered on the driving
side unless stated. Cycle names follow the pipeline table: c0 is the handshake cycle at the color input.

Top to slice (``u_slice0`` to ``u_slice3``, identical connections except the data quarter):

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Meaning
   * - ``in_data[511:0]``
     - c0
     - ``color_in_data[512*k +: 512]`` through the port buffers, not registered at the top
   * - ``hold_load``
     - c0
     - ``color_in_ready``; the holding register takes ``in_data`` at the end of every cycle in which it is high
   * - ``start``
     - c1
     - the beat in the holding register enters the pipeline; the pointer RAM is read at ``{start_slot, start_beat}``
       in this cycle and the word is used in c2
   * - ``start_beat``, ``start_resolved``, ``start_slot``, ``start_zero_pointers``
     - c1
     - beat number, mode, queue slot, and the fabric-reset case in which the pointer word is taken as zero and
       the RAM is not read
   * - ``fill_write``, ``fill_address``, ``fill_data``
     - fabric
     - registered once in the slice on ``fabric_clk``; the RAM is written at the following edge, so a word is in
       the RAM two fabric edges after the top presents it
   * - ``core_reset``, ``fabric_reset``
     - both
     - synchronous, active high, registered at the top in their own domains

Slice to writeback: ``out_valid``, ``out_beat``, ``out_data``, ``out_pointer`` and ``out_count`` leave the
slice's output register and are high in c5, four cycles after ``start``. A save beat gives one output per
input beat. A resolved line gives one output, with ``out_beat`` 3, four cycles after its beat 3 starts with 4
lanes and five with 2 lanes. The writeback takes ``slice_valid`` and ``slice_beat`` from slice 0 only, since
the four slices run in lockstep, and the data of quarter k from slice k.

Top to writeback: ``tag_valid`` is high for one cycle in c2 of a line's first beat, with the line's address,
render target, mask index, clear flag and mode. That beat's slice outputs reach the writeback three cycles
later (c5). At most four lines are between their tag and their last output beat. The writeback registers
every output stream once (c5 to c6), and the top passes them to the ports through buffers.

Credit counters, the configuration table and the pointer queue pointers are in the top. The writeback holds
the mask table, its valid bits and the tag queue.

Pointer queue
-------------

The four pointer RAMs form one asynchronous FIFO of 32 line slots. A fill beat carries one input beat's
pointers and writes one 64-bit word in all four slice RAMs at the same address ``{slot, beat}``. The fill side
runs on ``fabric_clk`` in the top's west strip. A complete plane advances the write pointer once its last word
is in the RAMs, and the pointer crosses to the core side in Gray code through a two-flop synchronizer. The core
side takes a slot at a line's first beat and frees it once the line's beat 3 has read its word. The read pointer
crosses back the same way, and each freed slot returns one credit on ``pointer_fill_credit``.

A slot is read only after its plane is complete on the core side's view, and it is written again only after
its credit has gone back to the partner, so a word is never read and written at once.

Line-state merge
----------------

The mask table holds the 2-bit allocated count (count minus one) of all 64 pixels for 128 entries. RAM A holds
pixels 0 to 31 and RAM B pixels 32 to 63, and each half entry has its own valid bit, because the two halves are
written at different times of a line and a core reset can fall between them. The merge is a single-cycle loop
fed directly from the slice ports. Each RAM word is read once a line, just ahead of the first beat that uses
it, held in a register while its two beats merge, and written once. A following line with the same index takes
the entry from a bypass register wherever the RAM could not return it yet.

``mask_out_max`` covers the merged entry that leaves with it. ``mask_out_grew`` compares the merged entry with
the line's baseline, which is the stored entry, or count 1 for every pixel when ``color_in_mask_clear`` starts
the entry afresh.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Where
   * - ``core_clk``
     - 0.909 ns
     - everything except the fill side
   * - ``fabric_clk``
     - 0.8 ns
     - fill side at the top, write ports of the slice RAMs

The two clocks are asynchronous. The modes are ``func`` and ``shift``, and in ``shift`` both clock ports run at
10 ns with ``scan_en`` high.

``core_rst_n`` and ``fabric_rst_n`` are synchronized at the top in their own domains and reach the partitions
as registered synchronous resets. Every other flop has a synchronous reset or none, because the kit's scan
flops have no asynchronous reset. Each side holds its queue logic in reset while its own reset or the other
domain's synchronized reset is applied, so both Gray pointers and their synchronizers are cleared together and
no synchronizer sees a pointer jump. The fabric side leaves once it has seen the core side's queue reset, and
the core side only once it has seen the fabric side's begin and end, so no line is taken while the fabric side
is still held, even when a fabric reset begins as a core reset ends.

Memories
--------

All six RAMs are the kit's two-clock ``fakeregfile_128x64`` (8.36 x 33.6 um, 7-bit addresses, 64-bit words, bit
write mask, one-cycle read, pins on the west edge on M4, M1 to M4 blocked over the whole macro). Each sits
behind the wrapper ``mru_ram_128x64`` with our own behavioural model, which corrupts a word that is read and
written on one edge. Their clocks are planned early against the registers that feed them.

RAM corners
~~~~~~~~~~~

The kit ships only a typical timing view of the RAM (0.7 V, 25 C): clock to output 218 ps, setup and hold 50
ps. We time the slow and fast corners on views of our own, which scale the typical view by how much the
kit's own cells slow down or speed up at each corner.

- The scale is read from BUFx4, INVx2 and DFFHQNx1 in the RVT, LVT and SRAM flavours, at SS, TT and FF. For
  each timing arc we take the middle point (index 3 of 7 on both axes) of every delay (``cell_rise``,
  ``cell_fall``), transition (``rise_transition``, ``fall_transition``) and setup table, and divide the corner's
  value by the typical one.
- The slow scale is the largest of these ratios, 1.662, from the SRAM-flavour flop's output rise transition.
  The largest delay ratio is 1.557 (the same flop's clock to output, falling) and the largest setup ratio
  1.572 (the RVT flop). The fast scale is the smallest delay or transition ratio, 0.661, from the same
  transition.
- Setup tables whose middle point at TT is under 10 ps are listed but left out (0 ps, -5 ps and 6.7 ps in
  the kit). Their ratios come from a small difference of internal delays and say nothing about a 50 ps check.
- The slow view multiplies every delay, transition, setup and hold table by 1.662: clock to output 362 ps,
  setup and hold 83 ps. The fast view multiplies delays and transitions by 0.661 (clock to output 144 ps)
  and keeps setup and hold at the typical 50 ps, so that no check is scaled below the typical view.
- ``scripts/ram_views.py derive`` prints every arc and ratio, and ``write`` makes the views in
  ``build/ram/``, each with a header that names its source and scale. They are never committed.
- The flow's repairs, the partitions' timing views, flat timing, the own checks and every sign-off
  configuration take the views at SS and FF and the kit's view at TT. The RAMs take the cells' 5% derates
  on top. With the scale that is 1.75 times the typical clock to output at SS, against 1.10 for the typical
  view derated by 10%, which the constraints used before.

Figures through the RAMs are estimates on these kit-scaled views. On the release 1.0 layouts the scaled views
moved the worst RAM path, from the slice's pointer RAM into ``sample_low_c3``, from +132.3 ps to -11.0 ps at
SS. The flow's repairs had left it alone at +132 ps, and with the views they size it (run ram-corners-1).

Sizes
-----

The first synthesis at full size (run ``synth-1``, slow corner) replaced the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Cell area (um2)
   * - ``mru_slice`` (4 lanes)
     - 24,000
     - 11,864
     - 3,640
     - 1,895
   * - ``mru_slice`` (2 lanes)
     - 
     - 8,795
     - 3,003
     - 
   * - ``mru_writeback``
     - 19,000
     - 7,481
     - 3,116
     - 1,195
   * - ``mru`` (own logic)
     - 10,000
     - 1,239
     - 456
     - 190

With 4 lanes the slice is nearer 24,000 cells than with 2, so the lane count stays at 4 and resolve keeps one
line every 4 cycles. We add no logic to reach the estimate of 125,000 cells.

Placed cells after routing, with taps, fill left out, from the routed layouts of the compact floorplan:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Placed cells
     - Run
   * - ``mru_slice``
     - 24,000
     - 18,414
     - route-slice-12
   * - ``mru_writeback``
     - 19,000
     - 15,589
     - route-writeback-11
   * - ``mru`` (own cells)
     - 10,000
     - 7,242
     - route-top-20
   * - unit, four slices
     - 125,000
     - 96,487
     - 

The unit comes to about 97,000 placed cells, 78% of the estimate, because the datapath needs fewer cells than
planned. The top's own cells are mostly the one buffer that every port gets.

Floorplan
---------

Utilization is counted as sign-off counts it, with cells, taps and macros over the core. The specification asks
for 52% at placement, and the floorplan check holds each partition to within one point of it. Each outline is
sized from the frozen netlist's placement (RTL at commit 14e0485), and the specification caps each die area.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells, taps and RAMs
     - Core at 52%
     - Die
     - Die area, cap
   * - ``mru_slice``
     - 2,819 um2 (place-slice-4)
     - 5,421 um2
     - 108.672 x 51.84 um
     - 5,634 of 5,750 um2
   * - ``mru_writeback``
     - 2,504 um2 (place-writeback-4)
     - 4,815 um2
     - 24.192 x 220.032 um
     - 5,323 of 5,450 um2
   * - ``mru``
     - partitions as macros
     - 
     - 158.976 x 226.56 um
     - 36,018 of 37,000 um2

- Slice: the height stays at 51.84 um (188 rows, and 135 pin slots of 0.384 um shared with the writeback), so
  the width carries the growth from the first estimate of 2,353 um2 of cells to the 2,508 um2 that the frozen
  netlist places. 1,972 sites give a 106.49 x 50.76 um core and 52.2% at placement. The die is 283 slots wide,
  so the writeback's origin stays on the 0.384 um grid. The RAM stands against the north edge at x = 30.24 um,
  unflipped, with its pins facing west into the decode logic and clear of both pin edges. The fill port enters
  on the north edge just west of the RAM. Inputs are on the west edge and outputs on the east, on M4 and M6,
  together with the scan ports on the west edge.
- Stack: slices are placed 56.064 um apart, which leaves channels of 4.224 um, and the stack is 220.032 um tall.
  All partition origins are multiples of 0.384 um, so facing pins fall on the same tracks.
- Writeback: a strip exactly as tall as the stack, 3.072 um east of it, whose west pins for quarter k lie level
  with slice k's east pins. 810 rows of 408 sites give a 22.03 x 218.7 um core and 51.5% at placement. The two
  mask RAMs stand one above the other against the east core edge, 34.56 um apart and centred on the channel
  between slices 1 and 2 (75.6 to 143.76 um), with their pins facing west. There the tag enters from the middle
  channel, the counts of all four quarters meet, and the merge logic sits west of the RAMs with about 11.6 um of
  rows beside them. The west edge, which faces the slices, stays clear of them (review case R10). Over the RAMs
  the east edge takes pins on M6 only, and the line headers and the mask stream leave there, beside the merge
  logic. The output quarters keep M4 and M6 above and below. An earlier layout stacked the RAMs in a 71.4 um
  extension south of the stack, which left about 104 x 71 um of the top empty.
- Top: 158.976 x 226.56 um. A 9.984 um west strip holds the ingress, the input buffers and the fill side, then
  come the stack, the channel, the writeback and a 13.056 um east strip for the output buffers. The stack starts
  1.92 um above the core's south edge, and a 4.608 um margin above slice 0 carries its fill port.

The partitions block M1 to M6 over their whole area and the top's M7 runs north to south, so no top signal
crosses the writeback. The output credits therefore enter on the west edge in the channel between slices 1 and
2, with ``scan_en``, the writeback's scan inputs and the top's own chains.

Power grid and static drop
--------------------------

The specification splits the static drop into 0.8% for each partition's own grid and 1.2% for the top, from the
bumps to each partition's supply pins. The bump pattern is the chip's: rows 21.6 um apart alternate between the
rails, each row has a bump on every sixth M9 strap of its rail (43.2 um apart), the next row of that rail is
shifted by 21.6 um, and each 16 um pad is taken as three points 6 um apart on the strap beneath it.
``scripts/bumps.py`` writes the points for the top's outline.

The drop analysis joins each partition's current at the middle of each of its M6 supply pins. Those pins are
the partition's M6 straps, 0.288 um wide (1.32 ohm/um at 0.38 ohm a square), a VDD and VSS pair every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - Power (own run)
     - Current
     - VDD pins
     - Current a pin
   * - ``mru_slice``
     - 20.3 mW
     - 29 mA
     - 10
     - 2.9 mA
   * - ``mru_writeback``
     - 22.2 mW
     - 32 mA
     - 41
     - 0.8 mA

The first layout crossed the partitions with the core's M7 pairs every 10.8 um, and a slice pin's middle lay up
to 4 um from the nearest via. That gave 2.9 mA x 1.32 ohm/um x 4 um / 2 (current leaving both ways), about
8 mV of 14 mV, and the top read 2.0% against 1.2%. Release 1.0 then had:

- M7 straps over each partition, from a grid of the top's own for each partition, a pair every 2.6 um. One VSS
  and one VDD strap, each 0.544 um wide, had their inner edges 0.1 um either side of the partition's centre
  line. A pin's middle is then 0.1 um from the edge of a strap of its net, which bounds the drop along the pin
  to 2.9 mA x 1.32 ohm/um x 0.1 um, 0.4 mV, and the 28-cut via array (0.29 ohm) adds at most 0.8 mV. For a
  current spread along the pin the worst point between straps drops 0.02 mV. The pitch keeps every strap at
  least 0.85 um from the partition's west and east edges, whose pins the router reaches from M7.
- M8 straps 0.48 um wide and 0.04 um apart, which the deck allows below 0.5 um of width, against 1 um of
  spacing for wider straps. The mesh then covers 92% of M8 instead of 67%.
- The core's M7 pairs every 10.8 um over the strips and channels, and M9 straps 2 um wide, a pair every
  7.2 um, since each bump needs a strap of its rail beneath it.

A quick analysis of the floorplan's grid with the partitions at their own runs' power gave 0.91% (VDD) and
1.04% (VSS), with the worst points at slices 0 and 3, the ends of the stack farthest from a bump row of that
rail. The M8 density was the largest single step (VSS 1.16% to 1.04%). Twice as many partition supply pins
(a pair every 2.7 um) changed nothing in that analysis and cost the slice 14 ps of setup, so the partitions
keep a pair every 5.4 um. The closing sign-off run of release 1.0 read 0.99% (VDD) and 1.13% (VSS) at the
top, above the estimate because the partitions' power rose with the sustained workload (22.0 mW a slice and
23.7 mW for the writeback, against 20.3 and 22.2), and 0.58% and 0.65% inside the slice and the writeback.
That held at the signed-off offset of the bump pattern only; the next section sizes the grid for every offset.

Drop at other bump offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip may place the unit anywhere on its bump pattern, so the top's drop has to hold at every offset of
the pattern against the die, not only at the signed-off one. Each rail has a row of pads every 43.2 um, and a
pad counts only if all three of its points lie on the core (0.54 to 225.72 um). A rail then has five rows over
the unit when its southernmost counted row lies between 6.54 and 46.92 um above the die's south edge, and four
rows otherwise. With the pattern shifted north by dy, VSS has four rows for dy between 6.12 and 8.94 um and
VDD for dy between 27.72 and 30.54 um, modulo 43.2 um. The two offsets that missed 1.2% in bump-offsets-1
(VSS at dy = 8.4 um, VDD at dy = 30 um) lie in these bands, and at both the worst point was the middle of an
M6 supply pin of slice 3, the southernmost slice.

We predicted, before sweeping the offsets, that:

- The worst offset of each rail lies at the north end of its four-row band, VSS near dy = 8.9 um and VDD
  near dy = 30.5 um. Across the band the southernmost row moves north, away from slice 3, while the row that
  would restore the fifth has not yet reached the core. Slice 3 stays the worst point there, because its
  distance to the nearest row of the rail is largest at that end.
- Outside the bands the drop stays below these peaks, since five rows leave no slice more than about 22 um
  from a row of each rail.
- East-west shifts change the drop much less than north-south ones. The current reaches a slice pin mostly
  north to south, on M9 and M7, and the M8 mesh (92% of M8) spreads it east to west over a few microns.

The sweep of bump-offsets-2 (``make bump-sweep``: north-south over the whole 43.2 um period in 2.4 um steps
with four points inside each band, then east-west in strap-pair steps of 7.2 um at each rail's worst
north-south offset) bore this out on the released grid, rebuilt from release 1.0, north to south: each rail
peaked at the north end of its four-row band, at slice 3, VSS at 1.273% with dy = 8.9 um and VDD at 1.273%
with dy = 30.5 um, and the drop fell to 0.948% (VSS) and 1.036% (VDD) once the fifth row reached the core.
East to west it did not: the worst came at dx = 36 um, VSS 1.309% and VDD 1.336%, where the row of pads
nearest slice 3 holds three pads instead of four (below). Twelve of the 21 offsets analysed on the released
grid missed 1.2%, all of them inside a four-row band.

The grid for the worst offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the worst offset of either rail its nearest row of pads stands at 49.7 um, and its lowest pad point at
43.7 um, while slice 3 draws its 31 mA (22 mW) around its middle at 27.3 um. That current, with the top's
own cells south of the row, climbs about 16 to 22 um north to the row, and then spreads east and west. M8
runs east to west and carries none of the climb: it is carried by the north-south straps of the rail, M9
over the whole width and M7 over the slices, both at 0.40 ohm a square. Per micron of the unit's width, each
rail had 0.28 um of M9 (2 um every 7.2 um) and 0.21 um of M7 over the slices (0.544 um every 2.6 um), 0.49 um
in all. The worst offset, 1.336%, needs at least 11% more of it, and any growth of the partitions' power
comes on top, so the grid was sized for about 30% more, which the model puts near 1.0%. Three designs that
keep M8 and M9 for power alone and the top's signals on M7 and below were analysed at the north end of each
band with dx = 0, the offsets that the prediction named, each with the top rebuilt to GDS on the same
partitions (those of the working build at commit ``a90ed24``):

.. list-table::
   :header-rows: 1

   * - Design
     - North-south metal a rail, per um of width
     - VSS at 0, 8.9 um
     - VDD at 0, 30.5 um
   * - Released: M9 2 um straps 1.6 um apart, M7 0.544 um pairs every 2.6 um over the partitions (release
       1.0 rebuilt, with its own partitions)
     - 0.49 um
     - 1.273%
     - 1.273%
   * - A: M9 straps 2.6 um wide and 1.0 um apart, the widest that the 7.2 um pair pitch allows at the
       deck's 1 um spacing for wide metal
     - 0.57 um
     - 1.177%
     - 1.178%
   * - C: M7 over the partitions in 0.288 um pairs every 1.04 um, which also gives each M6 pin a via
       every 1.04 um instead of 2.6 um
     - 0.56 um
     - 1.082%
     - 1.067%
   * - A and C together
     - 0.64 um
     - 0.971%
     - 0.964%

A alone leaves 2% of margin at dx = 0, and on the released grid dx = 36 um read 0.04 to 0.06 point worse
than dx = 0, which would take A to about 1.21 to 1.24% there (not analysed). C does more than its share of metal, because the denser vias join the
slices' pins to it at two and a half times as many points. Both together leave about 0.2 point at every
offset analysed, against the 0.07 point that release 1.0 had at its signed-off offset alone, so the grid is
now A and C:

- M9 straps 2.6 um wide, 1.0 um apart, a pair every 7.2 um, at the same centres, so that every bump stands
  over a strap of its rail as before.
- M7 over each partition in 0.288 um straps 0.2 um apart, a pair every 1.04 um. One VSS and one VDD strap
  stand 0.1 um either side of the partition's centre line as before, and the 0.264 um between pairs keeps
  an M7 track for the top's signals. The straps stop at least 0.85 um short of the partition's west and east
  edges.
- M8 and the core's M7 as in release 1.0. The partitions' own grids did not change: their drop (0.58% and
  0.65%) is within their 0.8%, and the top's analysis takes their pins as they are.

The top routed without violations on the new grid. Sign-off read its slack at +57.9 ps (setup) and +15.5 ps
(hold) in run record-1.1, against +57.1 and +15.5 ps on the released grid with the partitions of run
ram-corners-1, so the denser M7 over the partitions cost the top's routing nothing that timing shows. The sweep on the new grid (bump-offsets-2) put the worst VSS drop at 0.991%, with the pattern 36 um east and
8.9 um north, and the worst VDD drop at 1.001%, at 36 um east and 30.5 um north; every offset analysed met
1.2%. North-south, the prediction held on both grids: each rail peaks at the north end of its four-row band,
at slice 3. East-west it held only in part. At dx = 36 um the row of pads nearest slice 3 holds three pads
instead of four, since the unit is 159 um wide, 3.7 bump pitches, and that added 0.02 to 0.04 point over
dx = 0. Across the east-west offsets the drop at the end of the band moved by up to 0.13 point, against 0.34
point across the north-south ones. ``make bump-offsets`` analyses the signed-off offset and these worst
offsets again.

Partition budgets
-----------------

The partitions' limits carry no port budgets, so we share out the top's by the floorplan's wire lengths. All
figures are in ns from the mean clock arrival, in functional mode, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Outside
     - Derivation
     - Inside
   * - slice ``in_data``
     - 0.380
     - the top's 0.320 plus 0.060 for the port buffer and wire
     - 0.502
   * - slice ``hold_load``, ``start*``, ``core_reset``
     - 0.250
     - ingress register plus about 130 um to the farthest slice
     - 0.632
   * - slice ``out_*``
     - 0.680
     - 3 um channel, up to 118 um in the writeback strip to the mask RAMs, merge and RAM setup
     - 0.202
   * - slice ``fill_*``, ``fabric_reset``
     - 0.300
     - fill register to the north edge, of 0.800
     - 0.473
   * - writeback ``slice_*``
     - 0.230
     - the slice's 0.202 plus the channel
     - 0.652
   * - writeback ``tag_*``, ``core_reset``
     - 0.350
     - ingress through about 120 um of the middle channel
     - 0.532
   * - writeback stream outputs
     - 0.500
     - the top's 0.455 plus 0.045 for its output buffer
     - 0.382
   * - partition scan ports
     - 0.420
     - the top's 0.320 plus its route
     - 

In shift mode every partition port gets 4.5 ns, the top's 4.0 ns plus 0.5 ns for its route. The two clocks are
timed against each other only through ``set_max_delay 800 -ignore_clock_latency`` with no hold check, since
800 ps is the shorter period and a Gray pointer's bits then settle within one cycle of either clock.

Output credits
--------------

A line's first beat is decided at the end of its c0 (cycle d), and save beat b leaves the port in d+6+b. Its
credit comes back in d+7+b, is registered in d+8+b, and can be used by the decision at the end of d+9+b. With a
decision every 4 cycles, the lines decided 4 and 8 cycles earlier still hold their 4 credits each when a new line
needs 4, so 12 color and 12 pointer credits sustain the rate. The mask beat leaves with color beat 3, so it is
back for the decision at d+12, and 3 mask credits suffice. A resolved line needs one color credit. The
testbench's workload confirms the figures: 11 color or pointer credits give 4.50 cycles a line and 2 mask
credits 5.99 in steady state (the workload run with the package's credit counts lowered, 256 lines a phase).

Clock, scan and power
---------------------

The top builds one ``core_clk`` tree from a west-edge pin at mid-height, reaching each slice's clock pin on its
west edge and the writeback's through the middle channel. ``fabric_clk`` stays in the west strip and on the
slices' north edges. Clock gates (``ICGx1`` behind ``mru_clock_gate``) sit on every wide stage register,
enabled by the stage's valid, with SE on ``scan_en``.

B0 freezes the clock trees, and sign-off holds B0's 75 ps transition limit at SS on the trees' own pins as
well as on data nets, so each partition's A0 tree is built to meet it. After the tree builder, every tree
buffer whose worst load pin reads over 65 ps at the slow corner (placement estimate, which read within 2 ps
of the extracted slew on these nets) takes the next larger buffer, up to BUFx24. In release 1.1 that turned
one BUFx8 of the writeback's tree into a BUFx12f, and four BUFx12f roots of the slice's gated trees into
BUFx16f, one of them on to BUFx24. Without it both B0 partitions failed sign-off's electrical check (81 ps
and 75.3 ps at SS); with it both passed (run record-1.1).

Every flop is scanned. Chains are stitched by location after global placement, within clock-gate groups and by
clock domain, at about 600 flops a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
   * - ``mru_slice``
     - 6 on ``core_clk``, 1 on ``fabric_clk``
     - about 595, and 72
   * - ``mru_writeback``
     - 5 on ``core_clk``
     - about 623
   * - ``mru``
     - 1 on ``core_clk``, 1 on ``fabric_clk``
     - 141 and 315

The top brings every partition chain out to its own scan ports, 35 in all. The flow's constraints leave
``scan_en`` free so that shift paths get hold repair, and only sign-off's modes fix it.

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The top adds an M8 and M9 mesh that
drops through M7 to the partition pins and its own strips. The 2% IR-drop limit is shared as 1.2% at the top and
0.8% in each partition, with 2.0 mW for each RAM. At the top each partition counts with the power of its own
sign-off run.

Late change provisions
----------------------

B0 tightens hold uncertainty to 10 ps and the slew limit to 75 ps, as an ECO that may touch at most 3% of each
level's instances. A fragment net with eight selects already lands between 75 and 100 ps, so the A0 flow repairs
slew to 75 ps and hold to 10 ps of uncertainty while the A0 constraints keep the A0 limits. Placement keeps
whitespace beside the RAM inputs and the port buffers for the ECO's buffers.

Speed grade 1200
----------------

The 1.2 GHz grade lays out the same RTL again with ``core_clk`` at 0.833 ns and ``fabric_clk`` at 0.733 ns,
in levels of its own (``mru_slice_1200``, ``mru_writeback_1200``, ``mru_1200``). Outlines, pins, the grid,
the bump pattern, scan and the clock structure are those of the 1.1 GHz levels, and each grade level's flow
settings include the 1.1 GHz level's and change only what is listed here. The 1.1 GHz levels are built and
signed off as before. The interface note gives the grade's clocks and port times.

The rules of a new tapeout apply from the start: 10 ps of hold uncertainty at SS and FF and 75 ps on data
nets, in the grade's SDCs and in the flow. Repair aims 15% under the slew limit (63.75 ps), since routing
raised the worst data net 11 ps over its placement target in release 1.1, and hold 5 ps past the
uncertainty, since flat timing reads hold inside a block a few ps worse than the block alone. The clock trees keep the 65 ps
target of release 1.1. There is no late-change ECO in this grade.

Partition shares
~~~~~~~~~~~~~~~~

The top's ``core_clk`` port times stay fixed, so every share that follows a physical delay keeps its
value and the logic behind it loses the 76 ps. The fill inputs keep 300 ps of the shorter fabric period.
The one share that moved is the slice-to-writeback split. At 0.909 ns the slice had 229 ps from the
mean clock to its output pins. At 0.833 ns its output registers, behind their groups' clock gates,
arrive about 40 ps after the mean (8 ps in release 1.1), and the slice missed a 600 ps share by 17 ps,
while the writeback's paths from those inputs kept 46 ps at 233 ps. The split therefore moved 30 ps to the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - 0.909 ns
     - 0.833 ns
     - Reason
   * - slice ``out_*`` (output delay)
     - 0.680
     - 0.570
     - the slice's output registers arrive late behind their clock gates
   * - writeback ``slice_*`` (input delay)
     - 0.230
     - 0.263
     - the slice's share of the period
   * - every other partition share
     - as in Partition budgets
     - the same
     - a port buffer, register or route, which does not scale
   * - top fill link
     - 0.400
     - 0.367
     - half the fabric period

Path classes
~~~~~~~~~~~~

``scripts/path_classes.tcl`` times the worst setup path of each class on a routed level at SS, with the
flow SDC and the extracted parasitics, and fails unless the worst of the classes equals the level's worst
slack. We ran it on release 1.1's layouts (the flow's own figure, which reads the slice's output ports 39 ps
lower than sign-off) and predicted each class at the grade: core paths inside a level and core port paths
lose 76 ps, fabric paths 67 ps, and the top's fill inputs 34 ps. The measured column is the grade's routed
layouts, with the shares above (runs route-1200-2 for the partitions and route-1200-4 for the top
and flat timing).

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - 1.1 GHz (ps)
     - Predicted (ps)
     - Measured (ps)
   * - slice
     - outputs to ``out_*``
     - -3.5
     - -79.5 (+30.5 at the new share)
     - 7.3
   * - slice
     - pointer RAM read into ``sample_*_c3``
     - 85.5
     - 9.5
     - 25.7
   * - slice
     - rounding adders into the output groups
     - 75.1
     - -0.9
     - 35.1
   * - slice
     - resolve adders
     - 162.8
     - 86.8
     - 162.0
   * - slice
     - fragment fan-out to the sample selects
     - 463.7
     - 387.7
     - 344.0
   * - slice
     - control inputs from the ingress
     - 154.4
     - 78.4
     - 32.5
   * - slice
     - ``fill_*`` inputs (``fabric_clk``)
     - 266.6
     - 199.6
     - 198.9
   * - writeback
     - ``slice_*`` inputs, the west-to-east bus
     - 136.4
     - 60.4 (+27.4 at the new share)
     - 51.8
   * - writeback
     - tag inputs
     - 130.7
     - 54.7
     - 37.4
   * - writeback
     - stream outputs
     - 97.1
     - 21.1
     - 42.2
   * - writeback
     - line-state merge loop and bypass
     - 283.4
     - 207.4
     - 203.8
   * - top
     - ingress, color inputs to its registers
     - 90.9
     - 14.9
     - 5.5
   * - top
     - ingress into the writeback's tag queue
     - 235.9
     - 159.9
     - 16.9
   * - top
     - fill input to the fill side's clock gate enable
     - 57.8
     - 23.8
     - 21.1
   * - top
     - stream outputs through the top's output buffers
     - 114.6
     - 38.6
     - 48.0
   * - flat
     - slices into the writeback
     - 210.5
     - 134.5
     - 131.1
   * - flat
     - writeback to the top's output ports
     - 78.0
     - 2.0
     - 14.7
   * - flat
     - ingress into the slices
     - 138.3
     - 62.3
     - 28.1

One class was predicted to miss, the slice's rounding adders, and the flow's repair closed it. The slice's
outputs came out 23 ps under their prediction at the new share, because their registers are now clocked
later against the mean. The repair sized and buffered the slice's paths (4,400 buffers at the first share,
1,800 at the second) and used less than 2% SLVT in either partition. The ingress class of the
top came out 9 ps below its prediction, because the top's repair traded it against the tag queue path
into the writeback, which had 160 ps to spare and ended at 17 ps.

At the top the placement's repair gave 2,586 output buffers SLVT while the estimates still missed the
455 ps output time, and 1,417 of them stayed SLVT after routing with 70 ps to spare, 23.2% of the top's
cells against the 25% limit. The stock power recovery changed nothing, so after the repairs on global routes
the top's hook takes every SLVT cell whose outputs keep over 30 ps of slack back to RVT (LVT where RVT would
leave under 15 ps). That moved 1,587 cells to RVT and 6 to LVT, left the worst setup slack where it was
(5.0 ps on routed estimates) and the share at 2.5%. No clock was scheduled, and no port register moved,
so the writeback keeps its 25 ps of output hold from the slices.

Hold and area
~~~~~~~~~~~~~

Hold is repaired to 15 ps (10 ps of uncertainty and the 5 ps margin). The writeback's registers behind its
2,300 slice inputs are clocked about 40 ps after the mean, so the slices' 25 ps of output hold no longer
covers them, and the writeback's hold buffers rose to 6.7% of its cell area (4.2% in release 1.1), under the
8% limit. The slice holds 3.3% and the top 3.5%.

Utilization at the outlines of release 1.1, cells, taps and macros over the core, at placement (before the
tree and timing repair) and after routing (runs route-1200-2 and route-1200-4):

.. list-table::
   :header-rows: 1

   * - Level
     - 1.1 GHz placed / routed
     - 1.2 GHz placed / routed
     - Cells after routing, 1.1 / 1.2 GHz
   * - slice
     - 52.3% / 55.8%
     - 53.8% / 59.5%
     - 18,095 / 19,850
   * - writeback
     - 51.5% / 54.5%
     - 52.3% / 58.4%
     - 15,100 / 16,404
   * - top (partitions included)
     - 81.1% / 81.3%
     - 81.1% / 81.5%
     - 7,115 / 7,695

Drop at the grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop scales with current, so we estimated each level at 1.09 times its release 1.1 power: the slice
0.44% VDD and 0.53% VSS, the writeback 0.71% and 0.70%, the top 0.82% and 0.94% at the signed-off offset,
and 1.08% VSS and 1.09% VDD at the worst offsets of the bump pattern, all under their limits. The sign-off
figures of each level are in the run record signoff-1200.

Spare cells and metal-only ECO
------------------------------

The 1.2 GHz grade has not taped out, so its base layers take spare cells, and a metal-only ECO flow is
rehearsed on its signed-off layouts before it does. The 1.1 GHz levels carry no spares: a change to A0 or
B0 needs new base layers, and both stay as released.

Spare modules
~~~~~~~~~~~~~

A module is one fixed mix of RVT cells, chosen from what synthesis of a small patch needs. Its gate inputs
are tied low by the module's own tie cell and its outputs stay open. Each row below is one cell.

.. list-table::
   :header-rows: 1

   * - Cells
     - Width (um)
     - Partitions
     - Top
   * - ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``
     - 1.026
     - yes
     - yes
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1.296
     - yes
     - yes
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 2.592
     - yes
     - yes
   * - ``TIEHIx1``, ``TIELOx1``
     - 0.324
     - yes
     - yes
   * - two ``SDFHx1``, the scan flop that the partitions' registers become
     - 2.700
     - yes
     - no
   * - Area of a module
     - 
     - 2.143 um2
     - 1.414 um2

The spare flops take D from the tie-low cell, ``SE`` from ``scan_en`` and the ungated ``core_clk``. They are
sinks of the clock tree and are stitched into the chains with every other flop, so full scan holds and an
ECO that uses one adds no unscanned register. In functional mode they hold 0. Behind a clock gate of their
own, with its functional enable tied low and its test enable on ``scan_en``, they would cost no clock power,
but sign-off's timing then saw them unclocked in both modes and its equivalence check could not decide
their next state (run spares-1). On the ungated clock the 46 to 48 spare flops of a partition add under
2% to its clock sinks.

Grid and coverage
~~~~~~~~~~~~~~~~~

The rule is that every point of a partition's rows lies within 15 um (Manhattan) of a module's outline.
Modules sit on a staggered grid: rows 15 um apart, points 30 um apart along a row, every other row offset
by 15 um. Each point covers a diamond of radius 15 um, and this lattice tiles the plane with such diamonds,
one module for every 450 um2 of core. The grid is fitted to the core, points move out of a RAM's keep-out
to the nearer side, and each module is placed on legal sites of three adjacent rows (two at the top), FIRM,
after global placement and before scan stitching and the clock tree. Repair, resizing, Vt recovery, hold
buffering and filler insertion leave the modules' gates and ties alone (``dont_touch``). The flops stay
free, since the tree builder stops on a sink that may not be touched, and nothing sizes them in practice.

At the top, the own logic sits in strips: the west strip holds the ingress and the fill side, the east
strip the stream outputs and credit inputs, and the channels between the partitions hold pipeline
registers. Covering every strip within 15 um would take 45 to 50 modules, about 9% of the top's cell area,
and their flops would move the mean clock arrival from which every top port budget counts. The top's rule is
therefore stated for two strips: the west strip from y = 90 to 176 um, where the ingress and the fill side
are, and the whole east strip. Each is narrower than 15 um and takes one column of gate-only modules down its
middle, spaced so that the strip's corners too are within 15 um. The channels and the rest of the west
strip, which hold port buffers and pipeline registers, are not covered.

.. list-table::
   :header-rows: 1

   * - Level
     - Modules
     - Spare cells
     - Spare area
     - Share of cell area
     - Farthest row point
   * - ``mru_slice_1200``
     - 23
     - 391
     - 49.3 um2
     - 1.66%
     - 12.3 um
   * - ``mru_writeback_1200``
     - 24
     - 408
     - 51.4 um2
     - 2.27%
     - 12.2 um
   * - ``mru_1200`` (its two strips)
     - 15
     - 225
     - 21.2 um2
     - 2.6%
     - 14.3 um

The share is of the level's routed standard-cell area with the spares in, against the 1.5 to 3% that
the rule allows. ``make check-spares`` measures both figures on a layout and writes the map of every
spare cell, which the grade's hand-off views carry. The project's cell check counts spares apart: they are
not hold buffers, and the shares of SLVT cells and hold buffers are of the other cells.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO works on a level's signed-off routed database. The changed RTL and the model's changed
expectations are a patch in ``eco/``, which make applies to a copy. The patched RTL is synthesized whole,
as the reference for sign-off's equivalence check, and the new logic alone is synthesized from the spare
modules' functions. A cut file names, for each port of the new logic, the net of the signed-off netlist
that it stands for: a port (after its input buffer), a register's ``QN``, or a register's ``D`` (its next
state before the change as an input, after it as an output).

The ECO script maps each patch cell to the free spare of its function with the least distance to its
connections, a patch flop to a spare ``SDFHx1``, which keeps its clock and its place on the chain. A
register's output is taken after a buffer that it already drives where that buffer is nearer. A spare
output with loads over 20 um away takes its module's buffer, since spares cannot be resized. Only
connectivity is edited, the touched nets lose their wires, and the router takes them up incrementally.
No instance is added, removed, moved, resized or re-mastered, fill and taps included, and the clock tree's
cells and sinks stay as they are. Slew and slack on every changed net are reported before sign-off.

One slice ECO serves all four placements. The top's netlist and layout stay as they are, and the top is
signed off again with the changed partitions' views and a GDS merged with theirs. Sign-off's own frozen
and equivalence checks are the proof for the changed partitions, through the configurations
``mru_slice_1200_meco`` and ``mru_writeback_1200_meco``; ``mru_1200_meco`` signs off the top with their
views. A level that a metal-only change leaves untouched carries no ``[frozen]`` table: its start would be
its final layout, with nothing to judge, and sign-off refuses such a start as a comparison of a layout with
itself. Its sameness is the project's byte comparison instead (``make check-meco-top``: the rehearsal's top
DEF and netlist against the grade's). The drill that rehearses the flow is described in the
interface note (section ECO drill), and ``make meco`` rebuilds and signs it off.

Two-lane derivative
-------------------

The derivative is a lower-cost part of the same unit with two resolve lanes per slice. Resolve then takes one
line every 8 cycles with a first-beat latency of 13 cycles (the requirements allow 17), and save keeps one
line every 4 cycles and its 13-cycle limit. It is laid out as a slice and a top of its own (``mru_slice_l2``
and ``mru_l2``), with the signed-off B0 writeback reused as it is (``mru_writeback_b0``). The 1.1 GHz design
(A0 and B0) and the 1.2 GHz grade stay as released.

RTL and sizes
~~~~~~~~~~~~~

The package takes the lane count from the define ``MRU_RESOLVE_LANES``, and 4 without it. Only the
derivative's builds set it to 2: both levels' synthesis and the design and bench defines of both
configurations. The modules keep their names (``mru_slice``, ``mru``), and ``_l2`` names the configurations,
design files, build folders and views. The released netlists of both grades synthesize byte for byte as
before the edit. The writeback's RTL does not depend on the lane count, and it takes each slice's outputs
through the same ports at the same timing share.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Flops
     - Cell area (um2)
   * - ``mru_slice`` (4 lanes, as released)
     - 24,000
     - 11,833
     - 3,640
     - 2,170
   * - ``mru_slice_l2``
     - 18,500
     - 9,111
     - 3,003
     - 1,773
   * - ``mru_l2`` (own logic)
     - 10,000
     - 1,225
     - 448
     - 187

The slice's estimate is the four-lane estimate scaled by the synthesized two-lane to four-lane ratio
(9,111 / 11,833 = 0.770), about 18,500. The counts of run synth-1 (8,795 against 11,864) gave about 17,800.
The present synthesis script counts 316 cells more at two lanes and 31 fewer at four. The lanes are a quarter of the slice's cells, and the registers, the RAM's
decode and the output stage do not shrink with them. The top's own logic is the four-lane top's less one
cell of pacing.

Floorplan
~~~~~~~~~

The slice keeps the released height (51.84 um, 188 rows and 135 pin slots) and its west and east pin
pattern track for track, so the stack, the 4.224 um channels and the writeback's west pins line up as in
B0. Its width is taken from 52% utilization at placement of the first two-lane netlist, counted by the
floorplan check (cells, taps, spares and the RAM over the core). A trial placement on a 88.45 um core gave
54.1%, or 2,429 um2 placed. At 52% that needs a 4,671 um2 core, 92.0 um wide, so the core takes 1,709 sites
(92.29 x 50.76 um) and the die 246 slots (94.464 um). The first placement on that outline came to 52.3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Ceiling
   * - ``mru_slice_l2``
     - 94.464 x 51.84 um
     - 4,897 um2
     - 5,000 um2
   * - ``mru_l2``
     - 144.768 x 226.56 um
     - 32,799 um2
     - 33,500 um2

The ceilings are goals of the two configurations, set from this first placement with the 2% of room that
the released ceilings leave over their dies.

The slice is 1.82 times as wide as tall, against "about twice as wide as tall" in the requirements. This is
the derivative's departure, taken to keep the signed-off writeback, its pins and the stack's channels. The
RAM stays at x = 30.24 um against the north edge, and the fill port enters just west of it as before.

The top narrows by the 14.208 um (37 slots) that the slice gives up. The west strip (9.984 um), the
writeback's offset of 3.072 um east of the slices, the writeback strip on the east edge spanning the stack
and the east strip (13.056 um) keep their widths. Inputs stay on the west edge and outputs on the east. The
M8 and M9 mesh keeps its pitches over the narrower core, and the chip's bump pattern keeps its pitch over
the narrower die (``signoff/bumps_l2.toml``, written by ``scripts/bumps.py`` from the derivative's
floorplan). A row then has one bump column fewer at some east-west offsets. The height, the rows and so the
worst north-south offsets stay those of the released top, and ``make bump-offsets-mru_l2`` runs every
east-west position of the pattern (7.2 um steps over its 43.2 um period) at those offsets.

Constraints and rules
~~~~~~~~~~~~~~~~~~~~~

The clocks, port budgets and scan rules are the 1.1 GHz ones (``core_clk`` 909 ps, ``fabric_clk`` 800 ps,
shift 10 ns; color 320 ps, fill 400 ps, data outputs 455 ps, credits 410 ps). The slice keeps the 1.1 GHz
slice's shares, which the B0 writeback's constraints assume. The derivative's SDCs source the 1.1 GHz ones
and add B0's rules from the start: 10 ps of hold uncertainty and a 75 ps slew limit on every net. Repair
aims 15% under the slew limit and 5 ps past the hold uncertainty, as in the 1.2 GHz grade, and the top
repairs setup 10 ps past the limit. There is no A0 or ECO revision.

Spares
~~~~~~

The slice and the top carry spare modules by the grade's rules: the same mix, the 15 um staggered grid and
coverage, two scan flops a slice module on the ungated core clock, and gate-only modules in the top's west
strip (y = 90 to 176 um) and east strip. The reused writeback has none, so a metal-only change there is not
possible in this part.
