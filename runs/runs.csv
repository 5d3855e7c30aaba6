run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization
synth-1,mru_slice,synth,-65,,,,,1895.5,11864,
synth-1,mru_writeback,synth,-13,,,,,1194.5,7481,
synth-1,mru,synth,0,,,,,189.7,1239,
place-slice-1,mru_slice,place,0.0,0.0,-23.6,,,2700.1,19693,58.4
place-slice-2,mru_slice,place,0.0,0.0,-24.0,,,2428.6,14952,53.1
place-writeback-1,mru_writeback,place,-4.3,-4.3,7.3,,,1930.2,13223,42.1
place-writeback-2,mru_writeback,place,-6.3,-6.3,17.6,,,1864.0,13272,41.0
place-top-1,mru,place,-263.9,-1824.1,25.1,,,634.3,6821,75.5
place-top-2,mru,place,-776.8,-7091.8,24.7,,,620.4,6626,75.5
place-top-3,mru,place,-46.7,-68.4,24.2,,,616.2,6579,75.5
place-top-4,mru,place,-56.4,-56.4,29.8,,,612.5,6537,75.5
place-top-5,mru,place,0.0,0.0,29.9,,,612.9,6543,75.5
place-slice-3,mru_slice,place,0.0,0.0,17.5,,,2411.4,14945,52.8
place-writeback-3,mru_writeback,place,0.0,0.0,17.5,,,1864.0,13263,41.0
place-top-6,mru,place,0.0,0.0,29.7,,,612.9,6543,75.5
place-slice-4,mru_slice,place,0.0,0.0,10.0,,,2508.0,16101,54.7
place-writeback-4,mru_writeback,place,-50.0,-79.6,17.5,,,1879.3,13377,51.2
cts-slice-1,mru_slice,cts,0.0,0.0,5.6,,,,,
cts-writeback-1,mru_writeback,cts,0.0,0.0,-44.3,,,,,
cts-writeback-2,mru_writeback,cts,0.0,0.0,8.5,,,2184.5,16516,57.4
cts-writeback-2-min25,mru_writeback,cts,0.0,0.0,9.5,,,2004.3,14948,53.8
route-slice-1,mru_slice,grt,0.0,0.0,6.4,11,,2679.7,17436,58.0
route-slice-1,mru_slice,route,,,,,349,,,
route-slice-2,mru_slice,route,,,,,3,,,
route-slice-3,mru_slice,route,,,,,3,,,
route-slice-4,mru_slice,route,,,,,3,,,
route-slice-5,mru_slice,route,,,,,71,,,
route-slice-6,mru_slice,route,,,,,0,,,
route-slice-7,mru_slice,route,,,,,3,,,
route-slice-8,mru_slice,grt,,,,36,,,,
route-slice-8,mru_slice,route,0.0,0.0,4.2,,0,2698.9,18244,58.4
route-writeback-1,mru_writeback,grt,0.0,0.0,4.6,0,,2196.8,16739,57.7
route-writeback-1,mru_writeback,route,,,,,0,,,
route-writeback-2,mru_writeback,route,,,,,0,,,
route-writeback-3,mru_writeback,route,,,,,0,,,
route-writeback-4,mru_writeback,route,,,,,4,,,
route-writeback-5,mru_writeback,route,,,,,1,,,
route-writeback-6,mru_writeback,route,,,,,0,,,
route-writeback-7,mru_writeback,route,,,,,0,,,
route-writeback-8,mru_writeback,grt,,,,0,,,,
route-writeback-8,mru_writeback,route,0.0,0.0,9.4,,0,2210.5,16793,58.0
place-top-7,mru,place,0.0,0.0,31.0,,,608.6,6473,64.0
cts-top-1,mru,cts,0.0,0.0,5.3,,,682.8,6809,64.2
route-top-1,mru,grt,,,,86,,,,
route-top-1,mru,route,0.0,0.0,9.5,,0,696.2,6975,64.2
route-top-2,mru,route,0.0,0.0,17.3,,0,801.8,8183,64.4
route-top-3,mru,route,0.0,0.0,13.4,,0,708.7,7180,64.2
route-top-4,mru,route,0.0,0.0,17.8,,,750.6,7749,64.3
route-top-5,mru,grt,,,,108,,,,
route-top-5,mru,route,0.0,0.0,18.2,,0,708.6,7199,64.2
route-writeback-9,mru_writeback,grt,,,,0,,,,
route-writeback-9,mru_writeback,route,0.0,0.0,10.4,,0,2053.5,15522,54.8
route-slice-9,mru_slice,grt,,,,73,,,,
route-slice-9,mru_slice,route,0.0,0.0,6.0,,0,2700.9,18152,58.4
signoff-writeback-1,mru_writeback,signoff,0.0,0.0,-13.5,,0,2053.5,15522,54.8
signoff-slice-1,mru_slice,signoff,0.0,0.0,6.3,,0,2700.9,18152,58.4
route-slice-10,mru_slice,grt,,,,78,,,,
route-slice-10,mru_slice,route,0.0,0.0,5.3,,0,2712.9,18237,58.6
route-top-6,mru,route,,,,,517,,,
place-top-9,mru,place,-5.2,-18.7,24.4,,,608.5,6475,64.0
route-top-7,mru,grt,,,,116,,,,
route-top-7,mru,route,0.0,0.0,17.1,,0,719.4,7338,64.2
signoff-slice-2,mru_slice,signoff,0.0,0.0,6.6,,0,2712.9,18237,58.6
route-top-8,mru,grt,,,,67,,,,
route-top-8,mru,route,0.0,0.0,3.8,,0,776.0,7988,64.4
signoff-top-1,mru,signoff,0.0,0.0,4.5,,0,776.0,7988,64.4
route-top-9,mru,route,0.0,0.0,4.0,,0,709.2,7253,64.2
route-top-10,mru,route,0.0,0.0,1.9,,0,697.3,7033,64.2
route-top-11,mru,route,,,,,0,730.4,7441,
route-top-12,mru,route,,,,,0,,,
route-top-13,mru,route,0.0,0.0,1.7,,0,691.3,6977,64.2
route-top-14,mru,grt,,,,54,,,,
route-top-14,mru,route,0.0,0.0,11.0,,0,697.3,7097,64.2
signoff-writeback-2,mru_writeback,signoff,0.0,0.0,11.5,,0,2053.5,15522,54.8
signoff-writeback-3,mru_writeback,signoff,0.0,0.0,11.5,,0,2053.5,15522,54.8
signoff-top-2,mru,signoff,0.0,0.0,11.1,,0,697.3,7097,64.2
signoff-top-3,mru,signoff,0.0,0.0,11.1,,0,697.3,7097,64.2
place-slice-5,mru_slice,place,0.0,0.0,7.6,,,2512.9,16171,52.2
place-writeback-5,mru_writeback,place,0.0,0.0,24.2,,,1870.5,13333,51.5
route-slice-11,mru_slice,route,0.0,0.0,6.2,,0,2728.1,18713,56.2
route-writeback-10,mru_writeback,route,0.0,0.0,6.9,,0,2062.6,15102,55.4
route-top-15,mru,route,,,,,141,,,
route-top-16,mru,route,0.0,0.0,6.9,,0,727.4,7463,81.4
route-writeback-11,mru_writeback,route,0.0,0.0,2.9,,0,2054.3,15589,55.3
route-top-17,mru,route,0.0,0.0,11.0,,0,704.1,7115,81.3
eco-b0,mru_slice,eco,0.0,0.0,6.5,,0,2729.7,18740,56.2
eco-b0,mru_writeback,eco,0.0,0.0,7.8,,0,2057.4,15637,55.3
eco-b0,mru,eco,0.0,0.0,6.0,,0,705.1,7132,81.3
route-slice-12,mru_slice,route,0.0,0.0,6.2,,0,2702.1,18414,55.7
route-top-18,mru,route,0.0,0.0,8.7,,0,701.8,7105,81.3
route-top-19,mru,route,-8.7,-8.7,11.5,,0,710.3,7067,81.3
route-top-20,mru,route,0.0,0.0,13.5,,0,710.2,7242,81.3
release-1.0,mru_slice,signoff,0.0,0.0,8.0,,0,2702.1,18414,55.7
release-1.0,mru_writeback,signoff,0.0,0.0,6.5,,0,2054.3,15589,55.3
release-1.0,mru,signoff,0.0,0.0,14.4,,0,710.2,7242,81.3
release-1.0,mru_slice_b0,signoff,0.0,0.0,5.6,,0,2705.1,18466,55.8
release-1.0,mru_writeback_b0,signoff,0.0,0.0,6.8,,0,2057.4,15637,55.3
release-1.0,mru_b0,signoff,0.0,0.0,9.4,,0,710.8,7252,81.3
record-1.1,mru_slice,signoff,0.0,0.0,8.3,,0,2707.7,18095,55.8
record-1.1,mru_writeback,signoff,0.0,0.0,5.2,,0,2014.8,15100,54.5
record-1.1,mru,signoff,0.0,0.0,15.5,,0,706.1,7115,81.3
record-1.1,mru_slice_b0,signoff,0.0,0.0,6.3,,0,2709.7,18129,55.8
record-1.1,mru_writeback_b0,signoff,0.0,0.0,5.2,,0,2026.2,15286,54.7
record-1.1,mru_b0,signoff,0.0,0.0,10.5,,0,706.3,7119,81.3
release-1.1,mru_slice,signoff,0.0,0.0,8.3,,0,2707.7,18095,55.8
release-1.1,mru_writeback,signoff,0.0,0.0,5.2,,0,2014.8,15100,54.5
release-1.1,mru,signoff,0.0,0.0,15.5,,0,706.1,7115,81.3
release-1.1,mru_slice_b0,signoff,0.0,0.0,6.3,,0,2709.7,18129,55.8
release-1.1,mru_writeback_b0,signoff,0.0,0.0,5.2,,0,2026.2,15286,54.7
release-1.1,mru_b0,signoff,0.0,0.0,10.5,,0,706.3,7119,81.3
route-1200-1,mru_slice_1200,route,-17.2,-209.0,6.3,,,3037.2,22511,61.9
route-1200-1,mru_writeback_1200,route,28.2,0.0,7.9,,,2226.7,16615,58.9
route-1200-2,mru_slice_1200,route,7.3,0.0,6.2,,,2907.3,19850,59.5
route-1200-2,mru_writeback_1200,route,37.4,0.0,5.1,,,2203.9,16404,58.4
route-1200-3,mru_1200,route,7.7,0.0,12.5,,,779.8,7694,81.5
route-1200-4,mru_1200,route,5.5,0.0,11.3,,,779.9,7695,81.5
signoff-1200,mru_slice_1200,signoff,0.0,0.0,7.8,,0,2907.3,19850,59.5
signoff-1200,mru_writeback_1200,signoff,0.0,0.0,8.6,,0,2203.9,16404,58.4
signoff-1200,mru_1200,signoff,0.0,0.0,12.0,,0,779.9,7695,81.5
release-1.2,mru_slice,signoff,0.0,0.0,8.3,,0,2707.7,18095,55.8
release-1.2,mru_writeback,signoff,0.0,0.0,5.2,,0,2014.8,15100,54.5
release-1.2,mru,signoff,0.0,0.0,15.5,,0,706.1,7115,81.3
release-1.2,mru_slice_b0,signoff,0.0,0.0,6.3,,0,2709.7,18129,55.8
release-1.2,mru_writeback_b0,signoff,0.0,0.0,5.2,,0,2026.2,15286,54.7
release-1.2,mru_b0,signoff,0.0,0.0,10.5,,0,706.3,7119,81.3
release-1.2,mru_slice_1200,signoff,0.0,0.0,7.8,,0,2907.3,19850,59.5
release-1.2,mru_writeback_1200,signoff,0.0,0.0,8.6,,0,2203.9,16404,58.4
release-1.2,mru_1200,signoff,0.0,0.0,12.0,,0,779.9,7695,81.5
spares-1b,mru_writeback_1200,signoff,0.0,0.0,11.9,,0,2275.7,17132,59.9
spares-1d,mru_slice_1200,signoff,0.0,0.0,6.6,,0,2963.9,19226,60.5
spares-1d,mru_writeback_1200,signoff,0.0,0.0,6.9,,0,2267.9,17015,59.7
spares-1d,mru_1200,signoff,0.0,0.0,6.9,,0,828.0,7938,81.7
meco-1,mru_slice_1200_meco,signoff,0.0,0.0,6.6,,0,2963.9,19226,60.5
meco-1,mru_writeback_1200_meco,signoff,0.0,0.0,6.9,,0,2267.9,17015,59.7
meco-1,mru_1200_meco,signoff,0.0,0.0,6.9,,0,828.0,7938,81.7
release-1.3,mru_slice_1200,signoff,0.0,0.0,6.6,,0,2963.9,19226,60.5
release-1.3,mru_writeback_1200,signoff,0.0,0.0,6.9,,0,2267.9,17015,59.7
release-1.3,mru_1200,signoff,0.0,0.0,6.9,,0,828.0,7938,81.7
derivative-1,mru_slice_l2,synth,-60,,,,,1773.0,9111,
derivative-1,mru_l2,synth,-8,,,,,186.8,1225,
derivative-1,mru_slice_l2,place,,,,,,,,52.3
derivative-1,mru_l2,place,,,,,,,,80.0
derivative-1,mru_slice_l2,route,1.7,0.0,1.9,11,0,2463.0,17706,59.2
derivative-1,mru_l2,route,33.7,0.0,11.7,97,0,836.6,7727,80.7
derivative-1,mru_slice_l2,signoff,0.0,0.0,7.3,,0,2463.0,17706,59.2
derivative-1,mru_l2,signoff,0.0,0.0,11.4,,0,836.6,7727,80.7
release-1.4,mru_slice_l2,signoff,0.0,0.0,7.3,,0,2463.0,17706,59.2
release-1.4,mru_l2,signoff,0.0,0.0,11.4,,0,836.6,7727,80.7
release-1.5,mru,signoff,0.0,0.0,15.9,,0,711.7,7303,81.3
release-1.5,mru_b0,signoff,0.0,0.0,10.9,,0,712.1,7311,81.3
release-1.5,mru_1200,signoff,0.0,0.0,10.0,,0,829.7,7787,81.7
release-1.5,mru_l2,signoff,0.0,0.0,8.4,,0,809.7,7339,80.6
