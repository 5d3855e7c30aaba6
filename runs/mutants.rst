mutants: surviving mutants and their tests
==========================================

Sign-off's mutant check passes on every level (``--only bench,coverage,mutants``), with coverage at 100% of
lines and branches. Six mutants survived the first passing testbench. Each got a directed test, and one is now
caught.

.. list-table::
   :header-rows: 1

   * - Level
     - All (before, after)
     - Control (before, after)
   * - ``mru``
     - 29/30, 29/30
     - 20/20, 20/20 (2 set aside by rule)
   * - ``mru_slice``
     - 29/30, 29/30
     - 19/20, 19/20
   * - ``mru_writeback``
     - 28/30, 29/30
     - 18/20, 18/20

The ``mask`` run now puts the largest code (1, 2 or 3) in each of the 64 pixel positions in turn, with every
other pixel lower, and reads it back through the bypass and through the RAM. It kills
``mru_writeback_mask.sv:139`` (pixel 10 ``new_code[0]`` inverted in the largest-code AND): "mask_out_max of
line 320 (index 58): expected 2, got 3". It also runs resolve lines between save lines of the same or another
mask index at gaps of 0 to 6 cycles.

The five that survive change no port of ``mru`` under any input that the Interface document allows. Each was
reproduced by hand in a copy of the RTL and passed all 12 runs and ten more seeds of each random run.

- ``mru_slice.sv:80``, ``ram_read`` stuck at 1. Extra pointer RAM reads only overwrite the read-data register,
  which the next start reads again before anything uses it. A start with zero pointers forces the word to
  zero. The RAM model corrupts only the read data, never a stored word.
- ``mru_slice.sv:330``, ``!resolved_c3`` stuck at 1 (drawn twice). The save registers also load on resolve
  beats, which changes slice 0's pointer and count outputs after a resolve beat. The writeback reads them only
  for save beats, and every save beat reloads them first.
- ``mru_writeback_mask.sv:76``, hold path of ``start_index[0]`` stuck at 1. The index is used only in the cycle
  after it is loaded, so the held value is never seen.
- ``mru_writeback_mask.sv:76``, the load condition inverted. The read then uses the index of the cycle before
  the tag. Tags are at least 4 cycles apart and the header registers change only at a line boundary, both
  proved by k-induction on ``mru_ingress`` with free inputs in a scratch run that is not kept here (a
  deliberately false assertion failed, so the
  proof is not vacuous). The difference could only show at the writeback's own ports with free tag inputs.
- ``mru_writeback_merge.sv:68``, ``line_index`` loaded when ``request`` is low. The index lags by one cycle
  only in the cycle after a request, where nothing uses it, because the previous line's RAM A write-back comes
  no later than the request and the current line's no earlier than 4 cycles after it. This rests on the
  fixed slice latency and on simulation with a bound monitor, and is not proved.
