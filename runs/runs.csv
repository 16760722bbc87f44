run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cells
001_outline_c16,2026-12-25,3ade506,place,4.1,0.0,-7.2,,,64244,42503
002_clock_tree,2026-12-25,6f605ee,cts,2.1,0.0,-18.1,,,64244,52163
003_chain_order,2026-12-25,6f605ee,cts,2.2,0.0,-18.1,,,64244,48650
004_candidates_c8,2026-12-25,97a8ad0,place,38.7,0.0,-6.7,,,63713,33521
005_global_route,2026-12-25,d89f690,grt,-8.0,-25.0,6.8,0,,64244,50409
006_tree_c8,2026-12-25,9832596,cts,,,,,,63713,
007_first_route,2026-12-25,44f7332,final,-33.6,-423.4,-4.8,0,5,64244,50409
008_tree_trials,2026-12-25,dc3f791,cts,,,,,,63713,
009_first_pass,2026-12-25,dc3f791,final,-47.8,-8736.0,1.6,0,0,63713,40420
010_eco,2026-12-25,979296c,final,10.7,0.0,6.0,0,0,63713,40456
011_register_names,2026-12-26,7500dc3,synth,,,,,,,34105
012_clean_signoff,2026-12-26,5d4aff6,final,-52.0,-1048.7,-16.3,0,0,63713,42183
013_eco_trial,2026-12-26,12619af,final,10.8,0.0,-121.4,0,0,63713,42839
013_clean_signoff,2026-12-26,5b0706e,final,12.0,0.0,0.2,0,0,63713,42393
014_tree_and_agreement,2026-12-26,7ab6108,final,16.7,0.0,5.1,0,3,63713,40885
015_balance_on_routes,2026-12-26,7ab6108,grt,,,,0,,63713,
016_clock_split,2026-12-26,91a3c16,finish,-38.2,-3783.5,-66.1,0,0,63713,40603
017_scroll_index,2026-12-26,24bddb2,place,-434.9,-336036.0,,,,65306,63123
017_scroll_index_restructured,2026-12-26,304a740,place,-307.3,-132938.5,,,,65306,65597
018_retiming,2026-12-27,76792df,place,-198.0,-10374.5,,,,65306,60950
018_retiming,2026-12-27,76792df,grt,0.1,,15.0,0,,65306,67418
018_retiming,2026-12-27,76792df,route,-36.0,-545.5,5.3,0,,65306,67418
018_retiming_swaps,2026-12-27,76792df,finish,10.2,0.0,3.3,0,,65306,67418
019_clean_signoff,2026-12-27,8b3ac8c,place,-198.0,-10374.5,,,,65306,60950
019_clean_signoff,2026-12-27,8b3ac8c,grt,0.1,,15.0,0,,65306,
019_clean_signoff,2026-12-27,8b3ac8c,final,10.1,0.0,4.3,0,0,65306,67426
020_third_freeze,2026-12-27,f2d48be,place,-148.8,-8471.1,,,,65306,
020_third_freeze,2026-12-27,b87e464,cts,0.05,,14.3,,,65306,
020_third_freeze,2026-12-27,f759e86,grt,0.04,,,0,,65306,
020_third_freeze,2026-12-27,f759e86,finish,-19.4,-192.2,-7.5,0,0,65306,66427
020_third_freeze,2026-12-27,f759e86,final,9.4,0.0,8.4,0,0,65306,66445
021_clean_signoff,2026-12-27,c7ba001,cts,0.05,,14.3,,,65306,
021_clean_signoff,2026-12-27,c7ba001,grt,0.04,,,0,,65306,
021_clean_signoff,2026-12-27,c7ba001,finish,-19.4,-192.2,-7.5,0,0,65306,66427
021_clean_signoff,2026-12-27,c7ba001,final,9.4,0.0,8.4,0,0,65306,66445
022_clean_signoff,2026-12-28,00c0568,cts,0.05,,14.3,,,65306,
022_clean_signoff,2026-12-28,00c0568,grt,0.04,,,0,,65306,
022_clean_signoff,2026-12-28,00c0568,finish,-19.4,-192.2,-7.5,0,0,65306,66427
022_clean_signoff,2026-12-28,00c0568,final,9.4,0.0,8.4,0,0,65306,66445
023_clean_signoff,2026-12-28,ac192f7,cts,0.12,,14.8,,,65306,
023_clean_signoff,2026-12-28,ac192f7,grt,-1.95,,,0,,65306,
023_clean_signoff,2026-12-28,ac192f7,finish,-83.9,-1552.4,-7.3,0,0,65306,66439
023_clean_signoff,2026-12-28,ac192f7,final,10.6,0.0,5.8,0,0,65306,66461
024_trunk_route,2026-12-28,b100168,grt,-1.95,,,0,,65306,
024_trunk_route,2026-12-28,b100168,finish,-74.9,-1393.3,-7.2,0,0,65306,66439
025_west_feed,2026-12-28,1a9b75f,grt,0.11,0.0,,0,,65306,
025_west_feed,2026-12-28,1a9b75f,finish,-89.7,-1817.7,-19.7,0,0,65306,66497
025_west_feed,2026-12-28,1a9b75f,final,-5.3,-10.2,2.0,0,0,65306,66530
026_west_feed_split,2026-12-29,a6ad4d2,grt,0.11,,,0,,65306,
026_west_feed_split,2026-12-29,a6ad4d2,finish,-89.7,-1817.7,-19.7,0,0,65306,66497
026_west_feed_split,2026-12-29,d908617,final,8.6,0.0,1.7,0,0,65306,66960
027_clean_signoff,2026-12-30,20b73ca,grt,0.0,,,0,,65306,
027_clean_signoff,2026-12-30,20b73ca,finish,-43.1,-207.4,-42.0,0,0,65306,69144
027_clean_signoff,2026-12-30,20b73ca,final,10.3,0.0,7.8,0,0,65306,69991
028_clean_signoff,2026-12-30,20b73ca,grt,0.0,,,0,,65306,
028_clean_signoff,2026-12-30,20b73ca,finish,-43.1,-207.4,-42.0,0,0,65306,69144
028_clean_signoff,2026-12-30,20b73ca,final,10.3,0.0,7.8,0,0,65306,69991
029_clean_signoff,2026-12-30,1be2dce,grt,0.0,,,0,,65306,
029_clean_signoff,2026-12-31,1be2dce,finish,-43.1,-207.4,-42.0,0,0,65306,69144
029_clean_signoff,2026-12-31,1be2dce,final,10.3,0.0,7.8,0,0,65306,69991
030_clean_signoff,2026-12-31,4a136a3,grt,-0.9,-0.9,,0,,65306,
030_clean_signoff,2026-12-31,4a136a3,finish,-43.1,-207.4,-42.0,0,0,65306,69144
030_clean_signoff,2026-12-31,4a136a3,final,10.3,0.0,7.8,0,0,65306,69991
