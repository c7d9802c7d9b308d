run,commit,level,stage,lanes,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
tile-lanes4-synth,c9376f0,ssm_tile,synthesis,4,94390,13272,,-234.0,-270180,,,,ideal clocks and fan-out wires before repair
tile-lanes4-place,c9376f0,ssm_tile,placement,4,104846,24524,61.35,-52.1,-15928,-12.9,,,158.76 um square; hold before the clock tree
cluster-lanes4-place,c9376f0,ssm_cluster,placement,4,,,76.8,-563,-1110000,,,,729.22 x 373.68 um; scan ports at the functional clock and long tile wires
tile-synth,c765184,ssm_tile,synthesis,2,52267,7357,,-161.3,-55391,,,,ideal clocks and fan-out wires before repair
tile-place,c765184,ssm_tile,placement,2,57270,13605,61.37,20.3,0,-13.1,,,118.8 um square; hold before the clock tree
tile-cts,c765184,ssm_tile,clock tree,2,59429,13605,63.02,-11.3,-62.0,2.1,,,views for the cluster written from this database
cluster-place-1,c765184,ssm_cluster,placement,2,37247,163800,71.22,-214.4,-4390,1.2,,,570.24 x 293.76 um; worst paths scan_en into the tiles
cluster-place-2,2185150,ssm_cluster,placement,2,35693,163800,71.11,-34.0,-332.9,-6.1,,,setup into the tiles' scan_en pins dropped from the flow constraints
