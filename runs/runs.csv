run,commit,level,stage,lanes,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
tile-lanes4-synth,c9376f0,ssm_tile,synthesis,4,94390,13272,,-234.0,-270180,,,,ideal clocks and fan-out wires before repair
tile-lanes4-place,c9376f0,ssm_tile,placement,4,104846,24524,61.35,-52.1,-15928,-12.9,,,158.76 um square; hold before the clock tree
cluster-lanes4-place,c9376f0,ssm_cluster,placement,4,,,76.8,-563,-1110000,,,,729.22 x 373.68 um; scan ports at the functional clock and long tile wires
tile-synth,c765184,ssm_tile,synthesis,2,52267,7357,,-161.3,-55391,,,,ideal clocks and fan-out wires before repair
tile-place,c765184,ssm_tile,placement,2,57270,13605,61.37,20.3,0,-13.1,,,118.8 um square; hold before the clock tree
tile-cts,c765184,ssm_tile,clock tree,2,59429,13605,63.02,-11.3,-62.0,2.1,,,views for the cluster written from this database
cluster-place-1,c765184,ssm_cluster,placement,2,37247,163800,71.22,-214.4,-4390,1.2,,,570.24 x 293.76 um; worst paths scan_en into the tiles
cluster-place-2,2185150,ssm_cluster,placement,2,35693,163800,71.11,-34.0,-332.9,-6.1,,,setup into the tiles' scan_en pins dropped from the flow constraints
tile-route-1,c01924a,ssm_tile,routing,2,59621,8594,63.17,-23.8,-1620.0,1.0,0,0,views from the tree stage; clock gates sized up after the tree
tile-eco-1,c01924a,ssm_tile,ECO,2,,,,-22.6,-961.5,1.5,0,0,repair stopped after five resized cells
tile-route-2,bd2e623,ssm_tile,ECO,2,61443,8728,64.15,-9.6,-72.5,16.0,0,0,clock gates kept at their tree size; route WNS -13.0
tile-route-3,bd2e623,ssm_tile,ECO,2,,,,-13.4,-133.0,6.5,0,0,repair aimed at +15 ps; dropped
tile-route-4,bd2e623,ssm_tile,ECO,2,,,,-20.7,-531.0,9.4,0,0,port buffers and tree skew bounded to 30 ps
tile-route-5,bd2e623,ssm_tile,ECO,2,,,,-17.1,-306.2,16.2,0,0,port buffers without the skew bound
tile-route-6,bd2e623,ssm_tile,ECO,2,60361,8681,63.81,29.9,0,16.1,0,0,SLVT in repair then 24.0% after the ECO's swap back; route WNS 22.9
signoff-tile-1,bd2e623,ssm_tile,sign-off,2,,,,-2.9,-11.2,13.4,,0,layout of tile-route-2; failed slack and port buffers
signoff-tile-2,bd2e623,ssm_tile,sign-off,2,,8631,,37.6,0,13.4,,0,layout of tile-route-6; SIGNOFF PASS
cluster-cts-1,6576bed,ssm_cluster,clock tree,2,,,,-269.6,,3.3,,,rst_n bound counted the tree's latency; axi_clk tree unbalanced
cluster-cts-2,6576bed,ssm_cluster,clock tree,2,,,,-88.5,-2109.2,1.4,,,axi_clk delay chain of 15 buffers
cluster-route-1,a6f1d9d,ssm_cluster,routing,2,47954,5242,72.13,-210.7,-77711.8,0.9,0,0,tree skew spent on timing; hold buffers on port paths
cluster-route-2,a6f1d9d,ssm_cluster,routing,2,,,,-215.7,-34458.4,5.9,0,0,top tree skew bounded to 30 ps
cluster-route-3,a6f1d9d,ssm_cluster,ECO,2,,,,-69.9,-1191.2,13.7,0,0,distributor control unfenced and port buffers; route WNS -145.4
cluster-route-4,bd2e623,ssm_cluster,ECO,2,47615,5114,72.05,-6.8,-41.6,15.1,0,0,SLVT in repair; route WNS -109.8
signoff-cluster-1,bd2e623,ssm_cluster,sign-off,2,,4759,,-180.5,,-62.3,,0,layout of cluster-route-4; scan ports in func and reset hold in shift failed
cluster-route-5,cb8d376,ssm_cluster,ECO,2,,,,-83.9,-6422.1,15.1,0,0,scan ports at the functional half period in the flow; route WNS -196.3
cluster-route-6,8e227ee,ssm_cluster,ECO,2,50531,5743,72.44,1.4,0,15.1,0,0,scan ports cut from functional timing; their endpoints unconstrained
cluster-route-7,609e45d,ssm_cluster,ECO,2,50230,4828,71.88,-1.2,-4.0,15.1,0,0,scan ports bounded to one scan period; two ECO rounds (first -29.3)
signoff-cluster-2,609e45d,ssm_cluster,sign-off,2,,,,-18.0,-2784,-45.1,,,layout of cluster-route-7; stopped after slack and ir; test_mode slew 0.86 ns; shift hold; bump points off their straps
cluster-route-8,609e45d,ssm_cluster,global route,2,,,,,,,3% over,,M8 and M9 pairs centred on the bumps; test_mode buffered; scan hold repaired; global route overflowed in the middle channel
cluster-route-9,609e45d,ssm_cluster,global route,2,,,,,,,3% over,,the same with a layer adjustment of 0.2; overflowed again
cluster-route-10,406739e,ssm_cluster,ECO,2,50290,4845,71.89,-19.7,-21.1,14.7,0,0,ECO aims at +20 ps and places the reset hold buffers; two endpoints from tile 0 into the state-out stage
signoff-cluster-3,406739e,ssm_cluster,sign-off,2,,4489,,-3.4,-20.0,-80.5,,0,layout of cluster-route-10; 25 passed; slack and test_mode slew failed; ir points on the wrong rail; levels asked for the tile's run
signoff-cluster-3-ir,60f678e,ssm_cluster,sign-off ir,2,,,,,,,,,same layout; ir passed at 0.73% VDD and 0.82% VSS
signoff-tile-3,3b86e70,ssm_tile,sign-off,2,,8631,,37.6,0,13.4,,0,same layout as signoff-tile-2 with its GDS streamed again; SIGNOFF PASS; the cluster's levels check then passed
flat-timing-1,e2f119d,ssm_cluster,flat timing,2,,,,-18.3,,-112.6,,,"both netlists with each tile copy's parasitics; func SS -18.3 and hold -4.5, FF hold -8.1, shift hold -112.6 (SS) and -47.5 (FF)"
cluster-route-11,9ceece4,ssm_cluster,ECO,2,,,,-52.8,-447.4,15.4,0,,slew repair over the whole top inside the ECO: 3373 buffers; dropped
cluster-route-12,9ceece4,ssm_cluster,ECO patch,2,,,,-75.2,-734.2,11.0,0,,patch: slew repair on 15 nets put RVT buffers on a long operand net; dropped
cluster-route-13,9ceece4,ssm_cluster,ECO patch,2,,,,6.0,0,11.0,0,0,patch: test_mode repaired; strong drivers and SLVT splits on long nets; hold buffers traded; scan_in hold buffers
signoff-cluster-4-se,9ceece4,ssm_cluster,sign-off slack electrical,2,,,,-3.3,-3.6,5.7,,,layout of cluster-route-13; slew and shift hold passed; op_room from tile 7 -3.3
cluster-route-14,9ceece4,ssm_cluster,ECO patch,2,,,,-16.9,,10.7,0,,sizing aimed at +30 moved neighbours; 460 nets routed again; dropped
cluster-route-15,9ceece4,ssm_cluster,ECO patch,2,,,,11.0,0,10.9,0,0,threshold swaps alone in place of sizing
signoff-cluster-5-se,9ceece4,ssm_cluster,sign-off slack electrical,2,,,,-1.9,-1.9,5.0,,,layout of cluster-route-15; one endpoint from tile 7's room
cluster-route-16,9ceece4,ssm_cluster,ECO patch,2,50288,4849,71.89,7.2,0,8.3,0,0,seven capture registers to SLVT; flow +7.2
signoff-cluster-6-se,9ceece4,ssm_cluster,sign-off slack electrical,2,,,,1.3,0,4.9,,,layout of cluster-route-16; slack and electrical passed
top-ir-1,fbe5c4c,ssm_cluster,top IR,2,,,,,,,,,tiles at 36.92 mW each; worst 2.62% at the top (u_tile3 VSS) and 3.66% with the tile's at 1.25 x peak
flat-timing-2,ca32a8f,ssm_cluster,flat timing,2,,,,9.4,,-13.1,,,layouts of tile-route-6 and cluster-route-16; func SS passes; hold -9.8 FF func and -9.1 FF shift on op_data[6]; -13.1 SS shift from axi_rst_n
signoff-tile-4,ca32a8f,ssm_tile,sign-off,2,,8631,,37.6,0,13.4,,0,make signoff from a clean checkout (make-signoff-1); layout identical to tile-route-6; SIGNOFF PASS
signoff-cluster-7,ca32a8f,ssm_cluster,sign-off,2,,4493,,1.3,0,4.9,,0,"make-signoff-1 on the layout of cluster-route-16; 27 passed; ir failed with the tiles' current (2.66% VDD, 2.80% VSS); record failed on moved figures"
signoff-cluster-7-record,ca32a8f,ssm_cluster,sign-off slack power,2,,,,1.3,0,4.9,,,--only slack power --record beside make-signoff-1; power 317.74 mW with the tiles
signoff-tile-5,6e9f1f6,ssm_tile,sign-off,2,,8631,,37.6,0,13.4,,0,rebuilt from committed files on a new machine; layout identical to tile-route-6; SIGNOFF PASS
grid-trial-1,6e9f1f6,ssm_cluster,grid trial,2,,,,,,,,,old grid on the floorplan with the tiles' power only; 2.470% VDD and 2.597% VSS worst (top-ir-1 read 2.489%)
grid-trial-2,6e9f1f6,ssm_cluster,grid trial,2,,,,,,,,,three M9 pairs a bump column and M8 2 um every 6 um; 1.504% VDD and 1.640% VSS
grid-trial-3,6e9f1f6,ssm_cluster,grid trial,2,,,,,,,,,each layer's resistance halved on grid-trial-2's grid; M6 1.504 to 0.991 (the tiles' pins fed at their middle); M8 1.350; M9 1.434; M7 1.457; vias under 0.03 each
grid-trial-4,6e9f1f6,ssm_cluster,grid trial,2,,,,,,,,,old grid with the M7 pair centred on the tiles; 1.952% VDD and 1.998% VSS
grid-trial-5,6e9f1f6,ssm_cluster,grid trial,2,,,,,,,,,grid-trial-2 with the M7 pair centred; 0.917% VDD and 0.928% VSS; group 23 um wide
grid-trial-6,6e9f1f6,ssm_cluster,grid trial,2,,,,,,,,,two M9 pairs (14.6 um) with M8 2 um every 6 um and the M7 pair centred; 1.056% VDD and 1.055% VSS; taken
cluster-route-17,638c331,ssm_cluster,ECO,2,,,,,,,3311,109,grid of grid-trial-6; route WNS -121.3; the second repair round swapped or resized 8602 cells and routed 19288 nets again; overflowed and stopped on shorts; dropped
cluster-route-18,638c331,ssm_cluster,ECO patch,2,47526,,,0.3,0,5.4,0,0,one repair round; patch adds the SLVT bound and a hold repair; 1561 nets routed in the patch
signoff-cluster-8-se,638c331,ssm_cluster,sign-off slack electrical,2,,,,-3.7,-6.7,9.7,,,layout of cluster-route-18; four endpoints from u_tile7's room into the pending flags
flat-timing-3,638c331,ssm_cluster,flat timing,2,,,,2.6,,1.4,,,layouts of tile-route-6 and cluster-route-18; all four sessions pass; worst hold +1.4 in shift at FF (rst_n into the synchronizer's first stage); +5.8 from axi_rst_n at SS in shift
cluster-route-19,638c331,ssm_cluster,ECO patch,2,47530,,,-0.2,,4.9,0,0,patch with useful skew at the room's capture (no register qualified: the pending flags are on port paths) and the reset bypass buffers
patch-trial-1,638c331,ssm_cluster,ECO trial,2,,,,-19.4,,,,,on cluster-route-19: each x1 gate on the worst room paths to x2; the repeaters' loads grew and setup fell from -0.2 to -19.4; not used
patch-trial-2,638c331,ssm_cluster,ECO trial,2,,,,7.5,,4.9,,,on cluster-route-19: setup repair aimed at 8 ps resized 16 cells (2 up 8 down 6 Vt) and moved no other
cluster-route-20,638c331,ssm_cluster,ECO patch,2,47530,,,0.4,,2.7,0,0,patch-trial-2's repair before the patch's own routing
signoff-cluster-9-se,638c331,ssm_cluster,sign-off slack electrical,2,,,,-3.7,-8.5,10.4,,,layout of cluster-route-20; the repair's gain was lost in the routing of the other edits
cluster-route-21,638c331,ssm_cluster,ECO patch,2,47530,,,6.9,0,4.7,0,0,the patch routes its edits and then repairs setup at 8 ps on their wires; 16 nets routed after
signoff-cluster-10-se,638c331,ssm_cluster,sign-off slack electrical,2,,,,2.9,0,10.0,,,layout of cluster-route-21; slack and electrical passed
top-ir-2,30869b5,ssm_cluster,top IR,2,,,,,,,,,layout of cluster-route-21; worst 1.065% at the top (u_tile0 VDD) and 1.712% with the tile's at 1.25 x peak; passes
signoff-cluster-11,30869b5,ssm_cluster,sign-off,2,,4790,,2.9,0,10.0,,0,layout of cluster-route-21 with --record; IR 1.155% VDD and 1.150% VSS; power 318.81 mW; SIGNOFF PASS
flat-timing-4,30869b5,ssm_cluster,flat timing,2,,,,5.9,,1.1,,,"layouts of tile-route-6 and cluster-route-21; all four sessions pass; hold +8.2 FF func, +18.6 SS shift, +1.1 FF shift (rst_n into the synchronizer's first stage)"
ci-1,30869b5,both,CI,2,,,,,,,,,clean clone with an empty HOME; 13 passed 0 failed in 38 minutes; both layouts identical to the working tree's
own-checks-2,30869b5,both,own checks,2,,,,,,,,,"working tree on the layouts of tile-route-6 and cluster-route-21: SLVT 24.00% tile and 17.10% cluster; axi_clk within 19.8 ps of clk (shift SS) and 10.2 ps (func FF); floorplan, scan flush and reset checks pass; each check rejects its bad input"
ci-2,759feb2,both,CI,2,,,,,,,,,clean clone with an empty HOME; 13 passed 0 failed in about 38 minutes
make-signoff-2,6c7972c,both,make signoff,2,,,,2.9,,1.1,,,in the clean clone of ci-1 (levels built there from commit 30869b5 and pulled to 6c7972c without a changed input); both SIGNOFF PASS with record passed; gate checks own checks top IR tile and flat timing and floorplan checks pass; exit 0 in 89 minutes
ci-3,00d3332,both,CI,2,,,,,,,,,clean clone with an empty HOME; 13 passed 0 failed in about 26 minutes
signoff-cluster-12-slack,150890b,ssm_cluster,sign-off slack,2,,,,2.9,,10.0,,,layout of cluster-route-21 with --only slack; setup 2.9 func SS and hold 13.9 func FF and 10.0 shift FF as in signoff-cluster-11
signoff-tile-6-slack,150890b,ssm_tile,sign-off slack,2,,,,37.6,,13.4,,,layout of tile-route-6 with --only slack; setup 37.6 func SS and hold 13.4 func FF as in signoff-tile-5
timer-correlation-1,150890b,both,timer correlation,2,,,,,,,,,the ECO's timing against sign-off's on the layouts of tile-route-6 and cluster-route-21; cluster setup within 50 ps read -12.6 to +30.4 ps from sign-off on the flow's extraction and -6.7 to +2.1 on sign-off's; ECO setup margin 3 ps cluster and 1 ps tile
clock-insertion-1,150890b,ssm_cluster,clock insertion,2,,,,,,,,,make clock-insertion on layouts rebuilt from the commit in a scratch clone and identical to tile-route-6 and cluster-route-21; clk mean arrival 648.4 ps SS 463.8 TT 358.0 FF; 663.8 ps at SS with sign-off's extraction
bump-table-1,150890b,ssm_cluster,bump table,2,,,,,,,,,make bump-table on the same layout; 98 bumps (49 VDD and 49 VSS) in 14 columns and 7 rows; every feed point on an M9 strap of its own net
top-power-1,150890b,ssm_cluster,top power,2,,,,,,,,,same layout loaded as by scripts/top_ir.tcl and then report_power; the top's cells 36.9 mW at TT with the timer's default activity against 23.45 mW in signoff-cluster-11
tile-route-7,150890b,ssm_tile,ECO,2,,,,18.7,0,16.0,0,0,working tree: one registered room and LVT clock buffers in the tile's tree; the tile's own insertion 187 to 195 ps at SS against 250 to 264 before
cluster-route-22,150890b,ssm_cluster,ECO,2,,,,2.8,,15.0,0,0,working tree: designed trunk balanced on estimated wires only; on the extracted layout the register groups stood 55 ps apart (east 528 south-west 473 tile registers about 498 ps at SS)
cluster-route-23,150890b,ssm_cluster,ECO,2,41083,,,10.2,,15.0,0,0,scratch: the same with the ECO's balance of the groups on the extracted layout
cluster-route-24,150890b,ssm_cluster,ECO,2,37473,,,9.0,,15.0,0,0,scratch: no setup repair on the global routes; the ECO resized 110 cells and inserted no setup buffer where the route stage had added 5406
cluster-route-25,150890b,ssm_cluster,ECO,2,36102,,,5.3,,5.3,0,0,scratch: as cluster-route-24 with a hold margin of 5 ps; hold buffers 10571 against 11941
cluster-route-26,150890b,ssm_cluster,ECO,2,,,,-107.7,,5.4,0,,scratch: distributor output registers unfenced; they landed in the channel between the rows and the far tiles' state buses detoured (150 ps on one stage); rejected
cluster-route-27,150890b,ssm_cluster,route,2,,,,,,,1,,scratch: token output pins under each column on the south edge; global routing overflowed at 153% near (99.2 150.5) um; rejected
cluster-route-28,150890b,ssm_cluster,ECO,2,,,,-6.6,,5.2,0,0,scratch: token outputs at the south edge's east end without setup repair on the global routes; the ECO's own edits lost 49 ps once routed; route-stage repair kept
cluster-route-29,d487e7b,ssm_cluster,ECO,2,40832,,,3.0,,5.1,0,0,working tree: all of the above kept with repair aimed at 0 before the ECO and 3 ps in it; the ECO ended on its margin
cluster-route-30,d487e7b,ssm_cluster,ECO,2,36516,,,20.7,,5.7,0,0,scratch: repair aimed at 10 ps before the ECO and 13 in it; kept
bench-bad2,7f2ec1e,ssm_cluster,bench,2,,,,,,,,,signoff --only bench on a copy whose tile counts two pair promises; pair_overflow in the workload mixed special and stalls runs
bench-bad3,7f2ec1e,ssm_cluster,bench,2,,,,,,,,,signoff --only bench on a copy whose tile leaves out the new pair promise; pair_overflow in the same runs
bench-cluster-2,7f2ec1e,ssm_cluster,bench,2,,,,,,,,,signoff --only design bench with the queue room and dense order runs; dense order 1.0039 lane cycles an update with four queue entries (two K = 4 groups 8 and 6 cycles late); queue room passes
mutant-undercount-1,7f2ec1e,ssm_cluster,bench,2,,,,,,,,,bench on a copy whose queue room leaves out the new promise with the RTL assertions off; queue room run fails on its watchdog
mutant-promise-1,7f2ec1e,ssm_cluster,bench,2,,,,,,,,,bench on a copy whose queue room counts two promises with the RTL assertions off; queue room run fails on its watchdog
bench4,d487e7b,ssm_cluster,bench,2,,,,,,,,,signoff --only design bench with five queue entries; 16 of 16 items pass; dense order and sustained runs 1.0 lane cycles an update
so-3,599e0b4,ssm_tile,sign-off rtl,2,52801,,,,,,,,signoff --only rtl on the provable synthesis: 8492 of 9044 registers proved and 552 on 20000 random cycles (608 without the provable form on the same RTL); the equivalence checker proves the whole netlist
power-k1-tile,7f2ec1e,ssm_tile,sign-off power,2,,,,,,,,,signoff --only power over the K = 1 window 142.6 to 1637.1 ns; 36.04 mW
power-k4-tile,7f2ec1e,ssm_tile,sign-off power,2,,,,,,,,,signoff --only power over the K = 4 window 2170.9 to 5160 ns; 36.65 mW
power-k1-cluster,7f2ec1e,ssm_cluster,sign-off power,2,,,,,,,,,signoff --only power over the K = 1 window with each tile at its own K = 1 figure; 323.85 mW (the top's cells 35.50 mW)
power-k4-cluster,7f2ec1e,ssm_cluster,sign-off power,2,,,,,,,,,signoff --only power over the K = 4 window with each tile at its own K = 4 figure; 316.83 mW (the top's cells 23.64 mW)
handoff-2,150890b,both,hand-off views,2,,,,,,,,,make handoff on the layouts of tile-route-6 and cluster-route-21 in a worktree; tile readback passes; cluster readback failed on its token outputs on the east edge; setup within 0.7 ps of sign-off and hold of the stand-alone SDC up to 16.4 ps pessimistic
tile-route-11,96722d2,ssm_tile,ECO,2,58733,8565,61.60,27.3,0,16.2,0,0,frozen outline 118.80 um; provable synthesis (52758 cells and 9177 registers); two registered rooms and five queue entries; LVT clock tree
cluster-route-31,96722d2,ssm_cluster,ECO,2,34858,,,13.0,0,5.1,0,0,designed clk trunk balanced again in the ECO; repair aimed at 10 ps before the ECO and 13 in it; hold margin 5 ps; token outputs at the south edge's east end
clock-insertion-2,96722d2,ssm_cluster,clock insertion,2,,,,,,,,,make clock-insertion on cluster-route-31: clk mean arrival at the top's registers 492.7 ps SS 374.2 TT 305.6 FF (468.0 to 508.9 at SS); axi_clk 495.5 SS 283.6 FF
signoff-tile-7,96722d2,ssm_tile,sign-off,2,,8565,,27.7,0,16.2,,0,layout of tile-route-11 with --record; SIGNOFF PASS; power 35.50 mW over the K = 4 window; mutant survivors 8 97 and 109
own-checks-3,96722d2,both,own checks,2,,,,,,,,,working tree on tile-route-11 and cluster-route-31: SLVT 14.97% tile and 23.79% cluster; axi_clk within 2.8 ps of clk at SS and 22.0 ps at FF; floorplan and scan checks pass (tile 61.60% placed); scan flush and reset check pass; each check rejects its bad input
signoff-cluster-13,96722d2,ssm_cluster,sign-off,2,,4826,,12.7,0,5.2,,0,layouts of tile-route-11 and cluster-route-31 with --record; SIGNOFF PASS 29 checks; IR 1.118% VDD at u_tile0 and 1.107% VSS at u_tile3; power 320.5 mW over the K = 1 window; mutants 29 of 30 and 19 of 20; coverage 100% lines 99.3% branches
top-ir-3,96722d2,ssm_cluster,top IR,2,,,,,,,,,make top-ir on cluster-route-31 with the tile at 35.5 mW: top at most 1.024% VDD (u_tile0) 1.019% VSS (u_tile3); the top's cells 0.591% VSS; at most 1.708% with the tile's 0.342% at 1.25 times peak
flat-timing-5,96722d2,ssm_cluster,flat timing,2,,,,25.4,,5.2,,,layouts of tile-route-11 and cluster-route-31; all four sessions pass; hold +5.2 at FF in func and shift; tile timing passes
bump-table-2,96722d2,ssm_cluster,bump table,2,,,,,,,,,make bump-table on cluster-route-31; the same 98 bumps and straps as bump-table-1
tile-drc-seed2,424dd34,ssm_tile,sign-off drc,2,,,,,,,,0,signoff --only drc --seed 2 on tile-route-11; 36 of the die's 144 windows; DRC passes
tile-drc-seed3,424dd34,ssm_tile,sign-off drc,2,,,,,,,,0,signoff --only drc --seed 3 on tile-route-11; 36 of the die's 144 windows; DRC passes
handoff-3,424dd34,both,hand-off views,2,,,,,,,,,make handoff on tile-route-11 and cluster-route-31; every view built and read back; LEF pins and straps and GDS extents pass at both levels and the cluster's token outputs now sit on the south edge; misses: tile shift-mode setup read 2.0 to 2.7 ps from sign-off on paths of 7.5 ns slack against a 1 ps tolerance; the cluster's stand-alone SDC reads shift hold at FF -16.0 ps against sign-off's +5.2 (21.2 ps of pessimism against 20 allowed)
ci-4,424dd34,both,CI,2,,,,,,,,,clean clone with an empty HOME; 14 passed and 1 failed: the equivalence check of the tile's final netlist ended undecided (exit 2 after 891 s) with op_queue_room and queue_read_pointer unpaired; the cluster's was not reached
equiv-tile-2,a4613db,ssm_tile,equivalence,2,,,,,,,,,the equivalence checker on the tile's synthesized netlist with 300 s: undecided (exit 2); 1556 points unpaired from op_queue_room and queue_read_pointer
equiv-tile-3,a4613db,ssm_tile,equivalence,2,,,,,,,,,the same on the final netlist with rst_n = 0 named for 4 cycles: still searching after 12 minutes and stopped
equiv-cluster-1,a4613db,ssm_cluster,equivalence,2,,,,,,,,,make equiv-ssm_cluster on cluster-route-31: EQUIVALENT in 47 s
equiv-tile-4,a4613db,ssm_tile,equivalence,2,,,,,,,,,the synthesized netlist in the checker's reset mode with rst_n = 0 for 4 cycles and 600 s: undecided (exit 2); the reset leaves the queue's data registers unset
ci-5,34698d2,both,CI,2,,,,,,,,,make equiv and make equiv-selftest in the clean clone of ci-4 pulled to 34698d2 (no build input changed): the tile's check undecided after 750 s and accepted as the miss that signoff/pending lists; the cluster EQUIVALENT in 42 s; the selftest finds the swapped gate (exit 1); the other 14 steps passed in ci-4
make-signoff-3,424dd34,both,make signoff,2,,,,12.7,,5.2,,,in a clean clone of 96722d2 (levels built there identical to tile-route-11 and cluster-route-31 but for the SPEF date line) pulled to 424dd34 without a changed input; SIGNOFF PASS at both levels with the record check passing; gate checks own checks top IR tile and flat timing (all four sessions) and floorplan checks pass; no target failed; 101 minutes
signoff-tile-8,424dd34,ssm_tile,sign-off,2,,8565,,27.7,0,16.2,,0,make-signoff-3 in the clean clone; SIGNOFF PASS
signoff-cluster-14,424dd34,ssm_cluster,sign-off,2,,4826,,12.7,0,5.2,,0,make-signoff-3 in the clean clone; SIGNOFF PASS 29 checks with the record check passing
queue-select-trial-1,17cc7f9,ssm_tile,synthesis,2,53709,,,,,,,,the input queue read as an AND-OR select of five entries with per-entry write enables: 53709 cells and EQUIVALENT in 12 s on the synthesized netlist; not kept (951 cells over the read index held in range)
equiv-tile-5,17cc7f9,ssm_tile,equivalence,2,52791,,,,,,,,the input queue's read index held in range and one write enable an entry: the equivalence checker gives EQUIVALENT for the synthesized netlist (52791 cells) in 12 s
tile-function-1,17cc7f9,ssm_tile,sign-off bench,2,,,,,,,,,signoff --only lock design bench on the RTL with the read index held in range: design and bench pass; bench_lane_cycles_per_update 1
cluster-function-1,17cc7f9,ssm_cluster,sign-off bench,2,,,,,,,,,signoff --only lock design bench coverage mutants: pass; coverage 100% of lines and 99.0% of branches (298 of 301: the reset synchronizer's test_mode arms and the queue read index's hold arm that no reset reaches); mutants 29 of 30 and 19 of 20
tile-route-12,a87fb9d,ssm_tile,ECO,2,58248,8572,61.15,82.2,0,15.9,0,0,the input queue's read index held in range (52791 synth cells and 9177 registers); the route stage's repair reached +62.4 ps with more SLVT and the ECO held SLVT at 24.0%; built again identically in a clean clone of 06bf3a1
cluster-route-32,a87fb9d,ssm_cluster,ECO,2,34579,4529,,13.6,0,5.2,0,0,on the views of tile-route-12; same flow and settings as cluster-route-31; built again identically in a clean clone of 06bf3a1
equiv-tile-6,a87fb9d,ssm_tile,equivalence,2,,,,,,,,,make equiv-ssm_tile on tile-route-12: EQUIVALENT in 32 s
signoff-tile-9,a87fb9d,ssm_tile,sign-off,2,,8572,,83.7,0,15.9,,0,layout of tile-route-12; SIGNOFF FAIL on the record check alone (figures of tile-route-11 recorded); every other check passes
signoff-tile-10,06bf3a1,ssm_tile,sign-off,2,,8572,,83.7,0,15.9,,0,layout of tile-route-12 with --record; SIGNOFF PASS; power 36.26 mW over the K = 4 window; IR 0.346% VDD 0.371% VSS; mutant survivors 8 97 107 and 108; RTL check 8629 of 9177 registers proved
signoff-cluster-15,06bf3a1,ssm_cluster,sign-off,2,,4529,,12.7,0,5.2,,0,layouts of tile-route-12 and cluster-route-32 with --record; SIGNOFF PASS 28 checks; IR 1.141% VDD at u_tile0 and 1.131% VSS at u_tile3; power 324.83 mW over the K = 1 window; mutants 29 of 30 and 19 of 20; coverage 100% lines 99.0% branches
gate-checks-4,06bf3a1,both,gate checks,2,,,,,,,,,make gate-checks on tile-route-12 and cluster-route-32: scan flush and four-state reset check pass at both levels and reject their bad inputs
own-checks-4,06bf3a1,both,own checks,2,,,,,,,,,make own-checks on tile-route-12 and cluster-route-32: SLVT 24.00% tile and 23.90% cluster; clk 489.7 ps SS 303.6 FF against axi_clk 497.1 and 285.5 (7.4 and 18.1 ps apart); each check rejects its bad input
flat-timing-6,06bf3a1,ssm_cluster,flat timing,2,,,,23.7,,1.5,,,layouts of tile-route-12 and cluster-route-32; all four sessions pass; hold +5.2 at FF in func and shift and +1.5 in shift at SS (axil_wdata[2] to u_axi.data[2]); tile timing passes
floorplan-checks-3,06bf3a1,both,floorplan check,2,,,61.15,,,,,,make check-floorplan at both levels: pass; tile 61.15% placed and 16 chains of at most 574; top 8 chains of at most 604; widest channel 9.94 um
top-ir-4,06bf3a1,ssm_cluster,top IR,2,,,,,,,,,make top-ir on cluster-route-32 with the tile at 36.26 mW: top at most 1.045% VDD (u_tile0) 1.041% VSS (u_tile3); the top's cells 0.584% VDD; at most 1.770% with the tile's 0.371% at 1.25 times peak
clock-insertion-3,06bf3a1,ssm_cluster,clock insertion,2,,,,,,,,,make clock-insertion on cluster-route-32: clk mean arrival at the top's registers 489.7 ps SS 371.8 TT 303.7 FF (467.7 to 509.7 at SS); axi_clk 497.1 SS 285.5 FF
bump-table-3,06bf3a1,ssm_cluster,bump table,2,,,,,,,,,make bump-table on cluster-route-32; the same 98 bumps and straps as bump-table-2
cell-classes-2,06bf3a1,both,cell classes,2,,,,,,,,,make cell-classes on tile-route-12 and cluster-route-32: tile 58248 and top 34579 as placed as sign-off counts; 500563 in all; buffers 14% with the clock trees
equiv-cluster-2,06bf3a1,ssm_cluster,equivalence,2,,,,,,,,,make equiv-ssm_cluster on cluster-route-32: EQUIVALENT in 67 s
handoff-4,06bf3a1,both,hand-off views,2,,,,,,,,,make handoff on tile-route-12 and cluster-route-32 outside a git checkout: every view built and every readback item passes at both levels (views within 0.1 ps of signoff-tile-10 and signoff-cluster-15; the hand-off SDC reads cluster hold at FF in shift 5.1 ps worse against a bound of 22.6); the manifest failed for want of a commit there
ci-6,77b20cf,both,CI,2,,,,,,,,,clean clone with an empty HOME: 15 passed and 0 failed in 1613 s; the tile's equivalence EQUIVALENT
make-signoff-4,65a14fb,both,make signoff,2,,,,12.7,,5.2,,,in a clean clone of 06bf3a1 (layouts identical to tile-route-12 and cluster-route-32 but for time stamps) pulled to 65a14fb without a changed build input; SIGNOFF PASS at both levels with the record check passing; gate checks own checks top IR tile and flat timing and floorplan checks pass; exit 0 after 5252 s
signoff-tile-11,65a14fb,ssm_tile,sign-off,2,,8572,,83.7,0,15.9,,0,make-signoff-4 in the clean clone; SIGNOFF PASS 27 checks
signoff-cluster-16,65a14fb,ssm_cluster,sign-off,2,,4529,,12.7,0,5.2,,0,make-signoff-4 in the clean clone; SIGNOFF PASS 29 checks
release-drc-tile-2,06bf3a1,ssm_tile,sign-off drc,2,,,,,,,,0,signoff --only drc --seed 2 on tile-route-12; 36 of the die's 144 windows; DRC passes in 437 s
release-drc-tile-3,06bf3a1,ssm_tile,sign-off drc,2,,,,,,,,0,signoff --only drc --seed 3 on tile-route-12; 36 of the die's 144 windows; DRC passes in 382 s
release-drc-cluster-2,06bf3a1,ssm_cluster,sign-off drc,2,,,,,,,,0,signoff --only drc --seed 2 on cluster-route-32; 348 of the die's 1740 windows; DRC passes in 4377 s
release-drc-cluster-3,06bf3a1,ssm_cluster,sign-off drc,2,,,,,,,,0,signoff --only drc --seed 3 on cluster-route-32; 348 of the die's 1740 windows; DRC passes in 4116 s
release-tile-1,65a14fb,ssm_tile,sign-off release,2,,8572,,83.7,0,15.9,,0,signoff run --release in the clean clone of make-signoff-4; SIGNOFF PASS 27 checks; exit 0 after 970 s
handoff-5,65a14fb,both,hand-off views,2,,,,,,,,,make views in the clean clone of make-signoff-4: every view built and read back; readback summaries equal to handoff-4 and every item passes; manifests written; exit 0 after 627 s
release-cluster-1,65a14fb,ssm_cluster,sign-off release,2,,4529,,12.7,0,5.2,,0,signoff run --release in the clean clone of make-signoff-4; SIGNOFF PASS 29 checks; exit 0 after 1593 s
flat-timing-7,8dd13b0,ssm_cluster,flat timing,2,,,,23.7,,-0.4,,,the flat check now holds the lane clock gates' test enable at 0 in shift mode and reads the constraints again (16 gates freed) as sign-off times those registers; func passes (hold +19.4 SS and +5.2 FF) and shift FF passes (+5.2); shift SS FAILS at -0.4 ps on axil_wdata[2] to u_axi.data[2] because the flat session counts the cluster's port budgets from a tile register (u_tile0 loop3_exponent_base[6] at 509.7 ps early; mean 549.4 over all registers) where the cluster counts them from its own registers (mean 561.5; reference at 523.3 ps early) as sign-off does (+13.2 ps there); tile timing passes with its 2 gates freed
ci-7,8dd13b0,both,CI,2,,,,,,,,,clean clone with an empty HOME: 15 passed and 0 failed in 1572 s
ci-8,7f1c62c,both,CI,2,,,,,,,,,clean clone with an empty HOME after the flat check correction: 15 passed and 0 failed in 1452 s
unit-breakdown-1,19c7b45,both,synthesis breakdown,2,,,,,,,,,make unit-breakdown on the synthesized netlists of the release 1.0 RTL: tile 52791 cells with 9177 registers; 6158 enable registers and hold multiplexers and 6253 inverters at register pins; lane 17308 cells a lane against an estimate of about 14620 from its bit widths; top 13282 cells of which 12583 are registers and their pin cells; glue 78 and 13
flat-timing-8,e1de80a,ssm_cluster,flat timing,2,,,,12.7,,5.2,,,layouts of tile-route-12 and cluster-route-32; port budgets counted from the reference registers of the cluster's own constraint sessions (u_state_out.skid_data[56] for clk and u_axi.data[2] for axi_clk at SS; u_state_out.state_out_data[649] for scan_clk at SS); reference early and late arrival and the top's mean arrival agree with those sessions to 0.1 ps in all four sessions; all pass: func setup +12.7 SS; hold +19.4 SS and +5.2 FF in func; shift hold +13.2 SS and +5.2 FF; the mean over all registers with the tiles' would be 549.4 against 561.5 ps at SS in shift
timing-rejects-5,e1de80a,ssm_cluster,check rejects,2,,,,,,,,,make timing-rejects: the SLVT and clock-tree checks and three flat timing cases fail on their bad inputs (foreign parasitics; a reference register inside a tile; a top mean arrival of 549.4 ps counted with the tiles' registers against 561.5)
top-power-3,d72b6f7,ssm_cluster,top power,2,,,,,,,,,layout of cluster-route-32 loaded as by scripts/top_ir.tcl of d72b6f7 with the activity of top-ir-5; the timer's power of the top's cells is 37.00 mW before and 20.27 mW after a bump terminal is added to VDD (switching 18.25 to 4.83 mW): the new terminal drops the parasitics read before it
top-ir-5,001944f,ssm_cluster,top IR,2,,,,,,,,,make top-ir on cluster-route-32 with the workload's activity over 142.6 to 1637.1 ns (make activity: 4316 of 4316 registers and 2879 ports annotated) and the tile at 36.26 mW; the top's cells 37.00 mW (sequential 8.72; combinational 24.75; clock 3.53) against 34.73 in signoff-cluster-15; top at most 1.051% VDD (u_tile0) and 1.044% VSS (u_tile3); the top's cells 0.783% VDD and 0.830% VSS; at most 1.778% with the tile's 0.371% at 1.25 times peak; passes
top-power-2,ae6a830,ssm_cluster,top power,2,,,,,,,,,same layout and activity as top-ir-5 with sta::instance_power for each cell against the instances of signoff-cluster-15's power report: hold buffers 4.54 against 2.37 mW and AO32 hold multiplexers 2.18 against 1.57 mW; registers 8.72 against 8.52; clock buffers 2.91 against 2.91; repair buffers 13.61 against 14.06; port buffers 1.20 against 1.23
ir-rejects-1,001944f,ssm_cluster,check rejects,2,,,,,,,,,make ir-rejects: three cases fail on their bad inputs (no sources; one bump a rail; no activity file); the few-registers case failed on a SAIF that the reader refused (STA-0169) because its SAIFILE group was not closed
ir-rejects-2,3e420a7,ssm_cluster,check rejects,2,,,,,,,,,make ir-rejects: all four cases fail on their bad inputs (no sources; one bump a rail at 158.8% VDD; no activity file; an activity that annotates 8 of 4316 registers)
make-signoff-5,e1de80a,both,make signoff,2,58248,,,12.7,,5.2,,,release 1.0.1: clean clone of e1de80a; both layouts rebuilt identically to release 1.0 (netlists and DEF byte for byte); SIGNOFF PASS ssm_tile (27 passed) and ssm_cluster (29 passed) with the record check passing; gate checks own checks top IR tile timing flat timing (all four sessions pass; shift hold +13.2 SS) and both floorplan checks pass; exit 0 in 5542 s
cg-synth-1,cbfc987,ssm_tile,synthesis,2,42959,6539,,,,,,,"inferred clock gates (ICGx4, 4 to 16 bits a gate): 391 gates for 6124 bits; 67 hold multiplexers against 5742; 6844 inverters against 10819; area is the synthesis estimate"
cg-place-1,cbfc987,ssm_tile,placement,2,45431,7590,55.79,46.4,0,-0.8,,,"cells as placed against 55878 of the release placement (+21.2 ps, -1.5 ps hold); 17001 SLVT cells against 5455; hold before the clock tree"
cg-synth-2,cbfc987,ssm_tile,synthesis,2,42394,6497,,,,,,,"the same with ICGx1 and at most 12 bits a gate: 544 gates, 70 hold multiplexers"
cg-place-2,cbfc987,ssm_tile,placement,2,44923,7549,55.48,32.3,0,-1.4,,,"ICGx1 variant; 16861 SLVT cells; not kept"
cg-cluster-synth-1,cbfc987,ssm_cluster,synthesis,2,11695,1942,,,,,,,"100 inferred gates for 1578 bits; 2356 hold multiplexers against 4001; the 2432 enable bits that drive ports or tiles stay ungated; tiles aside"
cg-cluster-place-1,cbfc987,ssm_cluster,placement,2,23436,3594,71.12,55.0,0,6.0,,,"release tile views; cells as placed tiles aside against 25711 (+32.1 ps, +6.0 ps hold); hold before the clock tree"
cg-equiv-1,cbfc987,ssm_tile,equivalence,2,,,,,,,,,"synthesized netlist with inferred gates: EQUIVALENT in 83 s with scan_en and test_mode at 0"
cg-equiv-2,cbfc987,ssm_tile,equivalence,2,,,,,,,,,"placed netlist of cg-place-1: EQUIVALENT in 64 s"
cg-equiv-3,cbfc987,ssm_cluster,equivalence,2,,,,,,,,,"synthesized top with inferred gates: EQUIVALENT"
cg-scan-flush-1,cbfc987,ssm_tile,scan flush,2,,,,,,,,,"placed netlist of cg-place-1: 16 chains of 567 to 574 flops flushed"
cg-scan-flush-2,cbfc987,ssm_tile,scan flush,2,,,,,,,,,"bad case: one inferred gate keeps its test enable tied low; FAIL on chains 12 to 15 as it should"
cg-scan-flush-3,cbfc987,ssm_cluster,scan flush,2,,,,,,,,,"placed top of cg-cluster-place-1 with the release tile netlist: 136 chains flushed"
cg-power-1,cbfc987,ssm_tile,sign-off power,2,,,,,,,,,"signoff run --only power on the release placed layout: ERROR, extraction found no routed net; not run on the attempt"
cg-power-2,cbfc987,both,vectorless power,2,,,,,,,,,"timer report_power at typical on placement parasitics with default activity: tile 139 mW release and 86 mW attempt; top 5.1 and 6.2 mW; not a workload figure"
cg-power-3,cbfc987,ssm_tile,power estimate,2,,,,,,,,,"from signoff-tile-10 activity and instance power: 3662 of the 6124 gated registers load in 6% of cycles and draw 5.08 mW; estimate 7 to 10 mW less at the K = 4 window"
cg-gatesim-1,cbfc987,ssm_tile,gate-level bench,2,,,,,,,,,"signoff run --only gatesim on the synthesized netlist and placed layout of cg-place-1: PASS 22 of 22 items in 418 s"
cg-slvt-1,cbfc987,ssm_tile,SLVT trial,2,,,,46.4,,,,,"the ECO's SLVT limit on the placed layout of cg-place-1 on placement parasitics: 17001 to 10903 SLVT cells (24.0%), setup unchanged; the release placement stays at 5455 (9.8%)"
phase-synth-0,2f41358,ssm_tile,synthesis,2,52791,7378,,,,,,,release build's synthesis stage (tile-route-12; same stage key as 2f41358) read again for the register phase baseline; 6244 inverters at register pins; 10819 inverters in all
phase-place-0,2f41358,ssm_tile,placement,2,55878,8320,61.15,21.2,0,-1.5,,,release build's placement stage read again; cells as placed by scripts/cell_classes.tcl; hold before the clock tree
phase-synth-1,27be629,ssm_tile,synthesis,2,49953,7333,,,,,,,register outputs' inverters folded into their readers after synthesis (scripts/register_phase_map.py): 2838 inverters removed and 2717 cells rewritten; 3412 inverters at register pins; registers unchanged
phase-place-1,27be629,ssm_tile,placement,2,53547,8456,62.15,28.1,0,-1.4,,,cells as placed -2331 against phase-place-0 but placed cell area +135.5 um2 (428 more repair buffers); hold before the clock tree
phase-equiv-1,27be629,ssm_tile,equivalence,2,,,,,,,,,mapped synthesized netlist against the RTL: EQUIVALENT exit 0 after 14 s
phase-equiv-bad-1,27be629,ssm_tile,equivalence,2,,,,,,,,,copy of the mapped netlist with the select pins of one folded OAI22x1 swapped: NOT-EQUIVALENT exit 1 at out_data[10] as expected
phase-logic-1,27be629,ssm_tile,sign-off rtl and equiv,2,,,,,,,,,signoff --only rtl;equiv with the mapped netlist and the placed DEF: both pass; rtl proves 8633 of 9177 registers and 544 points rest on random runs with no difference
phase-power-0,2f41358,ssm_tile,sign-off power,2,,,,,,,,,signoff --only power on the placed DEF of phase-place-0: ERROR extraction found no routed net after 435 s; power needs a routed build
phase-power-1,27be629,ssm_tile,sign-off power,2,,,,,,,,,signoff --only power on the placed DEF of phase-place-1: stopped once phase-power-0 showed that a placed DEF cannot give power
phase-trial-polarity,2f41358,ssm_tile,synthesis,2,52791,7378,,,,,,,synthesis without the same-polarity rule: the same netlist as phase-synth-0 and every register in the RTL's polarity by its register record; not kept
phase-trial-free,2f41358,ssm_tile,synthesis,2,53628,7380,,,,,,,free register policy with kept registers; with and without the same-polarity rule alike: no register stored inverted and 837 more cells; not kept
phase-trial-rtl,2f41358,ssm_tile,synthesis,2,52712,7388,,,,,,,collection entries stored inverted in the RTL (uncommitted): 79 fewer cells but an inverter moved onto each entry's hold arm; not kept
lane-sub-0,2f41358,ssm_tile,synthesis by unit,2,55390,7341,,,,,,,"the tile synthesized with the lane's sub-units kept apart; one lane 17714 cells: update terms 4534, prepare 1719, align 2397, carry 1489, round 1042, output terms 1313, three-term align 657, registers and selects 4565"
lane-sub-2,56f68f8,ssm_tile,synthesis by unit,2,53792,7165,,,,,,,"as lane-sub-0 with weight times x shared, the sticky bit from a mask and one adder in each carry stage; one lane 16910 cells: update terms 4255, carry 1006, the rest within 40 cells"
lane-sub-shifters,56f68f8,ssm_tile,synthesis by unit,2,50748,,,,,,,,"measurement only, not a design: the six-term shifters taken out leave 494 cells an alignment against 1194, about 117 cells a shifter"
lane-synth-0,2f41358,ssm_tile,synthesis,2,52791,7378,,-149.0,-80927,,,,"release 1.0's tile stages; ideal clocks and fan-out wires before repair"
lane-synth-1,5d87ce9,ssm_tile,synthesis,2,51894,7267,,-177.8,-87368,,,,"weight times x shared by both sums and the roundings' sticky bit from a mask; ideal clocks and fan-out wires before repair"
lane-place-0,2f41358,ssm_tile,placement,2,57610,8320,61.15,21.2,0,-1.5,,,"release 1.0's placed tile at 118.80 um; 55878 cells as placed (lane-classes-0); hold before the clock tree"
lane-place-1,5d87ce9,ssm_tile,placement,2,56832,8212,60.36,23.7,0,-1.5,,,"55100 cells as placed (lane-classes-1); hold before the clock tree"
lane-synth-2,56f68f8,ssm_tile,synthesis,2,52660,7209,,-139.4,-40190,,,,"and one adder in each carry stage; the enable registers' hold multiplexers map as AO32x1 and INVx1 where lane-synth-1 had OAI22x1 (about 1000 cells either way)"
lane-place-2,56f68f8,ssm_tile,placement,2,57613,8139,59.83,20.9,0,-1.5,,,"55881 cells as placed (lane-classes-2); hold before the clock tree; kept"
lane-signoff-power-0,2f41358,ssm_tile,sign-off power,2,,,,,,,,,"signoff run --only power on the placed DEF of lane-place-0: FAIL, extraction found no routed net; sign-off's power needs a routed layout"
lane-power-0,409fdc6,ssm_tile,placed power,2,,,,,,,,,"make placed-power on lane-place-0: 25.80 mW at the K = 4 window (sequential 11.8, combinational 13.9), typical corner, placement parasitics, ideal clocks; bench passed on the placed netlist"
lane-power-2,409fdc6,ssm_tile,placed power,2,,,,,,,,,"make placed-power on lane-place-2: 25.10 mW (sequential 11.7, combinational 13.3); bench passed on the placed netlist"
lane-test-2,56f68f8,ssm_tile,lane test,2,,,,,,,,,"make lane-test: 400 groups, 128000 updates and 4000 outputs equal to the model; ties to even 2620, to odd 2596, carry out 1542, flush 137, cancellation 585"
lane-rejects-1,56f68f8,ssm_tile,lane test,2,,,,,,,,,"make lane-rejects: the lane test fails on ties away from zero, a sticky mask one bit short and a zero x not counted as zero"
lane-bench-2,56f68f8,both,bench,2,,,,,,,,,"the cluster bench with the lane clock and operand room probes: all 11 runs pass, 1.0000 lane cycles per update"
lane-equiv-2,701ad4d,ssm_tile,lane equivalence,2,,,,,,,,,"make lane-equiv: the lane proved equal to release 1.0's, 15125 points; the ties-away lane leaves 8 unproven and fails"
lane-signoff-bench-2,701ad4d,ssm_tile,sign-off bench,2,,,,,,,,,"signoff run --only design,bench: 2 passed, bench 14 of 14 items"
lane-signoff-mutants-2,701ad4d,ssm_tile,sign-off mutants,2,,,,,,,,,"signoff run --only coverage,mutants: both pass; survivor 5 inverts bit 0 of a sticky mask constant, which the lane test catches at 12 of 13 positions and make lane-equiv at the 13th (bit 12 with no leading zero; 3 points unproven)"
lane-classes-0,2f41358,ssm_tile,cell classes,2,55878,,,,,,,,"scripts/cell_classes.tcl on the placed DEF of lane-place-0: logic 43040, setup buffers 2723, slew and fanout buffers 456, port buffers 468, registers 9177; taps 1732 apart"
lane-classes-1,5d87ce9,ssm_tile,cell classes,2,55100,,,,,,,,"on lane-place-1: logic 42067, setup buffers 2847, slew and fanout buffers 527"
lane-classes-2,56f68f8,ssm_tile,cell classes,2,55881,,,,,,,,"on lane-place-2: logic 43005, setup buffers 2612, slew and fanout buffers 605"
buf-analysis-1,cac9005,ssm_cluster,hold reading,2,34579,,,12.7,,5.2,,,port hold need against hold buffers on the final top of cluster-route-32 in func and shift at SS and FF; a state bit needs 61.5 ps at FF (shift) of which 44.9 is OCV and carries 5 hold buffers; least hold slack on the state ports 34.2 ps at FF and 108.9 ps at SS; 3345 of their 5270 hold buffers lie beyond the need at the 5 ps margin; the timer credits no common clock path between the reference register and a port's capture register
buf-analysis-2,cac9005,ssm_cluster,buffer reading,2,34579,,,,,,,,buffers traced to their drivers and loads on the final top of cluster-route-32; 8513 of the 8892 setup repair buffers come from the timing-driven global placement's repair and 379 from the ECO; 7081 are repeaters on the tile buses; no log reports a repair against crosstalk; setup repair buffers draw 14.06 mW and hold buffers 2.37 mW of the top's 34.73 mW (signoff-cluster-15)
buf-analysis-3,c730fe3,ssm_cluster,clock tree,2,32485,4096.1,,-1.6,,-5.1,,,the tree stage of cluster-route-32 timed as its repair timed it; sign-off reads the state ports' FF hold 30.4 ps better (median) than the stage with the trunk as signal nets and 2.2 ps better (p5 -4.3 and p95 10.0) with the trunk as clock nets; the operand ports 9.8 ps worse with the trunk as clock nets
buf-cts-1,1d6774c,ssm_cluster,clock tree,2,29335,3734.0,,2.5,,5.0,,,trunk tap and delay nets marked as clock nets; 3328 hold cells at the tree stage against 6480 at the release's (setup -0.2 ps and hold -6.8 ps there); state ports keep 16.3 ps at FF; tree stage 13 s on 3 threads; kept
buf-cts-2,1d6774c,ssm_cluster,clock tree,2,29335,3734.0,,2.5,,5.0,,,as buf-cts-1 with the layout tool's option that aims failing ends at the margin; the same counts and slacks; dropped
buf-cts-3,1d6774c,ssm_cluster,clock tree,2,29273,3729.3,,2.7,,5.0,,,as buf-cts-1 with the layout tool's option that adds nothing at ends that meet the margin; 62 fewer hold cells; dropped
buf-cts-4,67253f6,ssm_cluster,clock tree,2,27587,3573.2,,2.3,,5.1,,,as buf-cts-1 with the kit's HB1xp67 to HB4xp67 delay cells in the hold repair after the tree; 1580 hold cells of 138.5 um2 against 3328 of 295.0 um2; no slew or capacitance or fanout violator; floorplan to tree stage 34 s through make; kept for a routed run
buf-slvt-1,8d08fe7,ssm_tile,SLVT reading,2,58248,,,83.7,,,,,SLVT cells of the final tile of tile-route-12 swapped to LVT in blind steps of 1000 from the most slack; 15.42% at 67.6 ps and 13.70% at 16.1 ps of setup at SS
buf-slvt-2,8d08fe7,ssm_tile,SLVT reading,2,58248,,,67.6,,,,,the ECO's swap back to LVT at a target of 15% with its 10 ps margin on the final tile of tile-route-12 in OpenROAD; 13979 to 8737 SLVT cells (24.00% to 15.00%) and setup at SS from 83.7 to 67.6 ps; proposed as the tile's target (commit 22fb128); not run through the tile's route stage and ECO
buf-slvt-3,8d08fe7,ssm_tile,SLVT reading,2,58248,,,59.7,,,,,the same procedure in the layout tool at targets of 24 20 15 13 12 11 10 5 and 0%; setup at SS 82.2 77.8 59.7 36.8 10.4 10.4 10.4 10.0 and 9.7 ps
buf-cts-5,6df31f0,ssm_cluster,clock tree,2,27581,3571.4,,2.3,,5.1,,,buf-cts-4 with only the clock multiplexers' outputs marked and their select inverters' nets left as signal nets; 1574 hold cells of 137.4 um2; state ports keep 16.9 ps at FF and operand ports 10.9 ps; floorplan to tree stage 52 s through make; kept as the form to route
buf-cts-6,6df31f0,ssm_cluster,clock tree,2,29305,3730.6,,1.5,,5.1,,,buf-cts-5 without the delay cells by a copy of the flow; 3298 hold cells of 291.7 um2; the corrected form of buf-cts-1
