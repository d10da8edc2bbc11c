# gcu: gather copy unit

`gcu` is the gather copy unit of a GPU shader core, one per SM. It copies tensor rows, picked by an
index list in shared memory, from the L1 side into a tile in shared memory, and reports the bytes it
has written to a transaction barrier. It is a flat ASAP7 block at 1.0 GHz with 13 two-port
register-file macros and 68,828 cells after synthesis. The specification is in [doc/](doc/index.rst),
starting with the [plan](doc/plan.rst) and the [interface](doc/interface.rst).

![base revision, final database of eco-18](runs/base_final_small.png)

Release 1.5 lays out both revisions again with the clock trunk's wires at a width that the kit
allows, checks the line-end gaps that the sign-off command's deck does not measure and the wide
wires' widths on the whole die, and tests merges made after their beat's admission under a write
stall. The strip gives up a 13.446 um band on the east edge.

Neither revision is signed off. Each passed the sign-off command (signoff-17, signoff-s12), with
the power goal of release 1.1, and every own check but `drc-windows`. The command's drc reads a
weighted draw of a fifth of the die's windows of 10 um. Over 26 draws (base) and 20 (strip), the
deck has read 324 of the base die's 330 windows and 306 of the strip's 308, with no marker beyond a
stock block's. The 6 and 2 windows left unread, over a register file or in the base revision's
east band of filler cells, were in none of some 140 draws looked at for each revision
(drc-windows-1, drc-windows-s1). signoff/pending lists them as a fault of the command (Tools).

## Targets and results

Base revision: final database of eco-18, passed by signoff-17. Strip revision: final database of
eco-s12, passed by signoff-s12. Neither is signed off while 6 and 2 of their windows are unread
by the command's drc. Both come from the RTL of commit 0b54974 and the flow of
commit 6fb4db9. The records are [runs/release-1.5.rst](runs/release-1.5.rst),
[runs/drc-windows-1.rst](runs/drc-windows-1.rst), [runs/runs.csv](runs/runs.csv) and
[runs/signoff.csv](runs/signoff.csv).

| target | required | base | strip |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS +10.5 ps at SS, +128.0 ps at TT, +170.3 ps at FF | setup WNS +12.4 ps at SS, +98.3 ps at TT, +132.7 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC | in the SDC |
| hold at SS, TT and FF | no violation | +16.0, +19.6 and +12.2 ps | +6.9, +6.9 and +5.1 ps |
| power outside the register files | at most 28.9 mW (base), 28.1 mW (strip), 20% under release 1.0 | 26.75 mW (1.0: 36.11 mW, -25.9%) | 26.71 mW (1.0: 35.13 mW, -24.0%) |
| insertion delay | at most 350 ps | 296.1 ps at SS, 230.4 ps at TT, 202.2 ps at FF | 286.4 ps at SS, 230.4 ps at TT, 202.3 ps at FF |
| skew | at most 80 ps (design margin 76 ps) | 63.9 ps at SS, 46.2 ps at TT, 42.4 ps at FF | 56.1 ps at SS, 46.8 ps at TT, 45.3 ps at FF |
| clock pin slew | ASAP7 at most 60 ps at TT (design margin 58 ps) | 48.0 ps | 47.8 ps |
| slew | Liberty and SDC limits (0.32 ns) | no pin over | no pin over |
| SLVT share | at most 32% of cells | 0.43% | 0.52% |
| utilization | 49% base, 54% strip, within 0.5 points, final database | 48.67% | 53.62% |
| outline | die 31,800 to 31,900 um2 (base), 28,870 to 28,950 um2 (strip) | 146.124 x 217.890 um, 31,839 um2 | 132.678 x 217.890 um, 28,909 um2 |
| pins | every pin as in release 1.0; the strip's west, north and south pins as the base's | 1541 pins equal to release 1.0 | 1541 pins equal to release 1.0; 0 differences from the base revision |
| static IR drop | at most 2% per rail | 1.20% (8.4 mV) at 121.4 mW | 1.67% (11.7 mV) at 121.3 mW |
| DRC, LVS, routing | no error beyond a stock block's, no marker | LVS and routing passed; DRC 0 markers on the 324 of 330 windows read in 26 draws, 6 unread (not met); own layout rules on the whole die: no judged marker | LVS and routing passed; DRC 0 markers on the 306 of 308 windows read in 20 draws, 2 unread (not met); own layout rules on the whole die: no judged marker |
| scan, reset | 32 chains flushed, no unknown control output | passed | passed |
| equivalence, rtl | final netlist equal to the synthesized one and to the RTL | passed | passed |
| `gather4_cycles` | at most 8.0 | 8.0 | 8.0 |
| bench runs | all pass, on RTL and netlists | 12 of 12, and 24 gate-level runs | 12 of 12, and 24 gate-level runs |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| cells | about 50,000 planned | 68,828 after synthesis, 72,475 after routing | 72,338 after routing |

The hold figures are the worst at each corner in both modes, the shift mode timing `scan_en` as
an input. The clock figures are those of the own clock check on the sign-off parasitics.
`WINDOW_LINES` is 8, the value in its range of 8 to 32 that comes nearest the planned size. The
design is still about 38% over the planned 50,000 cells, mostly in the tracker's per-tag link and
cost tables.

## Release 1.5

Release 1.4's clock trunk was drawn at twice the minimum width on M4 to M7, which the kit forbids
(M4.W.3), and the sign-off command's drc did not read the windows where it lay. The trunk now takes
the kit's first wide width, five times the minimum (commit 6fb4db9), and the own check
`make layout-rules` reads the wire widths on M4 to M7 and the line-end gaps on M1 to M3 on the whole
die (commit 57cadb5). The bench's new test `stall_merge` fails when the coalescer never holds back a
merge for admission (commit 5517e2b). Both revisions were built from an empty build folder with
`make gds` for each side by side, and `make signoff-revision` ran the command and the own checks on
them as signoff-17 and signoff-s12, which passed, with no stage run again. `--release` and the
hand-off views are recorded in runs/release-1.5.rst. The command's drc then read the same final
GDS files in 25 (base) and 19 (strip) more draws (runs/drc-windows-1.rst), which found no marker
and left 6 and 2 windows unread. `make drc-windows` is now one of the own checks, and fails on them.

| figure | base 1.4 | base 1.5 | strip 1.4 | strip 1.5 |
|---|---|---|---|---|
| setup WNS at SS | +12.8 ps | +10.5 ps | +12.2 ps | +12.4 ps |
| hold WNS | +12.1 ps | +12.2 ps | +5.4 ps | +5.1 ps |
| insertion and skew at SS | 296.2, 63.7 ps | 296.1, 63.9 ps | 286.9, 55.0 ps | 286.4, 56.1 ps |
| power outside the register files | 26.76 mW | 26.75 mW | 26.71 mW | 26.71 mW |
| M4 to M7 wires at an even multiple of the minimum width | the trunk | none | the trunk | none |

## Release 1.4

Release 1.4 changes the width of the five counters of outstanding halves by cost from 9 to 10 bits
(commit 0b54974). With all 512 outstanding halves of cost 1, the 9-bit count read 0, and during a
write stall admission let beats into a full staging buffer, so one tile word was lost and another
written twice. The bench's new test `stall_uniform` fails on 9-bit counts and passes on 10-bit
ones at both window depths (doc/verification.rst). The ECO stage's skew target is 75 ps
late-derated (71.4 ps midway at SS), and the finish stage moves an RVT flop back to LVT when its
weaker output drives a pin over 310 ps of slew, since signoff-15 and signoff-s10 found 25 and 15
pins over the 320 ps limit on such nets. Both revisions were built from an empty build folder with
`make gds` for each side by side, the finish and GDS stages were run again after that change, and
`make signoff-revision` signed them off as signoff-16 and signoff-s11. `--release` and the hand-off
views are recorded in runs/release-1.4.rst.

| power outside the register files, mW | base 1.3 | base 1.4 | strip 1.3 | strip 1.4 |
|---|---|---|---|---|
| clock network | 8.72 | 8.09 | 8.23 | 7.87 |
| sequential cells | 9.02 | 9.02 | 9.05 | 9.07 |
| combinational cells | 10.64 | 9.64 | 10.60 | 9.77 |
| total | 28.38 | 26.76 | 27.89 | 26.71 |

## Release 1.3

Release 1.3 changes one line of the admission (commit 75f5fc1). The finish bound is held to the
staging buffer's fill plus 4, since the last word that fill counts is loaded by the coming edge
plus fill + 2. Before, the bound counted every half that makes no word and kept its value through
a stall, so after a long stall it could wrap and break the 8-cycle rule, and after shorter ones it
kept admission shut while the port idled. The bench has a test for each case (`stall_wrap`,
`stall_drain`), both seen to fail with the cap undone (doc/verification.rst, Release 1.3).

The new synthesis mapped the tracker's link-table read differently, which with a larger clock
tree took the power outside the register files to 29.04 mW (base) and 28.54 mW (strip), over the
goals (signoff-13, signoff-s8). The finish stage now moves flops with setup slack to RVT cells of
the same footprint (doc/plan.rst, Power): 16,457 of 16,551 flops in the base revision and 16,476
of 16,557 in the strip, with no cell moved and no wire changed. Both revisions were built from an
empty build folder with `make gds` for each side by side, the finish and GDS stages were run again
after that change, and `make signoff-revision` ran as signoff-14 and signoff-s9. Both passed the
sign-off command. The base revision was not signed off, since its own clock check failed at SS
with 76.8 ps of skew against 76 ps. `--release` and the hand-off views are recorded in
runs/release-1.3.rst.

| power outside the register files, mW | base 1.2 | base 1.3 before RVT | base 1.3 | strip 1.2 | strip 1.3 before RVT | strip 1.3 |
|---|---|---|---|---|---|---|
| clock network | 8.23 | 8.75 | 8.72 | 7.94 | 8.26 | 8.23 |
| sequential cells | 9.60 | 9.63 | 9.02 | 9.64 | 9.66 | 9.05 |
| combinational cells | 10.12 | 10.65 | 10.64 | 10.11 | 10.61 | 10.60 |
| total | 27.95 | 29.04 | 28.38 | 27.69 | 28.54 | 27.89 |

## Release 1.2

Release 1.2 changes the admission of L1 beats in two ways (commit fa583dd). A stall is now a
presented write that the port did not take, so a shared memory that raises `smem_wr_ready` only
for a pending write no longer freezes the bound and hangs the unit. During a stall, the staging
buffer's fill is counted in words, so halves that make no word no longer take entries. The bench
has a test for each fault (`write_ready_follows`, `stall_fill`), both seen to fail on the RTL of
release 1.1 (doc/verification.rst, Release 1.2), and counts write stalls as the interface now
defines them. The clock tree stage splits a clock gate's registers while a group spans over 40 um,
which took the ECO stage's gate copies from 80 (base) and 151 (strip) to none and the strip's
clock pin slew from 73.0 to 48.6 ps. The interface, plan and review notes were corrected where
they were false or left a rule to guess.

Both revisions were built from an empty build folder with `make gds VARIANT=base` and
`make gds VARIANT=strip` side by side, the build that `make -j2 signoff` starts, and no stage was
run again. `make signoff-revision` then ran the sign-off command with `--record` and the own
checks for each: the base revision passed as signoff-12. The strip passed every check but two,
which only asked for its two open rows in signoff/pending to be removed, since their misses were
gone; with the rows removed, its command ran again as signoff-s7 and passed. `--release` passed
for both, the hand-off views were written again and every Liberty check passed
(doc/integration.rst).

| power outside the register files, mW | base 1.0 | base 1.1 | base 1.2 | strip 1.0 | strip 1.1 | strip 1.2 |
|---|---|---|---|---|---|---|
| clock network | 12.64 | 7.92 | 8.23 | 11.72 | 8.13 | 7.94 |
| sequential cells | 12.58 | 9.63 | 9.60 | 12.60 | 9.66 | 9.64 |
| combinational cells | 10.88 | 10.83 | 10.12 | 10.82 | 10.98 | 10.11 |
| total | 36.11 | 28.38 | 27.95 | 35.13 | 28.77 | 27.69 |

Release 1.0 is signoff-7 and signoff-s3, release 1.1 signoff-11 and signoff-s5 (the strip not
signed off), release 1.2 signoff-12 and signoff-s7, release 1.3 signoff-14 (the base not signed off) and signoff-s9, release 1.4 signoff-16 and
signoff-s11 (both with the trunk's even-multiple width, which the command did not read), release
1.5 signoff-17 and signoff-s12. In each release the command's drc read one draw of a fifth of each
die, so none was signed off in full.

## Release 1.1

Release 1.1 lowers the power outside the register files at release 1.0's outline, pins, function
and timing views' form, and gives the clock the margins that 1.0 left thin (doc/plan.rst, Power).
The RTL changed for power at commit 15ca444: the tracker's free, done and cost
tables are clocked through one gate per 16 tags, the address generator's stages and the
coalescer's head load only valid rows, and the configuration's stride words take their reset
through their enable. The clock tree leaves out the tree builder's dummy loads, uses LVT clock
gates sized for their registers' slew, and balances its leaves with delay placed as high in the
tree as it serves. The ECO stage holds the skew to 74.3 ps at SS and repairs in three rounds, the
last changing no clock. `make power-report` gives the power on any stage's database. The flow is
that of commit 58f26fe. Its base revision (signoff-11) passed the sign-off command with the goal
and every own check, and `--release`. Its strip (signoff-s5) was not signed off: 8 clock pins read
73.0 ps of slew at TT, its power was 28.77 mW against 28.1 mW, and its utilization 54.51%. Stages
were run again in its build folder while the flow was corrected (runs/power-2.rst).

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

Caveats of release 1.5:

- Mutants of the tracker lines that release 1.1 changed survive the bench: in bench-15,
  `gcu_tracker.v` line 177 and line 185 twice (doc/verification.rst, Release 1.1), with the cases
  that would catch them. Releases 1.2 to 1.5 added only the tests of their admission faults.
- The deck's rules other than those of `make layout-rules` are not judged on 6 windows of the
  base revision and 2 of the strip, which no draw of the command's drc has read (signoff/pending,
  runs/drc-windows-1.rst). The line-end rules find four classes that the stock router makes in any
  block, here about 32,000 markers a revision, which the check counts and does not judge
  (runs/release-1.5.rst).
- The free-entries check of `stall_merge` is loose in the cost it assumes, merges only into half 0,
  and catches a merge made after admission only under a write stall. The run `bounds` then
  `stall_uniform` fails its own stimulus check at seeds 5 and 6, which the sign-off bench does not
  use (doc/verification.rst).
- The power of the tracker's link-table read depends on how synthesis maps it, which the flow does
  not control: release 1.3's mapping drew 1.61 mW against release 1.2's 0.99 mW for the same
  function. Release 1.5 is 2.15 mW (base) and 1.39 mW (strip) below the goals.
- The worst hold slack is 12.2 ps at FF in the base revision and 5.1 ps in the strip. Flat timing at
  the SM top can read hold inside a block a few picoseconds worse than the block alone does.
- The free-entries check of `stall_uniform` runs at cost 1 only and follows this unit's decision
  pipeline (doc/verification.rst, Checks).
- The model of the admission protocol (doc/models.rst) defines a half's cost as the larger of its
  writes and its passes, while the RTL and the interface count its writes plus one when the leader
  has no bytes in it. The two differ where a follower makes two writes; what that means for the
  model's results was not checked.
- The register files have only typical timing and power views, so their paths, the power and the
  IR drop are estimates.
- One mutant (`gcu_barrier.v:78`) survives. doc/verification.rst argues that no port case exists.
- The final netlists and DEF differ from release 1.0's, while the outline and every pin do not
  (pin-release-compare), so the layout behind the SM top's 1.0 abstracts has changed.
- OpenROAD writes its pin-access data into the databases in an order that varies between runs at
  a fixed thread count. Builds are therefore compared by DEF and netlist, not by database.

## RTL freeze

The RTL was frozen as of commit b319ed9, which set `WINDOW_LINES` to 8. It changed for power at
commit 15ca444 (doc/plan.rst, Power), for two failing tests of the admission bound at commit
fa583dd, for two more at commit 75f5fc1 and for one more at commit 0b54974, and is frozen again as
of 0b54974. A later RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout as installed on the ASAP7 machine, and the
Debian package `xvfb` for the layout pictures. `make model` also needs the
Debian package `rumur`.

Two items stay open in signoff/pending as faults of the command, and own checks stand in for them
(doc/verification.rst, Checks on the layout). The command's drc reads a weighted draw of a fifth
of the windows of a die this size. `make drc-windows` runs the command's drc with each seed listed
in flow/layout_checks.mk, maps the windows read, and fails while any is unread, as 6 (base) and 2
(strip) are. The deck also does not measure line-end gaps on M1 to M3 by the design rule manual's
edge lengths. `make layout-rules` checks them, with the wire widths on M4 to M7, on the whole die.

## Use

    make ci          # the test command: lock, design, bench, coverage and mutants, the flow to
                     # placement, the floorplan check (and its failing case), the layout rules'
                     # failing case and signoff --early
    make synth       # synthesis at the slow corner
    make place       # floorplan, power grid, scan and placement (VARIANT=base or strip)
    make gds         # clock tree, routing, the final database (flops with slack in RVT) and GDS
    make eco         # three rounds of repair on the routed database, and their detailed routes
    make views       # hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC
    make -j2 signoff # both revisions built to GDS side by side, then for each the sign-off
                     # command and the project's own checks, and the pin comparison
    make layout-rules # line-end spacing on M1 to M3 and wire widths on M4 to M7, whole die
    make drc-windows # the command's drc over the listed seeds, and the windows left unread
                     # (about 4 minutes a draw at 14 threads, 26 draws base, 20 strip)
    make liberty-check-all # the late and early timing models of both modes at every corner
                           # against the flat timing; one of them with
                           # make liberty-check LIBERTY_CHECK_MODE=shift LIBERTY_CHECK_CORNER=FF
    make power-report VARIANT=base STAGE=cts # power outside the register files on a stage's
                     # database, with the workload's activity from a gate-level run
    make model       # the protocol models (not in CI)

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content
of its inputs changes.
