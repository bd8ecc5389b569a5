run,date,rtl_commit,tree,n_engines,stage,wns_ps,tns_ns,hold_ps,overflow,drc,synth_cells,placed_cells,cell_area_um2,util_pct,pick_loop_ps,record
r01,2026-12-23,before 51e29aa,uncommitted,8,place,-734,-1309,,,,179730,233806,36758,65.2,,r01_first_placement.rst
r02,2026-12-23,51e29aa,dirty,2,place,-801.8,-1321.1,,,,142257,195139,29164,65.2,-351.2,r01_first_placement.rst
r03,2026-12-24,51e29aa,dirty,2,place,-283.0,-93.8,16.5,,,125831,158363,26067,64.3,-183.2,r03_flow_round_two.rst
r04,2026-12-24,4448fea,flow files uncommitted,2,place,-163.0,-20.1,23.2,,,131964,165219,26519,64.3,-163.0,r03_flow_round_two.rst
r05,2026-12-24,df07db8,clean,2,place,-122.7,-14.4,24.7,,,128189,162803,26546,64.4,22.4,r05_pick_loop.rst
r06,2026-12-24,feaa599 + context and egress changes,uncommitted,2,place,-197.4,-22.4,13.2,,,133253,165648,26823,64.2,17.6,r06_rejected_attempts.rst
r07,2026-12-24,feaa599 + egress change,uncommitted,2,place,-222.8,-32.7,19.2,,,132628,164803,26725,64.2,-46.7,r06_rejected_attempts.rst
