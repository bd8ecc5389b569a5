run,date,rtl_commit,tree,n_engines,stage,wns_ps,tns_ns,hold_ps,overflow,drc,synth_cells,placed_cells,cell_area_um2,util_pct,pick_loop_ps,record
r01,2026-12-23,before 51e29aa,uncommitted,8,place,-734,-1309,,,,179730,233806,36758,65.2,,r01_first_placement.rst
r02,2026-12-23,51e29aa,dirty,2,place,-801.8,-1321.1,,,,142257,195139,29164,65.2,-351.2,r01_first_placement.rst
r03,2026-12-24,51e29aa,dirty,2,place,-283.0,-93.8,16.5,,,125831,158363,26067,64.3,-183.2,r03_flow_round_two.rst
r04,2026-12-24,4448fea,flow files uncommitted,2,place,-163.0,-20.1,23.2,,,131964,165219,26519,64.3,-163.0,r03_flow_round_two.rst
r05,2026-12-24,df07db8,clean,2,place,-122.7,-14.4,24.7,,,128189,162803,26546,64.4,22.4,r05_pick_loop.rst
r06,2026-12-24,feaa599 + context and egress changes,uncommitted,2,place,-197.4,-22.4,13.2,,,133253,165648,26823,64.2,17.6,r06_rejected_attempts.rst
r07,2026-12-24,feaa599 + egress change,uncommitted,2,place,-222.8,-32.7,19.2,,,132628,164803,26725,64.2,-46.7,r06_rejected_attempts.rst
r08,2026-12-24,df07db8,flow uncommitted,2,route (stopped),-744.9,-1011.5,-69.5,47% of die,1204110,128189,213858,31100,62.1,-454.0,r08_routing_study.rst
r09a,2026-12-24,df07db8,flow uncommitted,2,route (stopped),,,,266035,212596,128189,175945,,47.6,,r08_routing_study.rst
r09b,2026-12-24,df07db8,flow uncommitted,2,route (stopped),,,,232954,62610,128189,173319,,42.3,,r08_routing_study.rst
r09c,2026-12-24,df07db8,flow uncommitted,2,route (stopped),,,,320425,845665,128189,175789,,52.9,,r08_routing_study.rst
r10d,2026-12-24,d25a131,flow uncommitted,2,route (stopped),-109.5,-5.6,9.8,171778,24646,130749,174167,,38.0,,r08_routing_study.rst
r10e,2026-12-24,d25a131,flow uncommitted,2,route (stopped),-124.7,-8.6,9.3,193074,55968,130749,174452,,42.2,,r08_routing_study.rst
r10g,2026-12-24,d25a131,flow uncommitted,2,route (stopped),-59.8,-2.4,10.0,153940,19778,130749,172936,,42.1,,r08_routing_study.rst
r11,2026-12-24,d25a131,ae1c0fe with the finish stage of the next commit,2,final,-19.2,-0.019,-43.4,107155,8513,130749,172942,27834,35.1,123.4,r11_first_routed_layout.rst
r12-S1,2026-12-24,d25a131,261283f,2,groute,-1126.7,-1343.862,-85.9,150753,,130749,182586,28483,36.2,-299.9,r12_floorplan_study.rst
r12-S2,2026-12-24,d25a131,261283f,2,groute,-734.6,-434.843,-47.8,74217,,130749,175336,27945,35.9,-289.8,r12_floorplan_study.rst
r12-S3,2026-12-24,d25a131,261283f,2,groute,-598.7,-577.732,-40.2,31332,,130749,190681,29212,36.5,-85.3,r12_floorplan_study.rst
r12-S4,2026-12-24,d25a131,261283f,2,groute,-754.1,-572.079,-124.6,57848,,130749,173703,27916,35.9,-209.9,r12_floorplan_study.rst
r12-S5,2026-12-24,d25a131,261283f,2,groute,-525.1,-363.605,-42.2,18692,,130749,187144,28920,36.4,-156.5,r12_floorplan_study.rst
r12-S7,2026-12-24,d25a131,261283f,2,groute,-695.6,-463.506,-77.5,19867,,130749,183517,28550,36.2,-106.7,r12_floorplan_study.rst
r12-S6,2026-12-24,d25a131,261283f,2,route (stopped),-393.8,-132.373,-37.6,,5221,130749,189507,29154,36.5,-72.6,r12_floorplan_study.rst
r12-S8,2026-12-24,d25a131,261283f,2,route (stopped),-445.2,-209.522,-61.7,,4606,130749,181649,28388,36.1,-33.1,r12_floorplan_study.rst
r13,2026-12-24,3f4b626,clean,2,synth,,,,,,131811,,,,,r13_read_bus.rst
r15-62a,2026-12-24,d25a131,45ac50f with study settings,2,groute,-918.2,-3386.554,-204.7,978380,,130749,187307,28990,66.2,-438.7,r15_outline_62.rst
r15-62b,2026-12-24,d25a131,29ee634 with study settings,2,groute,-967.6,-3938.669,-155.3,1095822,,130749,186117,29084,66.2,-445.7,r15_outline_62.rst
r15-62c,2026-12-24,3f4b626,29ee634 with study settings,2,groute,-1072.9,-3172.191,-336.2,893067,,131811,184166,28917,66.0,-375.0,r15_outline_62.rst
r15-62d,2026-12-24,3f4b626,29ee634 with study settings,2,groute,-1205.5,-2298.675,-181.9,737286,,131811,184598,28823,65.9,-528.4,r15_outline_62.rst
r15-62e,2026-12-24,3f4b626,29ee634 with study settings,2,groute,-796.0,-1803.299,-132.2,756933,,131811,194584,29723,66.7,-353.7,r15_outline_62.rst
r15-62f,2026-12-24,3f4b626,0190f5b with study settings,2,groute,-876.7,-2555.955,-70.7,542686,,136145,185903,28801,65.8,-320.0,r15_outline_62.rst
b0-S6-start,2026-12-24,d25a131,6cd4a85,2,A0 study at 952 ps,-441.8,-301.758,-37.6,,5221,130749,189507,29154,36.5,-120.6,b0_eco.rst
b0-S6,2026-12-24,d25a131,6cd4a85,2,eco round 4,-53.1,-29.332,0.5,,5026,130749,195770,29596,36.7,-30.5,b0_eco.rst
r16-35a,2026-12-24,3f4b626,study settings on 29ee634 to 9054ee0,2,route,-310.8,-81.592,-22.3,13317,2958,131811,182032,28794,36.3,-29.8,r16_routable_outline.rst
r16-35b,2026-12-24,3f4b626,study settings on 29ee634 to 9054ee0,2,groute,-149.4,-34.062,-10.0,13643,,131811,180035,28414,36.1,-87.4,r16_routable_outline.rst
r16-35d,2026-12-24,3f4b626,study settings on 29ee634 to 9054ee0,2,route,1.6,0.0,10.1,10384,264,131811,189486,29015,36.4,2.3,r16_routable_outline.rst
r16-35e,2026-12-24,3f4b626,synthesis of 0190f5b; study settings on 29ee634 to 9054ee0,2,route,6.4,0.0,10.1,1926,609,136145,188190,28738,36.2,15.5,r16_routable_outline.rst
r16-45a,2026-12-24,3f4b626,study settings on 29ee634 to 9054ee0,2,groute,-674.0,-764.575,-58.1,60069,,131811,185686,28831,47.9,-118.6,r16_routable_outline.rst
r16-45b,2026-12-24,3f4b626,synthesis of 0190f5b; study settings on 29ee634 to 9054ee0,2,route,-120.8,-8.846,5.4,4616,4,136145,180542,28325,47.5,-77.6,r16_routable_outline.rst
r16-55a,2026-12-24,3f4b626,synthesis of 0190f5b; study settings on 29ee634 to 9054ee0,2,route (stopped),-352.5,-188.763,-41.7,27472,834,136145,183942,28696,58.3,-246.0,r16_routable_outline.rst
r17,2026-12-24,a36298c,f570c61,2,final,-341.0,-21.348,0.1,13911,44,136956,181381,28360,47.6,-93.6,r16_routable_outline.rst
r18,2026-12-25,a36298c,b4f904b and f3d08f5 less the density cap,2,route,-14.8,-0.121,10.1,15000,87,136956,195285,29586,48.3,12.0,r18_global_route_repair.rst
r19,2026-12-25,a36298c,b4f904b,2,route,-13.0,-0.099,10.0,6550,4,136956,201183,29685,48.3,2.0,r18_global_route_repair.rst
r20,2026-12-25,a36298c,6b2e0b6,2,route,-13.0,-0.096,10.5,6550,0,136956,201143,29683,48.3,3.0,r18_global_route_repair.rst
r21,2026-12-25,a36298c,4d5825e,2,route,-52.1,-1.705,10.1,6895,0,136956,212000,30524,48.8,5.7,r18_global_route_repair.rst
r22,2026-12-25,e0e72a9,017c4f0,2,route,7.5,0,10.4,3914,0,138121,196228,29219,48.0,53.9,r22_ports_budgets_grid.rst
r23,2026-12-25,e0e72a9,3bcbe4a,2,route,6.4,0,12.9,4011,0,138121,202459,29761,48.3,51.9,r23_clock_leaves.rst
r24t1,2026-12-26,57c5007,57c5007,2,route,-5.3,-0.015,11.2,7278,0,139857,206936,30349,48.5,32.1,r24_port_defects.rst
r24t2,2026-12-26,43fef69,43fef69,2,route,4.7,0,12.8,7262,0,140412,204964,30299,48.4,26.8,r24_port_defects.rst
r24t3,2026-12-26,0ab1721,0ab1721,2,route,-30.3,-0.030,10.6,4979,0,144642,214732,31514,48.9,8.8,r24_port_defects.rst
r24t4,2026-12-26,ab92745,ab92745,2,route,-21.4,-0.188,10.3,7021,0,142821,215940,31223,48.8,5.1,r24_port_defects.rst
r24,2026-12-26,0eb7b85,e3e2424,2,close,6.5,0,10.7,6773,0,141931,213167,31024,48.8,57.5,r24_port_defects.rst
r24s,2026-12-27,0eb7b85,e56adfd,2,skew,6.5,0,10.7,6773,0,141931,213167,31025,48.8,57.5,r24_port_skew.rst
r26t1,2026-12-27,uncommitted,uncommitted,2,groute,-113.8,-16.561,10.2,13995,,149165,228879,32921,49.3,-20.1,r26_port_defects.rst
r26a,2026-12-27,b3fbd97,b90367d,2,close,-20.9,-0.334,10.6,11242,0,151338,233240,33196,49.2,21.7,r26_port_defects.rst
r26,2026-12-27,b3fbd97,b56b580,2,skew,35.8,0,10.8,11242,0,151338,235476,33312,49.3,50.6,r26_port_defects.rst
r27,2026-12-27,b3fbd97,38c19a4,2,skew,11.1,0,6.4,10325,0,151338,221682,32152,48.6,48.1,r27_clock_gates.rst
r28,2026-12-28,b491b18,b491b18,2,groute,-155.8,-18.994,10.1,18881,,155398,236368,34145,49.4,-151.3,r28_pick_counts.rst
r28b,2026-12-28,b491b18 without the D and C1 exclusion,uncommitted,2,groute,-224.3,-52.146,4.4,22768,,152575,236485,33454,49.3,-193.4,r28_pick_counts.rst
r29a,2026-12-28,b3fbd97 with a first form of the map count,uncommitted,2,groute,-356.5,-184.294,3.9,36631,,166257,246528,35065,49.2,-87.2,r29_map_counts.rst
r29b,2026-12-28,b3fbd97 with r29_count_form.patch,9ed03a4,2,groute,-330.2,-139.341,-1.7,24318,,159829,243801,34484,49.4,-185.8,r29_map_counts.rst
r29c,2026-12-28,b3fbd97 with r29_count_form.patch,9ed03a4 PICK_DENSITY=0.55,2,groute,-122.3,-33.470,10.2,18205,,159829,236022,33600,48.9,-72.3,r29_map_counts.rst
r29d,2026-12-28,b3fbd97 with r29_count_form.patch,9ed03a4 UTILIZATION=0.43,2,skew,7.2,0,10.1,12378,0,159829,239215,34368,47.1,12.3,r29_map_counts.rst
r30t1,2026-12-29,438148a,b5ddb91 with r29_count_form.patch ROW_CHANNEL=62,2,groute,-273.5,-44.009,-6.2,19387,,159829,243385,35013,49.7,-151.2,r30_count_layout.rst
r30t2,2026-12-29,438148a,b5ddb91 with r29_count_form.patch ROW_CHANNEL=68,2,groute,-151.4,-16.495,10.0,17335,,159829,231541,33730,49.0,-123.1,r30_count_layout.rst
r30t3,2026-12-29,438148a,b5ddb91 with r29_count_form.patch ROW_CHANNEL=65 PICK_DENSITY=0.50,2,groute,-231.8,-32.742,10.0,11718,,159829,246752,35224,49.8,-127.5,r30_count_layout.rst
r30t4,2026-12-29,438148a,b5ddb91 with r29_count_form.patch ROW_CHANNEL=62 PICK_DENSITY=0.50,2,groute,-229.0,-16.071,9.9,18820,,159829,240554,34042,49.1,-176.2,r30_count_layout.rst
r30,2026-12-29,438148a,ca79acc,2,skew,0.7,0,10.0,11718,0,159829,247177,35266,49.8,0.7,r30_count_layout.rst
r30-b0,2026-12-29,438148a,ca79acc,2,eco round 5 at 952 ps,-45.5,-19.641,9.9,,0,159829,248358,35333,49.9,-35.3,r30_count_layout.rst
r31t1,2027-01-01,438148a,ca79acc with r31_die_cap.patch MARGIN_ROWS=8,2,groute,-232.7,-58.614,-25.0,22936,,159829,232271,33583,49.5,-223.6,r31_die_cap.rst
r31,2027-01-01,438148a,ca79acc with r31_die_cap.patch,2,skew,-19.0,-0.343,9.9,16905,0,159829,240973,34367,49.3,-19.0,r31_die_cap.rst
r31a,2027-01-01,438148a,ca79acc with r31_die_cap.patch AREA_PER_PERIOD=60 THREADS=3 (closing stage on r31's route stage),2,close,-21.4,-0.290,10.0,,0,159829,240973,34367,49.3,-12.2,r31_die_cap.rst
r30s,2027-01-01,438148a,ca79acc with r30s_close_limits.patch THREADS=6 (closing stage on r30's route stage),2,close,-110.3,-0.760,2.9,,0,159829,247432,35279,49.8,3.5,r31_die_cap.rst
r30r,2027-01-01,438148a,ca79acc (r30 built again on a new machine; the whole sign-off run is of this build),2,skew,0.7,0,10.0,11718,0,159829,247177,35266,49.8,0.7,r30_count_layout.rst
r30r-b0,2027-01-01,438148a,3cb4434,2,eco round 5 at 952 ps,-45.5,-19.641,9.9,,0,159829,248358,35333,49.9,-35.3,r30_count_layout.rst
r30m,2027-01-01,438148a,ca79acc with r30m_route_margin.patch THREADS=4 from r30's global route,2,skew,11.2,0,10.1,11718,0,159829,247541,35288,49.8,18.7,r31_die_cap.rst
r32t1,2027-01-01,438148a,9a1fdeb with tools/studies/r32_layers.tcl THREADS=4 (route stage of r30),2,route,-51.2,,8.8,,0,159829,247177,,,-12.9,r32_slew_limits.rst
r32t2,2027-01-01,438148a,9a1fdeb with tools/studies/r32_layers.tcl THREADS=8 (skew stage of r30),2,skew,-77.6,,7.7,,0,159829,247177,,,-2.3,r32_slew_limits.rst
r32t3,2027-01-01,438148a,f6ad902 with r32_limits_aim.patch SLEW_AIM=300 SIZING_MARGIN=-1000 (an earlier script),2,limits,-1.2,,10.0,,0,159829,247298,,,-1.2,r32_slew_limits.rst
r32t4,2027-01-01,438148a,f6ad902 with r32_limits_aim.patch SLEW_AIM=300 (an earlier script),2,limits,-2.8,-0.003,9.9,,0,159829,,,,-2.8,r32_slew_limits.rst
r32t5,2027-01-01,438148a,f6ad902 with r32_limits_aim.patch SIZING_MARGIN=-1000 THREADS=4 (an earlier script),2,limits,0.6,0,10.0,,0,159829,247200,35269,49.8,0.6,r32_slew_limits.rst
r32,2027-01-01,438148a,002c392,2,limits,1.2,0,10.0,11718,0,159829,247201,35269,49.8,1.2,r32_slew_limits.rst
r33t1,2027-01-01,438148a with r33t1_pick_copies.patch,9a1fdeb THREADS=4,2,groute,-153.6,-22.042,3.8,14581,,165451,244103,34803,49.1,-103.0,r33_pick_loop.rst
r33t2,2027-01-01,438148a with r33_pick_loop.patch,9a1fdeb THREADS=4,2,groute,-199.5,-38.100,9.2,12540,,164276,242480,34527,49.0,-85.7,r33_pick_loop.rst
r33t3,2027-01-01,438148a with r33_pick_loop.patch,e8116f6 THREADS=4 from r33t2's global route,2,close,-11.3,,9.7,12540,300,164276,242584,,,8.9,r33_pick_loop.rst
