run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
port_tile_01,2026-12-25,port_tile,finish,-77.4,-9108,1.9,0,0,3263,first pass to GDS at DEPTH 6; misses on port paths only (flow report)
port_tile_02,2026-12-25,port_tile,signoff,-76.9,-7121,0.7,0,28 rules,3239,first sign-off; GDS merge drew flipped cells one row low; gatesim fails before reset
port_tile_03,2026-12-25,port_tile,signoff drc+lvs,,,,,0,3239,same layout; GDS merged with every cell LEF; drc and lvs pass
