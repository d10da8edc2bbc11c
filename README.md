# gcu: gather copy unit

`gcu` is the gather copy unit of a GPU shader core, one per SM. It copies tensor rows, picked by an
index list in shared memory, from the L1 side into a tile in shared memory, and reports the bytes it
has written to a transaction barrier. It is a flat ASAP7 block at 1.0 GHz with 13 two-port
register-file macros. The specification is in [doc/](doc/index.rst), starting with the
[plan](doc/plan.rst) and the [interface](doc/interface.rst).

The design is not signed off. The base revision has been taken through the clock tree, routing and
GDS, and the full sign-off run on its routed database ends SIGNOFF OPEN: every miss is listed in
[signoff/pending](signoff/pending) with its figure. The strip revision has been floorplanned but not
routed. The RTL is frozen (see below).

![base revision after routing](runs/base_routed_small.png)

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -98.6 ps at SS (12 endpoints), +66 ps at TT, extracted | `signoff-1` |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC | |
| hold at SS and FF | no violation | -1.5 ps at FF, -0.3 ps at SS (2 endpoints) | `signoff-1` |
| insertion delay | at most 350 ps | 369.5 ps at SS, 280.1 ps at TT, 237.2 ps at FF | `clock-check` on `signoff-1` |
| skew | at most 80 ps | 72.7 ps at SS, 55.7 ps at TT, 55.6 ps at FF | `clock-check` on `signoff-1` |
| SLVT share | at most 32% of cells | 0.43% | `signoff-1` |
| utilization | 49% base, 54% strip | 49.0% base outline, 56.5% routed; strip not routed | `place-4`, `signoff-1` |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7 | `signoff-1` |
| static IR drop | at most 2% per rail | 6.04% (VSS), 5.74% (VDD) | `signoff-1` |
| DRC, LVS | no error beyond a stock block's | passed | `signoff-1` |
| routing | no marker | 3 markers on the clock port's net | `signoff-1` |
| slew | Liberty and SDC limits | 28 pins over 0.32 ns | `signoff-1` |
| scan, reset | 32 chains flushed, no unknown control output | passed | own checks on `signoff-1` |
| equivalence | final netlist equal to the synthesized one | passed; against the RTL not proved | `signoff-1` |
| `gather4_cycles` | at most 8.0 | 8.0 | bench `workload` |
| bench runs | all pass, on RTL and netlists | 12 of 12, and 24 gate-level runs | `signoff-1` |
| coverage | 90% lines and branches | passed | `signoff-1` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | `signoff-1` |
| cells | about 50,000 | 71,205 after synthesis, 86,304 placed after routing, with `WINDOW_LINES` 16 | `signoff-1` |

Figures come from the runs recorded in [runs/](runs/runs.rst). `signoff-1` is `signoff run
signoff/gcu.toml` on the routed base database of run `route-2`, before the ECO stage; runs/signoff-1.rst
has its report.

`WINDOW_LINES` stays at the plan's 16. The design is about 40% over the planned 50,000 cells, mostly in
the tracker's per-tag link and cost tables, and a window of 8 lines would save only about 3,000 cells.

## RTL freeze

The RTL is frozen as of commit be13e40, its last change. The routed runs, the review cases S1 to S5
and the failing checks call for no RTL change: every open item above lies in the flow (the clock tree's depth, the power
grid, repair on the routed database) or in synthesis naming. A later RTL change needs a reason from a
report, a review or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout as installed on the ASAP7 machine, and the
Debian package `xvfb` for the layout pictures. `make model` also needs the
Debian package `rumur`.

## Use

    make ci          # the test command: lock, design, bench, coverage and mutants, the flow to
                     # placement, the floorplan check (and its failing case) and signoff --early
    make synth       # synthesis at the slow corner
    make place       # floorplan, power grid, scan and placement (VARIANT=base or strip)
    make gds         # clock tree, routing, the final database and GDS
    make eco         # repairs on the routed database (its detailed route does not complete yet)
    make signoff     # the sign-off command on the final database, then the project's own checks
    make model       # the protocol models (not in CI)

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
