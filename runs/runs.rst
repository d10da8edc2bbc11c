Runs
====

Each row of ``runs.csv`` is one run of the flow. Slack is setup slack at the slow corner with 5% OCV
and 30 ps uncertainty, in ps. Hold, overflow and DRC columns stay empty until the clock tree and routing
have been run.
Power is the power outside the register files in mW (clock network, sequential and combinational
cells) on the workload's window at TT: the sign-off command's figure for sign-off runs, and the
flow's own power report (``make power-report``) for runs of earlier stages, which names its
parasitics in the note. The column was added in release 1.1, and only the sign-off runs of
releases 1.0 and 1.0.1 were filled in for earlier rows.

synth-1: first synthesis
------------------------

The full RTL with ``WINDOW_LINES`` at 16 gave 77,338 cells and 13,937 um2 (3,247 um2 of it macros) at
the slow corner with LVT cells. The count by unit, from a run that keeps each unit as a module:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_tracker``
     - 30,421
   * - ``u_stage_buf``
     - 14,097
   * - ``u_return``
     - 6,921
   * - ``u_coalescer``
     - 6,388
   * - ``u_seq``
     - 5,216
   * - ``u_addr_gen``
     - 5,181
   * - ``u_barrier``
     - 3,752
   * - ``u_smem_wr``
     - 2,880
   * - ``u_index_fetch``
     - 2,602
   * - ``u_l1_req``
     - 831
   * - ``u_config``
     - 602
   * - ``u_cmd``
     - 258
   * - ``u_desc_queue``
     - 118

The plan's 50,000 cells are exceeded by half. The tracker's per-tag link and cost tables (two links of
8 bits and two costs of 3 bits for each of 256 tags, with their write decoders and read multiplexers)
are most of the excess, and the staging buffer's metadata queue of 128 entries the next part. The
window is 6,388 cells at 16 lines, so ``WINDOW_LINES`` at its lower limit of 8 would save about 3,000
cells and still leave the design near 74,000. Neither was changed in this run. The size check allows
1.5 times the planned 100,000 cells of the locked limits.

place-1 and place-2: first placements
-------------------------------------

Both runs placed the full design on the 49% outline (core 145.0 um by 217.6 um), with the macros as
the floorplan table places them, 17,268 scan flops in 32 chains of 539 to 540, 794 clock gates with
their test enable on ``scan_en``, and repair with LVT first. Setup WNS was +2.9 ps (place-1) and +5.1 ps
(place-2) with an ideal clock. The worst paths run in the coalescer's tag queue and the return path's
segment walk::

    Startpoint: u_return.walking$_SDFF_PP0_
    Endpoint: u_return.walking$_SDFF_PP0_
    11   10.8   74.9   97.4   97.4 v u_return.walking$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
     8   22.0   53.2   38.0  235.0 ^ place3005/Y (BUFx6f_ASAP7_75t_L)
    22   24.2   67.8   78.6  313.6 ^ place2963/Y (BUFx5_ASAP7_75t_L)

Both runs stopped at the flow's constraint check::

    [ERROR FLW-0003] timing constraints leave 8 endpoints unchecked, such as u_tracker.group_free[1]$_DFF_P_/SI

and were finished from the saved global placement to see the timing. The same run warns that one
clock gate has a constant enable, so that its 8 registers never load (FLW-0036). That matches the 8
unchecked scan inputs, which follow those registers on their chains. The registers belong to logic that
serves no function and must leave the RTL, and the stitching must not take a chain through them
before then. This is open.
``signoff --early`` on the
place-1 database failed ``constrained`` on the same endpoints, and ``sdc`` on the scan ports and the
shift mode's port budgets, for which signoff/gcu.toml now has entries. In place-1 the ``scan_en`` net
was left unbuffered, with 18,403 slew violations, since repair ran with ``scan_en`` under case analysis.

Not run: clock tree, global and detailed routing, hold, IR drop, DRC and LVS.

The cause and the fix of the slew violations are in :doc:`place-2`.

place-3: placement after the tag queue fix
------------------------------------------

With the tracker's tag queue cut to the three entries that can be written, synthesis gave 71,218 cells
(synth-2) and no clock gate with a constant enable. The placement stage passed its constraint check
without help, stitched 17,262 scan flops into 32 chains of 539 to 540, and ended at a setup WNS of
+4.3 ps and TNS 0 with an ideal clock, with 74,083 cells and no SLVT cell. The floorplan check passed
(49.19% placed) and refused its bad case. ``signoff --early`` passed lock, placement, exceptions,
constrained and sdc on this run's floorplan database::

    [INFO FLW-0042] after repair_design: WNS -54.7 ps, TNS -98.1 ps, 74084 cells, SLVT 0.0%
    [INFO FLW-0042] after LVT repair: WNS 1.4 ps, TNS 0.0 ps, 74083 cells, SLVT 0.0%

Not run: clock tree, global and detailed routing, hold after the tree, IR drop, DRC and LVS.

.. image:: base_placed_small.png

cts-1 to cts-9: clock tree
--------------------------

The nine runs of the clock tree stage, from the stock tree to the one that the routing runs use, are
recorded in :doc:`cts`. The last (cts-9) met hold with 9,853 hold buffers and ended at a setup WNS of
-28.9 ps, TNS -686.5 ps, with the latest leaf at about 420 ps.

grt-1: global route
-------------------

Global routing on M2 to M7 with the platform's adjustment of 0.25 on every layer routed 85,500 nets
with no overflow. M3 is the busiest layer at 52% and M6 and M7 are almost free, so the
adjustments were left alone. The congestion map is hottest along the south band of L1 pins and at
the foot of the buffer macros' column, well below capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              651502        257401           39.51%             0 /  0 /  0
   M3              946597        495947           52.39%             0 /  0 /  0
   M4              730192         92139           12.62%             0 /  0 /  0
   M5              738339        111047           15.04%             0 /  0 /  0
   M6              499946         37408            7.48%             0 /  0 /  0
   M7              535880          7915            1.48%             0 /  0 /  0

Repair on global-route parasitics took setup from -78.3 ps to +5.2 ps and kept hold met. The last
setup pass keeps the hold buffers (``-skip_buffer_removal``) and only resizes around them::

   [INFO FLW-0043] after global route: setup WNS -78.3 ps, TNS -2075.4 ps, hold WNS -6.2 ps, TNS -20.6 ps, SLVT 0.4%
   [INFO FLW-0043] after repair_timing: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, SLVT 0.5%

The design then holds 84,434 cells, 10,353 of them hold buffers and 4,787 clock buffers, in
16,896 um2 with the macros, 56% of the core. A first global route run stopped in its fill step
(DPL-0050, no fill cell for the SLVT implant), and fill now takes cells of both flavours, before
detailed routing.

.. image:: base_grt_congestion.png

route-1, route-2 and signoff-1
------------------------------

The detailed routing runs are recorded in :doc:`route` and the first full sign-off in
:doc:`signoff-1`.

Closure and release
-------------------

The closure of the base revision after signoff-1 is recorded in :doc:`closure`, the completed ECO
stage in :doc:`eco-5`, and the release runs of both revisions from an empty build in
:doc:`release-1`.
