run,stage,lanes,logic_cells,flops,die_um,start_util_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record,result
synth_lanes1,synth,1,,,,,,,,,,,synthesis.rst,elaboration refused by pqe_pyramid pqe_haar pqe_blocksum
synth_lanes4,synth,4,,,,,,,,,,,synthesis.rst,elaboration refused by pqe_pyramid pqe_haar pqe_blocksum
place_routability,place,2,104646,11444,264.06x132.03,50.2,4.7,-96.0,-65861.9,,0,,placement.rst,routability-driven global placement 17 min; global route of the placement 0 overflow
place_speed_script,place,2,104705,11457,264.06x132.03,50.1,3.9,-113.9,-96813.9,,,,synthesis.rst,platform ABC speed script ignores the period
place_first,place,2,98381,11457,259.74x129.87,50.2,5.0,-22.8,-5002.1,,,,placement.rst,Yosys ABC script at 943 ps and legal global placement; goal -47 ps met
