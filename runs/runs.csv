run,level,rtl,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
lane-01,dcmp_lane,rtl/ working tree before its first commit,3_place,-915.4,-2921.2,-0.8,not routed,not routed,6235,56,43207 synthesized,lane_01_first_placement.rst
lane-02,dcmp_lane,rtl/ working tree before its first commit,3_place,-934.2,-2790.3,-0.6,not routed,not routed,6044,56,42108 synthesized,lane_01_first_placement.rst
