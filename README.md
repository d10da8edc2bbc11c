# gcu: gather copy unit

`gcu` is the gather copy unit of a GPU shader core, one per SM. It copies tensor rows, picked by an
index list in shared memory, from the L1 side into a tile in shared memory, and reports the bytes it
has written to a transaction barrier. It is a flat ASAP7 block at 1.0 GHz with 13 two-port
register-file macros and 68,623 cells after synthesis. The specification is in [doc/](doc/index.rst),
starting with the [plan](doc/plan.rst) and the [interface](doc/interface.rst).

![base revision, final database of eco-11](runs/base_final_small.png)

Both revisions are signed off: the base outline and the strip, which gives up a 13.446 um band on
the east edge. `make -j2 signoff` rebuilt both from an empty build folder, through their ECO stages
to GDS, and each passed the sign-off command, every own check and `signoff run signoff/gcu.toml
--release` (see Release 1.0.1 below).

## Targets and results

Base revision: final database of eco-11, signed off as signoff-9. Strip revision: final database
of eco-s6, signed off as signoff-s4. Both come from the flow of commit ef3a7a8 (release 1.0.1), and
the commands, own checks and pin comparison ran through `make -j2 signoff`. The records are
[runs/release-1.0.1.rst](runs/release-1.0.1.rst) and [runs/signoff.csv](runs/signoff.csv).

| target | required | base | strip |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +11.6 ps at SS, +120.6 ps at TT, +161.8 ps at FF | setup WNS +10.3 ps at SS, +129.0 ps at TT, +185.2 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC | in the SDC |
| hold at SS, TT and FF | no violation | +16.0, +11.5 and +2.5 ps | +10.6, +11.7 and +5.5 ps |
| insertion delay | at most 350 ps | 320.8 ps at SS, 256.7 ps at TT, 223.1 ps at FF | 294.0 ps at SS, 234.0 ps at TT, 209.1 ps at FF |
| skew | at most 80 ps | 77.2 ps at SS, 65.9 ps at TT, 59.4 ps at FF | 55.4 ps at SS, 41.7 ps at TT, 42.9 ps at FF |
| clock pin slew | ASAP7 at most 60 ps at TT | 58.1 ps | 59.7 ps |
| slew | Liberty and SDC limits (0.32 ns) | no pin over | no pin over |
| SLVT share | at most 32% of cells | 2.58% | 2.75% |
| utilization | 49% base, 54% strip, within 0.5 points, final database | 49.25% | 54.04% |
| outline | die 31,800 to 31,900 um2 (base), 28,870 to 28,950 um2 (strip) | 146.124 x 217.890 um, 31,839 um2 | 132.678 x 217.890 um, 28,909 um2 |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7 | signals on M2 to M7 |
| static IR drop | at most 2% per rail | 1.25% (8.7 mV) at 130.8 mW | 1.48% (10.3 mV) at 129.8 mW |
| DRC, LVS, routing | no error beyond a stock block's, no marker | passed, 0 markers | passed, 0 markers |
| scan, reset | 32 chains flushed, no unknown control output | passed | passed |
| equivalence, rtl | final netlist equal to the synthesized one and to the RTL | passed | passed |
| pins | strip's west, north and south pins as the base's, east pins moved by the band | | passed, 0 differences |
| `gather4_cycles` | at most 8.0 | 8.0 | 8.0 |
| bench runs | all pass, on RTL and netlists | 12 of 12, and 24 gate-level runs | 12 of 12, and 24 gate-level runs |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| cells | about 50,000 planned | 68,623 after synthesis, 72,904 after routing | 72,104 after routing |

The hold figures are the worst at each corner in both modes, the shift mode timing `scan_en` as
an input. `WINDOW_LINES` is 8, the value in its
range of 8 to 32 that comes nearest the planned size (71,487 cells at 16). The design is still about
37% over the planned 50,000 cells, mostly in the tracker's per-tag link and cost tables.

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

Not signed off, or signed off with a caveat:

- The register files have only typical timing and power views, so their paths, the power and the
  IR drop are estimates.
- One mutant (`gcu_barrier.v:78`) survives. doc/verification.rst argues that no port case exists.
- The strip's worst clock pin reads 59.7 ps at TT against 60 ps, which leaves almost no margin.
- The base revision's skew at SS is 77.2 ps against 80 ps. The ECO stage holds it there by
  keeping clock gates below the size that their registers' slew asks for at SS (they meet the
  60 ps limit at TT).
- The final netlists and DEF of release 1.0.1 are not those of release 1.0 (see above), so the
  layout behind the SM top's 1.0 abstracts has changed, while the outline and every pin have not.
- OpenROAD writes its pin-access data into the databases in an order that varies between runs at
  a fixed thread count. Builds are therefore compared by DEF and netlist, not by database.

## RTL freeze

The RTL is frozen as of commit b319ed9, which set `WINDOW_LINES` to 8. A later RTL change needs a
reason from a report, a review or a failing test.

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
    make model       # the protocol models (not in CI)

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
