mutants-l2: function checks of the two-lane derivative
======================================================

The two-lane derivative (``MRU_RESOLVE_LANES=2``) paces each resolve beat over two cycles in the ingress
and sends it through every slice stage in two passes. That logic elaborates only at two lanes, so the
four-lane runs of runs/mutants.rst never saw it. We ran sign-off's function checks on the derivative's slice
and top configurations on 2026-12-22 at commit 0fbafc1, one run after the other and with four cores each:

::

   signoff run signoff/mru_slice_l2.toml --only bench,coverage,mutants -j 4 --out /var/cache/lunette-mru/so_v_slice
   signoff run signoff/mru_l2.toml --only bench,coverage,mutants -j 4 --out /var/cache/lunette-mru/so_v_top

Both passed the three checks and ended ``SIGNOFF PARTIAL``, as ``--only`` gives. The slice run took 4 min
24 s and the top run 5 min 43 s. The slice is tested through the top testbench, as ``u_slice0`` to
``u_slice3``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - Lines
     - Branches
     - All mutants
     - Control mutants
   * - ``mru_slice_l2``
     - 16 of 16
     - 77 of 77
     - 12 of 12
     - 29 of 30 (1 proved equivalent and redrawn)
     - 17 of 20
   * - ``mru_l2``
     - 16 of 16
     - 331 of 331
     - 113 of 113
     - 29 of 30 (1 proved equivalent and redrawn)
     - 20 of 20 (1 set aside by rule and redrawn)

The bars are 26 of 30 and 14 of 20. Both runs gave the same figures: ``bench_save_cycles_per_line`` 4,
``bench_resolve_cycles_per_line`` 8, ``bench_first_beat_latency_cycles`` 13 and ``bench_cycles`` 3144.

The survivors, as the runs printed them:

::

   note: survivor 6 (all): rtl/mru_slice.sv:330: '!resolved_c3' stuck at 1, in the logic of save_load
   note: survivor 91 (control): rtl/mru_slice.sv:378: pass_c4 stuck at 1 in 'beat_c4 == 2'(group / PASSES) && pass_c4 == 1'(group % PASSES)', in the logic of group_load
   note: survivor 96 (control): rtl/mru_slice.sv:378: 'beat_c4 == 2'(group / PASSES)' stuck at 1, in the logic of group_load
   note: survivor 105 (control): rtl/mru_slice.sv:330: '!resolved_c3' stuck at 1 in 'valid_c3 && !resolved_c3', in the logic of save_load
   note: survivor 19 (all): rtl/mru_slice.sv:80: u_slice2.ram_read stuck at 1

The mutated netlists (``mutants/mutated.v``) place 91 in the load of output group 3 (beat 1, pass 1) and
96 in that of group 7 (beat 3, pass 1). At two lanes a group is 64 bits, and group g is loaded by pass
g mod 2 of beat g / 2.

Survivors
---------

None of the five changes a port of ``mru`` under any input that the interface note allows, so we answer
them by argument and not by a test. Two of them (``mru_slice.sv:330`` and ``:80``) are the four-lane
survivors again, and the other two exist only with two passes.

- ``mru_slice.sv:330``, ``!resolved_c3`` stuck at 1 (slice, drawn as 6 and 105). The save registers
  (``compacted_c4``, ``renumbered_c4``, ``count_c4``) then also load on resolve passes. The output groups
  read ``compacted_c4`` only for a save beat in c4, which was a save beat in c3 one cycle before, because
  ``resolved_c4`` and ``valid_c4`` follow ``resolved_c3`` and ``valid_c3`` and a core reset clears
  ``valid_c4``. That beat has therefore loaded the registers itself. ``out_pointer`` and ``out_count`` load
  on every ``valid_c4``, so the slice's ports do change after a resolve pass. The writeback reads
  ``slice_pointer`` only under ``pointer_load`` and ``slice_count`` only in the merges of beats 0 to 2 and
  under ``mask_load``, all of which need a save line, and a resolved line reaches the writeback only as beat
  3.
- ``mru_slice.sv:378``, ``pass_c4`` stuck at 1 in group 3's load (slice, 91). Group 3 also loads at pass 0
  of beat 1 and is overwritten by pass 1 on the next edge. The ingress keeps ``color_in_ready`` low in the
  cycle after a resolve start, so no start falls in the repeat cycle and pass 1 of a beat always follows its
  pass 0 in c4. The wrong word is therefore held for one cycle, in which ``out_valid`` is low because c4 held
  pass 0 of beat 1 before. The writeback loads ``color_out_data`` only on ``slice_valid``. A core reset
  between the two passes leaves the wrong word in place, but that line is lost. A later line reloads every
  group before its ``out_valid``, since a save beat loads all eight and a resolved line loads each at its own
  pass.
- ``mru_slice.sv:378``, ``beat_c4 == 2'd3`` stuck at 1 in group 7's load (slice, 96). Group 7 then loads
  on pass 1 of every beat. Its last load is pass 1 of beat 3, on the edge that also raises ``out_valid``, so
  at ``out_valid`` it holds the same word, and the earlier loads show only while ``out_valid`` is low. The
  same change in the load of a beat 0 group is caught (top draw 97, ``u_slice3``), because later beats do
  not load that group again.
- ``mru_slice.sv:80``, ``u_slice2.ram_read`` stuck at 1 (top, 19). Extra reads only overwrite the RAM's
  read register. ``pointer_c2`` feeds stored state only in c2 of a save beat or of a resolve beat's pass 0,
  which follows a start in c1, and in that c1 the mutant reads the same word as the design. Pass 1 takes its
  pointers from ``pointer_c3``, and ``pointer_load`` is off in pass 1, so the extra read in pass 0's c2 (a
  cycle without a start) is not used. An extra read that meets a fill write of the same word corrupts only
  the read data, never the stored word.

The top run also set aside draw 103 (``mru_ingress.sv:124``, ``start_resolved`` without its reset) by
rule and without proof. ``start_resolved`` is read only together with ``start`` (``save_line_start``,
``resolve_line_start`` and the slice's c2 registers behind the start gate), ``start`` keeps its reset, and
``start_resolved`` loads in every cycle out of reset, so it changes no output either.

We also ran each survivor once more in the mutant build of its run (``mutants/bench0``,
``+signoff_mutant=N``), with ten more seeds of the random run (4 to 13) and five of ``random_resets`` (2 to
6). All 15 runs passed for 6, 91 and 96 at the slice and for 19 at the top, as did the same runs with no
mutant. Draw 105 is the same change as 6 and was not run again.

Not run or not decided
----------------------

- None of the arguments is proved. Sign-off's own proof cannot replace these mutants, because four of them
  change the slice's ``out_data``, ``out_pointer`` or ``out_count`` while ``out_valid`` is low or on a
  resolved beat. A slice testbench that compared those ports in every cycle would catch them, but no
  document defines the slice outputs outside a valid save beat or a resolved line's beat, so we do not count
  that as a missing test.
- The argument for 91 rests on the ingress's pacing at two lanes, which was read from the RTL and seen in
  simulation, not proved.
- The derivative has no writeback configuration of its own, so the writeback's mutants at two lanes come
  only from the top's draw. Gate-level simulation and the other checks were not run.
