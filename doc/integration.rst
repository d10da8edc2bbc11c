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
``set_driving_cell`` and ``set_load``. The model writer would otherwise count the driving cell into
every arc, and each output's load a second time into its clock-to-output arc.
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

.. list-table:: Liberty check at SS, eco-8 database with the signoff-6 parasitics
   :header-rows: 1
   :widths: 55 45

   * - arcs
     - model against the flat timing
   * - setup and hold of the sampled inputs, and clock-to-output of the sampled outputs, late,
       rising and falling (148)
     - all within 2 ps, largest difference 0.5 ps (``l1_rsp_ready``, late, rising)
   * - clock-to-output, early
     - the model 16.4 to 32.5 ps later than the flat timing
   * - every compared arc, against the flat timing with derates
     - the flat slack 16.3 to 30.4 ps below the model's

On the route-2 database the clock-to-output arcs had read 11.7 to 14.8 ps late, because the model
was then written with the outputs' ``set_load`` in its constraints. The model writer took the
arrival at each output from delays already computed with that load, and then counted the load
again in the arc's table. ``make liberty-check-bad`` refused exactly its two altered arcs on the same
database (``cmd_valid`` setup and ``bar_ready`` hold, 25 ps each). The strip revision's SS model,
checked the same way on the eco-s3 database with the signoff-s2 parasitics, gave 148 of 148 arcs
within 2 ps, largest difference 0.4 ps (``smem_wr_be[0]``, late, rising).

``make liberty-check LIBERTY_CHECK_CORNER=TT`` and ``=FF`` hold the TT and FF models to the flat
timing in the same way, each with its corner's parasitics. They ran on the same databases and
parasitics as the SS checks (eco-8 with signoff-6, eco-s3 with signoff-s2), and every model passed:

.. list-table:: Liberty check at each corner, 148 arcs per model
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - base: largest difference, early clock-to-output above the flat timing
     - strip: largest difference, early clock-to-output above the flat timing
     - derated flat slack below the model's, base and strip
   * - SS
     - 0.5 ps (``l1_rsp_ready``), 16.4 to 32.5 ps
     - 0.4 ps (``smem_wr_be[0]``), 18.0 to 34.3 ps
     - 16.3 to 30.4 ps, 15.6 to 30.5 ps
   * - TT
     - 0.5 ps (``l1_rsp_ready``), 12.3 to 24.4 ps
     - 0.4 ps (``smem_wr_be[0]``), 13.0 to 24.1 ps
     - 12.9 to 22.6 ps, 12.3 to 22.7 ps
   * - FF
     - 0.5 ps (``l1_rsp_ready``), 10.1 to 20.0 ps
     - 0.4 ps (``smem_wr_be[0]``), 10.5 to 18.8 ps
     - 11.0 to 19.0 ps, 10.6 to 18.4 ps

The early clock-to-output differs because the model holds only the late arc, as said above: at each
corner the flat early arrival lies that much earlier, and a hold check at the top through the model
does not see it. The block itself meets hold at every port with a minimum delay of 0 (Port budgets).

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

Revisions
---------

Both revisions hold the same logic, the netlist of one synthesis, and the same 13 register files
in the same places. The strip revision gives up an east band of 13.446 um, so its die is
132.678 x 217.890 um against the base revision's 146.124 x 217.890 um. Every west, north and south
pin keeps its layer and coordinates, so the SM top's routing to those edges is unchanged. The east
pins, ``clk`` and ``rst_n`` keep their order and layers and move in with the edge by exactly the
band. The strip's sign-off holds its ports and the pins of the three kept edges to the base
revision's final database, and ``make pin-compare`` holds every pin to the base revision's.

.. list-table:: The revisions at their hand-off
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base
     - strip
   * - die (um)
     - 146.124 x 217.890
     - 132.678 x 217.890
   * - ``clk`` entry, east edge on M6, centre from the south edge
     - 215.312 um
     - 215.312 um
   * - insertion delay at SS, TT and FF (own clock check, sign-off parasitics)
     - 320.8, 256.7 and 223.1 ps (signoff-6)
     - 288.5, 232.9 and 207.2 ps (signoff-s2)
   * - skew at SS, TT and FF, register files' clock pins included
     - 77.3, 65.9 and 59.4 ps
     - 52.5, 46.5 and 46.2 ps
   * - static IR drop on the worse rail, share of the 2% limit
     - 1.25% (8.7 mV), 62%
     - 1.48% (10.3 mV), 74%
   * - scan chains
     - 32, of 517 or 518 flops each
     - 32, of 517 or 518 flops each

The pin tables of the two revisions, by edge, are :doc:`pins_base` and :doc:`pins_strip`.

Port budgets
------------

Every port delay is measured from the mean clock arrival at the block's registers, which the top
sees as the block's insertion delay. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each
output drives 5 fF. The minimum delay of every port is 0, so the block meets hold on its own at
each port with no delay outside.

.. list-table:: External delays the block allows, in ps of the 1,000 ps period
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - input, maximum
     - output, maximum
     - minimum
   * - command link (``cmd_``) and scan ports
     - 450
     - 450
     - 0
   * - shared memory (``smem_``)
     - 500
     - 400
     - 0
   * - L1 (``l1_``)
     - 550
     - 550
     - 0
   * - barrier (``bar_``)
     - 450
     - 450
     - 0

In the shift mode every data port has 2 ns of the 10 ns period at both ends.
