# gcu: gather copy unit

`gcu` is the gather copy unit of a GPU shader core, one per SM. It copies tensor rows, picked by an
index list in shared memory, from the L1 side into a tile in shared memory, and reports the bytes it
has written to a transaction barrier. It is a flat ASAP7 block at 1.0 GHz with 13 two-port
register-file macros and 68,213 cells after synthesis. The specification is in [doc/](doc/index.rst),
starting with the [plan](doc/plan.rst) and the [interface](doc/interface.rst).

![base revision, final database of eco-14](runs/base_final_small.png)

Release 1.1 cuts the power outside the register files by at least 20% (see Release 1.1 below). Its
base revision is signed off: `make signoff` built it from an empty build folder through the ECO
stage to GDS, and it passed the sign-off command with the power goal and every own check. The
strip, which gives up a 13.446 um band on the east edge, is not signed off in release 1.1: 8 clock
pins read 73 ps of slew at TT against 60 ps, and its power misses the goal (signoff/pending).
Release 1.0.1 (commit de42c14) remains the last release with both revisions signed off.

## Targets and results

Base revision: final database of eco-14, signed off as signoff-11. Strip revision: final database
of eco-s8, run as signoff-s5 (not signed off). Both come from the flow of commit 58f26fe and the
RTL of commit 15ca444 (release 1.1); the sign-off command and the own checks ran through
`make signoff-revision`. The records are [runs/power-2.rst](runs/power-2.rst),
[runs/runs.csv](runs/runs.csv) and [runs/signoff.csv](runs/signoff.csv).

| target | required | base | strip |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +15.8 ps at SS, +111.4 ps at TT, +153.2 ps at FF | setup WNS +15.8 ps at SS, +117.0 ps at TT, +161.5 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC | in the SDC |
| hold at SS, TT and FF | no violation | +14.2, +12.2 and +5.1 ps | +18.7, +11.9 and +5.1 ps |
| power outside the register files | release 1.1: at most 28.9 mW (base), 28.1 mW (strip), 20% under 1.0 | 28.38 mW (1.0: 36.11 mW, -21.4%) | **28.77 mW, open** (1.0: 35.13 mW, -18.1%) |
| insertion delay | at most 350 ps | 295.9 ps at SS, 240.4 ps at TT, 213.1 ps at FF | 310.6 ps at SS, 249.5 ps at TT, 219.6 ps at FF |
| skew | at most 80 ps (design margin 76 ps) | 68.0 ps at SS, 60.7 ps at TT, 58.6 ps at FF | 70.4 ps at SS, 58.6 ps at TT, 54.0 ps at FF |
| clock pin slew | ASAP7 at most 60 ps at TT (design margin 58 ps) | 57.8 ps | **73.0 ps on 8 pins, open** |
| slew | Liberty and SDC limits (0.32 ns) | no pin over | no pin over |
| SLVT share | at most 32% of cells | 0.49% | 0.68% |
| utilization | 49% base, 54% strip, within 0.5 points, final database | 49.24% | **54.51%, own check fails** |
| outline | die 31,800 to 31,900 um2 (base), 28,870 to 28,950 um2 (strip) | 146.124 x 217.890 um, 31,839 um2 | 132.678 x 217.890 um, 28,909 um2 |
| pins | every pin as in release 1.0; the strip's west, north and south pins as the base's | 1541 pins equal to release 1.0 | 1541 pins equal to release 1.0; 0 differences from the base revision |
| static IR drop | at most 2% per rail | 1.22% (8.6 mV) at 123.0 mW | 1.55% (10.8 mV) at 123.4 mW |
| DRC, LVS, routing | no error beyond a stock block's, no marker | passed, 0 markers | passed, 0 markers |
| scan, reset | 32 chains flushed, no unknown control output | passed | passed |
| equivalence, rtl | final netlist equal to the synthesized one and to the RTL | passed | passed |
| `gather4_cycles` | at most 8.0 | 8.0 | 8.0 |
| bench runs | all pass, on RTL and netlists | 12 of 12, and 24 gate-level runs | 12 of 12, and 24 gate-level runs |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| cells | about 50,000 planned | 68,213 after synthesis, 72,269 after routing | 72,719 after routing |

The hold figures are the worst at each corner in both modes, the shift mode timing `scan_en` as
an input. `WINDOW_LINES` is 8, the value in its range of 8 to 32 that comes nearest the planned
size. The design is still about 37% over the planned 50,000 cells, mostly in the tracker's per-tag
link and cost tables.

## Release 1.1

Release 1.1 lowers the power outside the register files at release 1.0's outline, pins, function
and timing views' form, and gives the clock the margins that 1.0 left thin (doc/plan.rst, Power).
The RTL changed for power and is frozen again at commit 15ca444: the tracker's free, done and cost
tables are clocked through one gate per 16 tags, the address generator's stages and the
coalescer's head load only valid rows, and the configuration's stride words take their reset
through their enable. The clock tree leaves out the tree builder's dummy loads, uses LVT clock
gates sized for their registers' slew, and balances its leaves with delay placed as high in the
tree as it serves. The ECO stage holds the skew to 74.3 ps at SS and repairs in three rounds, the
last changing no clock. `make power-report` gives the power on any stage's database. The flow is
that of commit 58f26fe.

| power outside the register files, mW | base 1.0 | base 1.1 | strip 1.0 | strip 1.1 |
|---|---|---|---|---|
| clock network | 12.64 | 7.92 | 11.72 | 8.13 |
| sequential cells | 12.58 | 9.63 | 12.60 | 9.66 |
| combinational cells | 10.88 | 10.83 | 10.82 | 10.98 |
| total | 36.11 | 28.38 | 35.13 | 28.77 |

Release 1.0 is signoff-7 and signoff-s3; release 1.1 is signoff-11 (base) and signoff-s5 (strip).
The base revision passed the sign-off command with the goal, every own check (scan flush, reset,
clock with the 76 ps skew margin, utilization, SLVT, and every pin against release 1.0's list).
`signoff run signoff/gcu.toml -D variant=base --release` passed (29), and its timing views were
written again and all twelve models pass the Liberty check within 0.5 ps (doc/integration.rst). The strip is open, as above. The build folder was new for
this release, but the flow was corrected and stages run again in it while the release was built
(runs/power-2.rst), so no single uninterrupted `make -j2 signoff` from an empty folder stands
behind these figures.

## Release 1.0.1

Release 1.0.1 gives the SM top an early timing model beside each late one and models of the shift
mode at every corner, times `scan_en` in the shift mode with the hold fix that this needed in the
ECO stage, and fixes each revision's outline as figures in the floorplan. Release 1.0.1 is commit
de42c14, and its flow is that of commit ef3a7a8. Both revisions were rebuilt from an empty build folder with `make -j2 signoff`,
run again three times in that folder while the ECO stage's new step and the sign-off
configuration were corrected (every stage before the ECO stage stayed up to date), and signed off
as signoff-9 (base, eco-11) and signoff-s4 (strip, eco-s6), with every own check, the pin
comparison, `--release` for each revision and the Liberty checks of all twelve models passing. The record, with the signed-off paths of both
revisions, is [runs/release-1.0.1.rst](runs/release-1.0.1.rst).

The outline, pins, netlist, floorplan and clock tree are those of release 1.0. The final databases
are new implementations of them: the ECO stage adds the scan enable's delay cells, and without the
outline's trial tap cells the objects are created in another order, which the detailed router (and
in the strip already the repair at global route) follows. `scripts/def_compare.py` shows the base
revision equal to release 1.0 through global route, apart from the tap cells' names.

## Release 1.0

Release 1.0 is the commit that adds runs/release-1.rst. Its flow is that of commit e06bd65, and it
was signed off by signoff-6 (base) and signoff-s2 (strip), recorded in runs/signoff.csv, and by
`signoff run signoff/gcu.toml -D variant=V --release` for each revision. Both final databases come
from that flow: `make -j2 signoff` on a clean checkout of commit d32b95c, whose flow is that of
e06bd65, rebuilt both revisions to the same final netlists and DEF, signed them off again
(signoff-7 and signoff-s3) with the same figures, and `--release` passed on that build for both
(runs/release-1.rst).

Not signed off, or signed off with a caveat (release 1.1):

- The strip revision of release 1.1 is open: 8 clock pins at 73.0 ps of slew at TT against 60 ps,
  and 28.77 mW of power against the goal's 28.1 mW (signoff/pending). Its utilization, 54.51%, is
  also 0.01 point over the own check's band.
- The base revision's clock pin slew, 57.8 ps at TT, is 0.2 ps inside the 58 ps margin.
- Four mutants of the changed tracker lines survive the unchanged bench (doc/verification.rst,
  Release 1.1), with the cases that would catch them; they wait for the next bench.
- The register files have only typical timing and power views, so their paths, the power and the
  IR drop are estimates.
- One mutant (`gcu_barrier.v:78`) survives. doc/verification.rst argues that no port case exists.
- The final netlists and DEF differ from release 1.0's, while the outline and every pin do not
  (pin-release-compare), so the layout behind the SM top's 1.0 abstracts has changed.
- OpenROAD writes its pin-access data into the databases in an order that varies between runs at
  a fixed thread count. Builds are therefore compared by DEF and netlist, not by database.
- The tree stage's clustering can leave a gate copy with no register; the ECO stage removes it
  (one in the base revision), but the tree stage itself is not corrected.

## RTL freeze

The RTL was frozen as of commit b319ed9, which set `WINDOW_LINES` to 8, and is frozen again as of
commit 15ca444, which changed it for power (doc/plan.rst, Power). A later RTL change needs a reason
from a report, a review or a failing test.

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
    make eco         # two rounds of repair on the routed database, and their detailed routes
    make views       # hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC
    make -j2 signoff # both revisions built to GDS side by side, then for each the sign-off
                     # command and the project's own checks, and the pin comparison
    make liberty-check-all # the late and early timing models of both modes at every corner
                           # against the flat timing; one of them with
                           # make liberty-check LIBERTY_CHECK_MODE=shift LIBERTY_CHECK_CORNER=FF
    make power-report VARIANT=base STAGE=cts # power outside the register files on a stage's
                     # database, with the workload's activity from a gate-level run
    make model       # the protocol models (not in CI)

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
