Integration notes
=================

These notes list what the chip must provide around one ``mru`` and what it can rely on. The port behaviour
itself is specified in the Interface document.

Clocks
------

- ``core_clk`` at 1.1 GHz (0.909 ns) and ``fabric_clk`` at 1.25 GHz (0.8 ns), asynchronous to each other.
  Every crossing inside the unit goes through a two-flop synchronizer or is qualified by one.
- ``core_clk`` enters at the west edge at mid-height and ``fabric_clk`` on the west edge beside the fill port.
  The unit's timing views give the insertion delay of each clock pin, and the chip's tree must balance against
  them.
- In scan shift both clock ports run at 10 ns and ``scan_en`` is high. ``scan_en`` must be low in functional
  operation, and it must reach the unit through a buffer tree of the chip's own.

Resets
------

- ``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each must stay low for at least 4 cycles
  of both clocks, so that both domains see it through their synchronizers.
- Either reset empties the pointer queue in both domains. After any reset the chip must restart the color
  cache's flush and the metadata cache's flush together.
- The downstream of the three output streams must be reset with ``core_rst_n``. After reset it holds its whole
  buffer free and sends no credits until it has received beats.
- After a fabric reset alone, the color cache must complete a line whose first beat was taken before it
  restarts the flush. After a core reset it restarts at once, because the unit has dropped the line.

Credits
-------

- The three output credit counters start at the downstream buffer depths, which are set in ``mru_pkg``. The
  downstream buffers must be at least that deep, and deeper buffers need a matching change in the package.
- With the depths in the Interface document and a downstream that returns each credit in the cycle after the
  beat arrives, the unit sustains one line every 4 cycles. Fewer credits or a slower return lower the rate and
  never lose data.
- Credits are one-cycle pulses, one per freed buffer entry, and may arrive in any cycle.

Pointer fill link
-----------------

- The metadata cache sends one plane of four beats for each data line in the color stream's line order and
  none for configuration packets. Nothing in the unit checks the pairing, which is by position alone.
- While ``pointer_fill_link_up`` is low the partner holds its credit count at zero and sends nothing. When it
  sees it high, it sets the count to 32. It uses one credit a plane.
- When ``pointer_fill_link_up`` falls, the partner discards its current plane and every plane not yet sent. It
  resumes with beat 0 of the restarted flush's first plane.
- To keep one line every 4 core cycles, fill beats must arrive on at least 88% of fabric cycles during a
  flush.

Port timing
-----------

The budgets below are the specification's, measured from the mean clock arrival at the unit's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``color_in_*`` (inputs and ``color_in_ready``)
     - core
     - 320 ps
   * - ``pointer_fill_valid``, ``pointer_fill_data``, ``pointer_fill_link_up``
     - fabric
     - 400 ps
   * - ``*_credit`` (the three output credits and ``pointer_fill_credit``)
     - core, fabric
     - 410 ps
   * - ``color_out_*``, ``pointer_out_*``, ``mask_out_*``
     - core
     - 455 ps
   * - every port in scan shift
     - both at 10 ns
     - 4 ns

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to carry 10 fF. Every port has its own
buffer inside the unit.

Power
-----

The top's share of the static IR-drop limit is 1.2% and each partition's is 0.8%, since their drops add.
Each RAM is taken at 2.0 mW. The supply mesh on M8 and M9 must be fed at the chip's bump positions.
