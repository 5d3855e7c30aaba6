ram-corners-1: the RAMs timed at SS and FF on kit-scaled views
==============================================================

The kit gives ``fakeregfile_128x64`` a typical view only, and release 1.0 timed it at SS and FF on that
view with a 10% derate. This run timed the release 1.0 layouts on the kit-scaled views instead (Plan,
section RAM corners), found one miss, and re-closed the partitions with the flow's repairs on the views.

Scale
-----

``scripts/ram_views.py derive`` read the middle point of every delay, transition and setup table of
BUFx4, INVx2 and DFFHQNx1 in the RVT, LVT and SRAM libraries. The extremes::

   flavour,cell,arc,type,table,tt_ps,ss_over_tt,ff_over_tt,in_scale
   SRAM,DFFHQNx1,CLK->QN,rising_edge,cell_fall,108.130,1.5573,0.6927,yes
   SRAM,DFFHQNx1,CLK->QN,rising_edge,rise_transition,71.568,1.6619,0.6614,yes
   RVT,DFFHQNx1,CLK->D,setup_rising,rise_constraint,10.859,1.5719,0.6151,yes
   LVT,DFFHQNx1,CLK->D,setup_rising,rise_constraint,6.680,1.7076,0.6667,no
   # slow scale 1.6619, fast scale 0.6614

So the slow view has a clock to output of 362 ps and 83 ps of setup and hold, and the fast view 144 ps with
50 ps of setup and hold.

RAM paths
---------

``checks/ram_paths.tcl`` timed each RAM path class on the routed partitions with their extracted
parasitics, in both modes at SS and FF, three times:

- before: the release build (one ``make signoff`` at commit ``4530d68``) with the release constraints, the
  typical view at both corners and its 10% derate;
- after: the same databases with the scaled views and the constraints of commit ``0d1e224`` (the cells' 5%
  derates on the RAMs);
- re-closed: the partitions rebuilt by the flow with the views (working build at commit ``46a9981``).

Each cell gives the worst slack in ps in functional mode, before / after / re-closed.

.. list-table::
   :header-rows: 1

   * - RAM path class (clock)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - slice ``u_pointer_ram``, into, rclk (core_clk)
     - +182.8 / +149.7 / +118.1
     - +146.9 / +113.8 / +141.3
     - +402.4 / +402.4 / +393.7
     - +40.5 / +40.5 / +44.2
   * - slice ``u_pointer_ram``, into, wclk (fabric_clk)
     - +431.4 / +398.3 / +403.6
     - +102.5 / +69.4 / +64.4
     - +590.8 / +590.8 / +593.6
     - +19.6 / +19.6 / +17.7
   * - slice ``u_pointer_ram``, out of, rclk (core_clk)
     - +132.3 / -11.0 / +79.7
     - +215.3 / +365.8 / +352.7
     - +385.2 / +474.6 / +513.8
     - +205.6 / +145.2 / +142.2
   * - writeback ``u_mask.u_high.u_ram``, into, rclk (core_clk)
     - +295.2 / +262.1 / +292.0
     - +116.7 / +83.6 / +63.5
     - +579.7 / +579.7 / +587.6
     - +23.5 / +23.5 / +19.5
   * - writeback ``u_mask.u_high.u_ram``, into, wclk (core_clk)
     - +555.4 / +522.3 / +481.9
     - +99.3 / +66.2 / +60.8
     - +705.4 / +705.4 / +681.5
     - +17.5 / +17.5 / +19.4
   * - writeback ``u_mask.u_high.u_ram``, out of, rclk (core_clk)
     - +528.4 / +386.0 / +422.3
     - +200.4 / +350.2 / +318.3
     - +583.1 / +672.2 / +694.2
     - +198.9 / +138.8 / +117.1
   * - writeback ``u_mask.u_low.u_ram``, into, rclk (core_clk)
     - +321.0 / +287.9 / +249.3
     - +94.1 / +61.0 / +69.7
     - +589.3 / +589.3 / +577.4
     - +14.0 / +14.0 / +20.2
   * - writeback ``u_mask.u_low.u_ram``, into, wclk (core_clk)
     - +490.2 / +457.1 / +471.8
     - +123.3 / +90.2 / +83.5
     - +670.4 / +670.4 / +685.5
     - +25.1 / +25.1 / +27.3
   * - writeback ``u_mask.u_low.u_ram``, out of, rclk (core_clk)
     - +507.4 / +364.9 / +378.8
     - +203.4 / +353.4 / +328.1
     - +571.2 / +660.4 / +665.1
     - +202.3 / +142.2 / +130.7

In shift mode every hold figure equals the functional one, and the worst setup is +5.0 ns or more (10 ns
period) in all three.

The one miss is the read of the slice's pointer RAM into ``sample_low_c3`` at SS: +132.3 ps on the typical
view, -11.0 ps on the slow view (``rdata_out[4]`` to ``sample_low_c3[85]``). The writeback's worst RAM path,
out of a mask RAM, went from +507.4 to +364.9 ps, and every path into a RAM lost at SS the 33 ps by which
its checks grew. At FF the faster RAM took 60 ps from the hold slack out of the RAMs, which stays at +117 ps or
more, and left the paths into them as they were, because their hold check stays at 50 ps.

Cause and fix
-------------

Nothing in the design sets this path. At +132 ps on the typical view the flow's repairs had no reason to
touch it, so it kept the cells that synthesis chose. With the views in the flow (``SLOW_LIB_FILES`` and
``FAST_LIB_FILES``), the repairs see the slow read and size the path: +79.7 ps in the re-closed slice. No
floorplan, clock or constraint other than the RAM derate changed.

Sign-off on the re-closed layouts
---------------------------------

``signoff run ... --only slack,electrical,sdc,clocks,constrained`` on the working build, each with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Release 1.0
   * - ``mru_slice``
     - +38.0
     - +8.4
     - +45.6 / +8.0
   * - ``mru_writeback``
     - +130.0
     - +12.8
     - +99.5 / +6.5
   * - ``mru``
     - +57.1
     - +15.5
     - +23.4 / +14.4

::

   PASS  slack        36 of 36 items passed, 192 s
   PASS  sdc          23 of 23 items passed, 504 s
   figures: period_ns=0.909 setup_slack_ns=0.037988 hold_slack_ns=0.008438 timed_endpoints=15934

(the slice). These are partial runs on a working build. The closing figures come from the release 1.1 run.
