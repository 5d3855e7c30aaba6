bump-offsets-1: the top's drop at other offsets of the chip's bump pattern
==========================================================================

The top's sign-off analyses its static drop with the chip's bumps at one offset against the die
(``signoff/bumps.toml``, written by ``scripts/bumps.py``), and the Integration note requires the chip to
place the unit at that offset. This study shows what the requirement protects. ``make bump-offsets`` ran
in the release run's clone (commit ``c734488``, whose layout files are those of the release run at
``4530d68``) on that run's build. For each offset it copied the committed files, wrote the offset's bump
file with ``scripts/bumps.py --offset DX DY``, and ran the top's sign-off with ``--only levels,power,ir``
(two jobs each, three at a time), so that each partition counts with the power of its own sign-off run
(21.99 mW a slice, 23.7 mW the writeback). The unit drew 117 mW at the typical corner in each run.

DX shifts the pattern east in whole M9 strap pitches (7.2 um), so that each bump still stands on a strap of
its rail, and DY shifts it north. A pad counts only where all three of its points lie on the die.

.. list-table::
   :header-rows: 1

   * - Offset DX, DY (um)
     - VDD pads, southernmost and northernmost row (um)
     - VSS pads, rows (um)
     - Drop VDD
     - Drop VSS
     - Against 1.2%
   * - 0, 0 (signed off)
     - 18, 19.2 to 192.0
     - 20, 40.8 to 213.6
     - 0.991%, slice 0
     - 1.134%, slice 3
     - met
   * - 0, 8.4
     - 18, 27.6 to 200.4
     - 16, 49.2 to 178.8
     - 1.006%, slice 3
     - **1.267%**, slice 3
     - missed
   * - 0, 10.8
     - 18, 30.0 to 202.8
     - 20, 8.4 to 181.2
     - 1.007%, slice 3
     - 0.940%, slice 1
     - met
   * - 0, 21.6
     - 18, 40.8 to 213.6
     - 20, 19.2 to 192.0
     - 1.114%, slice 3
     - 0.916%, slice 1
     - met
   * - 0, 30
     - 14, 49.2 to 178.8
     - 20, 27.6 to 200.4
     - **1.249%**, slice 3
     - 0.880%, slice 2
     - missed
   * - 21.6, 32.4
     - 18, 8.4 to 181.2
     - 20, 30.0 to 202.8
     - 1.098%, slice 0
     - 1.020%, slice 3
     - met

The worst point is always the middle of a slice's M6 supply pin, where the analysis joins the slice's
current, and it is slice 3 (south) or slice 0 (north) whenever the drop is over 1%.

Cause
-----

Each rail's rows are 43.2 um apart, and the die is 226.56 um tall. A rail gets five rows of pads over the
unit when its southernmost row centre lies between 6.5 and 46.9 um above the die's south edge, and four
rows otherwise. The two offsets that miss are exactly those where one rail is left with four rows: VSS at
(0, 8.4), with 16 pads in rows from 49.2 to 178.8 um, 49 um from the south end and 48 um from the north end
of the stack, and VDD at (0, 30), with 14 pads in the same rows. The four offsets analysed that keep five
rows of each rail all meet 1.2%; the highest of them, 1.134% on VSS, is the signed-off offset itself, whose
VSS rows start 40.8 um up.

By that rule a rail loses its fifth row for 2.8 um of every 43.2 um of offset north or south, so about 13%
of north-south offsets would leave one rail with four rows. Other offsets that keep five rows were not
analysed, and nothing here shows that all of them meet 1.2%.

What follows
------------

- The Integration note keeps its requirement that the unit sit on the bump pattern at the signed-off offset,
  and now gives this study as its reason.
- A grid that met 1.2% at every offset would need more M9 or M8 metal between the end slices and the nearest
  rows, or supply bumps placed for the unit. Either changes the signed-off top, and neither is done.

Without the levels and power checks in the same run, the drop check counts the partitions at their Liberty
power alone, 5.3 mW for the whole unit, and read 0.34% to 0.38% at the same offsets. The study target fails
such a run.
