run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
stub_place_1,stand-in core,place,-8.56,-24.57,-0.48,,,,17298,5b8e851+
stub_place_2,stand-in core,place,0.52,0.00,-0.43,,,261373,17298,5b8e851+
full_synth_1,LANES=6,synth,,,,,,1200851,89021,5b8e851+
full_floorplan_1,LANES=6,floorplan,,,,,,1325744,88452,e72b516+
full_place_td_1,LANES=6,global place (stopped in the resizer),,,,,,,88452,e72b516+
full_place_wl_1,LANES=6,place (wirelength-driven),-9.56,-13208.48,-0.60,,,1396961,88452,e72b516+
full_place_repair_1,LANES=6,place with repair_timing,-1.91,-970.63,,,,,88452,e72b516+
full_place_td_2,LANES=5,global place (stopped in the resizer),,,,,,,76244,e72b516+
full_place_2,LANES=5,place with repair_timing,-0.12,-1.69,-0.60,,,1313061,76434,e72b516+
full_place_3,LANES=5 with datapath clock gates,place with repair_timing,-0.61,-5.09,-0.63,,,1305827,76129,00797d9+
full_place_3_shift,LANES=5 with datapath clock gates,place (shift mode read afterwards),1.03,0.00,-0.63,,,1305827,76129,00797d9+
full_place_4,LANES=5 with datapath clock gates,place with repair_timing and rebuffer chains removed,-0.00,-0.01,-0.63,,,1305827,76129,00797d9+
lanes_5_synth,LANES=5 before clock gates,synth,,,,,,1156223,84904,fd8be62+
lanes_7_synth,LANES=7 before clock gates,synth,,,,,,1232927,92717,fd8be62+
