# gcu: gather copy unit

`gcu` is the gather copy unit of a GPU shader core, one per SM. It copies tensor rows, picked by an
index list in shared memory, from the L1 side into a tile in shared memory, and reports the bytes it
has written to a transaction barrier. It is a flat ASAP7 block at 1.0 GHz with 13 two-port
register-file macros and 68,623 cells after synthesis. The specification is in [doc/](doc/index.rst),
starting with the [plan](doc/plan.rst) and the [interface](doc/interface.rst).

![base revision after routing, route-4](runs/base_routed_small.png)

The design is not signed off. The base revision's routed database (route-4, commit 43f5196) passes
every sign-off check but three: hold at one scan port (-6.1 ps at SS), slew on 8 scan-enable pins at
SS (31 at FF) and clock pin slew at TT (87.6 ps against 60 ps at 375 pins). Those three were for the
ECO stage, whose detailed route stops at DRT-1231, so they stand in [signoff/pending](signoff/pending)
with their figures. Every own check passes on it. The strip revision has been placed and taken
through the clock tree and global route, and passes `signoff --early`, but has not been signed off.

## Targets and results

Base revision, route-4 database (flow of commit 43f5196), signed off by `signoff run
signoff/gcu.toml` as run signoff-2 and the project's own checks on its parasitics. signoff-3 ran the
command again on the same database with `--record` and the bench of 3db8cb5, and wrote
runs/signoff.csv: SIGNOFF OPEN, 25 checks passed, with slack, clocks and electrical open under
signoff/pending.

| target | required | measured |
|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +5.1 ps at SS, +127.2 ps at TT, +163.8 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC |
| hold at SS and FF | no violation | -6.1 ps at SS, -3.0 ps at FF, 1 to 2 endpoints (`scan_in[11]`) |
| insertion delay | at most 350 ps | 320.8 ps at SS, 256.7 ps at TT, 223.1 ps at FF |
| skew | at most 80 ps | 77.5 ps at SS, 66.1 ps at TT, 59.5 ps at FF |
| clock pin slew | ASAP7 at most 60 ps at TT | 87.6 ps at 375 of 16,570 pins |
| slew | Liberty and SDC limits (0.32 ns) | 8 pins over at SS, 31 at FF, worst 0.346 ns |
| SLVT share | at most 32% of cells | 2.53% |
| utilization | 49% base, 54% strip | 49.17% on the final database; strip 54.01% at the floorplan |
| outline | die at most 35,300 um2 (base), 32,100 um2 (strip) | base 146.124 x 217.890 um, 31,839 um2; strip 132.678 x 217.890 um, 28,909 um2 |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7 |
| static IR drop | at most 2% per rail | 1.25% (8.7 mV) on the worse rail |
| DRC, LVS, routing | no error beyond a stock block's, no marker | passed, 0 markers |
| scan, reset | 32 chains flushed, no unknown control output | passed |
| equivalence, rtl | final netlist equal to the synthesized one and to the RTL | passed |
| `gather4_cycles` | at most 8.0 | 8.0 |
| bench runs | all pass, on RTL and netlists | 12 of 12, and 24 gate-level runs |
| coverage | 90% lines and branches | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (run b5) |
| cells | about 50,000 planned | 68,623 after synthesis with `WINDOW_LINES` 8, 72,739 placed after routing |

Figures come from the runs recorded in [runs/](runs/runs.rst). [runs/closure.rst](runs/closure.rst)
records how each class of miss of the first sign-off (signoff-1) was closed, and what stays open.

`WINDOW_LINES` is 8, the value in its range of 8 to 32 that comes nearest the planned size (71,487
cells at 16). The design is still about 37% over the planned 50,000 cells, mostly in the tracker's
per-tag link and cost tables.

## RTL freeze

The RTL is frozen as of commit b319ed9, which set `WINDOW_LINES` to 8. A later RTL change needs a
reason from a report, a review or a failing test.

## Known weaknesses

- The ECO stage's detailed route stops at DRT-1231 on a pin of an untouched net, so the last hold,
  slew and clock-slew misses are not repaired.
- `make liberty-check` fails: the timing model's clock-to-output arcs read 11.7 to 14.8 ps later than
  the block's own timing (route-2 database). The model has no OCV derate and a single, late,
  clock-to-output arc.
- Skew at SS is 77.5 ps against 80 ps.
- The register files have only typical timing and power views, so their paths, the power and the IR
  drop are estimates.
- One mutant (`gcu_barrier.v:78`) survives; doc/verification.rst argues that no port case exists.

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
    make views       # hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make signoff     # the sign-off command on the final database, then the project's own checks
    make model       # the protocol models (not in CI)

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
