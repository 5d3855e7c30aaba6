derivative-1: the two-lane derivative from first synthesis to sign-off
=======================================================================

We built the derivative's slice and top from the two-lane RTL (``MRU_RESOLVE_LANES=2``), with the
B0 writeback of the 1.1 GHz design rebuilt from its A0 layout and reused as it is. The flow ran at 4
threads to placement and 8 (slice) or 6 (top) threads after it. Sign-off figures come from the record runs
of ``mru_slice_l2`` and ``mru_l2`` at commit ``eac700e`` and earlier (their rows of ``runs/signoff.csv``),
the own checks from ``make signoff-checks-derivative`` on the same build. Every step passed at its first
attempt, so no level needed a second layout.

.. image:: derivative-1-top.png
   :width: 160

The routed top (M5 to M7): the four two-lane slices stacked on the west, the B0 writeback strip on the
east, and the top's 15 spare modules (green) in its west and east strips.

.. image:: derivative-1-slice.png
   :width: 320

The routed slice, its pointer RAM against the north edge and its 23 spare modules (green).

The released netlists
---------------------

The package edit that reads the lane count from the define changes no released netlist. We synthesized
the slice, writeback and top of both grades from the edited RTL and compared them with those of the
commit before it (``75f51cb``): all six were equal byte for byte. The B0 writeback rebuilt on this machine
passed its sign-off with its record unchanged (setup +127.1 ps, hold +5.2 ps).

Synthesis and the slice's outline
---------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Estimate from synthesis
   * - ``mru_slice`` (4 lanes)
     - 11,833
     - 3,640
     - 2,170
     - 
   * - ``mru_slice_l2``
     - 9,111
     - 3,003
     - 1,773
     - missed by 60 ps at the ``out_valid`` output
   * - ``mru_l2`` (own logic)
     - 1,225
     - 448
     - 187
     - missed by 8 ps at ``color_in_valid``

Synthesis's estimate counts the port budgets against an unbuilt tree, and the four-lane slice shows the
same 65 ps at the same output, so we did not act on it. A trial placement on a 90.624 um die (88.45 um
core) read 54.1% in the floorplan check. The outline was then set to 94.464 um (1,709 sites), which placed
the netlist at 52.3%, with all seven chains stitched (496 or 497 flops on ``core_clk``, 72 on
``fabric_clk``) and the slice's pins on the released tracks. The top narrowed by the same 14.208 um and
placed its own cells at 80.0% of its strips and channels.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Global route overflow
     - Router violations
     - Cells after routing
     - Flow's setup / hold (ps)
   * - ``mru_slice_l2``
     - 11 tracks on 11 edges after repair
     - 0
     - 17,706 (391 spares)
     - +1.7 / +1.9
   * - ``mru_l2``
     - 97 tracks on 82 edges after repair
     - 0
     - 7,727 (225 spares)
     - +33.7 / +11.7

The flow's report for the slice reads less setup than sign-off (+42.3 ps), because it times the slice's
output ports against the flow SDC's budget with estimated clock latencies on the ports. Sign-off times
the same ports from the built tree.

Sign-off
--------

::

   SIGNOFF PASS mru_slice_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VDD | 0.59729 % (at most 1.2), 4.18 mV at u_slice1 (57.207, 139.785)
   drop/VSS | 0.65171 % (at most 1.2), 4.56 mV at u_slice3 (57.207, 27.273)
   mru_slice | build/signoff/mru_slice_l2/report.json says PASS
   mru_writeback | build/signoff/mru_writeback_b0/report.json says PASS

The worst paths of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack
     - Path
   * - ``mru_slice_l2``
     - setup, SS
     - +42.3 ps
     - ``groups[6].data[56]`` to ``out_data[440]``
   * - 
     - setup inside, SS
     - +82.3 ps
     - RAM ``rdata_out[29]`` to ``sample_high_c3[212]``
   * - 
     - hold, FF
     - +7.3 ps
     - ``fill_data[30]`` to ``fill_data_q[30]``
   * - ``mru_l2``
     - setup, SS
     - +33.7 ps
     - ``pointer_fill_valid`` to the fill data clock gate's enable
   * - 
     - hold, FF
     - +11.4 ps
     - ``pointer_fill_data[16]`` to ``u_fill_side.fill_data[16]``
   * - flat, whole derivative
     - setup, SS
     - +24.6 ps
     - ``color_in_rt[2]`` to ``u_ingress.color_in_ready``
   * - 
     - hold, FF
     - +9.3 ps
     - ``u_writeback/u_mask.u_low.entry_low[19]`` to ``mask_out_data[19]`` (inside the B0 writeback)

Across the boundary that review case D1 names, flat timing reads +199.4 ps of setup and +27.0 ps of hold
from the slices into the writeback, so the reused writeback's input budgets hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mru_slice_l2``
     - ``mru_l2``
   * - Worst slew, SS (limit 75 ps)
     - 61.1 ps (``rebuffer33605/A``)
     - 60.0 ps (a ``core_clk`` leaf buffer)
   * - Drop, VDD / VSS (limit 0.8%, 1.2%)
     - 0.395% / 0.410%
     - 0.597% / 0.652%
   * - Power, typical corner, workload
     - 19.36 mW
     - 105.2 mW for the derivative
   * - SLVT share (limit 25%)
     - 0.8%
     - 0.1%
   * - Hold buffers (limit 8% of cell area)
     - 3.17%
     - 3.81%
   * - Spares: modules, cells, share, coverage
     - 23, 391, 2.00%, 13.7 um
     - 15, 225, 2.54%, 14.3 um
   * - Die area (ceiling)
     - 4,897 um2 (5,000)
     - 32,799 um2 (33,500)
   * - Utilization placed / routed
     - 52.3% / 59.2%
     - 80.0% / 80.7%
   * - RAM paths, worst setup / hold
     - +80.3 ps (SS) / +17.3 ps (FF)
     - 

SLVT and hold-buffer shares leave the spares out. The bench gave ``save_cycles_per_line`` 4,
``resolve_cycles_per_line`` 8 and ``first_beat_latency_cycles`` 13 at two lanes, against goals of 4.0, 8.0
and 17. The save-only latency check measured 6 cycles against 13. The top's drop at the bump offset
(36, 8.9) um, the worst north-south offset of the VSS rows with the pattern shifted east, read 0.888% VSS
and 0.662% VDD in a first run of ``make bump-offsets-mru_l2``. The full set of 13 offsets ran in the closing
run of release 1.4.

What was not run
----------------

- The first hand-off run of the derivative failed on every view written from a database: the database
  path started with a space, which the shell took as the command. The path is stripped now, and the
  views were written again.
- The bump sweep of the released top was not repeated on the narrower die. Its north-south offsets are
  taken as the worst, since the rows and the height are unchanged, and every east-west position is run
  at them.
