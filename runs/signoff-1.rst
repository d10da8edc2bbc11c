signoff-1: first full sign-off of the base revision
===================================================

``signoff run signoff/gcu.toml --record`` ran every check, in both modes and at the slow, typical
and fast corners, on the route-2 database, taken through the final stage and the GDS step without the
ECO stage. 23 checks passed, and rtl, routing, ir, slack and electrical were open under the rows of
``signoff/pending``. The run wrote ``runs/signoff.csv``, and its only failure was the pending row for
``record``, which had become stale and has been removed, so the verdict of this database is SIGNOFF
OPEN::

   SIGNOFF FAIL gcu-base (not signed off): 23 passed; failed: record; open: rtl, routing, ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - passed (12 bench runs, 24 gate-level runs, mutants 28 of 30 and 17 of 20)
   * - size, structure, crossings, equiv
     - passed
   * - rtl
     - failed: 1,297 registers unproved, 1,331 RTL registers without a partner
   * - placement, macros, grid, parasitics, corners, power
     - passed (137 mW over the workload's steady state, 95 mW of it in the register files)
   * - routing
     - failed: 3 Rect Only markers on M5, clock port net
   * - ir
     - failed: 6.04% on VSS, 5.74% on VDD
   * - drc, lvs
     - passed (no LVS deck for the kit; metal traced to the cells' pins)
   * - slack
     - failed: setup -98.6 ps at SS, hold -1.5 ps at FF
   * - electrical
     - failed: 28 pins over the 0.32 ns slew limit
   * - clocks, sdc, constrained, exceptions, goals
     - passed (latency 325 ps, skew 72.7 ps, port skew 42.5 ps, clock slew 41.6 ps)
   * - record
     - figures written to ``runs/signoff.csv``

The worst setup paths come from ``l1_rsp_data`` into ``u_return.beat_data``. Hold repair put up to
eight ``BUFx2`` cells on each of these inputs, spread along the wire from the south pins, and some
drive 14 to 24 fF with slews up to 157 ps::

   1   23.6  157.3   95.8 1152.0 ^ hold7208/Y (BUFx2_ASAP7_75t_L)
   ...
   -70.2   slack (VIOLATED)

The IR drop is worst at the descriptor queue's macros by the north edge. The supply enters over 7 M9
straps of 1.6 um at a 21.6 um pitch, and the register files draw 95 mW of the 137 mW: their Liberty
power, which the kit's fake views state, on top of the 23 mW that the specification assumes. The
upper grid needs a denser pitch, which moves the floorplan stage.

The rtl check fails on names, not on function as far as was seen. Synthesis names the flops of an
unpacked array as one flattened vector, ``u_coalescer.entry_line[0][655:0]`` for
``entry_line[15:0][40:0]``, and the check finds no partner for 1,331 RTL registers. The final netlist
is equal to the synthesized one (equiv), and every bench run passes on it (gatesim).

The project's own checks on the same database and the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-flush``
     - PASS, 32 chains, 17,262 flops
   * - ``reset-xcheck``
     - PASS
   * - ``clock-check``
     - FAIL at SS: insertion 369.5 ps (limit 350), skew 72.7 ps; TT 280.1 and 55.7 ps, FF 237.2 and
       55.6 ps pass. The trunk takes 85.5 ps at SS through 2 cells to ``clknet_0_clk``.
   * - ``utilization-check``
     - PASS, 49.01% at the floorplan, 56.48% routed
   * - ``slvt-check``
     - PASS, 0.43% of 86,304 logic cells

Not run: the strip revision, the ECO stage's result, and the pin comparison between revisions.

.. image:: base_routed_small.png
