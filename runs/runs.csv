run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
synth-1,33a4e85,synthesis,,,,,,13937,,77338 cells with WINDOW_LINES 16; area includes 3247 um2 of macros
place-1,33a4e85,placement,2.9,0.0,10.9,,,11945,48.8,ideal clock; resumed past 8 unconstrained scan inputs; scan_en and the tie net unbuffered (18373 slew violations)
place-2,fa6521a,placement,5.1,0.0,10.9,,,11391,49.3,ideal clock; resumed past 8 unconstrained scan inputs; no slew or load violation
synth-2,be13e40,synthesis,,,,,,13241,,71218 cells with WINDOW_LINES 16; area includes 3247 um2 of macros
place-3,be13e40,placement,4.3,0.0,10.9,,,11409,49.2,base; ideal clock; constraint check passed; SLVT 0%; early sign-off PARTIAL with no failure
place-3-strip,be13e40,placement,2.7,0.0,10.9,,,11410,54.2,strip of the same netlist; west north and south pins equal to the base; early sign-off PARTIAL
