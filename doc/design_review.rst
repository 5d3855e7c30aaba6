Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked
concrete cases through it. A second reading of the plan and the requirements added cases S1 to S5, and the
specification's testbench case S6. Each row gives the failing case, its severity, what the design does about it,
and the testbench run (``+test=`` name) or layout run that keeps it covered.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 2 resolve lanes, a save line admitted a few cycles after a resolve line leaves its first beat
       before the resolved beat, under the wrong tag, or collides with it. Three lanes need two cycles a beat
       like two.
     - high
     - Only 4 and 2 lanes elaborate. Admission waits until a line's first output would follow the previous
       line's last. 4 lanes are built, so resolve keeps one line every 4 cycles.
     - ``order`` (resolve then save at every gap from 0 to 13 cycles)
   * - R2
     - A registered ready cannot see ``color_in_config``, so a flush ending in a configuration packet with no
       plane queued never completes.
     - high
     - One-beat holding stage in the slices. A beat is taken whenever the stage is free, and a packet is applied
       in c1 without a plane or credit.
     - ``config``
   * - R3
     - A ready decided before the mode is known either overruns a downstream buffer or stalls resolve lines
       that need only one color credit.
     - medium
     - Admission uses the decoded mode from the holding stage and takes credits by mode.
     - ``credits`` (each stream starved in turn, save and resolve lines)
   * - R4
     - A credit is away about 14 cycles, so a downstream with 8 color credits runs about 30% under the target
       rate.
     - medium
     - The Interface document states the minimum depths for the final pipeline, and the counters start at the
       downstream depths.
     - ``workload`` (run at exactly the minimum credits, prints cycles a line by mode)
   * - R5
     - A reused mask index keeps the old tile's larger counts, so ``mask_out_max`` is wrong and
       ``mask_out_grew`` is 0.
     - medium
     - ``color_in_mask_clear`` starts the entry afresh, also through the bypass.
     - ``mask``
   * - R6
     - A read issued one cycle ahead of the merge meets the previous beat's write of the same word on one edge.
     - medium
     - Each RAM word is read once a line and written once, and a following line with the same index takes the
       entry from the bypass register. The RAM model corrupts a same-edge read and write.
     - ``mask``, ``random``
   * - R7
     - A partner that idles one fabric cycle between planes runs the unit 9% slow, and an out-of-order plane is
       used for the wrong line without a sign.
     - medium
     - The Interface document states one plane per data line in order and a duty of at least 88%. No hardware
       check, because there is no error output.
     - ``workload`` (fill partner at exactly the minimum rate)
   * - R8
     - A reset of one domain leaves stale planes queued, or clears a Gray pointer under a live synchronizer.
     - high
     - The queue is reset in both domains while either reset is applied, ``pointer_fill_link_up`` restarts the
       partner's credits, and resets last at least 4 cycles of both clocks.
     - ``core_reset``, ``fabric_reset``, ``both_resets``
   * - R9
     - Credits returned just after reset are lost, and a one-entry mask sink then deadlocks.
     - high
     - Counters start at the downstream depths and the downstream sends no initial credits.
     - ``core_reset`` (credits in each of the first 4 cycles after reset)
   * - R10
     - Mask RAMs at mid-height of the writeback's east edge block M4 over 67 um, leaving about 800 pins on M6
       alone there.
     - high
     - The writeback strip runs past the south end of the stack, with both mask RAMs there. The slice RAM stays
       clear of the west and east pin edges.
     - the floorplan check, run in CI on the placed slice, and place-writeback
   * - R11
     - A0 repaired only to 100 ps leaves about 500 fragment nets a slice between 75 and 100 ps, far beyond the
       B0 ECO's 3% of instances.
     - high
     - The A0 flow repairs slew to 75 ps and hold to 10 ps of uncertainty, while the A0 constraints keep the A0
       limits.
     - ``make report-late`` after each A0 route: one net of each partition at 75 to 77 ps, no hold endpoint
       under 5 ps in the partitions (route-slice-10, route-writeback-9, route-top-14)
   * - R12
     - With ``scan_en`` held high in the flow, clock gates pass no edge, so shift paths get no hold repair.
     - medium
     - The flow's constraints leave ``scan_en`` free, and only sign-off's modes fix it. Chains are stitched
       within clock-gate groups.
     - sign-off hold in ``shift`` at every corner, which caught a zero minimum delay on the writeback's
       slice inputs (signoff-writeback-1) and passes since (signoff-writeback-3)
   * - S1
     - After a fabric reset, a first beat held for its plane takes the restarted flush's plane 0, and every
       later line is paired with the wrong plane.
     - high
     - A line whose first beat was taken before the queue reset finishes with zero pointers and takes no slot.
       The color cache completes it before restarting the flush.
     - ``fabric_reset``
   * - S2
     - After a core reset the partner resumes in mid-plane, and every later plane is split across two slots.
     - high
     - The Interface document requires the partner to discard its current and pending planes when
       ``pointer_fill_link_up`` falls and to restart at beat 0 of the restarted flush's first plane.
     - ``core_reset`` (reset after beats 0 and 1 of a plane)
   * - S3
     - The top's IR-drop run loads the mesh with only its own cells unless the partitions' power is added, so
       the total drop can exceed 2% with every level passing.
     - medium
     - The top's sign-off takes each partition's power from that partition's own run, RAMs included, which is
       the command's default for a hardened block; the top's configuration does not override it.
     - the top's ir check (signoff-top-1), which counts each partition at its own run's power, 20.3 mW a slice
       and 22.2 mW for the writeback
   * - S4
     - One valid bit per entry cannot cover two halves written at different times around a core reset: stale
       counts come back, or a back-to-back line loses its first half.
     - medium
     - One valid bit for each half entry, set by that half's write and read with that half.
     - ``mask`` (both cases after a core reset in mid-traffic)
   * - S5
     - ``mask_out_max`` and ``mask_out_grew`` each have two natural readings, and the wrong one under-allocates
       fragment storage.
     - medium
     - The Interface document defines the max over the merged entry and grew against the baseline, which is
       count 1 for every pixel under a clear.
     - ``mask``
   * - S6
     - A fabric reset that begins in the last core cycle of a core reset reaches the core side only after the
       core reset has ended there. A side that left its queue reset once it had seen the other side's begin
       takes a first beat in that gap, starts it on zero pointers with no slot, and pairs every later line
       with the previous line's plane.
     - high
     - The core side leaves its queue reset only once it has seen the fabric side's begin and end. The
       fabric side waits only to see the core side's begin, so neither waits for the other to leave.
     - ``both_resets`` (a fabric reset falling 0.05 to 0.725 ns before the end of a core reset of the
       minimum length, at both grades and at two lanes)

Compact floorplan
-----------------

The floorplan was then made compact: the slice widened to 52% at placement, the writeback cut to the height
of the stack with both mask RAMs against its east edge, and the top's grid rebuilt for its drop share. A
reviewer who had only the requirements and the revised plan worked cases through the new floorplan and
grid. Cases that held against the numbers (channel widths, clock reach, areas against the caps) are left
out.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Over the RAMs the writeback's east edge takes pins on M6 only, so the output quarters below and above
       them crowd their stretches of the edge (about 90% of the slots), and about 360 bits of each middle
       quarter turn 30 um north or south before they can leave.
     - medium
     - None needed: the pins are placed with the M4 keep-out over the RAMs and every net routes.
     - route-writeback-11 (0 router violations), sign-off routing group
   * - F2
     - The 11.6 um column beside the RAMs carries the merge logic and the detouring nets, and B0's hold
       buffers at the RAM inputs must fit there with moves under 2 um.
     - medium
     - None needed at A0. B0 adds its buffers within the move bound.
     - route-writeback-11 (setup +101.8 ps), the B0 record of the writeback
   * - F3
     - The slice's fill port enters on the north edge, so slice 2's fill bus shares the middle channel with
       the tag, clock, reset and scan nets.
     - low
     - Kept: the fill port stands just west of the RAM, whose pins face the fill register. The channel
       routes.
     - route-top-20 (0 router violations), the floorplan check's pin sides
   * - F4
     - Read as centre lines, the partition M7 pair 0.1 um either side of the centre line would overlap.
     - low
     - The plan now says the inner edges of the 0.544 um straps stand 0.1 um either side, 0.2 um apart.
     - sign-off drc of the top (0 markers beyond the stock deck's)
   * - F5
     - The drop is analysed at one offset of the chip's bump pattern. Another offset changes the bumps
       over the unit, and VSS is within 0.1 point of its share.
     - medium
     - The Integration note requires each unit to sit on the bump pattern's grid as analysed. Five other
       offsets were analysed: two miss 1.2% (1.267% VSS, 1.249% VDD), where a rail has four rows of bumps
       over the unit instead of five. Listed as open.
     - the top's ir check at the analysed offset; bump-offsets-1
   * - F6
     - 56.064 um is not a multiple of 5.4 um, so the writeback's M6 straps fall at a different offset in each
       quarter and some slice M6 pins face a strap.
     - low
     - None needed: the facing pins route round the straps.
     - route-writeback-11 and route-top-20 (0 router violations)
   * - F7
     - The slice RAM at x = 30.24 um leaves 17 um of rows beneath it for the datapath's west-east crossings.
     - low
     - None needed.
     - route-slice-12 (0 router violations)
   * - F8
     - M8 straps 0.48 um wide and 0.04 um apart sit 0.02 um under the width at which the deck asks for
       0.5 um of spacing.
     - medium
     - Kept, since the deck allows the spacing below 0.5 um of width.
     - sign-off drc of the top
   * - F9
     - The output credits enter on the west edge while the streams leave east, so the consumer's credit
       wires run about 270 um round the unit.
     - low
     - Kept from the first floorplan: from the east edge they could reach the counters only round the end
       of the writeback. The Integration note gives the credits' pin side.
     - flat timing of the credit inputs (final, both corners)
   * - F10
     - The plan counted 11 VDD pins in the slice; pairs every 5.4 um allow 10, so each carries 2.9 mA.
     - low
     - Corrected in the plan.
     - the slice's abstract (10 VDD shapes, as sign-off's drop run reports)
   * - F11
     - The drop derivation lists only the partitions' currents, and a 10.8 um M7 pitch may leave the 9.984 um
       west strip without a pair.
     - low
     - The top's own cells count in the analysis at their own power. The core's M7 pattern puts a pair at
       6.9 to 8.6 um, inside the west strip.
     - the top's ir check, the top's grid check
   * - F12
     - The slice ``out_*`` budget row still derived its split from a 260 um run in the old extension.
     - low
     - Re-derived for the RAMs at the middle of the strip (up to 118 um). The split stands.
     - flat timing, slice to writeback (setup +210.8 ps at the slow corner, route-top-20)

Speed grade 1200
----------------

These cases were raised against the plan's section on the 1.2 GHz grade and its drafted limits, looking for
faults against the budgets, at limits and at mode changes. Each is fixed in the plan and the grade's
limits.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A line's pointer planes are four beats on the fill link. With ``fabric_clk`` left at 1.25 GHz, a line
       every 3.33 ns keeps the link busy 96% of the time, and the testbench's fill partner (8 beats in 9
       cycles) would hold save near 4.2 and resolve near 4.3 cycles a line.
     - high
     - ``fabric_clk`` rises with the core clock to 0.733 ns, and the crossing bound follows it.
     - the locked testbench at 0.833 and 0.733 ns (``workload``: 4.00 and 4.00 cycles a line, first beat
       after 9 cycles) in the grade's sign-off
   * - G2
     - Port times scaled with the period (293, 376 and 417 ps) would overrun every ``core_clk`` port of a chip
       built to the released integration note, and the writeback's worst path to ``color_out_data`` would
       miss 455 ps by about 12 ps flat.
     - high
     - The grade keeps 320, 410 and 455 ps. Only the fill link, at half its period, scales to 367 ps.
     - the grade's top sign-off and flat timing (writeback to the output ports +14.7 ps at SS)
   * - G3
     - Deficits predicted by taking 76 ps off every path miss the top's fill clock gate (fabric) and the
       slice's output share, and pulling the slice's output registers early to meet a smaller share breaks
       the 25 ps of output hold that the writeback relies on at its 2,300 slice inputs.
     - medium
     - Deficits are predicted per clock and per budget, the shares are re-split first, and no clock is
       scheduled on port registers.
     - Plan, section Speed grade 1200, and run route-1200 (each class predicted and measured)
   * - G4
     - Once the grade's limits are locked, a sign-off of release 1.1's commit beside the present lock reports
       three locked files missing, so release 1.1 no longer reproduces at its own commit.
     - medium
     - The grade's limits came in a commit of their own before other work. Release 1.1's configurations
       reproduce at the current head, where they are unchanged.
     - the record checks of the six 1.1 GHz configurations in release 1.2's closing run
   * - G5
     - Both grades read the same RTL, so a change made for the grade would rebuild release 1.1 from new RTL
       and void its B0 ECO, hand-off views and freeze.
     - medium
     - A grade-only change would enter through a parameter or files that only the grade reads. None was
       needed: the RTL is unchanged for both grades.
     - the 1.1 GHz record checks; the RTL's last change is older than release 1.1

Spare cells and metal-only ECO
------------------------------

These cases were raised against the plan's section on spare cells and the metal-only ECO rehearsal of the
1.2 GHz grade, with the rest of the plan at release 1.2, looking for faults in ordinary operation, at
limits and mode changes, and against the budgets. Refs S1 to S5 were taken by the first review, so these
are M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The drill was to act on an input that the specification leaves reserved. There is none: packet data
       bits other than the mode bit are ignored and randomized by the testbench, as are later headers and
       idle beats, so a drill keyed on them fires in about half the packets, and the slices see no packet
       flag at all.
     - high
     - The drill is a functional change, given as a patch of a copy of the RTL and of the model, from
       which the testbench takes its expectations. The testbench file is not edited.
     - the rehearsal configurations' bench, gate simulation, coverage and mutant checks (run meco-1)
   * - M2
     - Spare flops hung on the nearest leaf of a tree that is built after stitching stay off every chain,
       and a scan check that counts only scan masters still passes. Most partition leaves sit behind stage
       clock gates, so a spare flop there clocks only with its stage.
     - high
     - Spare flops are scan flops on the ungated core clock, placed before stitching and the tree, so they
       are tree sinks and on the chains. The scan check fails on a flop of any master on no chain.
     - the grade's scan check and scan shift simulation, CI's placement of the grade's slice, and
       ``check-scan-bad-off`` (a plain flop off the chains fails the check)
   * - M3
     - A 15 um grid over all of the top's own rows needs 45 to 50 modules, about 9% of its cell area, and
       their flops would move the mean clock arrival from which every top port budget counts.
     - high
     - The top's spares are gate-only modules over the ingress and fill side and along the east strip, with
       the coverage rule stated for those strips. The top's ports are timed again with them in.
     - the grade's top sign-off and flat timing, and the spare counts in run spares-1
   * - M4
     - An ECO proof that compares instances, masters, places and the netlist by the project's own script
       copies what sign-off's frozen and equivalence checks judge.
     - high
     - The rehearsal configurations of the changed partitions carry a ``[frozen]`` table (start at the
       grade's signed-off layout, keep base layers, clock tree, pins, pin order and outline) and name the
       resynthesized patched netlist as ``files.synth``. The project writes no check of either.
     - the rehearsal configurations' frozen and equivalence checks (run meco-1)
   * - M5
     - Synthesis maps a patch to the full library (AND-OR and plain flops) while the spares hold a fixed
       mix, so mapping by function finds nothing. Spares cannot be resized, and a small spare driving a
       long net breaks the 75 ps slew limit.
     - medium
     - The patch is synthesized with only the spares' functions. A spare output with loads over 20 um away
       takes its module's buffer, and slew on every changed net is read before sign-off.
     - run meco-1 (the patch's cells against the spares used) and the rehearsal's electrical check
   * - M6
     - The rehearsal's top carried a ``[frozen]`` table although the metal-only change leaves that level
       untouched. Its start is then the final layout, sign-off refuses the comparison, and the row stood
       pending as a tool limit when the check had nothing to judge.
     - low
     - A level that a metal-only change leaves untouched carries no ``[frozen]`` table. Its sameness is the
       byte comparison of its DEF and netlist with the grade's, and it is signed off with the changed
       partitions' views.
     - ``make check-meco-top`` (and ``check-meco-top-bad``, one moved cell fails it) and the sign-off of
       ``mru_1200_meco`` in release 1.4's ``make meco``

Two-lane derivative
-------------------

These cases were raised against the plan's section on the two-lane derivative and its locked limits,
read against the requirements and the released design.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The reused B0 writeback's inputs were timed against the four-lane slice's output clock arrival. A
       two-lane slice with a shallower tree can break that boundary while each level passes alone.
     - high
     - The slice keeps B0's port shares (its sign-off configuration and flow SDC source the 1.1 GHz
       slice's), and the whole derivative is timed flat in both modes at SS and FF.
     - flat timing of the derivative (``make signoff-checks-derivative``) and the top's levels and slack
       checks
   * - D2
     - Netlists renamed ``mru_slice_l2`` and ``mru_l2`` would fail equivalence against the RTL and give the
       testbench nothing to build, since the testbench instantiates ``mru`` and the levels check matches a
       macro to the RTL module of its name.
     - high
     - The modules keep their names, as in the 1.2 GHz grade. ``_l2`` names the configurations, design
       files, build folders and views.
     - the equivalence, levels and bench checks of ``mru_slice_l2`` and ``mru_l2``
   * - D3
     - With the lane count set only in synthesis, the ingress and the testbench elaborate at four lanes,
       never pace a resolve start, and lose data against the slice's repeated pass. Equivalence against
       four-lane RTL fails as well.
     - high
     - ``MRU_RESOLVE_LANES=2`` is set in the design and the bench defines of both configurations and in
       both levels' synthesis. The package edit is shown harmless: the released netlists of both grades
       synthesize byte for byte as before, and the released configurations pass.
     - the byte comparison of the released netlists (run derivative-1), the bench, equivalence and rtl
       checks of both configurations, and the released configurations in release 1.4's ``make signoff``
   * - D4
     - The bench prints one first-beat latency over both modes, so the limit of 17 cycles would let save
       latency grow to 17, where the requirements allow 17 only for two-lane resolve.
     - medium
     - An own check runs the two-lane RTL with save lines only, prints their first-beat latency and fails
       above 13 cycles.
     - ``make check-save-latency`` (and ``check-save-latency-bad``, which must fail)
   * - D5
     - The two-lane RTL had never been simulated, only synthesized for a cell count.
     - high
     - The bench, coverage and mutants run at two lanes before the slice floorplan is drawn, and in CI.
     - the function checks of ``mru_slice_l2`` and ``mru_l2`` (run mutants-l2, CI)
   * - D6
     - Keeping the slice's height makes the two-lane slice about 1.8 times as wide as tall, against "about
       twice as wide as tall".
     - low
     - Accepted to keep the signed-off writeback, its pins and the stack's channels. The plan states the
       departure and its reason. The released parts keep their outlines.
     - the plan's section on the derivative's floorplan, and the top's levels check
   * - D7
     - The derivative's die-area ceilings were unset, and the narrower top has fewer bump columns, so its
       drop at the worst bump offset may be the harder limit.
     - medium
     - The ceilings follow from 52% utilization at the first placement and are set as goals of the two
       configurations. The chip's bump pitch is applied over the narrower die, and the drop is checked at
       every east-west position of the pattern at the worst north-south offsets. The reused writeback keeps
       its A0 limits with B0's rules in its B0 constraints, and has no spares.
     - the goals of both configurations, ``make bump-offsets-mru_l2``
