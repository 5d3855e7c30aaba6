Interface
=========

This note gives what is seen at the ports of ``mru`` and at the boundaries of its two hardened partitions.
The testbench and the reference model are written from it. Cycle numbers count ``core_clk`` cycles, and
cycle c0 of a beat is the cycle in which ``color_in_valid`` and ``color_in_ready`` are both high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Drives
   * - ``core_clk``
     - 0.909 ns
     - everything except the fill side of the pointer queue
   * - ``fabric_clk``
     - 0.8 ns
     - the fill link, the fill side of the queue and the write ports of the pointer RAMs
   * - ``core_rst_n``
     - asynchronous, active low
     - held low for at least 4 cycles of both clocks
   * - ``fabric_rst_n``
     - asynchronous, active low
     - held low for at least 4 cycles of both clocks

The two clocks are asynchronous. Each clock may run at any frequency up to its rated one. The rate figures
hold at the rated periods. In scan shift both run at 10 ns with ``scan_en`` high. In functional operation
``scan_en`` is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``color_in_valid``
     - in
     - core
     - a beat is offered
   * - ``color_in_ready``
     - out
     - core
     - the unit takes the beat in this cycle; registered
   * - ``color_in_data[2047:0]``
     - in
     - core
     - 16 pixels of a line, or a configuration packet
   * - ``color_in_config``
     - in
     - core
     - the beat is a configuration packet
   * - ``color_in_rt[2:0]``
     - in
     - core
     - render target; read on a line's first beat and on configuration packets
   * - ``color_in_addr[31:0]``
     - in
     - core
     - line address; read on a line's first beat
   * - ``color_in_mask_index[6:0]``
     - in
     - core
     - mask-table entry of the line; read on a save line's first beat
   * - ``color_in_mask_clear``
     - in
     - core
     - the line starts its mask entry afresh; read on a save line's first beat
   * - ``pointer_fill_valid``
     - in
     - fabric
     - a fill beat is sent
   * - ``pointer_fill_data[255:0]``
     - in
     - fabric
     - the pointers of one input beat
   * - ``pointer_fill_link_up``
     - out
     - fabric
     - the pointer queue is out of reset and takes fill beats; registered
   * - ``pointer_fill_credit``
     - out
     - fabric
     - one-cycle pulse for each queue slot freed; registered
   * - ``color_out_valid``
     - out
     - core
     - a color beat is sent
   * - ``color_out_data[2047:0]``
     - out
     - core
     - compacted fragments (save) or resolved pixels (resolve)
   * - ``color_out_addr[31:0]``, ``color_out_rt[2:0]``
     - out
     - core
     - the line's address and render target
   * - ``color_out_beat[1:0]``
     - out
     - core
     - beat number in the line; 0 for a resolved line
   * - ``color_out_resolved``
     - out
     - core
     - the beat is a whole resolved line
   * - ``pointer_out_valid``, ``pointer_out_data[255:0]``
     - out
     - core
     - renumbered pointers of a save beat
   * - ``pointer_out_addr[31:0]``, ``pointer_out_rt[2:0]``, ``pointer_out_beat[1:0]``
     - out
     - core
     - the line's address, render target and the beat number
   * - ``mask_out_valid``, ``mask_out_data[127:0]``
     - out
     - core
     - the merged mask entry of a save line
   * - ``mask_out_addr[31:0]``, ``mask_out_rt[2:0]``
     - out
     - core
     - the line's address and render target
   * - ``mask_out_max[1:0]``, ``mask_out_grew``
     - out
     - core
     - line state, defined under Mask table
   * - ``color_out_credit``, ``pointer_out_credit``, ``mask_out_credit``
     - in
     - core
     - one-cycle pulse for each downstream buffer entry freed
   * - ``scan_en``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, in, out
     - both
     - scan shift; chain i runs from ``scan_in[i]`` to ``scan_out[i]``

Every output is driven from a register. ``color_in_ready``, ``pointer_fill_link_up`` and ``pointer_fill_credit``
are low after the third clock edge that samples their domain's reset pin low, and the three output valids after
the fourth. While a stream's valid is low,
its other outputs keep the values of its last beat, through resets too, and before its first beat after
power-up they are undefined.

Data layout
-----------

A line is 8x8 pixels sent as four beats. Beat b carries pixels 16b to 16b+15 of the line, and pixel i of a
beat is at ``color_in_data[128*i +: 128]``. A pixel holds four 32-bit fragments, fragment f at bits
``[32*f +: 32]`` of the pixel, and a fragment is RGBA8 with channel c (R, G, B, A for c = 0 to 3) at bits
``[8*c +: 8]``. Fragments that no sample points at may hold any value.

A fill beat holds the pointers of one input beat. Sample s of pixel i points at fragment
``pointer_fill_data[16*i + 2*s +: 2]``. Slice k handles pixels 4k to 4k+3 of every beat, which are
``color_in_data[512*k +: 512]`` and ``pointer_fill_data[64*k +: 64]``.

Color input stream
------------------

A transfer happens in every cycle in which ``color_in_valid`` and ``color_in_ready`` are both high. The
source keeps ``color_in_valid`` and the beat unchanged until it is taken. ``color_in_ready`` is a register
and does not depend on the offered beat in the same cycle.

Beats with ``color_in_config`` low are data beats. They are counted in fours, and every fourth one ends a
line. The first data beat of a line carries the header (``color_in_rt``, ``color_in_addr``,
``color_in_mask_index``, ``color_in_mask_clear``), which is ignored on beats 1 to 3.

A beat with ``color_in_config`` high is a configuration packet. It sets render target ``color_in_rt`` to
resolve mode when ``color_in_data[0]`` is 1 and to save mode when it is 0. All other bits are ignored and the
packet produces no output. A packet is applied in order, to every line whose first beat is taken after it.
After a core reset every render target is in save mode.

A line's first beat may wait in the unit (``color_in_ready`` low in the following cycles) until its pointer
plane is complete in the queue, the output credits of its mode are held, and its first output beat would leave
after the previous line's last one. The line starts when the beat leaves the holding stage, which is the cycle
after it is taken if it does not wait. Once a line has started, its other beats are taken at the rate of the
line's mode and the line never stalls inside the unit. A waiting first beat starts at the latest 4
``fabric_clk`` plus 6 ``core_clk`` cycles after its plane's last fill beat is taken, and 4 ``core_clk`` cycles
after the credit return that completes its credits, when nothing else holds it. A configuration packet needs no
plane or credit of its own, but beats are taken in order, so a packet offered behind a waiting first beat waits
with it.

A line's mode is the one its render target has when the line's first beat is taken, even if that beat then
waits. A packet and a line of the same render target meet as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Packet taken in the cycle before the line's first beat
     - The line takes the new mode
   * - Packet between two beats of a line
     - The line keeps its mode and the next line takes the new one
   * - Packet offered behind a first beat that waits
     - The packet is taken after the line starts and applies from the next line on
   * - Two packets for one render target in consecutive cycles
     - The later one applies, also to a first beat in the next cycle

The testbench's model applies a packet when the packet is taken and reads the mode when a first beat is taken.
The testbench also fails a packet that stays offered for more than 3 cycles without being taken, except one
offered directly behind a first beat, while a reset pin is low, or within 64 core cycles after one rises.

Save mode
---------

For each pixel, fragment f is used when any of its eight samples points at f. Used fragments are packed to
the low slots in increasing index order, and unused slots are sent as zero. Each pointer is replaced by the
slot of its fragment after packing. The pixel's count is the number of used fragments minus one (0 to 3).

Example: pointers 3, 3, 1, 1, 3, 3, 3, 1 use fragments 1 and 3. The output pixel is {0, 0, fragment 3,
fragment 1} from slot 3 down to slot 0, the pointers become 1, 1, 0, 0, 1, 1, 1, 0, and the count is 1.

A save line gives four color beats and four pointer beats, each with the pixels and pointers of the input
beat of the same number and in the same bit positions, and one mask beat. Color and pointer beats of a beat
number leave in the same cycle.

Resolve mode
------------

Channel c of a resolved pixel is ``(sum over s of channel c of fragment[pointer_s] + 4) >> 3`` over the eight
samples, which is the mean rounded to nearest with halves rounded up. A resolved line leaves as one color beat
and no pointer or mask beat. Its pixels are tiled by slice: pixel 4k+j of input beat b is at
``color_out_data[512*k + 128*b + 32*j +: 32]``. This order keeps every output bit fed by one slice.

Output streams and credits
--------------------------

The three output streams have no ready. Each beat is a one-cycle pulse of its valid. Beats of one stream leave
in line order, and the beats of a save line leave in beat order. The order of beats of different streams is
free, except that a line's color and pointer beats of one number leave together and its mask beat leaves no
earlier than its last color beat.

Each stream has a credit counter that starts at the downstream buffer depth on leaving core reset. A line
takes its credits when it starts: a save line takes 4 color, 4 pointer and 1 mask credit, a resolved line 1
color credit. The downstream returns one credit pulse for each buffer entry that it frees, in any cycle after
it has received the beat, including a cycle in which the unit sends another beat or takes credits for a new
line. Both the return and the take are counted. The downstream never sends credits that it has not received
beats for, and it is reset with ``core_rst_n``, after which it holds its whole depth free without sending
credits.

The counters start at the minimum depths below, which give one line every 4 cycles when the downstream
returns each credit in the cycle after the beat arrives.

.. list-table::
   :header-rows: 1

   * - Stream
     - Depth (minimum for full rate)
   * - color
     - 12
   * - pointer
     - 12
   * - mask
     - 3

A line waits only for the counters of its own mode, so a resolve line goes ahead while pointer or mask credits
have run out. Lines never pass each other, and a save line that waits for any of its three counters holds back
the lines behind it as well. A started line already holds all its credits and is not affected when a counter
runs out later. The testbench holds each stream's credits in turn, expects resolve lines to finish while
pointer or mask credits are held, and fails any beat that reaches a full downstream buffer.

Each line's address and render target are queued from the line's start to its last output beat. The queue has
four entries and never holds more than two lines, so it neither fills nor runs empty, and every beat carries its
own line's address and render target. The testbench checks them on every beat of the three streams.

Mask table
----------

The table has 128 entries, each the allocated count of all 64 pixels of a line, 2 bits a pixel as the count
minus one. Pixel p of a line is pixel p mod 16 of beat p / 16 and is at bits ``[2*p +: 2]`` of an entry.
Pixels 0 to 31 are held in one RAM and pixels 32 to 63 in the other, and each half of each entry has its own
valid bit. After a core reset every half is invalid and reads as count 1 (code 0).

For each save line with entry e = ``color_in_mask_index``:

- baseline: the stored entry e, with invalid halves read as code 0; when ``color_in_mask_clear`` is set, every
  pixel's baseline is code 0 instead
- merged: the larger of the pixel's baseline code and its count from the line
- the merged entry is written back to entry e, both halves become valid, and it leaves as ``mask_out_data``
- ``mask_out_max`` is the largest code in the merged entry
- ``mask_out_grew`` is 1 when any pixel's merged code is above its baseline code

Resolve lines neither read nor write the table.

Lines use the table strictly in order. Each save line sees the entry as the previous save line with the same
index left it, whether it follows that line at once, with gaps, or with configuration packets or other lines
between. The unit reads each RAM word at most once a line and writes it once. The low half (pixels 0 to 31) is
written back after the line's beat 1 has been merged and the high half after its beat 3, at least two cycles
later, and each half's valid bit is set with its own write. When the next save line with the same index would
read a half on the edge on which the previous one writes it back, the unit drops the read and takes that half
from a bypass register instead. This happens at the full rate, when the next line starts 4 cycles later, and
also later when the previous line's beats were taken with gaps. The choice is made for each half on its own.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Next save line with the same index reads a half on the edge of its write-back
     - Baseline from the bypass, equal to the previous line's merged half
   * - Next save line with the same index reads a half later, or other lines between
     - Baseline read from the RAM, which already holds the previous line's merged half
   * - ``color_in_mask_clear`` on a line in either of these cases
     - Baseline code 0 for every pixel, and the merged entry is written back as usual
   * - Resolve line with the index of a save line in flight
     - No effect on the entry
   * - The two halves of one entry, written at different times
     - Never seen out of step, because a later line reads each half after its write or from the bypass
   * - Core reset between the two writes of a line
     - Both halves read as invalid after the reset

In every case above the mask beat carries the untimed result. The testbench's model merges each save line into
its stored entry when the line's mask beat leaves, in line order and without timing, and it sets the valid bits
of both halves together.

Pointer fill link
-----------------

The metadata cache sends exactly one pointer plane of four fill beats for each data line, in the color
stream's line order, and none for configuration packets. Beat b of a plane holds the pointers of the line's
input beat b. Planes are paired with lines by position alone.

A fill beat is taken in every ``fabric_clk`` cycle in which ``pointer_fill_valid`` and
``pointer_fill_link_up`` are both high. Beats are ignored while ``pointer_fill_link_up`` is low. The link
partner holds its credit count at zero while ``pointer_fill_link_up`` is low and sets it to 32 as soon as it
sees it high. A beat may go in the first cycle that ``pointer_fill_link_up`` is high. The partner starts a plane only with a credit in hand, and uses one credit a plane.
``pointer_fill_credit`` returns one credit for each slot that a line frees after it has read its last pointer
word.

When ``pointer_fill_link_up`` falls, the partner discards its current plane and every plane not yet sent.
After it rises, the partner sends nothing until the flush restarts, and then begins with beat 0 of the
restarted flush's first plane. The link has no first-beat marker, so a partner that resumed in mid-plane would
split every later plane across two slots.

A slot's words are written on ``fabric_clk`` and read on ``core_clk``. The core side sees a plane only after
its fourth word is in every pointer RAM, and a slot is refilled only after its credit has been returned, which
follows the read of its last word. A plane may arrive before or after its line's first beat, and in the second
case the first beat waits for it.

``pointer_fill_credit`` is low while ``pointer_fill_link_up`` is low. Credits owed for slots freed before the
link fell are dropped, since the partner restarts its count at 32. The testbench fails a fill credit
that arrives with no plane outstanding or before the line of its plane has been taken. Outside a fabric reset,
it also fails a line whose first output beat leaves before the whole plane was sent.

To sustain one line every 4 core cycles, fill beats must arrive on at least 88% of fabric cycles during a
flush (4 beats in 4.5 fabric cycles, since a line lasts 3.64 ns).

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What the unit does
   * - ``core_rst_n`` alone
     - Lines in flight are lost. Their beats can still leave until the fourth edge that samples the pin low,
       so a line may leave only in part, and the downstream, which is in reset, discards them. The
       configuration table returns to save mode, the credit counters to the downstream depths and every mask
       half to invalid, and credit pulses during the reset are ignored. The pointer queue is emptied in both
       domains and a fill credit not yet sent is dropped, so ``pointer_fill_link_up`` is low from the fourth
       ``fabric_clk`` edge after the third ``core_clk`` edge that samples the pin low, and rises again after
       the reset. The next plane sent after that is paired with the next line taken.
   * - ``fabric_rst_n`` alone
     - The pointer queue is emptied, and a partly filled plane and a fill credit not yet sent are dropped. A
       line whose first beat was taken before the queue reset reached the core side finishes with every
       pointer of the beats that start from then on taken as zero. This includes a first beat still
       waiting for its plane, and such a line takes no queue slot. Its outputs and output credits are
       otherwise normal, so the output streams stay whole. The queue reset reaches the core side within 4
       cycles of each clock (8 core cycles at the rated periods) of the pin falling, so a line whose first
       beat is taken in that window uses its plane's pointers until the queue reset arrives, and zero
       pointers from then on.
       While the queue is in reset, ``color_in_ready`` is low at line boundaries, configuration packets
       included, and lines taken after it wait for new planes.
   * - both
     - Everything is cleared, as at power-on.

Each side holds the queue in reset while its own reset or the other domain's synchronized reset is applied. The
fabric side leaves its queue reset once it has seen the core side's, and the core side only once it has seen the
fabric side's queue reset begin and end, so both Gray pointers and their synchronizers are cleared together even
for a reset of the minimum length, and after a reset no line is taken before the fabric side has left its queue
reset. When ``core_rst_n`` falls near the end of a fabric reset, ``pointer_fill_link_up`` can rise for a few
fabric cycles before it falls for the core reset. ``color_in_ready`` is low while the core domain is in reset and,
after a core reset alone, rises within 8 ``core_clk`` and 4 ``fabric_clk`` cycles after ``core_rst_n`` rises.
``pointer_fill_link_up`` is low while the queue is in reset in the fabric domain. A beat offered in the first
cycle that ``color_in_ready`` is high is taken.

The testbench checks output beats up to the third edge that samples ``core_rst_n`` low against its model. At the
fourth edge it drops every line in flight and resets its mode table and mask valid bits. For a fabric reset, the
lines in flight when the pin falls and those taken before the link is back may switch from their plane's pointers
to zero pointers at any beat not yet seen at the outputs, and the testbench accepts each switch point. It expects
zero pointers throughout for a line whose plane was not completely sent, and it fails ``color_in_ready`` high at a
line boundary once the pin has been low for 8 core cycles.

After a fabric reset alone, the color cache completes a line whose first beat was taken, and restarts the flush
once ``pointer_fill_link_up`` has fallen and risen again. After a core reset the unit has dropped the line, and
the cache restarts at once. The chip restarts both caches' flushes together after any reset, and the downstream of
the three output streams is reset with ``core_rst_n``.

Latency and rate
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Lines
     - First input beat to first output beat
   * - save
     - one every 4 cycles
     - 6 cycles
   * - resolve, 4 lanes
     - one every 4 cycles
     - 9 cycles
   * - resolve, 2 lanes
     - one every 8 cycles
     - 13 cycles

The figures hold when no line waits for a plane or a credit. The limit on the first-beat latency is 13 cycles.
The two-lane derivative (``mru_slice_l2``, ``mru_l2``) is allowed 17 cycles for resolve lines, while save lines
keep the limit of 13. Its first-beat latency comes to 13 cycles for resolve and 6 for save.

Requests that meet on one resource
----------------------------------

Where two requests can meet on one address or resource, the outcome is given with the function concerned:

- a configuration packet and a line of the same render target, under Color input stream
- a credit return and a credit take on one counter, a line and the credits of another stream, and the queue of
  line headers, under Output streams and credits
- two save lines with one mask index, a clear, and the two halves of an entry, under Mask table
- the write and the read of one pointer queue slot, and the fill credits at a fall of the link, under Pointer
  fill link
- a reset that meets a line, a plane or a credit return in flight, under Resets

The unit never reads and writes one word of a RAM on one edge. This holds for the mask RAMs, where the bypass
takes the place of such a read, and for the pointer RAMs, as given under Pointer fill link. The RAMs'
behavioural model returns the inverted old word for such a read, so a break of this rule shows in simulation
as wrong pointers or a wrong mask entry (Integration notes, section RAM models).

Speed grade 1200
----------------

The unit also comes in a faster grade, built as its own layouts (``mru_slice_1200``, ``mru_writeback_1200``
and ``mru_1200``) from the same RTL. Its ports, pin positions, outline and bump pattern are those of the
1.1 GHz grade, so a chip takes either. Everything in this note holds for both grades except the figures
below.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` period
     - 0.909 ns
     - 0.833 ns
   * - ``fabric_clk`` period
     - 0.8 ns
     - 0.733 ns (1.364 GHz)
   * - Color input, ``color_in_ready``, scan ports (functional mode)
     - 0.320 ns
     - 0.320 ns
   * - Output credits in, ``pointer_fill_credit`` out
     - 0.410 ns
     - 0.410 ns
   * - Stream outputs
     - 0.455 ns
     - 0.455 ns
   * - Fill link (``pointer_fill_valid``, ``pointer_fill_data``, ``pointer_fill_link_up``)
     - 0.400 ns, half the period
     - 0.367 ns, half the period
   * - Bound on paths between the clocks and from the raw resets
     - 0.8 ns
     - 0.733 ns
   * - Hold uncertainty at SS and FF
     - 5 ps (10 ps in B0)
     - 10 ps
   * - Transition on data nets, SS
     - 100 ps (75 ps in B0)
     - 75 ps

Port times are the neighbours' share of the period, in ns after the clock at the unit's pins, and stay
fixed on the ``core_clk`` ports, so the chip's neighbours need no change. Only the fill link keeps half its
period. A line's pointer planes are four beats on the fill link, so a line every four ``core_clk`` cycles
keeps the link busy 88% of the time at 1.364 GHz, and ``fabric_clk`` rises with the core clock for that
reason. The rate and latency figures above hold at both grades.

ECO drill
---------

The metal-only ECO flow of the 1.2 GHz grade is rehearsed on a drill. The drill is not a product change,
and no released netlist of either grade carries it. It exists only in a patched copy of the RTL and the
model (``eco/drill/drill.patch``), which ``make meco`` builds and signs off on the grade's routed layouts.
It changes two outputs and keeps every port, the latency and the rate.

.. list-table::
   :header-rows: 1

   * - Stream
     - Drilled behaviour
   * - Color output, resolved lines
     - In every resolved pixel of lane 0 of each slice (pixels 0, 4, 8 and 12 of an input beat), red bit 0
       is set when the samples 0 and 1 both select fragments whose red bit 7 is set. Otherwise the pixel is
       the rounded average given under Resolve mode.
   * - Mask output
     - ``mask_out_grew`` is also set for a save line whose pixel 0 has a count code of 3 (four fragments).

The slice takes the red bits of lane 0's samples 0 and 1 in c3 into a register of its own and ORs the
result into bit 0 of the four output groups in c4. The writeback keeps pixel 0's count code from beat 0 of
each line in a register, which beat 3 reads when it loads the mask output. Save lines, the pointer output
and the resolved pixels of the other lanes are unchanged.

The testbench is not edited for the drill. Its expectations come from the model, and the drill's patch
changes the model to match, so the random and directed tests of the testbench see the drilled outputs in
every line that they reach.
