run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,power_mw,note
synth-1,33a4e85,synthesis,,,,,,13937,,,77338 cells with WINDOW_LINES 16; area includes 3247 um2 of macros
place-1,33a4e85,placement,2.9,0.0,10.9,,,11945,48.8,,ideal clock; resumed past 8 unconstrained scan inputs; scan_en and the tie net unbuffered (18373 slew violations)
place-2,fa6521a,placement,5.1,0.0,10.9,,,11391,49.3,,ideal clock; resumed past 8 unconstrained scan inputs; no slew or load violation
synth-2,be13e40,synthesis,,,,,,13241,,,71218 cells with WINDOW_LINES 16; area includes 3247 um2 of macros
place-3,be13e40,placement,4.3,0.0,10.9,,,11409,49.2,,base; ideal clock; constraint check passed; SLVT 0%; early sign-off PARTIAL with no failure
place-3-strip,be13e40,placement,2.7,0.0,10.9,,,11410,54.2,,strip of the same netlist; west north and south pins equal to the base; early sign-off PARTIAL
cts-9,dbb3219,clock tree,-28.9,-686.5,6.4,,,,,,scratch build; leaves balanced; scan chains ordered by clock leaf; 9853 hold buffers
grt-1,dbb3219,global route,5.2,0.0,10.0,0,,13649,56.0,,scratch build; no overflow; 84434 cells
route-1,dbb3219,detailed route,,,,0,,,,,stopped at DRT-0255: register-file pins off the M4 tracks
place-4,3c9447c,placement,0.8,0.0,,,,,49.0,,macros on the 48 nm grid; ideal clock
route-2,3c9447c,detailed route,-70.2,-154.2,-10.7,0,3,13602,56.5,,global-route figures; 3 Rect Only markers on the clock port net
signoff-1,3c9447c,sign-off,-98.6,-319,-1.5,0,3,13602,56.5,,route-2 database before the ECO stage; OPEN: rtl routing ir slack electrical; IR 6.04%
synth-3,b319ed9,synthesis,,,,,,12868,,,68623 cells with WINDOW_LINES 8 (71487 at 16 with the same script); register arrays mapped word by word
place-5,a764594,placement,1.2,0.0,,,,,49.0,,outline sized with the signoff-1 growth of 1.198; port register regions; ideal clock
cts-10,a764594,clock tree,-33.6,-576.6,5.7,,,,,,designed tree in SLVT; clock pins 300.8 to 357.8 ps estimated at SS; 3255 hold buffers
grt-2,0aa87e6,global route,17.0,0.0,0.4,0,,11790,45.2,,corrected estimate; no slew or load violation; outline too large for 49% (growth 1.079)
route-3,0aa87e6,detailed route,,,,0,0,11790,45.2,,grt-2 database; 0 markers after 4 passes in 16 min
place-6,43f5196,placement,,,,,,,49.0,,outline from the grt-2 growth of 1.079; core 143.964 x 215.730 um; denser power grid
cts-11,43f5196,clock tree,-29.9,-42.8,-3.7,,,,,,clock pins 299.3 to 367.5 ps estimated at SS; 3257 hold buffers
grt-3,43f5196,global route,12.9,0.0,4.9,0,,,,,no overflow; no slew or load violation on the estimate
route-4,43f5196,detailed route,,,,0,0,11849,49.2,,0 markers
signoff-2,43f5196,sign-off,5.1,0.0,-6.1,0,0,11849,49.2,,route-4 database before the ECO stage; FAIL: hold 1 endpoint; slew 8 pins; clock pin slew 87.6 ps at TT; IR 1.25%; insertion 320.8 ps
eco-2,78644d6,ECO,10.6,0.0,5.0,,0,13605,56.5,,route-2 database (WINDOW_LINES 16); repair on OpenRCX parasitics; 110 nets routed again; 3 scan-enable slew pins remain; not signed off
eco-3,78644d6,ECO,11.6,0.0,5.2,,,,,,route-4 database; without the retry; 181 clock gates upsized; 760 nets routed again; detailed route stopped at DRT-1231 on an untouched scan-enable pin
eco-4,78644d6,ECO,11.6,0.0,5.2,,,,,,as eco-3 with a retry on DRT-1231; the retry found no pin in the log and the stage stopped again
signoff-3,43f5196,sign-off,5.1,0.0,-6.1,0,0,11849,49.2,,route-4 database with --record and the bench of 3db8cb5; OPEN: hold 1 endpoint; slew; clock pin slew
cts-s1,43f5196,clock tree,,,,,,,,,strip; tree rebuilt from the moved clock entry; 2950 hold buffers (289 scan links 734 port inputs 367 register files 18 functional)
grt-s1,43f5196,global route,15.6,0.0,1.3,0,,,,,strip; no overflow
route-s1,43f5196,detailed route,,,,0,0,,,,strip; 0 markers; 578202 um of wire
eco-5,30508b7,ECO,,,5.2,,0,11882,49.3,,route-4 database; detailed route in sessions of its own (two DRT-1231 stops then clean); 447 clock gates to ICGx5; 1331 nets routed again
signoff-4,30508b7,sign-off,10.6,0.0,-9.4,0,5,11882,49.3,,eco-5 database; FAIL: 5 spacing markers at the clock trunk; hold 6 scan links at FF; skew 82.8 ps at SS (own check)
eco-6,63a5f81,ECO,11.6,0.0,3.5,,0,11872,49.25,,route-4 database; two rounds; clock gates upsized a step at a time; trunk routed again
signoff-5,63a5f81,sign-off,10.5,0.0,3.5,0,0,11872,49.25,,eco-6 database; every check of the command passed (three pending rows to remove); skew 81.3 ps at SS (own check) fails
eco-s1,63a5f81,ECO,12.9,0.0,1.3,,,,,,route-s1 database; first round complete; second stopped at RSZ-0074 in repair_design with no net over a limit; not signed off
eco-7,e55cd1a,ECO,,,,,,,,,route-4 and route-s1 databases; stopped in the first round by a restart of the machine; no figures
place-7,b46e36f,placement,5.6,0.0,,,,,,,release build of the base revision from an empty build folder; ideal clock
cts-12,b46e36f,clock tree,-29.9,-42.8,-3.7,,,,,,base; 3257 hold buffers (259 scan links 735 port inputs 396 register files 41 functional)
grt-4,b46e36f,global route,12.9,0.0,4.9,0,,,,,base; no overflow
route-5,b46e36f,detailed route,,,,0,0,,,,base; 0 violations; 558174 um of wire
eco-8,b46e36f,ECO,11.6,0.0,2.9,,0,11873,49.25,,base; two rounds; 453 clock gates upsized and 12 held by the skew; 26 hold buffers; 1386 nets routed again
signoff-6,b46e36f,sign-off,10.7,0.0,2.9,0,0,11873,49.25,,eco-8 database; SIGNOFF PASS; own checks pass (skew 77.3 ps at SS; insertion 320.8 ps); IR 1.25%
place-s2,b46e36f,placement,4.7,0.0,,,,,,,release build of the strip from an empty build folder; ideal clock
cts-s2,b46e36f,clock tree,-0.7,-0.7,5.2,,,,,,strip; 2950 hold buffers
grt-s2,b46e36f,global route,15.6,0.0,1.3,0,,,,,strip; no overflow
route-s2,b46e36f,detailed route,,,,0,0,,,,strip; 0 violations; 578202 um of wire
eco-s2,b46e36f,ECO,13.2,0.0,3.5,,0,11792,54.01,,strip; two rounds; 559 clock gates upsized; 10 hold buffers; 1315 nets routed again
signoff-s1,b46e36f,sign-off,13.2,0.0,3.5,0,0,11792,54.01,,eco-s2 database; FAIL: clock pin slew 60.064 ps at TT at 1 pin behind an ICGx5; own checks pass (skew 52.5 ps at SS); pins equal to the base
eco-s3,e06bd65,ECO,15.3,0.0,5.0,,0,11792,54.01,,strip; two rounds; 558 clock gates upsized; one ICGx5 copied for its registers' slew; 11 hold buffers; 1317 nets routed again
signoff-s2,e06bd65,sign-off,15.3,0.0,5.0,0,0,11792,54.01,,eco-s3 database; SIGNOFF PASS; own checks and pin comparison pass (skew 52.5 ps at SS; insertion 288.5 ps; clock pin slew 59.9 ps at TT); IR 1.48%
signoff-7,d32b95c,sign-off,10.7,0.0,2.9,0,0,11873,49.25,36.11,clean checkout; make -j2 signoff rebuilt eco-8's final netlist and DEF byte for byte; SIGNOFF PASS with --record (same figures); own checks pass (insertion 320.8 ps; skew 77.3 ps at SS); --release PASS (29)
signoff-s3,d32b95c,sign-off,15.3,0.0,5.0,0,0,11792,54.01,35.13,clean checkout; make -j2 signoff rebuilt eco-s3's final netlist and DEF byte for byte; SIGNOFF PASS with --record (same figures); own checks and pin comparison pass (insertion 288.5 ps; skew 52.5 ps at SS); --release PASS (30)
scan-en-1,b4d8b81,sign-off,,,-41.5,,,,,,eco-8 database with scan_en timed in the shift mode (signoff run --only timing); 11 SE pins miss hold at SS (12 at TT; 11 at FF by up to 24.0 ps); nothing else fails
scan-en-s1,b4d8b81,sign-off,,,-17.7,,,,,,eco-s3 database with scan_en timed in the shift mode (signoff run --only timing); 21 SE pins miss hold at SS by up to 16.3 ps and 27 at FF by up to 17.7 ps
synth-4,292ade9,synthesis,,,,,,12868,,,release 1.0.1 build from an empty build folder; netlist equal to synth-3's
place-8,292ade9,placement,5.6,0.0,,,,,,,base; fixed outline; equal to place-7 apart from the tap cells' names (def_compare)
cts-13,292ade9,clock tree,-29.9,-42.8,-3.7,,,,,,base; 3257 hold buffers; equal to cts-12 apart from the tap cells' names
grt-5,292ade9,global route,12.9,0.0,4.9,0,,,,,base; equal to grt-4 apart from the tap cells' names
route-6,292ade9,detailed route,,,,0,0,,,,base; 0 violations; 558174 um of wire as route-5 but 802885 vias against 803003
place-s3,292ade9,placement,4.7,0.0,,,,,,,strip; fixed outline; same cells places and nets as place-s2 but the pins of 37 scan enable nets in another order
cts-s3,292ade9,clock tree,-0.7,-0.7,5.2,,,,,,strip; 2950 hold buffers; same figures as cts-s2
grt-s3,292ade9,global route,15.2,0.0,7.9,0,,,,,strip; 1327 cells placed or sized otherwise than in grt-s2
route-s3,292ade9,detailed route,,,,0,0,,,,strip; 0 violations; 578403 um of wire
eco-9,292ade9,ECO,11.6,0.0,2.5,,0,,,,base; 8 then 3 scan enable delay cells named as their nets; stopped after the stage since the strip's SPEF was ambiguous
eco-s4,292ade9,ECO,10.2,0.0,4.2,,0,,,,strip; 30 then 14 scan enable delay cells; 14 nets named as a delay cell and STA-1652 on reading its SPEF; stopped before sign-off
eco-10,d6953a5,ECO,11.6,0.0,2.7,,0,,,,base; 6 then 2 scan enable delay cells, one driving up to 23 enables; signed off as signoff-8
eco-s5,d6953a5,ECO,10.3,0.0,5.1,,0,,,,strip; 9 then 2 scan enable delay cells; stopped before sign-off
signoff-8,4fca932,sign-off,,,,,,,,,eco-10 database; stopped after electrical failed on delay cells driving up to 23 enables (0.49 ns slew at SS; 27 fF over 23 fF); slack and crossings passed
eco-11,ef3a7a8,ECO,11.6,0.0,2.5,,0,11874,49.25,,base; two rounds; 434 and 19 clock gates upsized; 21 and 7 hold buffers; 8 scan enable delay cells each behind a BUFx4f for its enables; 1317 and 90 nets routed again
eco-s6,ef3a7a8,ECO,10.3,0.0,5.1,,0,11801,54.04,,strip; two rounds; 531 and 21 clock gates upsized and one copied; 11 and 6 hold buffers; 16 scan enable delay cells each behind a BUFx4f; 1392 and 91 nets routed again
signoff-9,ef3a7a8,sign-off,11.6,0.0,2.5,0,0,11874,49.25,36.11,eco-11 database; SIGNOFF PASS with --record (28); own checks pass (insertion 320.8 ps; skew 77.2 ps at SS; clock pin slew 58.1 ps); shift-mode hold +2.5 ps with scan_en timed (closest SE +9.3 ps); IR 1.25%; --release PASS (29); Liberty check 12 of 12 within 0.5 ps
signoff-s4,ef3a7a8,sign-off,10.3,0.0,5.5,0,0,11801,54.04,35.15,eco-s6 database; SIGNOFF PASS with --record (29 with frozen); own checks and pin comparison pass (insertion 294.0 ps; skew 55.4 ps at SS; clock pin slew 59.7 ps); closest SE hold +13.9 ps; IR 1.48%; --release PASS (30); Liberty check 12 of 12 within 0.4 ps
bench-10,15ca444,bench,,,,,,,,,"release 1.1 RTL with the bench of 1.0: 12 of 12 runs; coverage 787 of 787 lines and 436 of 436 branches; mutants 27 of 30 and 18 of 20 control, four survivors on the changed tracker lines"
synth-5,15ca444,synthesis,,,,,,12892,,,68226 cells; 800 inferred and RTL clock gates before copies (761 in synth-4)
place-9,15ca444,placement,3.7,0.0,,,,,,,base; 72641 cells
place-s4,15ca444,placement,4.0,0.0,,,,,,,strip; 72289 cells
cts-e0,15ca444,clock tree,-157.8,-18921,10.0,,,,,,base; no dummy loads; one balance chain shared by up to 8 leaf drivers: 105 buffers in 89 chains; 4107 hold buffers; setup after the hold repair (runs/power-2.rst)
cts-s10,15ca444,clock tree,-88.7,-9167,10.0,,,,,,strip; as cts-e0: 242 balance buffers in 182 chains; 4747 hold buffers
cts-e1,15ca444,clock tree,-67.6,-6780,10.0,,,,,,base; dummy loads (85) and shared chains: 72 balance buffers; 3799 hold buffers
cts-e2,15ca444,clock tree,-141.3,-15973,10.0,,,,,,base; no dummy loads; shared chains; 20 ps window in 15 ps steps: 338 balance buffers; 4507 hold buffers
cts-e3,4fd15ed,clock tree,-67.7,-4914,10.0,,,,,29.33,base; no dummy loads; a chain for each early leaf: 417 balance buffers; 3523 hold buffers; power by a scratch session (runs/power-2.rst)
cts-e4,15ca444,clock tree,-67.9,-6982,10.0,,,,,,base; release 1.0's clock tree script: 85 dummy loads; 236 balance buffers; 3701 hold buffers
cts-s4,4fd15ed,clock tree,-32.9,-1362,10.0,,,,,30.69,strip; as cts-e3: 1082 balance buffers; 3703 hold buffers; ICGx2 gates 100 ps from input to registers set the balance target; power by a scratch session
cts-e5,15ca444,clock tree,-67.0,-4415,10.0,,,,,28.88,base; LVT gates and leaf buffers: 759 balance buffers; 3936 hold buffers; power by a scratch session
cts-s5,15ca444,clock tree,-123.5,-11047,10.0,,,,,30.81,strip; LVT gates and leaf buffers: leaves up to 400.9 ps; 1593 balance buffers; 4589 hold buffers; power by a scratch session
cts-s6,15ca444,clock tree,-116.7,-12349,10.0,,,,,,strip; as cts-s5 with 80 dummy loads: 1350 balance buffers; 4693 hold buffers
cts-e6,15ca444,clock tree,-66.4,-3931,10.0,,,,,,base; as cts-e5 with the delay placed high in the tree: 446 balance buffers in 400 chains; 4082 hold buffers
cts-s7,15ca444,clock tree,-131.6,-11450,10.0,,,,,,strip; as cts-e6: 761 balance buffers; 4462 hold buffers
cts-e7,15ca444,clock tree,-62.2,-3810,10.0,,,,,28.49,base; LVT gates only; delay placed high: 454 balance buffers; 3808 hold buffers; power by a scratch session
cts-s8,15ca444,clock tree,-54.8,-1540,10.0,,,,,29.10,strip; as cts-e7: 750 balance buffers; 4061 hold buffers; power by a scratch session
cts-e8,255f768,clock tree,-68.4,-3944,10.0,,,,,27.73,base; as cts-e7 with 525 gates sized for 60 ps of clock slew at SS: 147 balance buffers in 140 chains; 3539 hold buffers; power by make power-report (estimated parasitics); the clock tree of the release build
cts-s9,255f768,clock tree,-61.4,-2325,10.0,,,,,27.79,strip; as cts-e8 with 573 gates sized: 217 balance buffers in 194 chains; 3589 hold buffers; the clock tree of the release build; power by make power-report (estimated parasitics)
grt-6,255f768,global route,15.9,0.0,9.6,0,,,,,base; after the repair at global route (-72.0 ps before it)
grt-s4,255f768,global route,-36.6,-773,-4.3,0,,,,,strip; the repair at global route left l1_req_ready into the L1 request store at -36.6 ps
route-7,255f768,detailed route,,,,,0,,,,base; 0 violations
route-s4,255f768,detailed route,,,,,0,,,,strip; 0 violations
eco-12,4518224,ECO,,,,,,,,,"base; first round left -44.3 ps of hold at FF (269 gates upsized; 80 copied to their registers' centre); the second round stopped on a copy name taken in the first; run again with numbered copies, its copies clocked registers at up to 384 ps at SS and the second round added 5836 skew delay buffers; stopped"
eco-13,c91ad12,ECO,15.4,0.0,2.8,,0,,,,"base; copies beside their gates; two rounds; 269 and 2 gates upsized, 80 and 2 copied; 2 and 10 skew delay buffers"
signoff-10,c91ad12,sign-off,15.4,0.0,2.8,0,0,11869,49.24,28.40,"eco-13 database; SIGNOFF PASS with --record (28, power goal included: clock 7.94, sequential 9.63, combinational 10.83); skew 66.8 ps, latency 260.1 ps, clock pin slew 57.8 ps; own clock check FAILED: a gate copy from the tree stage drove nothing (its net unwired); superseded by the three-round ECO"
eco-s7,c91ad12,ECO,15.7,0.0,-11.5,,,,,,"strip; copies beside their gates; two rounds; 328 and 19 gates upsized, 132 and 19 copied; the second round's changes left -11.5 ps of hold at FF; two earlier strip attempts were stopped in their first round for the base revision's fixes"
eco-14,58f26fe,ECO,15.8,0.0,5.1,,0,,,,"base; three rounds; one gate copy that drove nothing removed; 269 and 2 gates upsized, 80 and 2 copied, none in the third round; 2 and 10 skew delay buffers; hold -12.7 ps after the first round and 2.6 ps after the second"
eco-s8,58f26fe,ECO,15.8,0.0,5.1,,0,,,,"strip; three rounds; 328 and 19 gates upsized, 132 and 19 copied, none in the third round; 4 skew delay buffers; hold -11.5 ps after the second round, mended by the third"
signoff-11,58f26fe,sign-off,15.8,0.0,5.1,0,0,11868,49.24,28.38,"eco-14 database; SIGNOFF PASS with --record (28, power goal 28.38 of at most 28.9 mW: clock 7.92, sequential 9.63, combinational 10.83); own checks pass (insertion 295.9 ps, skew 68.0 ps at SS); clock pin slew 57.8 ps; IR 1.22%; 1541 pins equal to release 1.0; --release PASS (29); Liberty check 12 of 12 within 0.5 ps on the views written again"
signoff-s5,58f26fe,sign-off,15.8,0.0,5.1,0,0,11934,54.51,28.77,"eco-s8 database; SIGNOFF FAIL (clocks and goals, both listed in signoff/pending): 8 clock pins at 73.0 ps at TT, power 28.77 against 28.1 mW (clock 8.13, sequential 9.66, combinational 10.98); skew 70.4 ps; IR 1.55%; own checks: scan flush, reset, clock (insertion 310.6 ps, skew 70.4 ps), SLVT, both pin comparisons pass; utilization 54.51% fails the 54.0 +/- 0.5 band"
bench-11,fa583dd,bench,,,,,,,,,"release 1.2 RTL with write_ready_follows and stall_fill (both failed on ab10468) and the 8-cycle rule counting write stalls: 12 of 12 runs; coverage 790 of 790 lines and 438 of 438 branches; mutants 27 of 30 and 18 of 20 control, the survivors of bench-10"
synth-6,fa583dd,synthesis,,,,,,12808,,,68906 cells; 800 inferred and RTL clock gates before copies
place-10,fa583dd,placement,1.0,0.0,,,,,,,base; 73374 cells
place-s5,fa583dd,placement,0.5,0.0,,,,,,,strip; 73119 cells
cts-e9,214487d,clock tree,7.0,0.0,1.9,,,,,,"base; gate groups split over 40 um (806 copies); 271 gates sized; 292 balance buffers in 269 chains; 3022 hold buffers"
cts-s11,214487d,clock tree,9.8,0.0,-13.9,,,,,27.53,"strip; as cts-e9: 814 copies; 304 gates sized; 229 balance buffers in 214 chains; 2793 hold buffers; power by make power-report (estimated parasitics)"
grt-7,214487d,global route,15.8,0.0,1.2,0,,,,,base; after the repair at global route (-54.2 ps before it)
grt-s5,214487d,global route,14.7,0.0,8.4,0,,,,,strip; after the repair at global route (-11.1 ps before it)
route-8,214487d,detailed route,,,,,0,,,,base; 0 violations
route-s5,214487d,detailed route,,,,,0,,,,strip; 0 violations
eco-15,214487d,ECO,10.2,0.0,5.1,,0,,,,"base; three rounds; 61 gates upsized in the first, none copied, no clock change in the second and third"
eco-s9,214487d,ECO,19.3,0.0,5.3,,0,,,,"strip; three rounds; 85 gates upsized in the first, none copied; the first round's detailed route stopped twice on DRT-1231 and was run again on those nets"
signoff-12,214487d,sign-off,10.2,0.0,5.1,0,0,11751,48.86,27.95,"eco-15 database; SIGNOFF PASS with --record (28; goal 27.95 of at most 28.9 mW: clock 8.23, sequential 9.60, combinational 10.12); own checks pass (insertion 301.9 ps, skew 67.8 ps at SS); clock pin slew 50.2 ps; IR 1.29%; 1541 pins equal to release 1.0"
signoff-s6,214487d,sign-off,19.3,0.0,4.8,0,0,11740,53.82,27.69,"eco-s9 database; SIGNOFF FAIL only on its two pending rows, whose misses were gone (clock pin slew 48.6 ps, power 27.69 mW: clock 7.94, sequential 9.64, combinational 10.11); own checks pass (insertion 295.0 ps, skew 68.1 ps at SS); IR 1.24%; pins equal to release 1.0 and 0 differences from the base revision"
signoff-s7,214487d,sign-off,19.3,0.0,4.8,0,0,11740,53.82,27.69,"eco-s9 database, signoff/pending empty; SIGNOFF PASS with --record (29; goal 27.69 of at most 28.1 mW); every figure as in signoff-s6"
release-12,214487d,release,,,,,,,,,"eco-15 and eco-s9: signoff --release PASS (29 base, 30 strip); views written again; liberty-check-all 12 of 12 within 0.5 ps for each revision; liberty-check-bad refuses its three arcs on both"
bench-12,75f5fc1,bench,,,,,,,,,"release 1.3 RTL with stall_wrap and stall_drain (both failed with the finish cap undone): 12 of 12 runs; coverage 791 of 791 lines and 440 of 440 branches; mutants 27 of 30 and 18 of 20 control, the survivors of bench-11"
synth-7,75f5fc1,synthesis,,,,,,12766,,,"68581 cells; the tracker's link-table read mapped with 3072 AND2x2 (1172 in synth-6)"
place-11,75f5fc1,placement,0.1,0.0,,,,,,,base; 72927 cells
place-s6,75f5fc1,placement,0.9,0.0,,,,,,,strip; 72604 cells
cts-e10,214487d,clock tree,-149.9,-18228.7,0.8,,,,,,"base; 880 copies; 451 gates sized; 414 balance buffers in 388 chains; 3777 hold buffers; the hold repair took setup from +5.0 to -151.0 ps through hold buffers on l1_req_ready"
cts-s12,214487d,clock tree,-67.9,-7325.4,0.8,,,,,,"strip; 999 copies; 391 gates sized; 195 balance buffers in 178 chains; 3434 hold buffers; setup +5.1 to -63.5 ps in the hold repair"
grt-8,214487d,global route,-1.7,-1.7,8.8,0,,,,,base; after the repair at global route (-171.0 ps before it); one path
grt-s6,214487d,global route,15.7,0.0,-4.0,0,,,,,strip; after the repair at global route (-63.7 ps before it)
route-9,214487d,detailed route,-12.4,-12.4,-8.7,,0,,,,base; 0 violations
route-s6,214487d,detailed route,-22.4,-23.7,-5.8,,0,,,,strip; 0 violations
eco-16,214487d,ECO,10.4,0.0,5.2,,0,,,,"base; three rounds; 102 gates upsized and 23 hold buffers in the first, none copied"
eco-s10,214487d,ECO,10.1,0.0,5.5,,0,,,,"strip; three rounds; 115 gates upsized, one copied and 22 hold buffers in the first"
signoff-13,214487d,sign-off,18.0,0.0,4.7,0,0,11760,48.89,29.04,"eco-16 database before the RVT step; SIGNOFF FAIL on the power goal only (29.04 of at most 28.9 mW: clock 8.75, sequential 9.63, combinational 10.65); own clock check 76.6 ps of skew at SS against 76"
signoff-s8,214487d,sign-off,13.4,0.0,5.5,0,0,11738,53.81,28.54,"eco-s10 database before the RVT step; SIGNOFF FAIL on the power goal only (28.54 of at most 28.1 mW: clock 8.26, sequential 9.66, combinational 10.61); own checks pass"
signoff-14,f240342,sign-off,14.1,0.0,5.4,0,0,11760,48.89,28.38,"eco-16 with 16457 RVT flops; SIGNOFF PASS with --record (28; goal 28.38 of at most 28.9 mW: clock 8.72, sequential 9.02, combinational 10.64); own checks pass but the clock check at SS (insertion 322.4 ps, skew 76.8 ps against 76); clock pin slew 53.0 ps; IR 1.72%; 1541 pins equal to release 1.0"
signoff-s9,f240342,sign-off,13.0,0.0,8.5,0,0,11738,53.81,27.89,"eco-s10 with 16476 RVT flops; SIGNOFF PASS with --record (29; goal 27.89 of at most 28.1 mW: clock 8.23, sequential 9.05, combinational 10.60); own checks pass (insertion 292.0 ps, skew 64.1 ps at SS); clock pin slew 54.4 ps; IR 1.24%; pins equal to release 1.0 and 0 differences from the base revision"
bench-13,75f5fc1,bench,,,,,,,,,"bench-12's bench with the stall tests' shared steps moved into functions (no check changed): 12 of 12 runs; coverage 791 of 791 lines and 440 of 440 branches; mutants 27 of 30 and 18 of 20 control"
release-13,f240342,release,,,,,,,,,"eco-16 and eco-s10 with RVT flops: signoff --release PASS (29 base, 30 strip); views written again; liberty-check-all 12 of 12 within 0.5 ps for each revision; liberty-check-bad refuses its three arcs on both"
bench-14,2dab6b6,bench,,,,,,,,,"stall_uniform added after bounds (512 outstanding halves of cost 1 through a write stall): 12 of 12 runs; coverage 791 of 791 lines and 440 of 440 branches; mutants 28 of 30 (2 others proved equivalent) and 18 of 20 control"
synth-8,0b54974,synthesis,,,,,,12791,,,"68828 cells; outstanding-half counts of 10 bits; 3746 AND2x2 (4758 in synth-7)"
place-12,05aeca9,placement,0.0,0.0,,,,,,,base; 73277 cells
place-s7,05aeca9,placement,1.5,0.0,,,,,,,strip; 72975 cells
cts-e11,05aeca9,clock tree,-76.0,-8875.9,5.0,,,,,,"base; 804 copies; 382 gates sized; 281 balance buffers in 257 chains; 3314 hold buffers; setup +5.2 to -75.9 ps in the hold repair"
cts-s13,05aeca9,clock tree,-12.5,-21.4,7.6,,,,,,"strip; 832 copies; 457 gates sized; 213 balance buffers in 199 chains; 2849 hold buffers; setup +5.5 to -14.2 ps in the hold repair"
grt-9,05aeca9,global route,10.3,0.0,9.7,0,,,,,base; after the repair at global route (-92.0 ps before it); 290 hold buffers
grt-s7,05aeca9,global route,15.3,0.0,8.1,0,,,,,strip; after the repair at global route (-31.5 ps before it); 503 hold buffers
route-10,05aeca9,detailed route,-24.0,-24.0,-13.4,,0,,,,base; 0 violations
route-s7,05aeca9,detailed route,-0.3,-0.3,-8.1,,0,,,,strip; 0 violations
eco-17,05aeca9,ECO,14.1,0.0,5.0,,0,,,,"base; three rounds; 96 gates upsized, one skew delay buffer (75 ps target) and 6 hold buffers in the first, one hold buffer in the second"
eco-s11,05aeca9,ECO,12.9,0.0,5.1,,0,,,,"strip; three rounds; 111 gates upsized, one copied and 6 hold buffers in the first, 2 hold buffers in the second"
signoff-15,05aeca9,sign-off,12.8,0.0,12.1,0,0,11694,48.67,26.76,"eco-17 with 16531 RVT flops; SIGNOFF FAIL on the electrical check only: 25 pins over 0.32 ns of slew at SS on the output nets of three RVT flops (worst output5263/A 0.3589 ns); own checks pass (insertion 296.2 ps, skew 63.7 ps at SS)"
signoff-s10,05aeca9,sign-off,12.2,0.0,5.4,0,0,11684,53.62,26.71,"eco-s11 with 16508 RVT flops; SIGNOFF FAIL on the electrical check only: 15 pins over 0.32 ns of slew at SS on the output net of one RVT flop (worst place4066/A 0.3296 ns); own checks pass (insertion 286.9 ps, skew 55.0 ps at SS)"
signoff-16,b1f513b,sign-off,12.8,0.0,12.1,0,0,11694,48.67,26.76,"eco-17 with 16528 RVT flops; SIGNOFF PASS with --record (28; goal 26.76 of at most 28.9 mW: clock 8.09, sequential 9.02, combinational 9.64); own checks pass (insertion 296.2 ps, skew 63.7 ps at SS); clock pin slew 49.0 ps; IR 1.20%; 1541 pins equal to release 1.0"
signoff-s11,b1f513b,sign-off,12.2,0.0,5.4,0,0,11684,53.62,26.71,"eco-s11 with 16506 RVT flops; SIGNOFF PASS with --record (29; goal 26.71 of at most 28.1 mW: clock 7.87, sequential 9.07, combinational 9.77); own checks pass (insertion 286.9 ps, skew 55.0 ps at SS); clock pin slew 48.2 ps; IR 1.66%; pins equal to release 1.0 and 0 differences from the base revision"
release-14,b1f513b,release,,,,,,,,,"eco-17 and eco-s11 with RVT flops: signoff --release PASS (29 base, 30 strip); views written again; liberty-check-all 12 of 12 within 0.5 ps for each revision; liberty-check-bad refuses its three arcs on both"
bench-15,5517e2b,bench,,,,,,,,,"stall_merge after close_race (followers raising a half from two writes to four under a write stall, free entries checked at any cost): 12 of 12 runs; coverage 791 of 791 lines and 440 of 440 branches; mutants 28 of 30 (2 others proved equivalent) and 18 of 20 control"
synth-9,6fb4db9,synthesis,,,,,,12791,,,"68828 cells, as synth-8 (RTL of 0b54974, empty build folder)"
place-13,6fb4db9,placement,0.0,0.0,,,,,,,base; 73277 cells
place-s8,6fb4db9,placement,1.5,0.0,,,,,,,strip; 72975 cells
cts-e12,6fb4db9,clock tree,-76.0,-8875.9,5.0,,,,,,"base; trunk rule 120 nm on M4 and M5, 160 nm on M6 and M7; 804 copies; 382 gates sized; 3314 hold buffers; setup +5.2 to -75.9 ps in the hold repair"
cts-s14,6fb4db9,clock tree,-12.5,-21.4,7.6,,,,,,"strip; trunk rule 120 nm on M4 and M5, 160 nm on M6 and M7; 832 copies; 457 gates sized; 2849 hold buffers; setup +5.5 to -14.2 ps in the hold repair"
grt-10,6fb4db9,global route,14.5,0.0,9.7,0,,,,,base; after the repair at global route (-91.9 ps before it); 312 hold buffers
grt-s8,6fb4db9,global route,15.2,0.0,9.4,0,,,,,strip; after the repair at global route (-31.5 ps before it); 503 hold buffers
route-11,6fb4db9,detailed route,-0.3,-0.3,-10.6,,0,,,,base; 0 violations
route-s8,6fb4db9,detailed route,-4.7,-7.8,-4.8,,0,,,,strip; 0 violations
eco-18,6fb4db9,ECO,10.5,0.0,5.1,,0,,,,"base; three rounds; 98 gates upsized, 6 hold buffers and 7 scan enable delay cells in the first, one hold buffer in the second; no skew buffer (latest register clock 322.4 ps at SS)"
eco-s12,6fb4db9,ECO,12.7,0.0,5.4,,0,,,,"strip; three rounds; 101 gates upsized, one copied, 10 hold buffers and 5 scan enable delay cells in the first, 2 hold buffers and 2 delay cells in the second; no skew buffer"
signoff-17,6fb4db9,sign-off,10.5,0.0,12.2,0,0,11692,48.67,26.75,"eco-18 with 16518 RVT flops; SIGNOFF PASS with --record (28; goal 26.75 of at most 28.9 mW: clock 8.09, sequential 9.02, combinational 9.64); own checks pass (insertion 296.1 ps, skew 63.9 ps at SS; layout rules: no judged marker); clock pin slew 48.0 ps; IR 1.20%; 1541 pins equal to release 1.0"
signoff-s12,6fb4db9,sign-off,12.4,0.0,5.1,0,0,11683,53.62,26.71,"eco-s12 with 16490 RVT flops; SIGNOFF PASS with --record (29; goal 26.71 of at most 28.1 mW: clock 7.87, sequential 9.07, combinational 9.78); own checks pass (insertion 286.4 ps, skew 56.1 ps at SS; layout rules: no judged marker); clock pin slew 47.8 ps; IR 1.67%; pins equal to release 1.0 and 0 differences from the base revision"
release-15,a8af9e6,release,,,,,,,,,"eco-18 and eco-s12 with RVT flops: signoff --release PASS (29 base, 30 strip); views written again; liberty-check-all 12 of 12 within 0.4 ps (base) and 0.5 ps (strip); liberty-check-bad refuses its three arcs on both"
drc-windows-1,e3980e8,sign-off drc,,,,,0,,,,"base; final GDS of eco-18 (flow 6fb4db9); the command's drc in 26 draws (default and seeds 1 2 6 21 29 20 36 7 14 11 24 35 45 86 41 71 72 4 5 10 31 75 76 92 118), each PASS with no marker beyond a stock block's; 324 of 330 windows read, 6 unread (make drc-windows FAIL)"
drc-windows-s1,e3980e8,sign-off drc,,,,,0,,,,"strip; final GDS of eco-s12 (flow 6fb4db9); the command's drc in 20 draws (default and seeds 27 21 37 23 40 9 14 8 33 5 20 32 43 53 45 96 1 2 41), each PASS with no marker beyond a stock block's; 306 of 308 windows read, 2 unread (make drc-windows FAIL)"
