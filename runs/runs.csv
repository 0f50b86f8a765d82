Run,Record,Commit,Level,Stage,WNS (ns),TNS (ns),Hold WNS (ns),Overflow,DRC,Cell area (um2)
01,01_first_synthesis.rst,6fa01d1,nvc_channel,synthesis,+0.217,0,n/a,n/a,n/a,"432,265 with SRAMs"
02,02_trial_placement.rst,e599475,nvc_channel,placement,+0.902,0,-0.602 (before the tree),n/a,n/a,"292,218"
02,02_trial_placement.rst,e599475,tinamou_nvc,placement,+0.511,0,-0.104 (before the tree),0.094 (placement),n/a,"726,731"
03,03_partition_first_pass.rst,db540f9,nvc_channel,final (routed),+0.291,0,+0.086 (fast),"29 edges over adjusted capacity, none without free tracks",0,"299,938"
04,04_top_first_pass.rst,db540f9,tinamou_nvc,final (routed),+0.012 (sign-off -0.129),0,+0.069 (fast; sign-off +0.042),"0.3% of the die over adjusted capacity",0,"747,297"
05,05_partition_signoff.rst,65522e4,nvc_channel,sign-off (whole run),+0.289,0,-0.016 (fast; shift and capture),n/a,0 (DRC and router),"299,940"
06,06_clock_tree_study.rst,6bfa29a,tinamou_nvc,final (netlist of run 04),+0.464,0,+0.058 (fast),"0.3% of the die over adjusted capacity",0,"719,092"
07,07_second_pass.rst,15dbcf3,nvc_channel,final (routed),+0.289,0,+0.055 (slow),"4 gcell edges over adjusted capacity, all with free tracks",0,"302,655"
07,07_second_pass.rst,15dbcf3,tinamou_nvc,final (routed),+0.207,0,+0.103 (fast),"278 gcell edges over adjusted capacity, all with free tracks",0,"745,720"
08,08_partition_signoff_pass.rst,2ae0034,nvc_channel,sign-off (whole run),+0.270,0,+0.038 (fast),n/a,0 (DRC and router),"302,655"
09,09_top_signoff.rst,15dbcf3,tinamou_nvc,sign-off (whole run),-0.299,-0.324,+0.077 (fast),n/a,"not judged (DRC unfinished); router 0","745,720"
10,10_top_antenna_and_crossings.rst,e3d09e9,tinamou_nvc,"final, sign-off slack and antenna",-0.290,-0.444,+0.136 (fast; flow),"278 gcell edges over adjusted capacity, all with free tracks",0 (router),"747,399"
11,11_floorplan_by_data_flow.rst,92bf616,tinamou_nvc,global route (5.38 mm2 outline),n/a,n/a,n/a,"95,350 to 166,957 tracks over in four floorplans",n/a,"754,701 (placed, try 1)"
12,12_closure_by_correlation.rst,92bf616,nvc_channel,final (flow),+0.274,0,+0.094 (fast),"1 gcell edge over adjusted capacity, with free tracks",0 (router),"305,964"
12,12_closure_by_correlation.rst,92bf616,tinamou_nvc,final (flow),+0.314,0,+0.057 (fast),"117 gcell edges over adjusted capacity, all with free tracks",0 (router),"778,485"
13,13_antenna_and_clock_fence.rst,b96e108,tinamou_nvc,"final (layout 14), sign-off without DRC and LVS",+0.256,0,+0.029 (fast),"117 gcell edges over adjusted capacity, all with free tracks",0 (router),"776,126"
13,13_antenna_and_clock_fence.rst,8e02121,tinamou_nvc,"final (layout 15), sign-off without DRC extra rules",+0.055,0,+0.085 (fast),"172 gcell edges over adjusted capacity, all with free tracks",0 (router),"770,919"
14,14_fanout_trees_and_outline.rst,f73d00b,tinamou_nvc,"final (layout 16, 6.73 mm2), flow and flat timing",+0.080,0,+0.057 (fast),"117 gcell edges over adjusted capacity, all with free tracks",0 (router),"757,657"
14,14_fanout_trees_and_outline.rst,f73d00b,tinamou_nvc,global route (5.82 mm2 outline),n/a,n/a,n/a,"28,887 tracks over",n/a,n/a
14,14_fanout_trees_and_outline.rst,f73d00b,tinamou_nvc,global route (5.38 mm2 outline),n/a,n/a,n/a,"57,830 tracks over",n/a,n/a
14,14_fanout_trees_and_outline.rst,bc8430b,nvc_channel,"final, sign-off (whole and release)",+0.288,0,+0.092 (fast),"1 gcell edge over adjusted capacity, with free tracks",0 (sign-off),"305,964"
14,14_fanout_trees_and_outline.rst,0ddd21d,tinamou_nvc,"final (layout 18, 6.27 mm2), sign-off",+0.139,0,+0.043 (fast),"1,048 gcell edges over adjusted capacity, all with free tracks",0 (sign-off main rules),"770,075"
15,15_strip_crossings_at_the_goal.rst,a5ffe55,tinamou_nvc,"global route after the clock tree (5.38 mm2 outline)",-0.180,-0.864,+0.056 (fast),"58,158 tracks over",n/a,"780,878"
15,15_strip_crossings_at_the_goal.rst,a5ffe55,tinamou_nvc,"global route, 5.38 mm2 with a 150 um Metal5 band over the partitions",n/a,n/a,n/a,"35,404 tracks over",n/a,"780,878"
15,15_strip_crossings_at_the_goal.rst,a5ffe55,nvc_channel,"global route of the final layout, 150 um Metal5 band blocked",n/a,n/a,n/a,"17 tracks over (5 without the band)",n/a,"305,964"
16,16_views_grade_and_decks.rst,049a4cd,tinamou_nvc,"final (layout 18, 6.27 mm2), whole sign-off with every DRC deck",+0.139,0,+0.043 (fast),"as run 14",0 (sign-off with extra rules),"770,075"
17,17_top_at_the_goal.rst,7355806,nvc_channel,"final with the 150 um Metal5 band, whole sign-off",+0.584,0,+0.095 (fast),"3 edges over by 3 tracks, all with free tracks",0 (sign-off with extra rules),"306,398"
17,17_top_at_the_goal.rst,7355806,tinamou_nvc,"final at 5.38 mm2, whole sign-off",+0.203,0,+0.076 (fast),"5,631 tracks over the adjusted capacity, all with free tracks; worst strip edge at 74% of its tracks",0 (sign-off with extra rules),"816,326"
18,18_release_1_0.rst,5ba8165,nvc_channel,"release 1.0: make signoff on a clean checkout, release bars",+0.584,0,+0.095 (fast),as run 17,0,"306,398"
18,18_release_1_0.rst,5ba8165,tinamou_nvc,"release 1.0: make signoff on a clean checkout, release bars (extra DRC rules left out; run 17 ran them)",+0.203,0,+0.076 (fast),as run 17,0,"816,326"
19,19_rtl_repairs.rst,1ccc7b9,nvc_channel,"final after the RTL repairs, whole sign-off",+0.178,0,+0.095 (fast),"9 gcell edges over the adjusted capacity by 10 tracks, all with free tracks",0 (sign-off with extra rules),"305,862"
19,19_rtl_repairs.rst,1ccc7b9,tinamou_nvc,"final after the RTL repairs, whole sign-off",+0.150,0,+0.101 (fast),"7,860 gcell edges over the adjusted capacity by 10,539 tracks, all with free tracks; worst strip edge at 74% of its tracks",0 (sign-off with extra rules),"806,575"
20,20_release_1_1.rst,081b785,nvc_channel,"release 1.1: make signoff on a clean checkout, release bars",+0.178,0,+0.095 (fast),as run 19,0,"305,862"
20,20_release_1_1.rst,081b785,tinamou_nvc,"release 1.1: make signoff on a clean checkout, release bars (extra DRC rules left out; run 19 ran them)",+0.150,0,+0.101 (fast),as run 19,0,"806,575"
21,21_release_1_1_new_machine.rst,ae57d91,nvc_channel,"release 1.1 on a new machine, sign-off 1.6d: make signoff on a clean checkout, release bars",+0.178,0,+0.095 (fast),as run 19,0,"305,862"
21,21_release_1_1_new_machine.rst,ae57d91,tinamou_nvc,"release 1.1 on a new machine, sign-off 1.6d: make signoff on a clean checkout, release bars (extra DRC rules left out; run 19 ran them)",+0.150,0,+0.101 (fast),as run 19,0,"806,575"
