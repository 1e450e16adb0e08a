name,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
01_routed,route,35.3,0,8.3,0,19,12464,875ab87
02_strap_spacing,route,34.0,0,8.6,0,0,12467,875ab87
03_eco,eco,40.6,0,10.1,0,0,12497,875ab87
04_signoff,signoff,45.8,0,8.1,0,0,12499,875ab87
05_grid_density,signoff,49.5,0,9.9,0,0,12552,875ab87
06_resets_and_crossings,signoff,54.8,0,9.7,0,0,13165,642b178
07_signoff,signoff,55.2,0,4.9,0,0,13226,c33a262
09_release,signoff,25.7,0,7.5,0,0,13710,1056cfc
10_five_codecs,prototype,16.8,0,9.3,0,,,uncommitted
11_release_1_1,signoff,29.6,0,9.9,0,0,16512,59c40cb
12_release_1_2,signoff,40.1,0,9.7,0,0,16648,0258418
13_release_1_2,signoff,40.1,0,9.7,0,0,16648,cac4420
14_mutant_tests,signoff,40.1,0,9.7,0,0,16648,c7f4b9b
16_release_1_3_eco,eco,30.6,0,10.0,0,0,16728,8275db9
17_release_1_2_rebuild,signoff,40.1,0,9.7,0,0,16648,c816457
17_release_1_3_eco,signoff,35.7,0,9.7,0,0,16740,c816457
20_release_1_4,signoff,36.8,0,7.4,0,0,14424,bc3417d
21_release_1_4,signoff,59.6,0,8.3,0,0,14521,c6db091
22_release_1_5,signoff,52.7,0,5.2,0,0,14359,f1ceaea
23_release_1_5,signoff,40.9,0,9.1,0,0,14407,dd4d966
24_release_1_6,signoff,44.2,0,9.1,0,0,14441,efc67f1
25_release_1_6,signoff,53.6,0,9.5,0,0,14327,94d2674
26_release_1_7,signoff,25.0,0,6.7,0,0,14370,43fd190
