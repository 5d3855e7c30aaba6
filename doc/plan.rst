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
no synchronizer sees a pointer jump.

Memories
--------

All six RAMs are the kit's two-clock ``fakeregfile_128x64`` (8.36 x 33.6 um, 7-bit addresses, 64-bit words, bit
write mask, one-cycle read, pins on the west edge on M4, M1 to M4 blocked over the whole macro). Each sits
behind the wrapper ``mru_ram_128x64`` with our own behavioural model, which corrupts a word that is read and
written on one edge. The kit ships only a typical timing view, so the RAMs get a 10% derate, and every figure
that rests on them is an estimate. Their inputs need 50 ps of hold at every corner, and their clocks are
planned early against the registers that feed them.
