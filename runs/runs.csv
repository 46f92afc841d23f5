run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,util_pct
bank_place_1,stq_bank,place,-0.112,-9.459,-0.010,0,,20599,3311.4,45.8
bank_cts_1,stq_bank,cts,-0.093,-7.973,0.006,,,24153,3620.5,49.3
