power-1: release 1.0 power outside the register files
=====================================================

This record breaks down the power that the release 1.0 sign-off measured outside the register
files, 36.1 mW in the base revision and 35.1 mW in the strip, as the basis for the power cut of
the next release. Every figure comes from the clean-checkout sign-off runs signoff-7 (base) and
signoff-s3 (strip), whose databases are those of eco-8 and eco-s3. All power is at TT on the
sign-off parasitics, with the activity of the workload test from 125 ns to 509 ns at 1 GHz, in mW
unless stated. No power run was repeated.

The files read were the command's power folder (``power.log``, ``instances.tsv``, ``clocks.log``
with its ``GROUP`` lines, ``ports.sdc``), the annotated activities (``activity/activity.tcl``), the
TT parasitics (``parasitics/TT.spef``), the final netlist of the layout folder, the TT Liberty files
that the power session read, ``report.json``, and ``cts.log``, ``grt.log`` and the ECO logs of the
clean-checkout build. Its ``cts.odb``, ``grt.odb``, ``routed.odb`` and ``eco_1.odb`` were opened only
to list instance names. A short script outside the flow joined these files, and it was not added
to the repository. The command's notes on the activity::

   activity comes from a run without cell delays, so glitch power is left out
   activity is counted from 125 to 509 ns of the run's 584

How the command forms its groups
--------------------------------

The command sums the per-instance power of ``instances.tsv`` by group. The group comes from a timer
session whose ``GROUP`` lines are in ``clocks.log``. Every instance that ``all_registers`` returns is
sequential, and every instance with an output pin that carries a clock is clock, which takes
precedence, so the clock gates count as clock. The register files are then taken out as macros,
and every other instance, filler, decap and tap cells included, is combinational. Each register
file finally gets the 2 mW or 1 mW that ``power.macro_mw`` sets in the limits, on top of its
Liberty power. Summed that way, ``instances.tsv`` reproduces the command's figures to within
0.005 mW in every group of both revisions.

.. list-table:: Groups summed from instances.tsv against the command (signoff-7, signoff-s3)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - group
     - base instances
     - base sum
     - base command
     - strip instances
     - strip sum
     - strip command
   * - register files (estimate)
     - 13
     - 94.641
     - 94.64
     - 13
     - 94.640
     - 94.64
   * - clock network
     - 2,616
     - 12.642
     - 12.64
     - 2,120
     - 11.716
     - 11.72
   * - sequential cells
     - 16,570
     - 12.585
     - 12.58
     - 16,570
     - 12.599
     - 12.60
   * - combinational cells
     - 178,154
     - 10.883
     - 10.88
     - 167,492
     - 10.816
     - 10.82
   * - total
     - 197,353
     - 130.751
     - 130.75
     - 186,195
     - 129.771
     - 129.77
   * - of it leakage
     -
     - 1.849
     - 1.85
     -
     - 1.851
     - 1.85

The register files' 94.64 mW is 71.64 mW from their Liberty views (69.96 mW internal, 1.68 mW
leakage) and the 23.00 mW of ``power.macro_mw``. Both rest on typical-only views, so that figure is
an estimate. The clock group also holds the 128 dummy loads of the tree builder (123 in the strip),
since their inputs carry the clock. The combinational group holds 124,445 physical cells (114,164
in the strip) at zero power. Leakage outside the register files is 0.17 mW in either revision, so
the 36.1 mW is almost all internal and switching power.

The timer charges the switching power of a net to its driver as half of C times V squared times
the toggle rate, with C the net's wire and pin capacitance. To split wire from pins, that sum was
rebuilt net by net from the ``D_NET`` totals of ``TT.spef`` (wire and coupling capacitance, since the
file carries no pin capacitance), the TT Liberty capacitance of each load pin, the 5 fF output
loads of ``ports.sdc``, 0.7 V and the annotated rate of the driving pin. Rebuilt that way, the
switching power of every driving instance agrees with ``instances.tsv`` within 2%, and the totals
come to 13.809 mW against 13.807 mW (base) and 13.672 mW against 13.670 mW (strip). Each driver's
switching power was then split in the ratio of its nets' wire and pin capacitance.

Clock network
-------------

The clock port net runs to a repeater that the tree builder's net repair inserted
(``wire6486``, ``wire6473`` in the strip), which drives the single trunk buffer. ``cts.tcl`` places
that buffer at the root, because the path from the pin is shorter than one 200 um trunk stage. The
tree builder's root buffer then feeds 8 and 16 buffers of its H-tree and the leaf buffers. The
register-file leaf buffers, the split buffers, the balance chains and the clock gates hang below
the leaves. Levels count from the port as ``FLW-0061`` counts them in ``cts.log``. From the base
revision's ``cts.log``, with the strip's figures in the same lines of its own log (640 copies, 123
dummy loads, 68 split nets, 337 delay buffers)::

   [INFO FLW-0056] 640 clock gate copies
   [INFO CTS-0207]  Dummy loads inserted 128
   [INFO FLW-0059] 76 clock nets that feed both gates and flops split
   [INFO FLW-0058] leaves from 263.6 to 366.7 ps, target 355.8 ps, 813 delay buffers added

.. list-table:: Clock network of the base revision by level (signoff-7)
   :header-rows: 1
   :widths: 22 14 8 8 9 9 9 8 9 8

   * - part
     - cell
     - count
     - level
     - internal
     - switching
     - of it wire
     - leakage
     - total
     - share
   * - repeater on the port net
     - BUFx12f SLVT
     - 1
     - 1
     - 0.008
     - 0.006
     - 0.005
     - 0.000
     - 0.014
     - 0.1%
   * - trunk buffer
     - BUFx16f SLVT
     - 1
     - 2
     - 0.012
     - 0.002
     - 0.000
     - 0.000
     - 0.014
     - 0.1%
   * - tree root buffer
     - BUFx16f SLVT
     - 1
     - 3
     - 0.009
     - 0.028
     - 0.018
     - 0.000
     - 0.037
     - 0.3%
   * - tree, first buffered level
     - BUFx16f SLVT
     - 8
     - 4
     - 0.116
     - 0.042
     - 0.023
     - 0.000
     - 0.159
     - 1.3%
   * - tree, second buffered level
     - BUFx16f SLVT
     - 16
     - 5
     - 0.145
     - 0.275
     - 0.123
     - 0.001
     - 0.421
     - 3.3%
   * - leaf buffers
     - BUFx16f SLVT
     - 158
     - 6 to 9
     - 1.547
     - 2.729
     - 0.447
     - 0.008
     - 4.284
     - 33.9%
   * - register-file leaf buffers
     - BUFx16f SLVT
     - 13
     - 8 and 9
     - 0.111
     - 0.319
     - 0.001
     - 0.001
     - 0.431
     - 3.4%
   * - split leaf buffers
     - BUFx16f SLVT
     - 76
     - 7 to 9
     - 0.729
     - 0.456
     - 0.178
     - 0.004
     - 1.189
     - 9.4%
   * - balance buffers
     - BUFx4 LVT
     - 813
     - 6 to 8
     - 1.679
     - 0.820
     - 0.033
     - 0.001
     - 2.500
     - 19.8%
   * - clock gates
     - ICGx2 SLVT
     - 410
     - 7 to 9
     - 0.396
     - 0.191
     - 0.072
     - 0.014
     - 0.601
     - 4.8%
   * - clock gates
     - ICGx3 SLVT
     - 794
     - 7 to 9
     - 0.907
     - 0.787
     - 0.256
     - 0.030
     - 1.725
     - 13.6%
   * - clock gates
     - ICGx4 SLVT
     - 173
     - 7 and 8
     - 0.228
     - 0.283
     - 0.089
     - 0.007
     - 0.519
     - 4.1%
   * - clock gates
     - ICGx5 SLVT
     - 24
     - 7
     - 0.025
     - 0.000
     - 0.000
     - 0.001
     - 0.027
     - 0.2%
   * - dummy loads of the tree builder
     - CKINVDC, INV, BUF
     - 128
     - 6 to 10
     - 0.718
     - 0.000
     - 0.000
     - 0.004
     - 0.723
     - 5.7%
   * - clock group
     -
     - 2,616
     -
     - 6.631
     - 5.939
     - 1.247
     - 0.072
     - 12.642
     - 100%

.. list-table:: Clock network of the strip by level (signoff-s3)
   :header-rows: 1
   :widths: 22 14 8 8 9 9 9 8 9 8

   * - part
     - cell
     - count
     - level
     - internal
     - switching
     - of it wire
     - leakage
     - total
     - share
   * - repeater on the port net
     - BUFx12f SLVT
     - 1
     - 1
     - 0.009
     - 0.006
     - 0.005
     - 0.000
     - 0.015
     - 0.1%
   * - trunk buffer
     - BUFx16f SLVT
     - 1
     - 2
     - 0.012
     - 0.001
     - 0.000
     - 0.000
     - 0.013
     - 0.1%
   * - tree root buffer
     - BUFx16f SLVT
     - 1
     - 3
     - 0.009
     - 0.029
     - 0.019
     - 0.000
     - 0.037
     - 0.3%
   * - tree, first buffered level
     - BUFx16f SLVT
     - 8
     - 4
     - 0.112
     - 0.043
     - 0.023
     - 0.000
     - 0.155
     - 1.3%
   * - tree, second buffered level
     - BUFx16f SLVT
     - 16
     - 5
     - 0.145
     - 0.259
     - 0.111
     - 0.001
     - 0.404
     - 3.5%
   * - leaf buffers
     - BUFx16f SLVT
     - 150
     - 6 to 9
     - 1.416
     - 3.101
     - 0.446
     - 0.008
     - 4.525
     - 38.6%
   * - register-file leaf buffers
     - BUFx16f SLVT
     - 13
     - 7 and 8
     - 0.112
     - 0.319
     - 0.001
     - 0.001
     - 0.432
     - 3.7%
   * - split leaf buffers
     - BUFx16f SLVT
     - 68
     - 7 to 9
     - 0.667
     - 0.437
     - 0.175
     - 0.004
     - 1.108
     - 9.5%
   * - balance buffers
     - BUFx4 LVT
     - 337
     - 6 to 8
     - 0.698
     - 0.349
     - 0.012
     - 0.000
     - 1.048
     - 8.9%
   * - clock gates
     - ICGx2 SLVT
     - 327
     - 7 to 9
     - 0.367
     - 0.158
     - 0.057
     - 0.011
     - 0.536
     - 4.6%
   * - clock gates
     - ICGx3 SLVT
     - 826
     - 7 and 8
     - 1.107
     - 0.876
     - 0.283
     - 0.031
     - 2.014
     - 17.2%
   * - clock gates
     - ICGx4 SLVT
     - 183
     - 7 and 8
     - 0.248
     - 0.216
     - 0.067
     - 0.008
     - 0.472
     - 4.0%
   * - clock gates
     - ICGx5 SLVT
     - 66
     - 7
     - 0.074
     - 0.003
     - 0.002
     - 0.003
     - 0.081
     - 0.7%
   * - dummy loads of the tree builder
     - CKINVDC, INV, BUF
     - 123
     - 6 to 10
     - 0.871
     - 0.000
     - 0.000
     - 0.005
     - 0.876
     - 7.5%
   * - clock group
     -
     - 2,120
     -
     - 5.846
     - 5.798
     - 1.201
     - 0.072
     - 11.716
     - 100%

The strip's clock group is 0.93 mW lower mainly because its balance step added 337 delay buffers
against 813, which is 1.45 mW less. Its leaf buffers, gates and dummy loads cost 0.63 mW more. The
clock port net itself (8.8 fF) is driven by the port and is in no instance's power, about 5 uW.

The switching power of the clock group goes into these loads. Wire is 21% of it in both revisions.
Of the 9,526 fF of clock wire in the base revision, 7,836 fF lies on the gated nets behind the
clock gates, which open in 22% of cycles on average, so the always-toggling wire of the tree and
leaves is the smaller part.

.. list-table:: Loads of the clock nets and their switching power (signoff-7, signoff-s3)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - load
     - base fF
     - base mW
     - strip fF
     - strip mW
   * - wire (from TT.spef)
     - 9,526
     - 1.247
     - 10,133
     - 1.201
   * - clock pins of the clock gates (1,401 and 1,402)
     - 3,295
     - 1.615
     - 3,297
     - 1.616
   * - clock pins of the flops (16,570)
     - 8,144
     - 1.592
     - 8,144
     - 1.592
   * - inputs of the dummy loads
     - 1,240
     - 0.607
     - 1,347
     - 0.660
   * - inputs of tree, leaf and split buffers
     - 692
     - 0.339
     - 651
     - 0.319
   * - clock pins of the register files (26)
     - 650
     - 0.318
     - 650
     - 0.318
   * - inputs of the balance buffers
     - 451
     - 0.221
     - 187
     - 0.092
   * - total
     - 23,998
     - 5.939
     - 24,409
     - 5.798

The tree builder inserted the dummy loads to balance its H-tree. 123 of them hang on leaf nets and
5 on second-level nets (116 and 7 in the strip). They toggle every cycle and drive nothing. With the
switching power of their inputs, which is charged to the buffers that drive them, they cost
1.33 mW in the base revision and 1.54 mW in the strip.

The balance step put its 813 buffers in 628 chains of one to three buffers, and 488 of the chains
stand in front of clock gates. The chains hang from only 90 parent nets, with up to 22 chains on
one net, and they form 116 groups of one parent net and one chain length. In the strip, 337
buffers form 266 chains on 63 parent nets, in 72 such groups.

.. list-table:: Clock gates by size and by how often they opened in the window (signoff-7, signoff-s3)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - gates
     - base count
     - base flops
     - base mW
     - strip count
     - strip flops
     - strip mW
   * - ICGx2
     - 410
     - 2,998
     - 0.601
     - 327
     - 2,309
     - 0.536
   * - ICGx3
     - 794
     - 8,014
     - 1.725
     - 826
     - 8,322
     - 2.014
   * - ICGx4
     - 173
     - 2,237
     - 0.519
     - 183
     - 2,111
     - 0.472
   * - ICGx5
     - 24
     - 216
     - 0.027
     - 66
     - 723
     - 0.081
   * - never opened
     - 445
     - 4,020
     - 0.402
     - 445
     - 4,020
     - 0.452
   * - opened in part (3.5% of cycles on average)
     - 678
     - 6,182
     - 0.787
     - 679
     - 6,182
     - 0.849
   * - opened in every cycle
     - 278
     - 3,263
     - 1.683
     - 278
     - 3,263
     - 1.801
   * - of those, copies of the RTL gates of u_return and u_smem_wr
     - 215
     - 2,560
     - 1.313
     - 215
     - 2,560
     - 1.405

The other 1,186 gates (1,187) come from synthesis, which gates every enable shared by at least 8
flops. Each gate takes about 0.9 uW of internal power even when closed, and its clock pin (about
2.35 fF) costs about 1.15 uW on the leaf net, so the 445 gates that never opened in the window
cost about 0.9 mW between them. The strip's gates take more internal power per gate than the base
revision's (1.28 against 1.11 uW), with the same activity.

Flops
-----

For each flop, the annotated rate of the clock pin gives its clock edges per cycle (two
transitions per edge), and the rate of QN its changes per cycle. A flop changes at most once per
edge, and the activity was counted without cell delays, at most one change per instant, so edges
less changes is the number of edges per cycle at which the flop held its value. Averaged over a
unit's flops, that is the share of the workload's cycles in which the unit's flops are clocked
while their value is held. The estimate has limits. It covers one window of 384 cycles with one
descriptor, so registers written once per descriptor or at configuration look idle here, and
other traffic gives other shares. An edge that loads a value equal to the old one counts as held,
so a register that carries random data shows about half its edges held even when every edge is
needed. It says nothing about scan shift.

A least-squares fit of each SDFHx1's internal power to its clock edges, QN changes, D changes and
SI changes per cycle (R squared 0.999 over the 16,539 SDFHx1 flops) gives 1.24 uW for a flop
clocked every cycle, 0.69 uW per QN change per cycle and 0.61 uW per D change per cycle. Of the
11.34 mW of flop internal power, 8.22 mW follows the clock edges, 2.08 mW the D pins and 1.06 mW
the outputs. The held-edge power in the tables is 1.24 uW times the held edges per cycle, an
estimate. Each flop's clock pin (0.49 fF) adds 0.24 uW per edge per cycle to its driver's
switching power, which is counted in the clock group. The flops, their activity and their power
are those of the base revision in the tables below. The strip differs by under 0.06 mW in any
unit.

.. list-table:: Flops by clocking (signoff-7)
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 9 8

   * - flops
     - count
     - internal
     - switching
     - leakage uW
     - edges per cycle
     - changes per cycle
     - held share
     - held-edge power (estimate)
   * - clocked directly
     - 3,105
     - 4.065
     - 0.155
     - 7.9
     - 1.000
     - 0.052
     - 0.948
     - 3.663
   * - behind a gate open every cycle
     - 3,263
     - 5.747
     - 1.006
     - 8.5
     - 1.000
     - 0.406
     - 0.594
     - 2.411
   * - behind a gate open in part
     - 6,182
     - 1.240
     - 0.036
     - 18.0
     - 0.039
     - 0.008
     - 0.031
     - 0.241
   * - behind a gate never open
     - 4,020
     - 0.289
     - 0.000
     - 12.0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - all
     - 16,570
     - 11.341
     - 1.197
     - 46.3
     - 0.399
     - 0.092
     - 0.306
     - 6.315

.. list-table:: Flops by unit (signoff-7, with the strip's total from signoff-s3)
   :header-rows: 1
   :widths: 16 7 7 7 8 8 7 8 8 7 7 7 8

   * - unit
     - flops
     - gated
     - direct
     - internal
     - switching
     - leakage uW
     - total
     - strip total
     - edges per cycle
     - changes per cycle
     - held share
     - held-edge power (estimate)
   * - u_tracker
     - 6,268
     - 4,120
     - 2,148
     - 3.278
     - 0.009
     - 17.6
     - 3.304
     - 3.298
     - 0.345
     - 0.002
     - 0.343
     - 2.677
   * - u_return
     - 1,857
     - 1,578
     - 279
     - 3.285
     - 0.606
     - 4.9
     - 3.895
     - 3.952
     - 0.983
     - 0.428
     - 0.555
     - 1.283
   * - u_smem_wr
     - 1,072
     - 1,062
     - 10
     - 1.989
     - 0.384
     - 2.8
     - 2.376
     - 2.359
     - 1.000
     - 0.481
     - 0.519
     - 0.692
   * - u_addr_gen
     - 551
     - 540
     - 11
     - 0.714
     - 0.031
     - 1.4
     - 0.746
     - 0.745
     - 0.982
     - 0.056
     - 0.927
     - 0.635
   * - u_coalescer
     - 1,157
     - 1,026
     - 131
     - 0.488
     - 0.041
     - 3.3
     - 0.532
     - 0.527
     - 0.274
     - 0.029
     - 0.245
     - 0.353
   * - u_index_fetch
     - 779
     - 594
     - 185
     - 0.470
     - 0.055
     - 2.2
     - 0.528
     - 0.525
     - 0.253
     - 0.089
     - 0.163
     - 0.158
   * - u_config
     - 122
     - 0
     - 122
     - 0.153
     - 0.000
     - 0.3
     - 0.153
     - 0.154
     - 1.000
     - 0.000
     - 1.000
     - 0.152
   * - u_l1_req
     - 251
     - 245
     - 6
     - 0.151
     - 0.013
     - 0.7
     - 0.165
     - 0.164
     - 0.380
     - 0.082
     - 0.297
     - 0.093
   * - u_barrier
     - 494
     - 475
     - 19
     - 0.090
     - 0.006
     - 1.4
     - 0.097
     - 0.098
     - 0.130
     - 0.010
     - 0.119
     - 0.073
   * - u_cmd
     - 102
     - 0
     - 102
     - 0.185
     - 0.042
     - 0.3
     - 0.228
     - 0.219
     - 1.000
     - 0.451
     - 0.549
     - 0.070
   * - u_seq
     - 1,427
     - 1,374
     - 53
     - 0.067
     - 0.000
     - 4.2
     - 0.071
     - 0.071
     - 0.037
     - 0.000
     - 0.037
     - 0.066
   * - u_stage_buf
     - 2,468
     - 2,451
     - 17
     - 0.444
     - 0.010
     - 7.1
     - 0.460
     - 0.461
     - 0.015
     - 0.003
     - 0.012
     - 0.037
   * - u_desc_queue
     - 19
     - 0
     - 19
     - 0.024
     - 0.000
     - 0.05
     - 0.024
     - 0.024
     - 1.000
     - 0.000
     - 1.000
     - 0.024
   * - u_sync
     - 3
     - 0
     - 3
     - 0.004
     - 0.000
     - 0.01
     - 0.004
     - 0.004
     - 1.000
     - 0.000
     - 1.000
     - 0.004
   * - all
     - 16,570
     - 13,465
     - 3,105
     - 11.341
     - 1.197
     - 46.3
     - 12.585
     - 12.599
     - 0.399
     - 0.092
     - 0.306
     - 6.315

.. list-table:: Register groups with the most held-edge power (signoff-7)
   :header-rows: 1
   :widths: 30 8 20 9 9 9 9

   * - register group
     - flops
     - clocked
     - changes per cycle
     - held share
     - internal
     - held-edge power (estimate)
   * - u_tracker.cost
     - 1,536
     - directly
     - 0.000
     - 1.000
     - 1.918
     - 1.910
   * - u_tracker.free
     - 256
     - directly
     - 0.004
     - 0.996
     - 0.312
     - 0.317
   * - u_tracker.done
     - 256
     - directly
     - 0.004
     - 0.996
     - 0.324
     - 0.317
   * - u_return.beat_data, permute_data, walk_data
     - 3 x 512
     - RTL gates open every cycle
     - 0.500
     - 0.500
     - 2.888
     - 0.957
   * - u_smem_wr.skid_data, smem_wr_data
     - 2 x 512
     - RTL gates open every cycle
     - 0.500
     - 0.500
     - 1.924
     - 0.638
   * - u_addr_gen.rows_1
     - 133
     - gate open every cycle
     - 0.033
     - 0.967
     - 0.173
     - 0.160
   * - u_config.default_stride
     - 112
     - directly
     - 0.000
     - 1.000
     - 0.140
     - 0.139
   * - u_coalescer.head_word
     - 116
     - gate open every cycle
     - 0.066
     - 0.934
     - 0.155
     - 0.135
   * - u_return.keep_mask
     - 64
     - directly
     - 0.000
     - 1.000
     - 0.080
     - 0.080
   * - u_index_fetch.response_data
     - 128
     - directly
     - 0.501
     - 0.499
     - 0.240
     - 0.079
   * - u_tracker.group_first
     - 64
     - directly
     - 0.021
     - 0.979
     - 0.081
     - 0.078
   * - u_tracker.link
     - 4,096
     - gated, 0.002 edges per cycle
     - 0.000
     - 0.002
     - 0.583
     - 0.008

The tracker's per-tag tables waste most. ``u_tracker.cost``, ``u_tracker.free`` and
``u_tracker.done`` (2,048 flops) are clocked directly in every cycle and changed at fewer than 0.4%
of their edges, for 2.54 mW of held-edge power and another 0.49 mW of clock pin switching.
``cost`` holds 3 bits per tag and half, and the two halves of a tag share one write enable, which
makes 6 flops, below the 8 that synthesis asks for a gate (``CLOCK_GATE_MIN_FLOPS``). ``free`` and
``done`` are written bit by bit. ``u_tracker.link`` is gated and clocked in 0.2% of cycles, and most
of its 0.58 mW (0.54 mW by the fit) comes from its D pins, where the write tag toggles at 0.22 per
cycle into all 4,096 entries. The D pins of ``u_stage_buf`` take another 0.39 mW by the fit in the
same way.

``u_addr_gen`` comes next. Its stage registers (``rows_1`` and the others) and
``u_coalescer.head_word`` are behind gates that open on ``advance``, which is true in every cycle in
which the pipeline does not stall, valid row or not. The valid bits of ``u_addr_gen`` were high in
43% of the window (duty of ``row_valid_0`` to ``row_valid_3``). Every flop mapped from a register
whose reset overrides its enable (``$_SDFFE_``, 480 flops, among them ``u_config.default_stride``
and ``u_tracker.done``) is clocked directly, while 193 of the 209 whose enable also covers the reset
(``$_SDFFCE_``) are gated. The data registers of ``u_return`` and ``u_smem_wr`` sit behind their own
RTL gates, which stayed open through the window, and show half their edges held only because the
data repeats.

Hold buffers and other buffers
------------------------------

``cts.log`` counts the clock tree stage's hold buffers twice, in ``RSZ-0032`` and in ``FLW-0063``,
which counts the instances named ``hold*`` after the repair. The global route stage and both ECO
rounds add more under the same prefix. From the base revision's ``cts.log``::

   [INFO FLW-0062] hold endpoints by class: scan_link 259 port_input 735 register_file 396 functional 41 port_output 0
   [INFO RSZ-0032] Inserted 3257 hold buffers.
   [INFO FLW-0063] 3257 hold buffers

The names in the stage databases agree with the logs except in two places. The strip's
``grt.odb`` holds 732 new ``hold*`` instances where ``grt.log`` reports 583, and the base revision's
``eco_1.odb`` holds 121 where ``eco_1_route.log`` reports 20. Of the 101 extra base buffers
(``hold10502`` to ``hold10602``), 100 sit on input port nets. The cause was not traced. Every hold
buffer is an HB4xp67 (LVT) apart from one BUFx4 (SLVT) of the global route stage.

.. list-table:: Hold buffers by stage (logs and databases of the clean-checkout build, power from signoff-7 and signoff-s3)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - stage
     - base RSZ-0032
     - base database
     - base mW
     - strip RSZ-0032
     - strip database
     - strip mW
   * - clock tree
     - 3,257
     - 3,257
     - 0.631
     - 2,950
     - 2,950
     - 0.483
   * - global route
     - 649
     - 649
     - 0.103
     - 583
     - 732
     - 0.119
   * - ECO, first round
     - 20
     - 121
     - 0.032
     - 7
     - 7
     - 0.001
   * - ECO, second round
     - 6
     - 6
     - 0.000
     - 4
     - 4
     - 0.000
   * - total
     - 3,932
     - 4,033
     - 0.766
     - 3,544
     - 3,693
     - 0.602

.. list-table:: Hold buffers by what their chain serves, all stages (signoff-7, signoff-s3)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - base count
     - base mW
     - strip count
     - strip mW
   * - port input (chain starts at an input port)
     - 1,546
     - 0.439
     - 1,324
     - 0.363
   * - functional (flop to flop)
     - 1,149
     - 0.241
     - 834
     - 0.153
   * - register-file input
     - 141
     - 0.053
     - 128
     - 0.056
   * - scan link (chain ends only at SI pins)
     - 1,197
     - 0.034
     - 1,407
     - 0.031

The port-input buffers carry port data that toggles at 0.49 per cycle, so they take most of the
power. The scan-link buffers follow a QN that rarely changes in functional mode. The scan enable
tree (380 buffers, 387 in the strip) sees ``scan_en`` held low through the workload and costs
0.005 mW of leakage.

Among the other buffers, the placement repair buffers (``place*``) stand out at 3.39 mW. Two nets
of them, the beat-half select of ``u_return`` (``_029739_`` and ``_029746_``, built from
``walk_beat_half``, ``walking`` and ``beat_half``), toggle every cycle into 1,217 and 1,349 multiplexer
inputs through 92 buffers, for 0.81 mW.

.. list-table:: Combinational group (signoff-7, signoff-s3)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cells
     - base count
     - base mW
     - strip count
     - strip mW
   * - synthesized logic
     - 44,548
     - 5.689
     - 44,548
     - 5.796
   * - placement repair buffers
     - 2,315
     - 3.393
     - 2,252
     - 3.370
   * - port buffers
     - 1,503
     - 0.914
     - 1,503
     - 0.942
   * - hold buffers
     - 4,033
     - 0.766
     - 3,693
     - 0.602
   * - long-wire and slew buffers off the scan enable tree
     - 124
     - 0.110
     - 142
     - 0.088
   * - other repair buffers
     - 9
     - 0.006
     - 6
     - 0.012
   * - scan enable tree
     - 380
     - 0.005
     - 387
     - 0.005
   * - tie cells
     - 797
     - 0.000
     - 797
     - 0.000
   * - tap, filler and decap cells
     - 124,445
     - 0.000
     - 114,164
     - 0.000
   * - total
     - 178,154
     - 10.883
     - 167,492
     - 10.816

Threshold voltage
-----------------

The counts cover every cell but tap, filler, decap and the register files (72,895 and 72,018),
and their SLVT share is the 2.57% and 2.77% of the own check. An SLVT clock cell leaks about
40 nW, an LVT cell 1 to 3 nW.

.. list-table:: Cells by group and threshold voltage (signoff-7, signoff-s3)
   :header-rows: 1
   :widths: 24 10 12 10 10 12 10 12

   * - group
     - base count
     - base internal and switching
     - base leakage
     - strip count
     - strip internal and switching
     - strip leakage
     - leakage per cell nW (base)
   * - clock, SLVT
     - 1,778
     - 10.016
     - 0.071
     - 1,766
     - 10.573
     - 0.072
     - 39.9
   * - clock, LVT
     - 838
     - 2.554
     - 0.001
     - 354
     - 1.071
     - 0.000
     - 1.2
   * - sequential, SLVT
     - 2
     - 0.005
     - 0.000
     - 3
     - 0.004
     - 0.000
     - 25.8
   * - sequential, LVT
     - 16,568
     - 12.533
     - 0.046
     - 16,567
     - 12.549
     - 0.046
     - 2.8
   * - combinational, SLVT
     - 97
     - 0.174
     - 0.001
     - 224
     - 0.281
     - 0.003
     - 13.5
   * - combinational, LVT
     - 53,612
     - 10.654
     - 0.054
     - 53,104
     - 10.478
     - 0.054
     - 1.0

The clock's LVT cells are the balance buffers and 25 dummy loads (17 in the strip). In the TT
Liberty, the LVT BUFx16f and ICGx3 take 13% to 15% less internal energy per transition than the
SLVT cells at a 20 ps input slew.

Opportunities
-------------

Every saving below is an estimate from this breakdown, and none was tried. The 20% cut asks for
7.2 mW (base) and 7.0 mW (strip). The estimates together come to about 8.0 mW and 7.2 mW, so the
goal is reached only if most of them hold, and the first four carry more than half of it.

.. list-table:: Largest opportunities, estimates from signoff-7 and signoff-s3
   :header-rows: 1
   :widths: 22 12 12 34 20

   * - change
     - power covered, base and strip
     - rough saving, base and strip
     - reasoning
     - needs
   * - Gate the tracker's per-tag tables (cost, free, done)
     - 3.05, 3.05
     - 2.4, 2.4
     - 2.54 mW of held-edge power and 0.49 mW of clock pin switching go away, less about 0.6 mW for some 290 new gates (one per tag for cost, one per 16 tags for free and done) at about 2.2 uW each.
     - RTL (enables of at least 8 flops, or explicit gates), or a lower CLOCK_GATE_MIN_FLOPS for cost, and a full flow run
   * - Leave out the tree builder's dummy loads
     - 1.33, 1.54
     - 1.2, 1.4
     - Their internal power and the switching of their inputs go away. Some may return as balance buffers once the leaves arrive earlier.
     - Clock tree script (``-dont_use_dummy_load``), skew and insertion checked again
   * - Share the balance delay between the early leaves of one parent net
     - 2.72, 1.14
     - 1.5, 0.5
     - 628 chains (266) would become one chain per parent net and length, 170 buffers (91), taken at twice the power each since each drives several gates.
     - Clock tree script (``balance_leaves``), with the base skew at 77.3 of 80 ps at SS
   * - Qualify the enables of u_addr_gen and the coalescer head with their valid bits
     - 1.14, 1.14
     - 0.6, 0.6
     - 0.77 mW of held-edge power, and 0.37 mW in the 63 synthesis gates that open every cycle, most of them in front of these registers. The rows were valid in 43% of the window, so about 57% of it goes.
     - RTL
   * - LVT instead of SLVT for the tree buffers and clock gates
     - 4.31, 4.35
     - 0.65, 0.65
     - 13% to 15% less internal energy per transition on 4.24 mW (4.28 mW) of internal power, and most of the 0.07 mW of clock leakage.
     - Clock tree script. The tree arrived about 50 ps later in LVT (``cts.tcl``), and the base revision has 29 ps left under the 350 ps cap at SS, the strip 61 ps.
   * - Gate the other static registers that are clocked directly
     - 0.89, 0.89
     - 0.6, 0.6
     - 601 flops outside the tracker tables changed at under 0.01 per cycle (u_config.default_stride, u_return.keep_mask, u_return.outstanding, u_tracker.group_first, u_seq.order), 0.75 mW held-edge power and 0.14 mW of clock pins.
     - RTL (enable over reset, so that synthesis gates the register)
   * - Hold write data steady into closed gates
     - 0.93, 0.93
     - 0.5, 0.5
     - The D pins of u_tracker.link (0.54 mW) and u_stage_buf (0.39 mW) toggle while their gates are closed.
     - RTL
   * - Fewer clock gate copies
     - 2.87, 3.10
     - 0.4, 0.4
     - 1,401 gates for 13,465 flops, 640 of them copies of at most 12 flops. Each gate removed saves about 2.2 uW, and about 200 fewer is assumed, since the clock pin slew limit (59.9 ps of 60 in the strip) allows little more wire behind a gate.
     - Clock tree script (copy size), ECO gate sizing checked again
   * - Fewer hold buffers at the input ports
     - 0.44, 0.36
     - 0.2, 0.2
     - The port-input chains carry data at 0.49 changes per cycle. Fewer buffers need less insertion delay or a different hold cell mix.
     - Clock tree and ECO scripts

Not checked
-----------

* No power run was repeated, and no saving was tried on a database.
* The activity is one window of the workload test. The other tests' activity, scan shift and
  glitch power were not looked at.
* The split of flop internal power into clock, D and output parts is a fit to the instance power,
  not the Liberty's own tables, and the held-edge power rests on it.
* The SS and FF parasitics, the wire lengths of the DEF and the register files' internals were not
  read. The register files' figures rest on typical-only views and are estimates.
* The cause of the ``hold*`` instances that the ``RSZ-0032`` lines do not count (149 in the strip's
  global route, 101 in the base revision's first ECO round) was not traced.
