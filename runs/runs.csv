run,rtl_commit,flow_commit,stage,cells,flops,cell_area_um2,core_um,worst_setup_slack_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,record
r01,a69472a,5bb496c,global placement,100661,29301,18226,269.0 x 268.9,-184.3,-615.5,,0.099,,5.7,r01_first_placement.rst
r02,bdf9ec9,9075392,global placement,79998,24146,15213,239.8 x 239.5,8.0,0,,0.0995,,8.6,r02_twelve_banks.rst
r03,bdf9ec9,40e23ae,global placement,79998,24146,15213,239.8 x 239.5,6.3,0,,0.0995,,8.6,as r02 with the M6 to M9 via stacks
r04,bdf9ec9,90fb405,final (GDS),93044,24146,16605,239.8 x 239.5,21.4,0,3.9,0,0,4.0,r04_routed.rst
r05,bdf9ec9,3ad88de,final (GDS),91936,24146,16502,239.8 x 239.5,23.5,0,6.6,0,0,6.5,r04_routed.rst
r06,bdf9ec9,a6c4a87,final (GDS),87345,24146,16136,239.8 x 239.5,16.3,0,9.5,0,0,6.0,r06_scan_order.rst
r07,bdf9ec9,88e3827,final (GDS),87342,24146,16145,239.8 x 239.5,23.3,0,6.3,0,0,6.05,r07_gate_clocks.rst
r08,bdf9ec9,88e3827,final (GDS),86925,24146,16136,239.8 x 239.5,27.2,0,6.5,0,0,4.91,r08_power_grid.rst
r09,bdf9ec9,48db4db,final (GDS),94816,24146,16406,239.8 x 239.5,19.8,0,10.4,0,0,4.51,r09_final.rst
r10,572a618,48db4db,final (GDS),100179,25467,17276,239.8 x 239.5,10.3,0,8.3,0,0,6.93,r10_groups_trial.rst
r11,c05b0e7,98d3e8a,final (GDS),100180,25467,17276,239.8 x 239.5,10.6,0,8.3,0,0,6.94,r11_slew_eco.rst
r12,c05b0e7,c468b43,final (GDS),106042,25467,18171,239.8 x 239.5,17.9,0,6.7,2348 gcell edges over capacity (none short of tracks),0,12.50,r12_regions.rst
r13,c05b0e7,f9cdb29,final (GDS),,25467,,239.8 x 239.5,3.3,0,-0.3,,,,r14_port_clocks.rst
r14,c05b0e7,7ef5834,final (GDS),106055,25467,18205,239.8 x 239.5,18.4,0,12.1,2216 gcell edges over capacity (none short of tracks),0,12.53,r14_port_clocks.rst
r15t1,c05b0e7,8466f1e,global route,,25467,,239.8 x 239.5,19.6,0,,2489 gcell edges over capacity (2530 tracks),,,"r15_cuts.rst, trial t1"
r15t2,c05b0e7,8466f1e,global route,,25467,,239.8 x 239.5,15.7,0,,310 gcell edges over capacity (324 tracks),,,"r15_cuts.rst, trial t2"
r15t3,c05b0e7,8466f1e,global route,,25467,,239.8 x 239.5,8.0,0,,10 gcell edges over capacity (10 tracks),,,"r15_cuts.rst, trial t3"
r15t4,c05b0e7,8466f1e,global route,,25467,,239.8 x 239.5,16.8,0,,62 gcell edges over capacity (67 tracks),,,"r15_cuts.rst, trial t4"
r15t5,c05b0e7,8466f1e,global route,,25467,,239.8 x 239.5,18.2,0,,68 gcell edges over capacity (72 tracks),,,"r15_cuts.rst, trial t5"
r15t6,c05b0e7,8466f1e,global route,104752,25467,18016,239.8 x 239.5,13.3,0,10.5,42 gcell edges over capacity (42 tracks),,,"r15_cuts.rst, trial t6"
r15t7,c05b0e7,8466f1e,global route,105226,25467,18049,239.8 x 239.5,13.2,0,10.7,33 gcell edges over capacity (33 tracks),,,"r15_cuts.rst, trial t7"
r15,c05b0e7,8466f1e,global route,103114,25467,17904,239.8 x 239.5,17.3,0,10.1,74 gcell edges over capacity (76 tracks),,,r15_cuts.rst
r16a,0b8767b,f607bdc,final (GDS),108442,25473,,239.8 x 239.5,3.4,0,12.0,2238 gcell edges over capacity (none short of tracks),0,,r16_branch_gates.rst
r16b,0b8767b,f637578,final (GDS),108230,25473,,239.8 x 239.5,8.5,0,11.8,2400 gcell edges over capacity (none short of tracks),0,,r16_branch_gates.rst
r16c,0b8767b,b12d306,final (GDS),108432,25473,18350,239.8 x 239.5,7.3,0,11.8,2263 gcell edges over capacity (none short of tracks),0,11.11,r16_branch_gates.rst
r16d,0b8767b,8bbf080,final (GDS),108127,25473,18370,239.8 x 239.5,-6.8,-6.8,7.7,2624 gcell edges over capacity (none short of tracks),0,,r16_branch_gates.rst
r16e,0b8767b,f2ddba4,final (GDS),108169,25473,18368,239.8 x 239.5,18.8,0,11.3,1022 gcell edges over capacity (none short of tracks),0,13.41,r16_branch_gates.rst
r15b,0b8767b,2bb96f7,global route,105590,25473,18067,239.8 x 239.5,15.5,0,,"210 gcell edges over capacity (212 tracks), 124 after repair",,,"r15_cuts.rst, Overflow at the inner banks, b0"
r15t8,0b8767b,cc0e2e6,global route,106632,25473,18242,239.8 x 239.5,15.9,0,10.7,"1 gcell edge over capacity (1 track), 4 after repair",,,"r15_cuts.rst, Overflow at the inner banks, t8"
r15t9,0b8767b,cc0e2e6,global route,105839,25473,18091,239.8 x 239.5,15.9,0,8.4,"3 gcell edges over capacity (3 tracks), 4 after repair",,,"r15_cuts.rst, Overflow at the inner banks, t9"
r15t10,0b8767b,cc0e2e6,global route,106422,25473,17977,239.8 x 239.5,16.5,0,9.2,"2 gcell edges over capacity (2 tracks), 3 after repair",,,"r15_cuts.rst, Overflow at the inner banks, t10"
r15t11,0b8767b,5b44c9d,global route,106804,25473,18234,239.8 x 239.5,18.5,0,8.3,"1 gcell edge over capacity (1 track), 1 after repair",,,"r15_cuts.rst, Overflow at the inner banks, t11"
r17,0b8767b,1230e0d,final (GDS),,25473,,239.8 x 239.5,18.8,0,11.0,161 gcell edges over capacity (170 tracks),0,,r18_clock_leaves.rst
r18t1,0b8767b,43b5bd1,final (GDS),,25473,,239.8 x 239.5,27.4,0,11.5,none,0,,"r18_clock_leaves.rst, trial at 60 ps of clock slew"
r18,0b8767b,16cbadd,final (GDS),106254,25473,18140,239.8 x 239.5,14.8,0,12.0,4 gcell edges over capacity (4 tracks),0,,r18_clock_leaves.rst
r19,0b8767b,606a18c,final (GDS),106532,25473,18102,239.8 x 239.5,21.3,0,10.4,none,0,10.83,r19_event_queue.rst
r20,d01111b,24df4a0,final (GDS),108085,25454,17838,239.8 x 239.5,18.2,0,11.1,"1 gcell edge one track over in the first route, none after repair",0,12.01,"r20_record_priority.rst, s17: clocks failed (one register pin at 79.4 ps of clock slew at TT)"
t21,d01111b,24df4a0 and a trial change,final (GDS),,25454,,239.8 x 239.5,9.7,0,10.8,,,,"s17_signoff_r20.rst, SRAM clock taps on trunk nets only: 224 ps of clock slew at bank 7's registers, dropped"
t22,d01111b,24df4a0 and a trial change,final (GDS),,25454,,239.8 x 239.5,-82.3,-3480.7,-3.2,,,,"s17_signoff_r20.rst, SRAM clock buffers at their tap's driver: SRAM clocks up to 124 ps off their aim, dropped"
r21,d01111b,74febd3,final (GDS),108085,25454,17838,239.8 x 239.5,18.2,0,11.1,"1 gcell edge one track over in the first route, none after repair",0,,"r21_clock_slew_eco.rst, s18: SIGNOFF PASS"
r22,dde3adf,dde3adf,final (GDS),109433,25480,18229,239.8 x 239.5,21.6,0,12.1,none,0,12.28,"r22_record_share.rst, s20: SIGNOFF PASS"
