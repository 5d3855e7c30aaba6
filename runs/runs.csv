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
