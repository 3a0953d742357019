run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_flat,partial RTL with stand-in units,place,-7.161,-205.450,-0.582,0.099,,,place_bands.rst
place_bands,partial RTL with stand-in units,place,-0.240,-2.252,-0.597,0.095,,,place_bands.rst
place_capture,partial RTL with stand-in units,place,0.635,0.000,-0.596,,,,place_bands.rst
full_first,full RTL 72546 cells,place,0.619,0.000,-0.540,0.095,,,place_full.rst
full_views,full RTL 72546 cells,place,0.812,0.000,-0.488,0.098,,1348629,place_full.rst
full_aim,full RTL 67185 cells,place,0.158,0.000,-0.462,,,,place_full.rst
full_repair,full RTL 67185 cells,place,0.819,0.000,-0.462,0.097,,1319232,place_full.rst
full_lanes,full RTL 68216 cells,place,0.816,0.000,-0.032,0.096,,1321734,place_full.rst
full_gap_rows,full RTL 68216 cells,place,0.816,0.000,-0.001,0.095,,1321759,floorplan.rst
cts_listed_nets,full RTL 68216 cells,cts,,,,,,,clock_trunk.rst
cts_tap_balance,full RTL 68216 cells,cts,0.632,0.000,0.055,,,,clock_trunk.rst
route_back_to_back,full RTL 68216 cells,route,0.638,0.000,0.066,0,125,,route_first.rst
route_first_signoff,full RTL 68216 cells,final,0.469,0.000,-0.664,0,3,,route_first.rst
route_both_modes,full RTL 68216 cells,final,0.551,0.000,0.082,0,3,,route_first.rst
route_slew_repair,full RTL 68216 cells,final,0.509,0.000,0.069,0,7,1463000,route_first.rst
signoff_full1,full RTL 68202 cells,signoff,0.624,0.000,0.014,0,,1457840,signoff_first.rst
close1_route,full RTL 68190 cells,final,0.599,0.000,-0.029,0,0,,close1.rst
signoff_close1,full RTL 68190 cells,signoff,0.600,0.000,0.003,0,,1460737,close1.rst
signoff_full2,full RTL 68180 cells,signoff,0.653,0.000,0.080,0,0,1460300,signoff_second.rst
signoff_full3,full RTL 68323 cells,signoff,0.665,0.000,0.061,0,0,1460862,signoff_third.rst
signoff_full4,full RTL 68250 cells,signoff,0.657,0.000,0.055,0,0,1458950,closure.rst
signoff_release1,full RTL 68250 cells,signoff --release,0.657,0.000,0.055,0,0,1458950,release1.rst
r11_place,full RTL 70081 cells with memory test and spares,place,0.813,0.000,-0.418,0,,1369781,full5.rst
r11_final,full RTL 70081 cells with memory test and spares,final,0.524,0.000,0.062,0,0,1507567,full5.rst
signoff_full5,full RTL 70081 cells with memory test and spares,signoff,0.462,0.000,0.038,0,0,1507567,full5.rst
signoff_release1.1,full RTL 70081 cells with memory test and spares,signoff --release,0.462,0.000,0.038,0,0,1507567,release1_1.rst
capture1.1,release 1.1 layout under the capture constraints,signoff --only (capture),2.092,0.000,-0.009,0,,1507567,capture1_1.rst
r12_final,full RTL 70081 cells with memory test and spares,final,0.540,0.000,0.042,0,0,1508570,release1_2.rst
signoff_full6,full RTL 70081 cells with memory test and spares,signoff,0.514,0.000,0.024,0,0,,release1_2.rst
signoff_full7,full RTL 70081 cells with memory test and spares,signoff,0.514,0.000,0.024,0,0,1508570,release1_2.rst
signoff_release1.2,full RTL 70081 cells with memory test and spares,signoff --release,0.514,0.000,0.024,0,0,1508570,release1_2.rst
t1,full RTL 70081 cells with memory test and spares,signoff --only (slack electrical clocks),0.535,0.000,0.093,0,,,release1_3.rst
s13,full RTL 70081 cells with memory test and spares,signoff --only (slack electrical clocks),0.448,0.000,0.093,0,,1513126,release1_3.rst
signoff_full8,full RTL 70081 cells with memory test and spares,signoff,0.448,0.000,0.093,0,0,1513126,release1_3.rst
signoff_release1.3,full RTL 70081 cells with memory test and spares,signoff --release,0.448,0.000,0.093,0,0,1513126,release1_3.rst
e2,release 1.4 ECO netlist on the release 1.3 layout,signoff --only (frozen slack electrical clocks),-0.126,,,,,1513126,release1_4.rst
e3,release 1.4 ECO netlist on the release 1.3 layout,signoff --only (frozen slack electrical clocks),0.448,0.000,0.093,,,1513126,release1_4.rst
e8,release 1.4 ECO netlist on the release 1.3 layout,signoff --only (frozen slack electrical),0.448,0.000,0.093,,,1513126,release1_4.rst
signoff_full10,release 1.4 ECO netlist on the release 1.3 layout,signoff,0.448,0.000,0.093,0,0,1513126,release1_4.rst
signoff_release1.4,release 1.4 ECO netlist on the release 1.3 layout,signoff --release,0.448,0.000,0.093,0,0,1513126,release1_4.rst
signoff_plrx14,full RTL 70081 cells with memory test and spares (release 1.3 database),signoff,0.448,0.000,0.093,0,0,1513126,release1_4.rst
t15a,release 1.4 RTL 70118 cells laid out anew,signoff --only (slack electrical),0.657,0.000,0.102,,,,release1_5.rst
t15c,release 1.5 RTL 70193 cells with the four mends,signoff --only (slack electrical),0.405,0.000,0.103,,,1517410,release1_5.rst
signoff_full11,release 1.5 RTL 70193 cells with the four mends,signoff,0.405,0.000,0.103,0,0,1517410,release1_5.rst
signoff_full12,release 1.5 RTL 70193 cells with the four mends,signoff --record,0.405,0.000,0.103,0,0,1517410,release1_5.rst
signoff_release1.5,release 1.5 RTL 70193 cells with the four mends,signoff --release,0.405,0.000,0.103,0,0,1517410,release1_5.rst
