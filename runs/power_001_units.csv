session,unit,flops,cells,area_um2,clock_tree_mw,clock_gates_mw,flop_clock_pins_mw,flop_data_mw,logic_mw,hold_and_delay_cells_mw,leakage_mw,total_mw,share_pct
u_tile0,branch metrics,1456,18869.7,2544.287,0.8014,0.0000,1.4178,0.9143,6.4380,0.0063,0.0159,9.5936,30.15
u_tile0,delay lines,3656,10126.1,1759.593,2.2268,0.0000,3.5320,2.5339,0.4806,0.6927,0.0140,9.4800,29.79
u_tile0,slicers,760,9010.5,1228.960,0.4500,0.0000,0.7371,0.6696,2.3708,0.0033,0.0091,4.2398,13.32
u_tile0,add-compare-select,856,5536.2,855.445,0.4987,0.0000,0.8249,0.8236,1.6588,0.0136,0.0059,3.8255,12.02
u_tile0,pair stage,556,3414.4,535.944,0.3526,0.0000,0.5513,0.8371,0.9949,0.0023,0.0038,2.7421,8.62
u_tile0,reliability,320,3179.5,462.471,0.1889,0.0000,0.3164,0.2047,0.3665,0.0113,0.0045,1.0922,3.43
u_tile0,decision,160,1203.9,152.003,0.0855,0.0000,0.1588,0.0628,0.1434,0.0000,0.0015,0.4520,1.42
u_tile0,tap products,120,273.9,60.496,0.0621,0.0000,0.1293,0.0000,0.0000,0.0000,0.0005,0.1919,0.60
u_tile0,valid chain and clock gates,31,153.5,27.435,0.0383,0.0748,0.0318,0.0000,0.0000,0.0000,0.0003,0.1452,0.46
u_tile0,register nodes,552,1787.3,346.484,0.0397,0.0017,0.0138,0.0000,0.0000,0.0005,0.0034,0.0591,0.19
u_tile7,branch metrics,1456,18869.7,2544.287,0.8014,0.0000,1.4180,0.9118,6.4052,0.0063,0.0159,9.5585,30.06
u_tile7,delay lines,3656,10126.1,1759.593,2.2268,0.0000,3.5321,2.5314,0.4799,0.6914,0.0140,9.4755,29.80
u_tile7,slicers,760,9010.5,1228.960,0.4500,0.0000,0.7372,0.6649,2.3586,0.0033,0.0091,4.2229,13.28
u_tile7,add-compare-select,856,5536.2,855.445,0.4987,0.0000,0.8250,0.8224,1.6588,0.0135,0.0059,3.8242,12.03
u_tile7,pair stage,556,3414.4,535.944,0.3526,0.0000,0.5513,0.8294,0.9874,0.0023,0.0038,2.7269,8.57
u_tile7,reliability,320,3179.5,462.471,0.1889,0.0000,0.3164,0.2036,0.5070,0.0112,0.0040,1.2311,3.87
u_tile7,decision,160,1203.9,152.003,0.0855,0.0000,0.1635,0.0251,0.0906,0.0000,0.0016,0.3661,1.15
u_tile7,tap products,120,273.9,60.496,0.0621,0.0000,0.1293,0.0000,0.0000,0.0000,0.0005,0.1919,0.60
u_tile7,valid chain and clock gates,31,153.5,27.435,0.0383,0.0748,0.0318,0.0000,0.0000,0.0000,0.0003,0.1452,0.46
u_tile7,register nodes,552,1787.3,346.484,0.0397,0.0017,0.0138,0.0000,0.0000,0.0005,0.0034,0.0591,0.19
block,input stage,3633,12540.6,2044.408,0.0000,0.3202,3.4458,3.6398,2.2322,1.0599,0.0134,10.7113,32.92
block,clock tree,0,1186.0,246.198,7.8556,0.0076,0.0000,0.0000,0.0000,0.0000,0.0036,7.8668,24.18
block,gearbox,3682,16640.2,2664.291,0.0000,0.1513,3.6772,1.7378,1.9123,0.1408,0.0213,7.6405,23.48
block,repeaters,0,4187.0,490.982,0.0000,0.0000,0.0000,0.0000,5.9005,0.0000,0.0098,5.9103,18.17
block,side delay line,217,630.8,109.394,0.0000,0.0501,0.2187,0.0790,0.0123,0.0123,0.0008,0.3733,1.15
block,rate and resets,44,166.5,26.645,0.0000,0.0006,0.0172,0.0000,0.0000,0.0005,0.0003,0.0186,0.06
block,ring,68,424.8,53.603,0.0000,0.0004,0.0142,0.0000,0.0000,0.0000,0.0006,0.0152,0.05
block,feedthroughs,0,7.0,0.642,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.00
