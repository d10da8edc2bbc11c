Integration notes
=================

The SM top places one ``gcu`` for each SM, with shared memory to its west, the L1 interface to its
south, the command sender to its north and the tensor core and the barrier logic to its east. The clock
comes from the SM spine at the north end of the east edge.

Hand-off views
--------------

Each revision is handed over as a signed-off database with these views, which ``make views`` builds
from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - use
   * - ``gcu.gds``
     - layout, merged with the cells and macros
   * - ``gcu.lef``
     - abstract with pins, obstructions and the M9 supply straps
   * - ``gcu_SS.lib``, ``gcu_TT.lib``, ``gcu_FF.lib``
     - timing models, each written in a session with only its corner loaded
   * - ``gcu.v``
     - final netlist
   * - ``gcu_SS.spef``, ``gcu_FF.spef``
     - parasitics of the routed block
   * - ``gcu_func.sdc``, ``gcu_shift.sdc``
     - the block's constraints by mode
   * - ``pins_base.csv``, ``pins_strip.csv``
     - pin name, edge, layer and coordinates of each revision, and their comparison

Timing models are written from an SDC without ``set_driving_cell``, since the model writer would
otherwise count the driving cell into every arc.

Clock
-----

The block's clock pin is ``clk`` on the east edge near its north end. Port budgets are measured from the
mean clock arrival at the block's registers, and the insertion delay from ``clk`` to the registers and
macro clock pins is at most 350 ps at every corner. The SM top balances the spine to that latency,
which the timing models give.

Supplies
--------

``VDD`` and ``VSS`` are the block's supply pins, on M9 straps over the whole block. The top connects to
them from its own M9 mesh or from the bumps. The block's share of the static drop is at most 2% of the
supply on each rail, fed over its M9 pins, and the top's own share adds to it.

Reset and scan
--------------

``rst_n`` is asynchronous to ``clk``. The SM resets the command sender, shared memory and the L1
interface with the same signal, and holds it low for at least 8 clock cycles. ``scan_en`` is 0 in
functional mode. The 32 scan chains run from ``scan_in[k]`` to ``scan_out[k]`` at 100 MHz.

The strip revision
------------------

The strip revision gives up an east band of the outline. Every west, north and south pin keeps its
layer and coordinates, so the SM top's routing to those edges is unchanged. The east pins and
``clk`` keep their order and move in with the edge.
