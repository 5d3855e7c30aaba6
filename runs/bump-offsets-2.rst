bump-offsets-2: the top's drop over the whole bump pattern, and a grid for the worst offset
============================================================================================

Release 1.0 met the top's 1.2% drop limit at the signed-off offset of the chip's bump pattern only, and
bump-offsets-1 found two offsets that missed it. This study swept the pattern's whole period on the released
grid, sized a new top grid on the worst offset found, and swept again.

Runs
----

Each offset is one ``signoff run signoff/mru.toml --only levels,power,ir`` (two jobs) in a copy of the
committed files whose ``signoff/bumps.toml`` ``scripts/bumps.py --offset DX DY`` wrote, on a routed build,
with each partition at the power of its own full sign-off run. ``make bump-sweep`` runs the offsets of
``BUMP_SWEEP``: DY north over the 43.2 um period in 2.4 um steps, with four points inside each rail's
four-row band (6.12 to 8.94 um for VSS, 27.72 to 30.54 um for VDD), then DX east in strap-pair steps of
7.2 um over the 43.2 um period at the north end of each band. The plan's prediction (Plan, section Drop at
other bump offsets) was committed before the first sweep.

- Released grid: release 1.0 (commit ``c438479``) rebuilt on an empty build folder, with the bump
  generator's fix (``bd82d21``: no pad west of a rail's first strap, which had stopped the drop check at
  DX = 14.4 and 36 um) and the check of ``aec2010`` on top, and full sign-off runs of its two partitions
  (both SIGNOFF PASS). Its drop at 0, 0 (0.991% and 1.134%) matches the release run's (0.991% and 1.135%).
  21 offsets: the bands, the signed-off offset and the east-west sweep.
- Present grid: the working build of commit ``a90ed24`` (the flow's inputs equal those of the closing run),
  after the record runs of its partitions (both SIGNOFF PASS), at commit ``aec2010``. All 34 offsets.

The unit drew 117 mW at the typical corner in every run.

Drop at each offset
-------------------

Worst point of each rail and the slice it lies in. A blank cell was not analysed on that grid.

.. list-table::
   :header-rows: 1

   * - Offset DX, DY (um)
     - VDD, released grid
     - VSS, released grid
     - VDD, present grid
     - VSS, present grid
   * - 0, 0
     - 0.991%, slice 0
     - 1.134%, slice 3
     - 0.745%, slice 0
     - 0.859%, slice 3
   * - 0, 2.4
     - 
     - 
     - 0.728%, slice 0
     - 0.883%, slice 3
   * - 0, 4.8
     - 
     - 
     - 0.732%, slice 3
     - 0.905%, slice 3
   * - 0, 6.2
     - 0.977%, slice 3
     - 1.211%, slice 3
     - 0.737%, slice 3
     - 0.919%, slice 3
   * - 0, 7.2
     - 0.989%, slice 3
     - 1.252%, slice 3
     - 0.745%, slice 3
     - 0.938%, slice 3
   * - 0, 8
     - 0.993%, slice 3
     - 1.252%, slice 3
     - 0.748%, slice 3
     - 0.954%, slice 3
   * - 0, 8.9
     - 1.001%, slice 3
     - 1.273%, slice 3
     - 0.749%, slice 3
     - 0.971%, slice 3
   * - 0, 9.6
     - 1.010%, slice 3
     - 0.948%, slice 1
     - 0.747%, slice 3
     - 0.713%, slice 1
   * - 0, 12
     - 
     - 
     - 0.770%, slice 3
     - 0.708%, slice 1
   * - 0, 14.4
     - 
     - 
     - 0.787%, slice 3
     - 0.712%, slice 1
   * - 0, 16.8
     - 
     - 
     - 0.799%, slice 3
     - 0.708%, slice 1
   * - 0, 19.2
     - 
     - 
     - 0.818%, slice 3
     - 0.698%, slice 1
   * - 0, 21.6
     - 
     - 
     - 0.841%, slice 3
     - 0.685%, slice 1
   * - 0, 24
     - 
     - 
     - 0.863%, slice 3
     - 0.659%, slice 1
   * - 0, 26.4
     - 
     - 
     - 0.901%, slice 3
     - 0.652%, slice 1
   * - 0, 27.8
     - 1.206%, slice 3
     - 0.857%, slice 2
     - 0.921%, slice 3
     - 0.636%, slice 1
   * - 0, 28.8
     - 1.226%, slice 3
     - 0.867%, slice 2
     - 0.932%, slice 3
     - 0.645%, slice 2
   * - 0, 29.6
     - 1.254%, slice 3
     - 0.875%, slice 2
     - 0.942%, slice 3
     - 0.654%, slice 2
   * - 0, 30.5
     - 1.273%, slice 3
     - 0.885%, slice 2
     - 0.964%, slice 3
     - 0.647%, slice 2
   * - 0, 31.2
     - 1.036%, slice 0
     - 0.886%, slice 2
     - 0.765%, slice 0
     - 0.658%, slice 2
   * - 0, 33.6
     - 
     - 
     - 0.745%, slice 0
     - 0.678%, slice 2
   * - 0, 36
     - 
     - 
     - 0.711%, slice 0
     - 0.690%, slice 2
   * - 0, 38.4
     - 
     - 
     - 0.704%, slice 0
     - 0.708%, slice 2
   * - 0, 40.8
     - 
     - 
     - 0.696%, slice 1
     - 0.709%, slice 2
   * - 7.2, 8.9
     - 0.883%, slice 2
     - 1.162%, slice 3
     - 0.649%, slice 2
     - 0.865%, slice 3
   * - 7.2, 30.5
     - 1.182%, slice 0
     - 0.999%, slice 3
     - 0.898%, slice 0
     - 0.746%, slice 3
   * - 14.4, 8.9
     - 0.817%, slice 2
     - 1.191%, slice 0
     - 0.561%, slice 2
     - 0.879%, slice 0
   * - 14.4, 30.5
     - 1.199%, slice 0
     - 1.034%, slice 3
     - 0.903%, slice 0
     - 0.768%, slice 3
   * - 21.6, 8.9
     - 0.922%, slice 3
     - 1.157%, slice 0
     - 0.675%, slice 3
     - 0.865%, slice 0
   * - 21.6, 30.5
     - 1.192%, slice 3
     - 1.017%, slice 3
     - 0.882%, slice 3
     - 0.760%, slice 3
   * - 28.8, 8.9
     - 1.034%, slice 3
     - 1.269%, slice 3
     - 0.773%, slice 3
     - 0.971%, slice 3
   * - 28.8, 30.5
     - 1.321%, slice 3
     - 0.911%, slice 3
     - 0.998%, slice 3
     - 0.658%, slice 3
   * - 36, 8.9
     - 1.048%, slice 3
     - 1.309%, slice 3
     - 0.778%, slice 3
     - 0.991%, slice 3
   * - 36, 30.5
     - 1.336%, slice 3
     - 0.826%, slice 2
     - 1.001%, slice 3
     - 0.525%, slice 2

On the released grid 12 of 21 offsets missed 1.2%, all inside a four-row band; ``make bump-sweep`` ended
there with::

   FAIL bump-offsets: 0,6.2 0,7.2 0,8.0 0,8.9 0,27.8 0,28.8 0,29.6 0,30.5 28.8,8.9 36,8.9 28.8,30.5 36,30.5

On the present grid every offset passed::

   36,30.5  PASS  drop/VDD 1.0013 % (at most 1.2), 7.01 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.52529 % ...
   PASS bump-offsets: 34 offsets

Worst offsets
-------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Released grid
     - Present grid
   * - VSS
     - 1.309% at 36, 8.9 um (slice 3)
     - 0.991% at 36, 8.9 um (slice 3)
   * - VDD
     - 1.336% at 36, 30.5 um (slice 3)
     - 1.001% at 36, 30.5 um (slice 3)

The prediction held north to south on both grids: each rail peaks at the north end of its four-row band,
at slice 3, and falls as soon as the fifth row reaches the core (VSS 1.273% at DY 8.9 um, 0.948% at
9.6 um, released grid). It did not hold in full east to west. At DX = 28.8 and 36 um the pad
row nearest slice 3, 49.7 um north of the die's south edge, holds three pads instead of four, since the unit
is 159 um wide, 3.7 bump pitches: at DX = 0 the VSS pads of that row stand at x = 5.1, 48.3, 91.5 and
134.7 um, at DX = 36 um at 41.1, 84.3 and 127.5 um. Across DX the drop at the end of a band moved by up to
0.15 point on the released grid and 0.13 on the present one, against 0.34 across DY.

Grid designs
------------

Three designs were analysed at 0, 8.9 and 0, 30.5 um, the offsets that the prediction named, each with the
top rebuilt to GDS (three threads) on the partitions of the present build, in a clone of its own:

.. list-table::
   :header-rows: 1

   * - Design (``flow/pdn_top.tcl``)
     - VSS at 0, 8.9 um
     - VDD at 0, 30.5 um
   * - Released (release 1.0 rebuilt)
     - 1.273%
     - 1.273%
   * - A: M9 ``-width 2.6 -spacing 1.0`` (was 2.0 and 1.6), partitions' M7 as released
     - 1.177%
     - 1.178%
   * - C: partitions' M7 ``-width 0.288 -spacing 0.2 -pitch 1.04`` (was 0.544, 0.2, 2.6), M9 as released
     - 1.082%
     - 1.067%
   * - A and C (now in ``flow/pdn_top.tcl``, commit ``a90ed24``)
     - 0.971%
     - 0.964%

The Plan (section The grid for the worst offset) derives the choice. A alone was not analysed at DX = 36 um; on
the released grid that offset read 0.04 to 0.06 point worse than DX = 0, which would take A to about 1.21
to 1.24%. The top routed without violations
with A and C, and signed off with +57.9 ps of setup and +15.5 ps of hold slack (run record-1.1, on the
partitions of commit ``d1bd06c``).

.. image:: bump-offsets-2-grid.png
   :width: 240

The present grid at the west end of the channel between slices 2 and 3 (M6 and M7, x 0 to 40 um, y 40 to
70 um, drawn by ``scripts/picture.tcl`` with ``LAYERS="M6 M7"`` from the working build of ``a90ed24``): the core's M7 pairs every 10.8 um in the west strip and the partitions' narrow M7 pairs every 1.04 um
over the slices.

What follows
------------

``make bump-offsets`` now analyses the signed-off offset, the predicted offsets 0, 8.9 and 0, 30.5 um and the
worst ones, 36, 8.9 and 36, 30.5 um, and fails unless all pass; it failed on the released grid, as above.
The Integration note no longer ties the unit to one offset. Offsets between the analysed points were not
analysed, and DX was swept only at the north end of each band: the sweep shows no other place where the
drop rises, but does not prove that none exists.
