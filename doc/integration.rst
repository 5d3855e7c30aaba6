Integration notes
=================

The chip places one ``mru`` in each render-backend cluster. The unit is delivered as a hardened block with its
own supply mesh, in two revisions: A0, and B0, which is an ECO of A0 under tighter hold and slew rules. Inside
it, ``mru_slice`` (placed four times as ``u_slice0`` to ``u_slice3``) and ``mru_writeback`` (``u_writeback``)
are hardened partitions, and their views are delivered as well, so that the chip can time the unit flat. The
outline of every level is given in the Lunette-MRU plan, section Floorplan. The behaviour at the ports is
specified in the Interface document, and these notes add what the chip must provide around the unit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source at the chip
     - Pin
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - the cluster's core clock, which must also clock the color cache's port and the downstream of the three
       output streams
     - west edge, in the channel between slices 1 and 2
   * - ``fabric_clk``
     - 0.8 ns (1.25 GHz)
     - the clock of the metadata cache's fill link
     - west edge, north of slice 0, beside the fill link's control pins

- The two clocks are asynchronous to each other, and the unit assumes no phase relation between them. Every
  crossing inside it goes through a two-flop synchronizer.
- Each clock may run at any frequency up to its rated one (Interface, section Clocks and resets). Either clock
  may stop between resets, and the unit resumes without loss.
- Each level's timing view carries the insertion delay of its clock pins (``min_clock_tree_path`` and
  ``max_clock_tree_path``) and was written with no source latency. The chip's tree must balance the registers
  that face the unit against that delay, because the port budgets count from the mean clock arrival at the
  unit's port registers.
- The unit is closed with 27 ps of setup uncertainty on both clocks and 5 ps (A0) or 10 ps (B0) of hold
  uncertainty. Jitter and skew at its clock pins beyond these are not covered.
- In scan shift both clock pins run at 10 ns with ``scan_en`` high. In functional operation ``scan_en`` must be
  held low.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and need no timing relation to either clock. Each pin is
sampled by a two-flop synchronizer in its own domain and reaches the logic as a registered synchronous reset,
so a reset only acts while the clocks run.

- Both clocks must run while either reset is low, and each reset must stay low for at least 4 cycles of both
  clocks (3.64 ns at the rated periods, 40 ns with the shift clocks).
- At power-up both resets are asserted. They may be released in either order, because the fabric domain
  leaves its queue reset only after it has seen the core domain's, and the core domain only after it has seen
  the fabric domain's begin and end.
- After power-up the outputs are undefined until their clock has sampled the domain's reset low on four edges,
  so the chip must not act on them before that.
- The downstream of the three output streams must be reset with ``core_rst_n``. After that reset it holds its
  whole depth free and sends no credits until it has received beats.
- After any reset the chip restarts the color cache's and the metadata cache's flushes together. After a
  fabric reset alone, the color cache first completes a line whose first beat was taken, and restarts once
  ``pointer_fill_link_up`` has fallen and risen again. It may stop offering new lines when ``fabric_rst_n``
  falls or when ``pointer_fill_link_up`` falls. After a core reset alone the unit has dropped the line,
  and the cache restarts at once.

What each reset alone clears is listed in the Interface document, section Resets.

Output credits
--------------

The three output streams have no ready. The unit counts the free entries of each downstream buffer, and each
counter starts at the depth below when core reset ends. The downstream buffers must be at least that deep.
These depths are the minimum for one line every 4 cycles with a downstream that returns each credit in the
cycle after the beat arrives. A slower return lowers the rate and never loses a beat.

.. list-table::
   :header-rows: 1

   * - Stream
     - Depth
     - Parameter in ``mru_pkg``
   * - color
     - 12
     - ``COLOR_OUT_CREDITS``
   * - pointer
     - 12
     - ``POINTER_OUT_CREDITS``
   * - mask
     - 3
     - ``MASK_OUT_CREDITS``

A credit is a one-cycle pulse for each entry freed, in any cycle after the beat was received, including a cycle
in which the unit sends a beat. The downstream never sends credits that it has not received beats for. A deeper
buffer needs the same depth in the package, or its extra entries stay unused.

Pointer fill link
-----------------

- The metadata cache sends exactly one plane of four fill beats for each data line, in the color stream's line
  order, and none for configuration packets. Planes are paired with lines by position alone, and nothing in the
  unit checks the pairing.
- While ``pointer_fill_link_up`` is low the partner holds its credit count at zero and sends nothing. It sets
  the count to 32 as soon as it sees the pin high, starts a plane only with a credit in hand and uses one credit
  a plane. A beat may go in the first cycle that the pin is high.
- When ``pointer_fill_link_up`` falls, the partner discards its current plane and every plane not yet sent.
  After the pin rises again it waits for the flush to restart and begins with beat 0 of that flush's first
  plane.
- To keep one line every 4 core cycles, fill beats must arrive on at least 88% of fabric cycles during a flush.

Ports
-----

The port budgets are the specification's, and they count from the mean clock arrival at the unit's port
registers. The outside delay is the part of
the period that the chip's own path may take: to an input pin after the clock, or from an output pin to the
chip's register before the next clock. The minimum is 0 on every port. An input may change from the mean
arrival on, and an output is held only until then, so the chip's register that captures it must find its hold
margin on its own path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``color_in_*`` (inputs and ``color_in_ready``)
     - core
     - 320 ps
   * - ``pointer_fill_valid``, ``pointer_fill_data``, ``pointer_fill_link_up``
     - fabric
     - 400 ps
   * - ``color_out_credit``, ``pointer_out_credit``, ``mask_out_credit``
     - core
     - 410 ps
   * - ``pointer_fill_credit``
     - fabric
     - 410 ps
   * - ``color_out_*``, ``pointer_out_*``, ``mask_out_*``
     - core
     - 455 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - the chain's clock
     - 320 ps
   * - every port in scan shift
     - both at 10 ns
     - 4 ns

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF. Every port has a
buffer of its own inside the unit.

Every signal pin is on the west or the east edge, on M4 and M6, and most groups stand level with the partition
that uses them. The exact positions are in the hand-off LEF. Slice 0 is the northernmost.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``color_in_data[512k +: 512]``, ``scan_in[7k +: 7]``, ``scan_out[7k +: 7]``
     - west
     - level with slice k
   * - ``pointer_fill_data[64k +: 64]``
     - west
     - in the channel north of slice k
   * - ``fabric_clk``, ``fabric_rst_n``, ``pointer_fill_valid``, ``pointer_fill_link_up``,
       ``pointer_fill_credit``
     - west
     - with the fill quarter of slice 0, near the north edge
   * - ``core_clk``, ``core_rst_n``, ``color_in_valid``, ``color_in_ready``, ``color_in_config``,
       ``color_in_rt``, ``color_in_addr``, ``color_in_mask_index``, ``color_in_mask_clear``, the three output
       credits, ``scan_en``, ``scan_in[34:28]``, ``scan_out[34:33]``
     - west
     - in the channel between slices 1 and 2
   * - ``color_out_data[512k +: 512]``, ``pointer_out_data[64k +: 64]``
     - east
     - level with slice k
   * - valids and headers of the color and pointer streams, ``mask_out_*``, ``scan_out[32:28]``
     - east
     - mid-height, between quarters 1 and 2

Over the stretch of the east edge beside the writeback's mask RAMs, pins are on M6 alone. The top's abstract
blocks every layer from M1 to M9 over the whole outline, so no chip wire crosses the unit.

Power
-----

The specification's limit of 2% static drop per rail is divided between the levels, because a partition's drop
adds to the top's at its supply pins. The top's straps are set in ``flow/pdn_top.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Share of the drop
   * - ``mru``
     - ``VDD`` and ``VSS`` on M9, 2.6 um straps running north to south in pairs every 7.2 um
     - 1.2%
   * - ``mru_slice``
     - ``VDD`` and ``VSS`` on M6
     - 0.8%
   * - ``mru_writeback``
     - ``VDD`` and ``VSS`` on M6
     - 0.8%

Each RAM is counted at 2.0 mW. In the top's sign-off of the release run of release 1.1 (``runs/release-1.1.rst``)
the whole unit drew 117.1 mW at the typical corner over the sustained workload, which is an estimate because it
rests on the RAMs' typical view.

The drop analysis feeds the top's M9 straps at bump positions alone, so the chip's bump map must be at least as
dense over the unit as this pattern:

- bump rows run east to west, 21.6 um apart, and alternate between VDD and VSS, so each rail has a row every
  43.2 um
- within a row a bump stands on every sixth M9 strap of its rail (43.2 um apart), and the rail's next row is
  shifted by 21.6 um
- each bump is a 16 um pad, taken as three points 6 um apart along the strap beneath it

``scripts/bumps.py`` writes the coordinates for the top's outline into ``signoff/bumps.toml``, which both
revisions' top configurations include, with the first VDD row 19.2 um and the first VSS row 40.8 um above the
die's origin. The analysis holds each point at the supply voltage, so the drop in the bumps and the package
is the chip's. In the release run of release 1.1 the top read 0.75% on VDD and 0.86% on VSS against its
1.2% at this offset (``runs/release-1.1.rst``).

The unit may sit at any offset of the chip's bump pattern: the top's drop meets 1.2% on both rails at every
offset that the study of bump-offsets-2 analysed (``runs/bump-offsets-2.rst``), north-south over the pattern's
whole 43.2 um period and east-west over its 43.2 um period in steps of the 7.2 um strap pair, which keep each
bump on a strap of its rail. The worst offsets are those where a rail has four rows of pads over the unit
instead of five and the row nearest slice 3 has three pads instead of four: VSS read 0.991% with the pattern
36 um east and 8.9 um north, and VDD 1.001% at 36 um east and 30.5 um north (0.991% and 1.002% in the release
run of release 1.1). ``make bump-offsets`` analyses these and the signed-off offset again on each release. The
east-west offset must still keep each bump over an M9 strap of its rail, that is a multiple of 7.2 um from the
offset of ``signoff/bumps.toml``.

RAM models
----------

The six RAMs are the kit's ``fakeregfile_128x64``, which comes with a typical Liberty view only and no layout.

- The slow and fast corners are timed on views of our own, the typical view scaled by the kit's own cells:
  1.662 at SS for delays, transitions, setup and hold (clock to output 362 ps, checks 83 ps), and 0.661 at FF
  for delays and transitions, with setup and hold kept at 50 ps. The Plan, section RAM corners, derives the
  scale, and ``scripts/ram_views.py`` writes the views into ``build/ram/``. The RAMs take the cells' 5%
  derates on top. Every figure through a RAM, the partitions' SS and FF views included, is an estimate on
  these kit-scaled views, and a chip that has characterized views of the RAM should time the unit again
  with them.
- Each RAM is an empty cell named ``fakeregfile_128x64`` in the GDS, so DRC and LVS of the merged GDS see no
  RAM geometry.
- The behavioural model ``model/fakeregfile_128x64.v`` returns a corrupted word (the inverted old word) when a
  read and a write of one word meet on one edge. The unit never makes such a pair
  (Interface document, section Requests that meet on one resource). A chip simulation should keep this model,
  so that the rule stays checked.

B0
--

B0 is an ECO on each level's A0 database. It adds buffers and resizes or swaps the Vt of existing cells, on at
most 3% of each level's instances, and one slice ECO serves all four placements. Pins, outlines, macros and the
clock tree are those of A0, so the chip's floorplan, bump map and clock tree stay as they are.

.. list-table::
   :header-rows: 1

   * - Rule
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Max transition on data nets
     - 100 ps
     - 75 ps
   * - Max transition on clock nets
     - 100 ps
     - 100 ps, since the tree is frozen
   * - Setup uncertainty, port budgets, drop shares
     - as above
     - unchanged
   * - Cells
     - the routed A0 netlist
     - A0's cells, resized or swapped where the ECO touched them, and the ECO's buffers

Hand-off files
--------------

``make handoff-a0`` and ``make handoff-b0`` write the views of every level into
``build/handoff/REVISION/LEVEL/``, and ``make handoff`` runs both and the 1.2 GHz grade's. They build no
layout. A missing input stops the revision with a list of
what is missing, so B0 stops until the ECO has written its databases. The views that the layout wrote are
copied, the top's abstract and timing views are written from its database, and each mode's sign-off SDC is
read on the routed database and written out again as one file. Sources that begin with ``final/`` or
``b0/`` lie in ``build/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - A0 source
     - B0 source
   * - ``LEVEL.gds``
     - layout, the top's with the partitions' layouts merged in
     - ``final/LEVEL.gds``
     - ``b0/final/LEVEL.gds``
   * - ``LEVEL.lef``
     - abstract, with the pins and a blockage over every layer that the level uses
     - partitions ``final/LEVEL.lef``, top written from its database
     - partitions ``b0/final/LEVEL.lef``, top written from its B0 database
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at SS, TT and FF with the clock pins' insertion delay, each corner written in a session
       of its own
     - partitions ``final/LEVEL_slow.lib``, ``_typical.lib`` and ``_fast.lib``, top written with the
       partitions' views of the same corner
     - partitions ``b0/final/LEVEL_slow.lib`` and so on, top written with the B0 partitions' views
   * - ``LEVEL.v``
     - netlist, without fill, tap and decap cells and without supplies
     - ``final/LEVEL.v``
     - ``b0/final/LEVEL.v``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the level's own nets
     - ``final/LEVEL.spef``
     - ``b0/final/LEVEL.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - sign-off constraints of the mode in one file, in ps and fF
     - ``constraints/LEVEL_MODE.sdc``
     - ``constraints/b0/LEVEL_MODE.sdc``
   * - ``manifest.sha256``
     - sha256 of each file above, for ``sha256sum -c``
     - written
     - written

The B0 constraints are read from ``constraints/b0/`` under the A0 names. ``B0_SDC_DIR``, or one
``B0_SDC_LEVEL_MODE`` variable a file, points the target elsewhere.

- The kit has one set of extraction rules, so the SS, TT and FF parasitics are one extraction written under
  three names, and their sums in the manifest are equal. A partition's SPEF is read once for each placement
  (``read_spef -path u_slice0`` and so on), and the top's covers its own nets alone.
- The sign-off SDCs take port delays from the mean clock arrival through procedures of the sign-off command. In
  the hand-off SDC every port delay instead names a reference register (``-reference_pin``), the one nearest
  the mean at all three corners at once, and no file is sourced. Sign-off picks its register one corner at a
  time, so its slack can differ slightly. We have read each A0 and B0 file back in OpenSTA on the hand-off
  netlist and parasitics, with no warning.
- The top's timing views are written from the flow SDC (``constraints/mru.sdc``, and ``constraints/b0/mru.sdc``
  for B0), as the partitions' are, with its driving cell left out: the timing-model writer would count the
  driver into every arc from an input (up to 113 ps of setup and 60 ps of hold at SS on
  ``color_in_config``, seen in the A0 view written before this rule). The partitions' flow SDCs name no
  driving cell. The chip times its own driver into the unit's input pins.

Nothing compares the hand-off views with the sign-off runs. The manifest only records what was delivered.

The 1.2 GHz grade
-----------------

The grade ``mru_1200`` has the outline, pins, pin positions, supply pins and bump pattern of ``mru``, so a
chip takes either grade without change to its floorplan or grid. The chip must run ``core_clk`` at 0.833 ns
and ``fabric_clk`` at 0.733 ns (1.364 GHz) with the grade, since at the old fill rate the link holds the
unit above 4 cycles a line. The neighbours' port times are those of the 1.1 GHz grade, except the fill
link's 367 ps, half its period (Interface, section Speed grade 1200). The grade has no B0, and was laid out
under B0's rules from the start.

``make handoff-1200`` writes the grade's views into ``build/handoff/1200/LEVEL/`` under the same names as
above, from ``build/LEVEL_1200/`` and the constraints ``constraints/LEVEL_1200_MODE.sdc``.
Its hand-off views add ``LEVEL_spares.csv`` at each level, the map of every spare cell (instance, master,
and the lower left corner in um), which the spare check writes from the routed DEF.

Spare cells and metal-only changes
----------------------------------

Only the 1.2 GHz grade carries spare cells. The 1.1 GHz levels have none, so any change to A0 or B0 needs new
base layers. In each partition of the grade, spare modules of 17 RVT cells (inverters and buffers in two
drives, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2, two scan flops and their tie cells) sit
within 15 um of every point of the rows. The top has 15 gate-only modules in its west strip (ingress and
fill side) and along its east strip (stream outputs and credit inputs). The plan's section on spare cells
gives the grid and the figures.

A metal-only change is made as the rehearsal of release 1.3 made it (``make meco``):

- The change is a patch of a copy of the RTL and the model in ``eco/``, with a cut file a partition that
  names the nets of the signed-off netlist on which the new logic starts and ends.
- The new logic is synthesized from the spare cells' functions alone. ``eco/meco.tcl`` maps it onto the
  nearest free spares, edits connectivity and routes the touched nets again, on a copy of the partition's
  signed-off database. A spare flop that is used keeps its clock and its place on its scan chain.
- No instance is added, removed, moved or resized, fill and tap cells included, so every layer below the
  first metal stays. The router may change wiring on every metal and via layer of the partition, M1 (pin
  access) to M6 and V1 to V5, and in the rehearsal it used all of them. The top's layout is unchanged,
  and only its GDS is merged again with the changed partitions.
- One slice change serves all four slice placements. The partitions' views change, so the top is timed and
  signed off again with them.

The two-lane derivative
-----------------------

The derivative is the same unit with two resolve lanes per slice, for a lower-cost part. It shares with the
1.1 GHz part its ports, clocks and port times, its reset and credit behaviour, the pointer fill link and the
bump pitch, and it contains the 1.1 GHz B0 writeback as released, byte for byte. Only resolve differs in
rate and latency.

.. list-table::
   :header-rows: 1

   * - Mode
     - Lines
     - First input beat to first output beat
   * - save
     - one every 4 cycles
     - 6 cycles
   * - resolve
     - one every 8 cycles
     - 13 cycles

While a resolve line is in the unit, ``color_in_ready`` paces the input so that each resolve beat takes two
cycles. A color-cache flush of resolve lines therefore takes twice as long as on the 1.1 GHz part, and
the memory interface sees half the resolve bandwidth.

The derivative's top (``mru_l2``) is 144.768 x 226.56 um, 14.208 um narrower than the 1.1 GHz top. Its pins
keep their edges and their north-south positions: inputs on the west edge, outputs on the east. Its four
slices (``mru_slice_l2``, 94.464 x 51.84 um) stand at the same heights, and the writeback strip on the east
edge is 14.208 um further west. The M9 supply straps keep their 7.2 um pair pitch from the west edge, and the
chip's bumps keep their pattern. A row has a bump on every sixth strap of its rail, so over the narrower die
some rows carry three pads where the 1.1 GHz top has four (``signoff/bumps_l2.toml``). The drop stays within
1.2% at every east-west position of the pattern at its worst north-south offsets.

``make handoff-l2`` writes the derivative's views into ``build/handoff/l2/LEVEL/`` under the same names as
above: the slice and the top from ``build/LEVEL_l2/`` with the constraints ``constraints/LEVEL_l2_MODE.sdc``,
each with its spare map, and the writeback's B0 views. The slice and the top carry spare cells by the 1.2 GHz
grade's rules. The writeback has none, so a metal-only change in the derivative can touch the slices and the
top only.
