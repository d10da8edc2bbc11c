# gcu: gather copy unit

`gcu` is the gather copy unit of a GPU shader core, one per SM. It copies tensor rows, picked by an
index list in shared memory, from the L1 side into a tile in shared memory, and reports the bytes it
has written to a transaction barrier. It is a flat ASAP7 block at 1.0 GHz with 13 two-port
register-file macros. The specification is in [doc/](doc/index.rst), starting with the
[plan](doc/plan.rst) and the [interface](doc/interface.rst).

The design is not signed off. It has been synthesized and placed; clock tree, routing and GDS have not
been run yet, so most sign-off checks have not been run.

![base revision after placement](runs/base_placed_small.png)

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +4.3 ps after placement, ideal clock | `place-3` |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC | |
| hold at SS and FF | no violation | not run (needs the clock tree) | |
| insertion delay | at most 350 ps | not run | |
| skew | at most 80 ps | not run | |
| SLVT share | at most 32% of cells | 0% after placement | `place-3` |
| utilization | 49% base, 54% strip | 49.0% base floorplan, 49.2% placed; strip not built | `place-3` |
| routing layers | signals M1 to M7, M8 and M9 power | set in the flow | |
| static IR drop | at most 2% per rail | not run | |
| `gather4_cycles` | at most 8.0 | 8.0 | bench `workload` |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| coverage | 90% lines and branches | passed | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | `signoff --only mutants` |
| cells | about 50,000 | 71,218 after synthesis with `WINDOW_LINES` 16 | `synth-2` |

Figures come from the runs recorded in [runs/](runs/runs.rst). The bench, coverage and mutant figures
come from `signoff run signoff/gcu.toml --only lock,design,bench,coverage,mutants` on commit `c329168`.

`WINDOW_LINES` stays at the plan's 16. The design is about 40% over the planned 50,000 cells, mostly in
the tracker's per-tag link and cost tables, and a window of 8 lines would save only about 3,000 cells.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator and KLayout as installed on the ASAP7 machine. `make model` also needs the
Debian package `rumur`.

## Use

    make ci          # the test command: lock, design, bench, coverage and mutants, the flow to
                     # placement, the floorplan check (and its failing case) and signoff --early
    make synth       # synthesis at the slow corner
    make place       # floorplan, power grid, scan and placement (VARIANT=base or strip)
    make model       # the protocol models (not in CI)

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
