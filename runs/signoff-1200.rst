signoff-1200: the record runs of the 1.2 GHz grade
==================================================

``signoff run signoff/CONFIG.toml -j 8 --record`` ran once for each configuration of the grade, the
partitions first and the top last, on the build of commit ``7cd4240`` (the layouts of runs route-1200-2 and
route-1200-4, rebuilt at the make default of four threads for the flow, which gave byte for byte the same
DEFs). Each wrote its rows into ``runs/signoff.csv`` and left the 1.1 GHz rows as they were. The own checks
of the grade (``make -k signoff-checks-grade``) ran on the same layouts and passed.

::

   SIGNOFF PASS mru_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_writeback_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mru_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record is not applicable in a run that records. The slice's run took 726 s, the writeback's 799 s and the
top's 1,581 s. Excerpts:

::

   mru_slice_1200      slack: setup/func/SS 0.024195 ns (at least 0), u_pointer_ram.u_macro/rdata_out[51] to sample_low_c3[432]$_DFF_P_/D
                       slack: hold/func/FF 0.007829 ns (at least 0), fill_data[46] to fill_data_q[46]$_DFF_P_/D
                       electrical: slew/func/SS 0 pins over; worst _12907_/A 0.06565 ns (at most 0.075)
                       ir: drop/VDD 0.42286 % (at most 0.8); drop/VSS 0.43871 % (at most 0.8)
   mru_writeback_1200  slack: setup/func/SS 0.031254 ns (at least 0), core_reset to u_pointer_gate.u_cell/ENA
                       slack: hold/func/FF 0.009061 ns (at least 0), pointer_out_data[65]$_DFF_P_/QN to pointer_out_data[78]$_DFF_P_/SI
                       electrical: slew/func/SS 0 pins over; worst hold30587/A 0.06453 ns (at most 0.075)
                       ir: drop/VDD 0.795 % (at most 0.8), 5.56 mV at ram_rclk30320 (12.15, 142.29)
                       ir: drop/VSS 0.687 % (at most 0.8), 4.81 mV at u_mask.u_high.u_ram.u_macro (18.892, 126.72)
   mru_1200            slack: setup/func/SS 0.004821 ns (at least 0), color_in_addr[0] to u_ingress.tag_addr[0]$_DFFE_PP_/D
                       slack: hold/func/FF 0.012034 ns (at least 0), u_fill_side.fill_data[210]$_DFF_P_/QN to u_fill_side.fill_data[209]$_DFF_P_/SI
                       electrical: slew/func/SS 0 pins over; worst color_out_data[1742] 0.06754 ns (at most 0.075)
                       ir: drop/VDD 0.83286 % (at most 1.2), 5.83 mV at u_slice0 (64.308, 195.849)
                       ir: drop/VSS 0.96043 % (at most 1.2), 6.72 mV at u_slice3 (64.308, 27.273)
                       levels: mru_slice, mru_writeback: their own runs say PASS

Per level, against release 1.1's A0 (sign-off's figures; slack at the worst corner and mode):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Worst slew, SS
     - Drop VDD / VSS
     - SLVT
     - Hold buffers
     - Routed utilization, cells
     - Power, TT
   * - slice, 1.1 GHz A0
     - +35.6
     - +8.3
     - 85.7 ps
     - 0.40% / 0.49%
     - 0.4%
     - 2.75%
     - 55.8%, 18,095
     - 22.1 mW
   * - slice, 1.2 GHz
     - +24.2
     - +7.8
     - 65.7 ps
     - 0.42% / 0.44%
     - 0.3%
     - 3.33%
     - 59.5%, 19,850
     - 24.7 mW
   * - writeback, 1.1 GHz A0
     - +127.1
     - +5.2
     - 84.4 ps
     - 0.65% / 0.64%
     - 0.1%
     - 4.22%
     - 54.5%, 15,100
     - 23.5 mW
   * - writeback, 1.2 GHz
     - +31.3
     - +8.6
     - 64.5 ps
     - 0.795% / 0.69%
     - 0.1%
     - 6.74%
     - 58.4%, 16,404
     - 25.7 mW
   * - top, 1.1 GHz A0
     - +57.9
     - +15.5
     - 66.3 ps
     - 0.75% / 0.86%
     - 0.3%
     - 5.37%
     - 81.3%, 7,115
     - 117.1 mW, the unit
   * - top, 1.2 GHz
     - +4.8
     - +12.0
     - 67.5 ps
     - 0.83% / 0.96%
     - 2.5%
     - 3.47%
     - 81.5%, 7,695
     - 130.7 mW, the unit

Hold is judged against 10 ps of uncertainty in the grade and 5 ps in release 1.1's A0. The unit's power
is 11.6% above release 1.1's at the workload test, against the 9% of the clock ratio: the slices carry
1,800 more cells each and the writeback 1,300.

Worst setup path of each class, sign-off's slack where sign-off names it and the flow's figure otherwise
(ps): the slice's pointer RAM read +24.2 (sign-off) and its outputs +7.3 (flow; sign-off reads them higher),
the writeback's tag and reset inputs +31.3 (sign-off), the top's ingress +4.8 (sign-off) and its stream
outputs +48.0 (flow), flat writeback to the output ports +14.7. The other classes are in the Plan, section
Speed grade 1200.

The RAM paths of the grade (the RAM-path report of ``make signoff-checks-grade``): the slice's worst setup +20.4 ps at SS (``start_beat[0]`` to the pointer
RAM's read address) and worst hold +15.6 ps at FF (the fill data into its write port); the writeback's
+194.0 ps and +16.5 ps.

Drop at the bump offsets
------------------------

``make -j 3 bump-offsets-mru_1200`` then ran the top's sign-off drop analysis on the same build at the
signed-off offset and the worst offsets of release 1.1's sweep, and passed at all five:

::

   0,0      PASS  drop/VDD 0.83286 %  drop/VSS 0.96043 %
   0,8.9    PASS  drop/VDD 0.83714 %  drop/VSS 1.0856 %
   0,30.5   PASS  drop/VDD 1.0773 %   drop/VSS 0.72329 %
   36,8.9   PASS  drop/VDD 0.86971 %  drop/VSS 1.1077 % (at most 1.2), 7.75 mV at u_slice3 (64.308, 27.273)
   36,30.5  PASS  drop/VDD 1.1196 % (at most 1.2), 7.84 mV at u_slice3 (64.308, 27.657)  drop/VSS 0.60257 %
   PASS bump-offsets mru_1200: 5 offsets

The plan estimated 1.08% (VSS) and 1.09% (VDD) at the worst offsets from release 1.1's figures scaled by
1.09; the grade's top draws 11.6% more, and the worst points moved up by 0.12 points on each rail.

Weak points
-----------

- The writeback's VDD drop is 0.795% against 0.8%, at the BUFx12 that drives the upper mask RAM's read clock
  (``ram_rclk30320``, 12.15, 142.29 um), against 0.65% in release 1.1, where the worst point was the RAM
  itself. The grade's writeback draws 9.5% more power. The margin is 0.005 points, and the figure rests on
  the RAMs' estimated power.
- The top's setup slack is 4.8 ps, on the ingress (``color_in_addr`` against its fixed 320 ps), and the
  flow's own figure for the same path was 5.5 ps.
- The slice's output ports read 7.3 ps in the flow; sign-off times its reference register later and reads
  them higher, as in release 1.1.
