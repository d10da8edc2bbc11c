corr-1: global-route estimate against the sign-off extraction
==============================================================

The route-2 run ended its global-route stage at -70.2 ps setup WNS and -154.2 ps TNS at SS. These
figures rest on ``estimate_parasitics -global_routing``, which builds each net's parasitics from its
global route with the platform's layer values. Sign-off of the same netlist after detailed routing
(signoff-1, OpenRCX extraction of the routed database, 5% OCV) found -98.6 ps and -318.8 ps over 12
endpoints. Repair before routing works on the estimate, so run corr-1 compared the estimate with the
extraction net by net and derived layer values that bring the two together.

Method
------

The route-2 global-route database and the routed database made from it hold the same 87,198 signal and
clock nets. Both were timed with ``constraints/gcu_func.sdc``, at the slow corner alone as in sign-off,
and with the flow's slow and fast corners where the stage's own commands were repeated. Three sources of
parasitics were compared:

- ``estimate_parasitics -global_routing`` on the global routes saved in the database. With the
  flow's order of commands this reproduces the stage's -70.2 ps and -154.2 ps exactly.
- ``estimate_parasitics -placement`` with the platform's wire values and the clock tree stage's
  ``set_wire_rc -clock -layer M5``.
- The signoff-1 extraction at SS read on the routed database. This reproduces the sign-off's
  -98.6 ps, -318.8 ps and 12 failing endpoints exactly.

Total capacitance and resistance of each net were taken from the SPEF (the estimates were written with
``-spef_file``). The wire delay to the worst load of each net and the slew at its loads were taken from
the timer. Routed length by layer and via count by cut came from the routed wires. The estimate's own
length by layer and via count by cut were measured by estimating with a unit value on one layer or cut
at a time, which reproduces the estimate's capacitance and resistance to within 0.0001 fF and 0.0001
kohm per net. Nets are grouped as clock or signal, by routed length, and by the layer that carries most
of their routed length. Each ratio below is the sum over the class of the estimate divided by the sum of
the extraction.

Findings
--------

The port budgets are set against the clock's mean arrival, which the SDC measures when it is read, and
the register whose arrival lies nearest the mean becomes the reference of every input and output delay.
The flow reads the constraints before any parasitics exist, so the reference register
(``u_stage_buf.odd_entry[52][0]``) is chosen on an unloaded tree, and once the wires are loaded it is
clocked 10 to 12 ps ahead of the mean. Sign-off reads the SPEF first. On the same estimate, reading the
constraints again after ``estimate_parasitics`` moves the stage's figure from -70.2 ps to -79.0 ps.
The ECO stage reads the constraints before its own extraction in the same way, which is why
eco-1 reported -88.6 ps and -240.1 ps on the very extraction that signoff-1 timed at -98.6 ps. Both of
these figures follow from the one SPEF by the order of reading alone.

Against the routed geometry, the extraction's resistance is the rules file's value per layer plus
slightly more than the kit's cut value for each via, to 0.3% rms per net. M2 has 29.7 ohm/um, where the
platform's estimate uses 46.2 ohm/um. Its capacitance fits 0.15 to 0.20 fF/um per layer. The estimate's
lengths differ from the router's. Its M2 is 1.85 times the routed M2, largely because every pin is
tied to the centre of its global-routing cell on M2, and its M4 is 0.74 times the routed M4. With the
platform's values the estimate's total capacitance is 14% high on signal nets and 20% high on clock
nets, and its total resistance 21% and 29% high. Even so, the wire delay to the worst load is 6% low
on signal nets. With the rules' values, 17% of the estimate's resistance on single-load nets lies off
the path from driver to load, and on nets of more than 15 loads the router's path to the worst load has
1.44 times the resistance of the estimate's.

The worst paths run from ``l1_rsp_data`` through chains of hold buffers whose nets run 58 to 137 um on
M5 to M7, side by side with the chains of the neighbouring bits. Coupling makes up 50 to 66% of their
extracted capacitance, and the extraction gives some of them 12 to 15% more capacitance than the
corrected estimate, which knows only the average neighbourhood of each layer.

.. list-table:: Estimate over extraction by class (corr-1)
   :header-rows: 1

   * - class
     - nets
     - global-route over routed length
     - capacitance, platform values
     - capacitance, corrected
     - wire delay, platform values
     - wire delay, corrected
     - slew, platform values
     - slew, corrected
     - capacitance, placement estimate
     - wire delay, placement estimate
   * - clock
     - 5,878
     - 1.34
     - 1.20
     - 1.00
     - 1.20
     - 1.21
     - 1.04
     - 1.02
     - 1.03
     - 0.77
   * - signal
     - 81,258
     - 1.25
     - 1.14
     - 1.02
     - 0.94
     - 1.01
     - 1.03
     - 1.00
     - 0.98
     - 0.70
   * - signal, under 5 um
     - 57,377
     - 1.64
     - 1.52
     - 1.21
     - 1.20
     - 1.17
     - 1.05
     - 1.01
     - 1.03
     - 0.61
   * - signal, 5 to 20 um
     - 17,869
     - 1.18
     - 1.04
     - 0.96
     - 0.90
     - 0.94
     - 1.00
     - 0.98
     - 0.97
     - 0.68
   * - signal, 20 to 50 um
     - 3,681
     - 1.20
     - 1.11
     - 1.00
     - 0.92
     - 1.00
     - 1.02
     - 0.98
     - 0.98
     - 0.73
   * - signal, 50 to 100 um
     - 1,968
     - 1.19
     - 1.11
     - 0.99
     - 0.92
     - 1.00
     - 0.99
     - 0.98
     - 0.99
     - 0.75
   * - signal, over 100 um
     - 363
     - 1.16
     - 1.07
     - 0.97
     - 0.95
     - 1.03
     - 1.00
     - 1.00
     - 0.90
     - 0.63
   * - signal, mostly M2
     - 22,455
     - 1.41
     - 1.31
     - 0.92
     - 1.06
     - 0.93
     - 1.04
     - 0.98
     - 0.97
     - 0.59
   * - signal, mostly M3
     - 50,233
     - 1.29
     - 1.16
     - 1.05
     - 0.93
     - 1.00
     - 1.03
     - 1.01
     - 1.01
     - 0.63
   * - signal, mostly M4
     - 4,840
     - 1.16
     - 1.08
     - 0.92
     - 1.00
     - 1.04
     - 1.03
     - 0.96
     - 0.96
     - 0.97
   * - signal, mostly M5
     - 1,834
     - 1.07
     - 1.08
     - 0.96
     - 0.94
     - 1.10
     - 1.04
     - 0.99
     - 0.93
     - 0.98
   * - signal, mostly M6
     - 1,601
     - 1.11
     - 1.01
     - 1.03
     - 0.76
     - 0.91
     - 0.91
     - 0.92
     - 0.90
     - 0.89
   * - signal, mostly M7
     - 295
     - 1.07
     - 0.90
     - 0.99
     - 0.87
     - 1.16
     - 0.91
     - 1.01
     - 0.64
     - 0.83
   * - clock, mostly M2
     - 1,417
     - 1.41
     - 1.19
     - 0.91
     - 1.27
     - 1.18
     - 1.04
     - 1.01
     - 0.99
     - 0.73
   * - clock, mostly M3
     - 2,440
     - 1.35
     - 1.13
     - 0.98
     - 1.17
     - 1.16
     - 1.04
     - 1.01
     - 1.00
     - 0.64
   * - clock, mostly M4
     - 1,113
     - 1.35
     - 1.35
     - 1.10
     - 1.23
     - 1.29
     - 1.05
     - 1.02
     - 1.07
     - 0.95
   * - clock, mostly M5
     - 902
     - 1.24
     - 1.36
     - 1.12
     - 1.20
     - 1.29
     - 1.06
     - 1.04
     - 1.16
     - 0.96

Wire delay is the timer's delay from the driver to the worst load of each net, and slew the worst slew
at its loads. The extraction's mean wire delay is 1.17 ps on signal nets and 20.6 ps on signal nets of
50 to 100 um.

Correction
----------

The correction keeps the kit's via values, which equal the cut resistances of the sign-off extraction,
and replaces the six routing-layer values::

   set_layer_rc -layer M2 -resistance 4.2362E-02 -capacitance 1.0932E-01
   set_layer_rc -layer M3 -resistance 4.4606E-02 -capacitance 1.7801E-01
   set_layer_rc -layer M4 -resistance 2.5715E-02 -capacitance 1.6052E-01
   set_layer_rc -layer M5 -resistance 2.7079E-02 -capacitance 1.4679E-01
   set_layer_rc -layer M6 -resistance 1.6937E-02 -capacitance 1.9589E-01
   set_layer_rc -layer M7 -resistance 1.7835E-02 -capacitance 1.7878E-01

The capacitance is fitted to the extraction on the estimate's own lengths, so that the estimate's
total capacitance matches per net on average. On M3 to M7 it lies within 10% of the values that fit the
extraction on the routed lengths (0.162, 0.159, 0.150, 0.198 and 0.180 fF/um). M2 is lower than its
routed value (0.176 fF/um) by the estimate's extra pin stubs. The resistance is the rules file's value
for each layer times 1.43, the factor at which the estimate's Elmore delay to the worst load (with 0.6
fF at each load) matches the extraction's over all signal nets. It stands for the vias and the longer
driver-to-load paths of the router, which the estimate's tree does not have. With this factor the total
resistance of the estimate is 29% high on signal nets and 35% high on clock nets, but timing uses only
the part on the path to each load. The rules' values alone (0.74 of the extraction's wire delay) and a
fit of each layer's resistance to the delay (M2 at 60 ohm/um) were also timed with the fitted
capacitance, and gave -81.4 ps and -81.9 ps after the second reading of the constraints.

``read_constraints`` sources the platform's ``setRC.tcl`` again, so these lines must follow every
``read_constraints`` in the stages that estimate from global routes (``flow/grt.tcl``, ``flow/eco.tcl``
and ``flow/eco_route.tcl``). They do not belong in ``read_constraints`` itself, because the clock tree
stage's ``set_wire_rc -clock -layer M5`` would then take the new M5 values. The constraints must also be
read again once the parasitics exist, after the first ``estimate_parasitics -global_routing`` of
``flow/grt.tcl`` and after ``read_spef`` in ``flow/eco.tcl``, followed by the six lines and
``free_scan_enable``. Neither change is in the flow scripts yet.

Results
-------

.. list-table:: Setup at SS on the route-2 netlist (corr-1)
   :header-rows: 1

   * - parasitics
     - constraints read
     - WNS (ps)
     - TNS (ps)
   * - global-route estimate, platform values
     - before the estimate, as in route-2
     - -70.2
     - -154.2
   * - global-route estimate, platform values
     - again after the estimate
     - -79.0
     - -206.2
   * - global-route estimate, corrected
     - before the estimate
     - -79.0
     - -184.5
   * - global-route estimate, corrected
     - again after the estimate
     - -87.9
     - -234.5
   * - placement estimate, platform values
     - after the estimate
     - -18.0
     - -155.7
   * - placement estimate, wire values fitted per class
     - after the estimate
     - -52.9
     - -604.5
   * - extraction
     - before the SPEF, as in eco-1
     - -88.6
     - -240.1
   * - extraction
     - after the SPEF, as in signoff-1
     - -98.6
     - -318.8

The global-route rows follow the stage's own commands with both corners defined. The placement and
extraction rows use the slow corner alone, as sign-off does. The choice of reference register depends on
the corners defined and moves the estimate's WNS by up to 3.5 ps (-81.9 ps for the platform values at
the slow corner alone).

The correction and the second reading of the constraints close 17.7 ps of the 28.4 ps between the stage
and sign-off. At the slow corner alone the corrected estimate fails 12 endpoints, 7 of them among the
sign-off's 12, where the route-2 estimate failed 4. On the worst path the clock side now agrees within
0.3 ps and the data path is 8.8 ps short, in the coupled hold-buffer nets:

.. list-table:: Worst path, l1_rsp_data[202] to u_return.beat_data[202], slow corner alone (corr-1)
   :header-rows: 1

   * - part
     - extraction (ps)
     - estimate, platform values, constraints first (ps)
     - estimate, corrected, constraints after (ps)
   * - reference register's clock arrival
     - 352.4
     - 376.3
     - 379.8
   * - capture clock arrival
     - 321.4
     - 350.8
     - 349.1
   * - data path from the port
     - 459.7
     - 438.8
     - 450.9
   * - setup time
     - 27.8
     - 25.9
     - 26.2
   * - slack
     - -98.6
     - -70.2
     - -87.8

.. list-table:: Sign-off's failing endpoints, slow corner alone (corr-1)
   :header-rows: 1

   * - endpoint
     - extraction (ps)
     - estimate, platform values, constraints first (ps)
     - estimate, corrected, constraints after (ps)
   * - ``u_return.beat_data[202]``
     - -98.6
     - -70.2
     - -87.8
   * - ``u_return.beat_data[197]``
     - -53.5
     - -48.2
     - -57.3
   * - ``u_return.beat_data[192]``
     - -48.3
     - -33.4
     - -54.0
   * - ``u_return.beat_data[179]``
     - -26.0
     - 5.9
     - 0.5
   * - ``u_return.beat_data[214]``
     - -23.5
     - -2.4
     - -7.2
   * - ``u_return.beat_data[164]``
     - -19.2
     - 9.8
     - 0.7
   * - ``u_return.write_address0[9]``
     - -18.7
     - 6.9
     - -5.1
   * - ``u_return.write_address0[10]``
     - -9.6
     - 12.6
     - -0.1
   * - ``u_return.beat_data[175]``
     - -8.0
     - 24.6
     - 22.8
   * - ``u_return.beat_data[194]``
     - -6.1
     - 13.6
     - 3.7
   * - ``u_return.beat_data[162]``
     - -4.7
     - 2.0
     - -12.5
   * - ``u_return.walking``
     - -2.6
     - 14.5
     - 14.0

The remaining 10.8 ps of WNS, and from 8 ps too pessimistic to 31 ps too optimistic on single endpoints
of ``l1_rsp_data``, is the coupling between neighbouring chains, which no layer value can carry. Repair
before routing therefore needs setup margin on these paths beyond the corrected estimate, or the hold
buffers taken off the long wires. The clock's arrival stays 28 ps late in the corrected estimate (270.3
to 395.3 ps extracted, 298.5 to 423.2 ps estimated, 304.6 to 427.3 ps with the platform's values), and
the skew agrees within 0.3 ps. The clock's 2,590 single-load nets keep 38% more capacitance and 49% more
wire delay in the estimate.

The placement estimate matches the extraction's capacitance on average but not its paths, because it
does not see the detours of the global router. Its critical paths are the clock-gate enables of
``u_return.u_gate_beat`` (-18.0 ps, +6.7 ps extracted), and the ``l1_rsp_data`` paths pass with 79 ps to
spare. Wire values fitted per class to the extraction (``set_wire_rc -signal`` at 45.6 ohm/um and 0.177
fF/um, ``-clock`` at 24.6 ohm/um and 0.166 fF/um) match the class averages and make the placement
estimate worse, at -52.9 ps on the same enables, so the placement and clock tree stages keep their
values.

Not compared
------------

Hold was not compared, apart from the global-route stage's hold WNS, which moves from -10.7 ps
to -3.5 ps once the constraints are read after the estimate (-4.4 ps with the correction). The fast
corner was not compared, and the sign-off extraction uses the same SPEF at every corner. The global
routes are those saved by route-2 after its incremental repairs, and a fresh global route of the
repaired netlist was not run. The estimates after repair inside the stage, the effect of the correction
on what ``repair_timing`` changes, and the strip revision were not run. The extraction itself was taken
as the reference and was not checked against another extractor.
