Integration notes
=================

The SM top places one ``gcu`` for each SM, with shared memory to its west, the L1 interface to its
south, the command sender to its north and the tensor core and the barrier logic to its east. The clock
comes from the SM spine at the north end of the east edge.

Hand-off views
--------------

Each revision is handed over as a signed-off database with these views, which ``make views`` builds
from the routed database (``final.odb``, ``final.def``, ``final.v`` and ``final.gds``) into
``build/gcu/VARIANT/views``. A view is built again when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - view
     - contents
     - left out
   * - ``gcu.gds``
     - layout, merged with the cells' layout
     - the register files' layout, which the kit does not provide
   * - ``gcu.lef``
     - abstract with every pin on its layer, the M9 supply straps as the ``VDD`` and ``VSS`` pins,
       and one obstruction over the whole block on each layer from M1 to M8
     - an obstruction on M9, so that the top's M9 straps can land on the supply pins
   * - ``gcu_SS.lib``, ``gcu_TT.lib``, ``gcu_FF.lib``
     - timing models of the functional mode, each written in a session with only its corner loaded
     - the on-chip variation derate, the early clock-to-output, arcs of ``scan_in``, the shift mode
       and power
   * - ``gcu.v``
     - final netlist, with scan, clock tree and repair cells
     -
   * - ``gcu_SS.spef``, ``gcu_TT.spef``, ``gcu_FF.spef``
     - parasitics of the routed block
     -
   * - ``gcu_func.sdc``, ``gcu_shift.sdc``
     - the block's constraints by mode, as ``write_sdc`` writes them after they are read on the final
       database with its parasitics, with every port delay referred to a named register
     - the search for the register nearest the mean clock arrival
   * - ``doc/pins_base.rst``, ``doc/pins_strip.rst`` (committed, written by ``make pin-table``)
       and ``build/checks/pin_compare_final.txt`` (``make pin-compare``)
     - each revision's ports by edge, layer, count and span, and the comparison of every pin of
       the strip with the base revision
     - the exact coordinates of each pin, which the LEF and the comparison table give

The GDS is a copy of the flow's ``final.gds``. The 13 register-file instances refer to cells of the
macros' names (``fakeregfile_32x46``, ``fakeregfile_64x64``, ``fakeregfile_128x64``) that hold no
shapes, so the top must merge the memories' layout before it is streamed out. In the abstract the
register files lie under the block's obstructions like every other cell, and only the block's own pins
are seen.

The parasitics are those of the sign-off run when its files are newer than the database, and are
otherwise extracted with OpenRCX and the kit's ``rcx_patterns.rules``, with the cut resistances of the
platform's ``setRC.tcl``. The kit's rules describe one process corner, so the three files hold the
same parasitics. On the route-2 database the extraction of ``make views`` matched the signoff-1
parasitics byte for byte apart from the date line.

The block's constraints find the register nearest the mean clock arrival when they are read, and the
written SDC names that register as the reference pin of every port delay. It is chosen with all three
corners loaded, so at one corner the port delays can differ slightly from those of the block's own
constraints. On the route-2 database with the signoff-1 parasitics, the written ``gcu_func.sdc`` gave
a setup WNS of -98.1 ps at SS against -98.6 ps with ``constraints/gcu_func.sdc``.

Timing models
-------------

Each model is written by ``write_timing_model`` from the final database with its corner's parasitics,
in a session with only that corner loaded. The constraints are the functional mode's without
``set_driving_cell``, since the model writer would otherwise count the driving cell into every arc.
A model holds the setup and hold constraint of each input against ``clk``, one clock-to-output arc of
each output as a table of the output load, and the earliest and latest insertion delay of ``clk``.

``write_timing_model`` ignores the derates of the constraints, so the models hold the corner's timing
without the 5% on-chip variation, and the top must apply its own derate to the block's arcs. The
clock-to-output arc is the late one, and the top's hold checks on paths that start at the block's
outputs take it as the early arrival too. ``scan_in`` has no arcs, because the functional mode does not
use the chains.

The register files have only a typical Liberty view, which the block uses at every corner with a
wider derate. Every figure that rests on it is an estimate. This covers the models' arcs that start
or end at a register file, the insertion delay of their clock pins, and the slack of every path
through them.

``make liberty-check`` holds the SS model to the flat timing of the block at its ports. The flat side
reads the final database, the SS parasitics and the functional constraints without driving cells and
port delays, sets the clock uncertainty to zero and loads each output with 5 fF. It then takes the
worst slack with zero port delays from each sampled input to the registers (setup and hold) and from
the registers to each sampled output (late and early). The sample is every single-bit port but
``clk`` and ``rst_n``, and the lowest, middle and highest bit of each bus but ``scan_in``. The model
side links the model in ``sta`` under a propagated clock and takes the same slacks. The check fails
when a setup, hold or late slack differs by more than 2 ps from the flat timing without derates, or
when only one side finds a path. It
reports, without judging them, how far the early arrival and the derated flat timing lie from the
model. ``make liberty-check-bad`` lengthens the setup constraint of ``cmd_valid`` and the hold
constraint of ``bar_ready`` by 25 ps in a copy of the model, and the check must refuse those two arcs
and no other input arc.

.. list-table:: Liberty check at SS, route-2 database with the signoff-1 parasitics
   :header-rows: 1
   :widths: 55 45

   * - arcs
     - model against the flat timing
   * - setup and hold of the 20 sampled inputs with paths, rising and falling (80)
     - all within 2 ps
   * - clock-to-output of 34 outputs, late, rising and falling (68)
     - 11.7 to 14.8 ps later in the model (fails)
   * - clock-to-output, early
     - the model 29.7 to 56.5 ps later than the flat timing
   * - every compared arc, against the flat timing with derates
     - the flat slack 6.9 to 29.2 ps below the model's

These figures come from the route-2 database, which the revisions' final databases replace. The
figures of each revision will come from ``make liberty-check`` on its signed-off database. The late
clock-to-output arcs are pessimistic for setup at the top, and their cause has not been found.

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
``clk`` keep their order and move in with the edge. The strip's sign-off holds its ports and the pins
of the three kept edges to the base revision's final database, and the pin comparison holds the east
pins to the base revision's order.
