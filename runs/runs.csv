run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,util_pct
bank_place_1,stq_bank,place,-0.112,-9.459,-0.010,0,,20599,3311.4,45.8
bank_cts_1,stq_bank,cts,-0.093,-7.973,0.006,,,24153,3620.5,49.3
bank_place_2,stq_bank,place,0.056,0.000,-0.010,0,,20765,3332.2,45.7
bank_final_1,stq_bank,final,0.095,0.000,0.003,,0,23771,3625.2,49.0
bank_place_3,stq_bank,place,0.041,0.000,-0.000,0,,22210,3437.6,46.9
bank_final_3,stq_bank,final,0.081,0.000,0.006,,0,24944,3692.5,49.8
bank_ir_0,stq_bank,final,0.068,0.000,0.005,,0,25366,3813.7,49.4
bank_ir_1,stq_bank,final,0.067,0.000,0.005,,0,25517,3820.8,49.5
top_place_1,stq_top,place,-0.841,,0.005,1803,,48076,4916.9,41.9
top_place_2,stq_top,place,-0.831,-10.726,0.005,16668,,48279,5056.6,42.0
top_cts_2,stq_top,cts,-0.126,-1.930,0.007,,,51522,6774.4,42.9
top_place_3,stq_top,place,-0.098,-1.685,0.005,11,,50692,5272.6,39.1
top_cts_3,stq_top,cts,-0.078,-2.285,0.007,,,60580,7229.9,40.0
top_route_3,stq_top,route,-0.208,-8.399,0.010,,104941,63399,8631.8,40.7
bank_signoff_1,stq_bank,final,0.084,0.000,0.005,0,0,25979,3861.9,50.0
bank_signoff_2,stq_bank,final,0.084,0.000,0.005,0,0,25979,3861.9,50.0
top_route_4,stq_top,route,-0.622,-38.839,0.011,,9489,61150,7749.9,40.3
top_final_1,stq_top,final,-0.622,-38.8,0.011,7,9489,61150,7749.9,40.3
top_place_4,stq_top,place,-0.066,-1.051,-0.154,0,,49740,5751.2,39.3
top_route_5,stq_top,route,-0.044,-0.701,0.008,,3879,62167,7995.4,40.4
top_place_5,stq_top,place,-0.604,-6.852,-0.154,0,,49068,5101.1,38.2
top_route_6,stq_top,route,-0.121,-1.485,0.006,,1570,60265,7193.4,39.2
top_place_6,stq_top,place,-0.032,-0.037,-0.153,0,,49058,5973.1,38.6
top_route_7,stq_top,route,-0.018,-0.018,0.005,,2,61940,7820.9,39.5
top_place_7,stq_top,place,-0.049,-0.404,-0.156,0,,50074,5961.0,38.6
top_route_8,stq_top,route,-0.068,-0.489,0.011,,0,60429,7533.7,39.4
top_final_2,stq_top,final,-0.049,-0.425,0.005,,0,63290,7714.1,39.5
top_place_8,stq_top,place,-0.055,-0.660,-0.158,0,,49707,5996.6,38.7
top_route_9,stq_top,route,-0.141,-2.256,0.007,,0,64121,7394.0,39.3
top_final_3,stq_top,final,-0.049,-0.425,0.008,,0,63892,7766.4,39.5
top_place_9,stq_top,place,-0.067,-0.476,-0.156,0,,49474,5906.9,38.6
top_cts_4,stq_top,cts,0.055,0.000,0.006,,,59063,6955.1,39.1
top_route_10,stq_top,route,-0.085,-1.516,0.007,,0,62799,7279.1,39.3
top_final_4,stq_top,final,0.015,0.000,0.007,,0,65676,7482.7,39.4
bank_final_4,stq_bank,final,0.067,0.000,0.005,,0,25963,3862.8,50.0
bank_final_6,stq_bank,final,0.067,0.000,0.007,,0,24530,3786.2,49.1
top_route_11,stq_top,route,0.078,0.000,0.010,,0,50978,6389.9,38.8
top_final_6,stq_top,final,0.012,0.000,0.012,,0,56409,6945.2,39.1
bank_final_7,stq_bank,final,0.067,0.000,0.007,,0,24530,3786.2,49.1
top_route_12,stq_top,route,0.078,0.000,0.010,,0,50978,6389.9,38.8
top_final_7,stq_top,final,0.013,0.000,0.012,,0,56426,6949.6,39.1
top_route_13,stq_top,route,-0.027,-0.053,0.007,,0,50310,6747.5,39.8
top_route_14,stq_top,route,0.024,0.000,0.007,,0,50886,6898.7,39.8
top_final_8,stq_top,final,0.004,0.000,0.012,,5779,53761,7269.2,40.0
top_route_15,stq_top,route,0.014,0.000,0.009,,0,51550,6837.0,39.0
top_final_9,stq_top,final,0.010,0.000,0.012,,0,56798,7427.5,39.3
bank_final_8,stq_bank,final,0.067,0.000,0.007,,0,24530,3786.2,49.1
bank_final_9,stq_bank,final,0.067,0.000,0.007,,0,24530,3786.2,49.1
top_route_16,stq_top,route,0.014,0.000,0.009,,0,51550,6837.0,39.0
top_final_10,stq_top,final,0.007,0.000,0.012,,0,57361,7382.9,39.3
bank_final_10,stq_bank,final,0.053,0.000,0.006,,0,25042,3839.7,49.7
top_route_17,stq_top,route,0.036,0.000,0.007,,0,54203,7145.3,39.2
top_route_18,stq_top,route,0.033,0.000,0.009,,0,54650,7203.0,39.2
top_final_11,stq_top,final,0.029,0.000,0.012,,45,58513,7602.0,39.4
