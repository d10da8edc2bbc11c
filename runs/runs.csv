run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
synth-1,33a4e85,synthesis,,,,,,13937,,77338 cells with WINDOW_LINES 16; area includes 3247 um2 of macros
place-1,33a4e85,placement,2.9,0.0,,,,,49.0,ideal clock; resumed past 8 unconstrained scan inputs; scan_en unbuffered
place-2,fa6521a,placement,5.1,0.0,,,,,49.0,ideal clock; resumed past 8 unconstrained scan inputs
