run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells
gplace_queue24,74a3ee3+,gplace,-188.718,-434528.188,,0.0985,,1900220,12577
place_repair,74a3ee3+,place,-15.113,-191.605,-0.532,,,1900220,16106
io_trial_cts,74a3ee3+,trial_cts_propagated,-2.930,-23.638,-1.637,,,1900220,
cts_first_tree,74a3ee3+,cts,-2.934,-243.276,-1.243,,,1900220,
cts,74a3ee3+,cts,-2.942,-48.480,-1.243,,,1900220,19645
route_final_grt,74a3ee3+,global_route,-3.177,-588.827,-1.263,0,,1900220,
route_final,74a3ee3+,route,-4.896,-1407,-1.175,0,0,1900220,19818
pdn_ir_grt,890a10a+,global_route,-3.183,-242.071,-1.083,0,,1979140,
cts_r4,74a3ee3+,cts,-2.934,-155.018,-1.241,,,1900220,
route_r4_grt,74a3ee3+,global_route,-3.036,-79.544,-1.143,0,,1900220,
route_r4,74a3ee3+,route,-2.968,-37.77,-1.153,0,0,1900220,20361
final_1,9451a30+b57ad43,global_route,-3.183,-243.299,-1.077,0,,1979140,12749
release_base,16cd151,signoff,-4.096,-42.31,-0.063,0,0,1991282,19243
release,eff1725,signoff,-4.104,-35.81,-0.056,0,0,1991282,20293
release_2,a9e94ed,signoff,-3.438,-27.68,-0.344,0,0,1991282,20290
trial,3644b60+root-gate patch,cts,-3.951,-72.99,-1.168,,,1991282,
tree_lift,5bd751a,global route gate,-0.442,-78.976,-0.670,0,,1991282,
refresh_gate_trial,5bd751a+runs/power_refresh_gate_trial.diff,cts,,,,,,1991282,
eco_test,42e40d6 (ECO scripts on the routed database of release_2),eco,-0.306,-0.800,-0.106,,0,1991282,
release_3,27f2d39,signoff,-4.260,-31.36,-0.129,0,0,1991282,20694
release_4,06ad9ae (sign-off record at 646f7e6),signoff,-4.239,-31.44,0.024,0,0,1991282,20061
release_4_repeat,c6fb715,signoff,-4.239,-31.44,0.024,0,0,1991282,20061
trial_recovery,60f1921 (tree stage),cts,-2.682,-65.244,-1.265,,,1991282,
release_5,659c14c,global route gate,-0.922,-67.476,-0.902,0,,1991282,
release_6,60f1921,eco (stopped in the half_clk hold stage; GRT-0116),-2.139,-54.362,0.051,,0,1991282,
release_7,d2ea470,signoff (SIGNOFF FAIL: root gates flipped; port skew of half_clk and dram_rclk),-4.741,-36.51,0.047,0,585,1991282,19694
release_8,9cfbfa1,signoff (SIGNOFF FAIL: hold in shift -0.0004 ns at u_sb_rx/_686_; port skew of half_clk and dram_rclk as listed),-4.696,-36.54,-0.0004,0,0,1991282,19618
release_9,23d00a1,signoff (SIGNOFF FAIL: only the four port-skew rows of the pending list with nothing under them),-4.604,-35.96,0.024,0,0,1991282,19609
release_10,2e15a68,signoff (SIGNOFF OPEN: release 1.1; only the dram_dq tool rows and pad loads open),-4.617,-36.04,0.016,0,0,1991282,19607
release_11,4b3ab76,signoff (SIGNOFF OPEN: main after release 1.1 with the last hold stage; same open items),-4.604,-35.96,0.031,0,0,1991282,19611
release_12,12f932b,signoff (SIGNOFF FAIL: record only; setup -4.086 against the recorded -4.617; read-path hold -0.018 ns in the project check),-4.086,-31.83,0.038,0,0,1991282,19600
eco1_1,04384a0,eco1 route (fix step stopped on ODB-0372; 1918 cells added 564 removed 0 moved),-26.201,-4258.27,-0.721,,0,1991282,
release_13,7bd4375,signoff (SIGNOFF FAIL: slack only; the typical-corner dram_dq tool rows missing from pending; OPEN with them restored in 8b0b264),-4.604,-35.96,0.031,0,0,1991282,19611
eco1_2,cff3522,eco1 signoff (SIGNOFF FAIL: record; 30 counter registers miss setup by up to 0.085 ns besides the dram_dq tool rows; 2347 cells added 564 removed 0 moved),-4.604,-36.97,0.032,,0,1991282,21394
eco1_3,a4dbf97,eco1 stage (stopped in sign-off; counter setup -0.772 ns at the end),-4.604,,0.036,,0,1991282,
eco1_4,eco1_2 route,eco1 fix trial (edits on Steiner estimates; margins 0.1/0.3/0.5; counters -0.489 after the last hold stage),-4.604,,0.074,,0,1991282,
eco1_5,eco1_2 route,eco1 fix trial (edits on Steiner estimates; margin 0.1 every round; counters +0.032 after the last hold stage),-4.604,-35.96,0.035,,0,1991282,
eco1_6,eco1_2 route,eco1 fix trial (cff3522 with start-cell outputs split; counters +0.038 after the last hold stage),-4.604,,0.063,,0,1991282,
release_14,1caa1eb,signoff (SIGNOFF OPEN: slack and electrical tool and pad rows; base of release 1.2),-4.604,-35.96,0.031,0,0,1991282,19611
eco1_7,1caa1eb,eco1 signoff (SIGNOFF OPEN: 6 counter registers miss setup by up to 0.030 ns besides the dram_dq tool rows; 2346 cells added 564 removed 0 moved; release 1.2),-4.604,-36.03,0.032,,0,1991282,21395
release_15,83f7ff8,signoff (base equal to release_14 in all 78 stage outputs),-4.604,-35.96,0.031,0,0,1991282,19611
eco1_8,83f7ff8,eco1 stage on release_15 (fix step of eco1_5; counters -0.213 at the end; reverted in eba2305),-4.604,,0.035,,0,1991282,
eco1_10,911c1b4-,eco1 trial on release_14's base (repair margin 0.9 ns before the route; counters +0.043 after the ECO route and +0.045 after the last hold stage),-4.604,,0.036,,0,1991282,
eco1_11,911c1b4,eco1 trial on release_14's base (the change of 911c1b4: margin 0.9 ns and improve_placement; counters +0.199 after the ECO route and +0.217 after the last hold stage),-4.604,,0.032,,0,1991282,
release_16,911c1b4,signoff (SIGNOFF OPEN: slack and electrical tool and pad rows; base of release 1.2.1; equal to release_14 but 4_2_cts_func),-4.604,-35.96,0.031,0,0,1991282,19611
eco1_9,911c1b4,eco1 signoff (SIGNOFF OPEN: only the base's dram_dq tool and pad rows; counters +0.217; 2356 cells added 564 removed 0 moved; release 1.2.1),-4.604,-35.96,0.032,,0,1991282,21407
trial_17,a9fb018,signoff of the trial flow of release 1.3 (SIGNOFF OPEN on the dram_dq tool and pad rows; parts from release_17 at the receive ECO stage),-4.483,-34.17,0.034,0,0,2033779,21846
release_17,a9fb018,signoff (SIGNOFF OPEN: slack and electrical tool and pad rows; release 1.3),-4.446,-34.14,0.042,0,0,2033779,21848
release_18,d1ef345,signoff of the run resumed after the ECO fix stage stopped (SIGNOFF FAIL: clock slew 158.68 ps at three cmd_queue flops; three config_regs setup paths to -0.063 ns; the dram_dq tool and pad rows; insertion check 3.649 ns against 3.5; release 1.4),-4.238,-32.73,0.046,0,0,2033779,22032
trial_19,f2fdd9b/1869a8a,trial of the ECO stages on release_18's routed database (fix to read at 038702f and f2fdd9b; clock and mend at 1869a8a); sign-off slack clocks and electrical only (open only on the dram_dq rows; clock slew 142.65 ps; insertion check 3.428 ns),-3.880,-30.33,0.048,0,0,2033779,
release_19,f2fdd9b/1869a8a,signoff (SIGNOFF OPEN: slack and electrical dram_dq tool and pad rows; worst register path +0.007 ns; clock slew 142.65 ps; release 1.4.1),-3.880,-30.33,0.048,0,0,2033779,22113
trial_20,8c0ecd6,route of the antenna mend with six threads (the route stage stopped after writing its database on a script changed under it; ECO stopped in the fix stage); strict antenna on the routed database: 3 nets over 220 (262; 238; 233) on macro pins without a diode,-0.084,,,0,0,2033779,
release_20,291036b,signoff of the first final GDS (SIGNOFF FAIL: clock slew 160.47 ps at five cmd_queue flops at the typical corner; setup -0.136 ns at a wdata_buf write gate enable at the slow corner; dram_dq typical-corner rows -0.363 ns and the open rows); strict antenna PASS (no gate marked) and TM2.bR 0 markers on that GDS,-4.715,-34.45,0.036,0,0,2033779,
trial_21,999d9c6,clock and mend stages on release_20's read-stage database; sign-off parasitics slack clocks electrical corners on its final GDS (clocks pass; setup fails only on the dram_dq rows; parasitics fail on the two new clock nets named as their cells),-4.715,-34.31,0.032,0,0,2033779,
repeat_21,c6533c5,clean clone with eight threads stopped in the ECO fix stage; DEF equal to release_20's at 2_floorplan 3_place 5_route and 5_eco while the databases' checksums differ,,,,,,2033779,
release_20,291036b/dcb23da,signoff (SIGNOFF OPEN: slack and electrical dram_dq tool and pad rows; worst register path +0.119 ns; clock slew 128.745 ps; strict antenna PASS with no gate marked and TM2.bR 0 markers on the final GDS; release 1.4.2),-4.715,-34.31,0.032,0,0,2033779,25280
