Integration notes
=================

The SM top places one ``gcu`` for each SM, with shared memory to its west, the L1 interface to its
south, the command sender to its north and the tensor core and the barrier logic to its east. The clock
comes from the SM spine at the north end of the east edge.

Hand-off views
--------------

Each revision is handed over as its final database with these views, and is signed off only when
``make signoff`` passes for it (the README gives the state of each). ``make views`` builds them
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
   * - ``gcu_MODE_CORNER.lib`` and ``gcu_MODE_CORNER_early.lib``, for the modes ``func`` and
       ``shift`` and the corners ``SS``, ``TT`` and ``FF``
     - timing models for late and early analysis of each mode at each corner, each pair written in
       a session with only its corner loaded
     - the on-chip variation derate and power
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
are seen. The cells come from the kit's LVT, SLVT and RVT libraries (most flops are RVT), so the
top's netlist, LVS and power analysis need all three.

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

Each revision has a late and an early timing model of each mode at each corner. The library name of
each file is its file name without ``.lib``.

.. list-table:: Timing models
   :header-rows: 1
   :widths: 44 20 36

   * - files
     - mode
     - read by the top with
   * - ``gcu_func_SS.lib``, ``gcu_func_TT.lib``, ``gcu_func_FF.lib``
     - functional
     - ``read_liberty -max``
   * - ``gcu_func_SS_early.lib``, ``gcu_func_TT_early.lib``, ``gcu_func_FF_early.lib``
     - functional
     - ``read_liberty -min``
   * - ``gcu_shift_SS.lib``, ``gcu_shift_TT.lib``, ``gcu_shift_FF.lib``
     - scan shift
     - ``read_liberty -max``
   * - ``gcu_shift_SS_early.lib``, ``gcu_shift_TT_early.lib``, ``gcu_shift_FF_early.lib``
     - scan shift
     - ``read_liberty -min``

A late model is written by ``write_timing_model`` from the final database with its corner's
parasitics, in a session with only that corner loaded. With several corners loaded, the fast model
would get the slow clock-to-output. The constraints are the mode's (``constraints/gcu_func.sdc`` or
``constraints/gcu_shift.sdc``) without ``set_driving_cell`` and ``set_load``, because the model
writer would otherwise count the driving cell into every arc, and each output's load a second time
into its clock-to-output arc. A model holds the setup and hold constraint of each input against
``clk``, one clock-to-output arc of each output as a table of the output load, and the earliest and
latest insertion delay of ``clk``.

``write_timing_model`` in the installed OpenROAD writes maximum delays only and has no option for
minimum delays. The early model is therefore written in the same session as a copy of the late one,
in which the rising and the falling clock-to-output table of each output are moved by the
difference between the early and the late arrival at that output. The arrivals are measured on the
flat database with its parasitics and without derates, as the model writer sees it. The writer
builds each table as the output driver's delay at each load plus a fixed delay, so the moved table
keeps its dependence on the load. Apart from these tables and its library name, the early model is
the late one. On the base revision's eco-18 database the tables move 14.9 to 41.3 ps earlier at SS,
11.0 to 28.6 ps at TT and 8.8 to 22.8 ps at FF, in both modes, and on the strip's eco-s12 database
16.1 to 40.1, 13.1 to 28.6 and 10.5 to 23.4 ps.

The top reads both models of a corner into that corner, the late one for setup checks and late
arrivals and the early one for hold checks and early arrivals. For the functional mode at SS:

.. code-block:: tcl

   read_liberty -corner SS -max gcu_func_SS.lib
   read_liberty -corner SS -min gcu_func_SS_early.lib

The other corners are read in the same way, and the top's shift-mode analysis reads the
``gcu_shift`` files instead.

The functional models have no arcs of ``scan_en``, which the functional constraints hold at 0. The
shift models are written from the shift constraints with the 10 ns clock, in which ``scan_en`` is a
timed input, so they add its setup and hold constraints and are otherwise the functional models.
``scan_en`` reaches the ``SE`` pin of every scan flop through a buffer tree, so its setup
constraint is large, 1,608 ps at SS on the eco-18 database and 1,751 ps on the eco-s12 database. ``rst_n`` has a setup arc from its
maximum delay, which ignores the clock latency, and the check below leaves it out.

``write_timing_model`` ignores the derates of the constraints, so the models hold the corner's timing
without the 5% on-chip variation, and the top must apply its own derate to the block's arcs.

The register files have only a typical Liberty view, which the block uses at every corner with a
wider derate. Every figure that rests on it is an estimate. This covers the models' arcs that start
or end at a register file, the insertion delay of their clock pins, and the slack of every path
through them.

Liberty check
~~~~~~~~~~~~~

``make liberty-check LIBERTY_CHECK_MODE=MODE LIBERTY_CHECK_CORNER=CORNER`` holds the two models of
one mode and corner to the flat timing of the block at its ports (the defaults are ``func`` and
``SS``). ``make liberty-check-all`` runs it for both modes at the three corners, each in sessions of
its own. The flat side reads the final database, the corner's parasitics and the mode's constraints
without driving cells and port delays, sets the clock uncertainty to zero and loads each output with
5 fF. It then takes the worst slack with zero port delays from each sampled input to the registers
(setup and hold) and from the registers to each sampled output (late and early). The sample is every
single-bit port but ``clk`` and ``rst_n``, and the lowest, middle and highest bit of each bus. The
model side reads the late model with ``read_liberty -max`` and the early one with ``-min``, links
them in ``sta`` under a propagated clock and takes the same slacks. The check fails when a slack
differs by more than 2 ps from the flat timing without derates, when only one side finds a path, or
when a file is missing. It reports, without judging it, how far the derated flat slack lies below
the models'.

``make liberty-check-bad`` copies the two models of the same mode and corner, lengthens the setup
constraint of ``cmd_valid`` in the late copy, and the hold constraint of ``bar_ready`` and the
rising early clock-to-output of ``cmd_credit`` in the early copy, each by 25 ps. Each arc is moved in
the model that the top reads it from. The check must refuse those three arcs and no other. On the
eco-18 database in the functional mode at SS it gave::

   FAIL liberty func SS: bar_ready hold rise: slack -161.3 ps with the model, -136.3 ps flat
   FAIL liberty func SS: cmd_valid setup rise: slack 1005.6 ps with the model, 1030.6 ps flat
   FAIL liberty func SS: cmd_credit early rise: slack 383.6 ps with the model, 358.9 ps flat
   the Liberty check refused the moved arcs

It refused the same three arcs, and no other, on the eco-s12 database.

In the tables below, the late difference is the largest of the setup and late clock-to-output
arcs, which the top takes from the late model, and the early difference the largest of the hold
and early clock-to-output arcs, taken from the early model. A positive difference is a model slack
above the flat one. ``scan_en`` has no path in the functional mode, so that mode has four arcs
fewer.

.. list-table:: Liberty check of the base revision: eco-18 database with the signoff-17 parasitics
   :header-rows: 1
   :widths: 10 10 10 22 22 16 10

   * - mode
     - corner
     - arcs
     - late difference (ps)
     - early difference (ps)
     - derated flat slack below the models' (ps)
     - result
   * - func
     - SS
     - 228
     - 0.4 (``l1_req_tag[0]``)
     - -0.4 (``l1_req_tag[0]``)
     - 15.4 to 29.6
     - pass
   * - func
     - TT
     - 228
     - 0.4 (``l1_req_tag[0]``)
     - -0.3 (``l1_req_tag[0]``)
     - 12.3 to 22.5
     - pass
   * - func
     - FF
     - 228
     - 0.4 (``l1_req_tag[0]``)
     - -0.4 (``l1_req_tag[0]``)
     - 10.6 to 18.9
     - pass
   * - shift
     - SS
     - 232
     - 0.4 (``l1_req_tag[0]``)
     - -0.4 (``l1_req_tag[0]``)
     - 15.4 to 106.7
     - pass
   * - shift
     - TT
     - 232
     - 0.4 (``l1_req_tag[0]``)
     - -0.3 (``l1_req_tag[0]``)
     - 12.3 to 90.7
     - pass
   * - shift
     - FF
     - 232
     - 0.4 (``l1_req_tag[0]``)
     - -0.4 (``l1_req_tag[0]``)
     - 10.6 to 82.5
     - pass

On the eco-18 database, ``make liberty-check-bad`` refused the same three arcs and no other.

.. list-table:: Liberty check of the strip revision: eco-s12 database with the signoff-s12 parasitics
   :header-rows: 1
   :widths: 10 10 10 22 22 16 10

   * - mode
     - corner
     - arcs
     - late difference (ps)
     - early difference (ps)
     - derated flat slack below the models' (ps)
     - result
   * - func
     - SS
     - 228
     - 0.5 (``smem_wr_be[63]``)
     - -0.5 (``smem_wr_be[63]``)
     - 13.6 to 29.3
     - pass
   * - func
     - TT
     - 228
     - 0.5 (``smem_wr_be[63]``)
     - -0.5 (``smem_wr_be[63]``)
     - 10.9 to 22.8
     - pass
   * - func
     - FF
     - 228
     - 0.5 (``smem_wr_be[63]``)
     - -0.5 (``smem_wr_be[63]``)
     - 9.6 to 19.2
     - pass
   * - shift
     - SS
     - 232
     - 0.5 (``smem_wr_be[63]``)
     - -0.5 (``smem_wr_be[63]``)
     - 13.6 to 116.6
     - pass
   * - shift
     - TT
     - 232
     - 0.5 (``smem_wr_be[63]``)
     - -0.5 (``smem_wr_be[63]``)
     - 10.9 to 99.0
     - pass
   * - shift
     - FF
     - 232
     - 0.5 (``smem_wr_be[63]``)
     - -0.5 (``smem_wr_be[63]``)
     - 8.9 to 91.1
     - pass

In the shift mode the derated gap above 32 ps is that of the setup of ``scan_en``, whose long
buffer tree takes the full 5% derate.

Clock
-----

The block's clock pin is ``clk`` on the east edge near its north end. Port budgets are measured from the
mean clock arrival at the block's registers, and the insertion delay from ``clk`` to the registers and
macro clock pins is at most 350 ps at every corner. The SM top balances the spine to that latency,
which the timing models give.

Supplies
--------

``VDD`` and ``VSS`` are the block's supply pins, on M9 straps over the whole block. The top connects to
them from its own M9 mesh or from the bumps. The static drops of the block and the SM top add, so the
specification's 2% of the supply on each rail is shared between them. The block's share is its own
drop from its M9 pins on the worse rail, which :doc:`plan` (Power grid) counts as a share of the 2%
and the table under Revisions gives for each revision. The SM top's drop to the block's M9 pins must
fit in the rest of the 2%.

Reset and scan
--------------

``rst_n`` is asynchronous to ``clk``. The SM resets the command sender, shared memory and the L1
interface with the same signal, and holds it low for at least 8 clock cycles. ``scan_en`` is 0 in
functional mode. The 32 scan chains run from ``scan_in[k]`` to ``scan_out[k]`` at 100 MHz.
``scan_en`` falls after the last shift edge and rises after the capture edge, so the shift mode times
it as an input with the scan ports' budget, and the shift models give its setup and hold constraints
at the block's pin.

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
   * - final database and its sign-off
     - eco-18, signoff-17
     - eco-s12, signoff-s12
   * - insertion delay at SS, TT and FF (own clock check, sign-off parasitics)
     - 296.1, 230.4 and 202.2 ps
     - 286.4, 230.4 and 202.3 ps
   * - skew at SS, TT and FF, register files' clock pins included
     - 63.9, 46.2 and 42.4 ps
     - 56.1, 46.8 and 45.3 ps
   * - static IR drop on the worse rail (sign-off command), share of the 2% limit
     - 1.20% (8.4 mV), 60%
     - 1.67% (11.7 mV), 84%
   * - scan chains
     - 32, of 518 or 519 flops each
     - 32, of 518 or 519 flops each

The pin tables of the two revisions, by edge, are :doc:`pins_base` and :doc:`pins_strip`.

Every revision is also held pin by pin to release 1.0. ``signoff/pins-1.0-base.txt`` and
``signoff/pins-1.0-strip.txt`` list the die area and each signal pin of release 1.0's final
databases with its direction, layer and rectangle in database units. They are generated by
``scripts/pin_list.tcl``, with the command in their header. ``make pin-release-compare`` writes the
same list of the revision's final database and fails on a different die area and on any pin that is
added, removed, or changed in direction, layer or rectangle. It is one of the own checks of
``make signoff``. ``make pin-release-compare-bad`` moves ``smem_wr_valid`` one M4 track (48 nm) north
and passes only when that pin is the one difference reported.

.. list-table:: Pins against release 1.0
   :header-rows: 1
   :widths: 46 14 40

   * - database
     - signal pins
     - result
   * - release 1.0.1's final database, base
     - 1,541
     - equal, die area included
   * - release 1.0.1's final database, strip
     - 1,541
     - equal, die area included
   * - the same databases with ``smem_wr_valid`` moved one track
     - 1,541
     - refused, ``smem_wr_valid`` moved by 48 nm and no other difference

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

In the shift mode every data port, ``scan_en`` included, has 2 ns of the 10 ns period at both ends.
