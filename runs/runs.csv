run,lanes,stage,cells,taps,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,record
synth-l4-1,4,synthesis,37774,,,-82.9,,,,,10620.7,synth_lanes.rst
synth-l3-1,3,synthesis,28898,,,,,,,,,synth_lanes.rst
place-l4-1,4,placement,,1888,52.70,-3.7,-7.0,,0.099,,11620,place_utilization.rst
place-l4-2,4,placement,,1894,51.93,-80.7,-361.9,,0.099,,11563,place_timing.rst
place-l4-3,4,placement,40078,1894,51.93,59.6,0.0,,0.099,,11592,place_timing.rst
place-l3-1,3,placement,31031,1900,,-152.9,-1525.1,,,,8891,place_timing.rst
synth-l4-2,4,synthesis,37969,,,-54.1,,,,,10665.2,place_timing.rst
synth-l3-2,3,synthesis,28916,,,-72.7,,,,,8106.8,place_timing.rst
place-l3-2,3,placement,30719,1905,,-48.3,-87.6,,,,8876,place_timing.rst
place-l4-4,4,placement,40323,1899,51.91,44.0,0.0,,0.099,,11643,synth_lanes.rst
cts-l4-1,4,clock tree,43307,1899,,33.5,0.0,5.2,,,11996,
synth-l4-3,4,synthesis,34588,,,-50.9,,,,,10343.0,synth_lanes.rst
synth-l3-3,3,synthesis,26854,,,-76.8,,,,,7906.3,synth_lanes.rst
place-l4-5,4,placement,37022,1761,51.99,73.7,0.0,,0.0995,,11328,place_timing.rst
place-l3-3,3,placement,28685,1880,,102.3,0.0,,,,8690,synth_lanes.rst
cts-l4-2,4,clock tree,40234,1761,,70.3,0.0,5.3,,,11635,place_timing.rst
synth-l4-4,4,synthesis,34531,,,-33.9,,,,,10336.1,place_timing.rst
place-l4-6,4,placement,36805,1761,51.96,59.6,0.0,,0.099,,11266,place_timing.rst
cts-l4-3,4,clock tree,40157,1761,,41.5,0.0,5.5,,,11629,place_timing.rst
synth-l4-5,4,synthesis,34545,,,-16.7,,,,,10344.8,synth_lanes.rst
synth-l3-4,3,synthesis,26958,,,3.7,,,,,7910.7,synth_lanes.rst
place-l4-7,4,placement,36816,1761,52.00,80.2,0.0,,0.0995,,11308,place_timing.rst
place-l3-4,3,placement,28754,1880,,73.0,0.0,,,,8679,synth_lanes.rst
cts-l4-4,4,clock tree,40594,1761,,62.6,0.0,5.3,,,11661,place_timing.rst
cts-l4-5,4,clock tree,,1761,54.5,89.5,0.0,10.0,,,11733,clock_tree.rst
route-l4-1,4,detailed route,,1761,54.8,82.3,0.0,8.3,0,741,11790,route_macro_pins.rst
cts-l4-6,4,clock tree,41536,1761,54.5,87.5,0.0,10.0,,,11738,clock_tree.rst
route-l4-2,4,detailed route,42870,1761,54.8,92.7,0.0,7.3,0,0,11805,route_macro_pins.rst
finish-l4-1,4,finish,42870,1761,54.8,102.7,0.0,2.2,0,0,11805,layout_signoff.rst
cts-l4-7,4,clock tree,41684,1761,54.6,95.3,0.0,10.0,,,11749,layout_signoff.rst
route-l4-3,4,detailed route,42934,1761,54.8,108.7,0.0,7.7,0,0,11808,layout_signoff.rst
eco-l4-1,4,eco,43009,1761,54.9,117.9,0.0,8.3,,0,11813,layout_signoff.rst
finish-l4-2,4,finish,43009,1761,54.9,117.9,0.0,8.3,0,0,11813,layout_signoff.rst
corr-l4-1,4,finish,,1761,55.0,103.2,0.0,6.5,0,0,11803,stage_margins.rst
corr-l4-2,4,finish,,1761,55.0,97.8,0.0,3.2,0,0,11777,stage_margins.rst
corr-l4-3,4,finish,,1761,55.0,102.5,0.0,5.2,0,0,11788,stage_margins.rst
corr-l4-4,4,finish,,1761,55.0,105.4,0.0,4.7,0,0,11787,stage_margins.rst
corr-l4-5,4,finish,,1761,55.0,95.7,0.0,5.9,0,0,11812,rc_correlation.rst
signoff-1,4,sign-off,43009,1761,54.87,122.8,0.0,7.6,0,0,11813,signoff.rst
clean-1-synth,4,synthesis,34545,,,-16.7,,,,,10344.8,signoff.rst
clean-1-place,4,placement,,1761,52.51,129.9,0.0,,,,11304,signoff.rst
clean-1-cts,4,clock tree,,1761,54.5,81.0,0.0,9.9,,,11738,signoff.rst
clean-1-route,4,detailed route,,1761,54.9,92.9,0.0,8.2,0,0,11812,signoff.rst
clean-1-finish,4,finish,42826,1761,54.86,95.7,0.0,5.9,0,0,11812,signoff.rst
signoff-2,4,sign-off,42826,1761,54.86,95.8,0.0,7.1,0,0,11812,signoff.rst
signoff-3,4,sign-off,42826,1761,54.86,95.8,0.0,7.1,0,0,11812,signoff.rst
synth-l4-6,4,synthesis,34545,,,,,,,,,review_cases.rst
finish-l4-3,4,finish,,1761,,91.1,0.0,7.3,,0,11784,review_cases.rst
synth-l4-7,4,synthesis,34648,,,,,,,,,review_cases.rst
finish-l4-4,4,finish,,1761,,81.2,0.0,-0.2,,0,11787,review_cases.rst
eco-l4-2,4,eco,,1761,,71.4,0.0,0.4,,0,11787,review_cases.rst
eco-l4-3,4,eco,,1761,,71.4,0.0,9.1,,2,11799,review_cases.rst
eco-l4-4,4,eco,,1761,,81.2,0.0,8.4,,0,11799,review_cases.rst
signoff-4,4,sign-off,42894,1761,54.80,81.2,0.0,8.4,0,0,11799,signoff.rst
signoff-5,4,sign-off,42894,1761,54.80,81.2,0.0,8.4,0,0,11799,signoff.rst
signoff-6,4,sign-off,42894,1761,54.80,81.2,0.0,8.4,0,0,11799,signoff.rst
eco-l4-5,4,eco,,1761,,98.2,0.0,8.6,,0,11835,review_third.rst
eco-l4-6,4,eco,,1761,,95.2,0.0,4.2,,0,11904,review_third.rst
eco-l4-7,4,eco,,1761,,95.1,0.0,11.1,,0,11977,review_third.rst
signoff-7,4,sign-off,44705,1761,55.63,95.1,0.0,11.1,0,0,11977,signoff.rst
signoff-8,4,sign-off,44705,1761,55.63,95.1,0.0,11.1,0,0,11977,release.rst
eco1-1,4,eco,,1761,,95.0,0.0,-1.5,,,,eco1.rst
eco1-2,4,eco,,1761,,95.0,0.0,11.1,,,,eco1.rst
eco1-3,4,eco,,1761,,95.0,0.0,11.1,,,,eco1.rst
eco1-4,4,eco,,1761,,89.8,,11.9,,,,eco1.rst
eco1-5,4,eco,,1761,,89.8,,11.9,,,,eco1.rst
eco1-6,4,eco,,1761,,89.8,,11.9,,,,eco1.rst
eco1-7,4,eco,,1761,,95.0,0.0,11.1,,0,11983,eco1.rst
signoff-9,4,sign-off,44782,1761,55.66,95.0,0.0,11.1,0,0,11983,signoff.rst
signoff-10,4,sign-off,44782,1761,55.66,95.0,0.0,11.1,0,0,11983,release.rst
g1200-1,4,finish,,1761,,31.6,0.0,9.3,,0,,grade_1200.rst
g1200-2,4,finish,,1761,,32.4,0.0,8.4,,0,,grade_1200.rst
g1200-3,4,finish,,1761,,34.0,0.0,8.6,,0,,grade_1200.rst
g1200-4,4,finish,,1761,,29.2,0.0,8.3,,0,,grade_1200.rst
g1200-5,4,finish,,1761,,29.3,0.0,8.4,,0,,grade_1200.rst
g1200-6,4,finish,,1761,,38.4,0.0,8.3,,0,,grade_1200.rst
g1200-7,4,finish,,1761,,38.4,0.0,8.3,,0,,grade_1200.rst
g1200-8,4,finish,46754,1761,,38.4,0.0,8.3,,0,12090,grade_1200.rst
signoff-11,4,sign-off,46754,1761,,42.6,0.0,8.2,0,0,12090,signoff.rst
signoff-12,4,sign-off,46754,1761,,42.6,0.0,8.2,0,0,12090,release.rst
signoff-13,4,sign-off,46754,1761,,42.6,0.0,8.2,0,0,12090,release.rst
signoff-14,4,sign-off,46754,1761,,42.6,0.0,8.2,0,0,12090,signoff.rst
signoff-15,4,sign-off,46754,1761,,42.6,0.0,8.2,0,0,12090,release.rst
lp-0,4,finish,45639,1761,,88.0,0.0,11.6,,0,11879,power_recovery.rst
lp-1,4,finish,44007,1761,,90.9,0.0,7.1,,0,11789,power_recovery.rst
lp-2,4,finish,42232,1761,,89.0,0.0,0.2,,0,11668,power_recovery.rst
lp-3,4,finish,41843,1761,,77.3,0.0,2.6,,0,11680,power_recovery.rst
lp-4,4,finish,41711,1761,,85.9,0.0,1.7,,0,11629,power_recovery.rst
lp-5,4,finish,41977,1761,,78.7,0.0,-4.5,,0,11655,power_recovery.rst
lp-6,4,finish,42551,1761,,20.8,0.0,3.0,,0,11695,power_recovery.rst
lp-7,4,finish,42014,1761,,23.0,0.0,3.4,,0,11652,power_recovery.rst
lp-9,4,finish,43406,1761,,22.9,0.0,5.7,,0,11736,power_recovery.rst
lp-10,4,finish,42010,1761,,21.5,0.0,6.0,,0,11681,power_recovery.rst
lp-11,4,finish,42128,1761,,22.1,0.0,5.0,,0,11694,power_recovery.rst
lp-12,4,finish,41593,1761,,22.7,0.0,9.2,,0,11641,power_recovery.rst
lp-13,4,finish,41498,1761,,22.2,0.0,4.3,,0,11640,power_recovery.rst
lp-14,4,finish,41593,1761,,22.7,0.0,9.2,,0,11641,power_recovery.rst
lp-15,4,finish,41732,1761,,22.7,0.0,9.9,,0,11649,power_recovery.rst
lp-16,4,finish,42016,1761,,34.3,0.0,10.7,,0,11680,power_recovery.rst
lp-17,4,finish,42418,1761,,37.9,0.0,10.5,,0,11710,power_recovery.rst
lp-18,4,finish,41543,1761,,20.0,0.0,9.8,,0,11642,power_recovery.rst
lp-19,4,finish,41291,1761,,34.9,0.0,12.0,,0,11634,power_recovery.rst
lp-20,4,finish,40718,1761,,21.8,0.0,11.8,,0,11585,power_recovery.rst
lp-21,4,finish,40725,1761,,18.7,0.0,9.7,,0,11577,power_recovery.rst
lp-22,4,finish,42045,1761,,92.9,0.0,7.5,,0,11687,power_recovery.rst
lp-23,4,finish,41883,1761,,92.9,0.0,7.5,,0,11679,power_recovery.rst
lp-24,4,finish,42655,1761,,98.8,0.0,5.2,,0,11733,power_recovery.rst
lp-25,4,finish,41883,1761,,92.9,0.0,7.5,,0,11679,power_recovery.rst
lp-26,4,finish,41548,1761,,103.1,0.0,8.6,,0,11621,power_recovery.rst
lp-27,4,finish,41683,1761,,103.1,0.0,8.6,,0,11629,power_recovery.rst
signoff-16,4,sign-off,41732,1761,,29.9,0.0,8.9,0,0,11649,power_recovery.rst
signoff-17,4,sign-off,40725,1761,,24.9,0.0,9.5,0,0,11577,power_recovery.rst
signoff-18,4,sign-off,41683,1761,,110.3,0.0,8.2,0,0,11629,power_recovery.rst
signoff-19,4,sign-off,41683,1761,,110.3,0.0,8.2,0,0,11629,release.rst
l3-1,3,finish,33355,1880,,127.8,0.0,10.9,,0,9004,three_lanes.rst
l3-2,3,finish,34455,1880,,123.0,0.0,11.5,,0,9074,three_lanes.rst
l3-3,3,finish,33743,1880,,120.5,0.0,11.1,,0,9037,three_lanes.rst
l3-4,3,finish,34616,1880,,133.0,0.0,10.0,,0,9094,three_lanes.rst
l3-5,3,finish,33464,1880,,120.6,0.0,11.6,,0,8995,three_lanes.rst
signoff-20,3,sign-off,33355,1880,,134.4,0.0,10.6,0,0,9004,three_lanes.rst
l3-6,3,finish,33260,1880,,126.0,0.0,12.0,,0,8963,three_lanes.rst
l3-7,3,finish,34185,1880,,121.6,0.0,13.2,,0,9025,three_lanes.rst
l3-8,3,finish,33661,1880,,107.8,0.0,12.0,,0,8997,three_lanes.rst
l3-9,3,finish,34570,1880,,128.6,0.0,10.0,,0,9050,three_lanes.rst
l3-10,3,finish,33727,1880,,124.8,0.0,11.4,,0,8998,three_lanes.rst
signoff-21,3,sign-off,33260,1880,,127.2,0.0,10.6,0,0,8963,three_lanes.rst
l3-11,3,finish,33455,1880,,96.0,0.0,11.1,,0,9013,three_lanes.rst
l3-12,3,finish,33154,1880,,123.3,0.0,10.7,,0,8973,three_lanes.rst
l3-13,3,finish,33154,1880,,123.3,0.0,10.7,,0,8973,three_lanes.rst
l3-14,3,finish,33048,1880,,148.0,0.0,10.9,,0,8945,three_lanes.rst
l3-15,3,finish,34352,1880,,148.2,0.0,11.7,,0,9020,three_lanes.rst
l3-16,3,finish,34554,1880,,149.0,0.0,11.7,,0,9043,three_lanes.rst
l3-17,3,finish,34448,1880,,137.8,0.0,9.9,,0,9038,three_lanes.rst
l3-18,3,finish,33218,1880,,144.2,0.0,10.8,,0,8992,three_lanes.rst
signoff-22,3,sign-off,33048,1880,,154.0,0.0,10.4,0,0,8945,three_lanes.rst
l3-19,3,finish,33080,1880,,148.0,0.0,10.9,,0,8947,three_lanes.rst
signoff-23,3,sign-off,33080,1880,,154.0,0.0,10.4,0,0,8947,three_lanes.rst
signoff-24,3,sign-off,33080,1880,,154.0,0.0,10.4,0,0,8947,release.rst
kitbar-1-e5acq,4,route,46873,1905,56,63.6,0.0,8.5,,745,12408,kit_bar.rst
kitbar-1-1200,4,finish,49106,1761,59,38.3,0.0,8.6,,0,12656,kit_bar.rst
kitbar-1-lp,4,finish,42227,1761,56,97.3,0.0,9.5,,0,12047,kit_bar.rst
kitbar-1-l3,3,finish,34622,1915,55,128.5,0.0,11.3,,0,9406,kit_bar.rst
signoff-25,3,sign-off,33080,1880,,154.0,0.0,10.4,0,0,8947,signoff.rst
kitbar-check-1,4,check,44705,,,,,,,,,kit_bar.rst
signoff-26,3,sign-off,33080,1880,,154.0,0.0,10.4,0,0,8947,signoff.rst
