session,unit,flops,cells,area_um2,clock_tree_mw,clock_gates_mw,flop_clock_pins_mw,flop_data_mw,logic_mw,hold_and_delay_cells_mw,leakage_mw,total_mw,share_pct
u_tile0,branch metrics,1456,18776.7,2550.419,0.7809,0.0000,1.4180,0.9178,6.4939,0.0042,0.0165,9.6312,34.87
u_tile0,delay lines,3735,6949.8,1739.429,1.3142,0.2421,0.8947,1.3472,0.8132,0.2407,0.0150,4.8671,17.62
u_tile0,slicers,760,9737.2,1314.961,0.4527,0.0000,0.7319,0.6721,2.5516,0.0064,0.0103,4.4250,16.02
u_tile0,add-compare-select,856,5736.5,866.970,0.5040,0.0000,0.8241,0.8446,1.7105,0.0378,0.0060,3.9270,14.22
u_tile0,pair stage,556,3407.6,535.009,0.3377,0.0000,0.5399,0.7866,0.9459,0.0068,0.0038,2.6207,9.49
u_tile0,reliability,320,3162.4,458.683,0.2274,0.0000,0.3163,0.2026,0.3652,0.0160,0.0050,1.1325,4.10
u_tile0,decision,160,1795.8,234.844,0.0843,0.0000,0.1589,0.0630,0.2858,0.0000,0.0022,0.5943,2.15
u_tile0,tap products,120,269.6,60.720,0.0798,0.0000,0.1296,0.0000,0.0000,0.0018,0.0005,0.2118,0.77
u_tile0,valid chain and clock gates,31,158.1,28.501,0.0382,0.0813,0.0318,0.0000,0.0000,0.0006,0.0003,0.1522,0.55
u_tile0,register nodes,552,1774.1,345.506,0.0414,0.0017,0.0143,0.0000,0.0000,0.0008,0.0035,0.0616,0.22
u_tile7,branch metrics,1456,18776.7,2550.419,0.7809,0.0000,1.4181,0.9152,6.4593,0.0043,0.0165,9.5943,34.74
u_tile7,delay lines,3735,6949.8,1739.429,1.3142,0.2421,0.8947,1.3446,0.8125,0.2400,0.0150,4.8630,17.61
u_tile7,slicers,760,9737.2,1314.961,0.4527,0.0000,0.7320,0.6675,2.5392,0.0064,0.0103,4.4081,15.96
u_tile7,add-compare-select,856,5736.5,866.970,0.5040,0.0000,0.8241,0.8435,1.7102,0.0374,0.0060,3.9253,14.21
u_tile7,pair stage,556,3407.6,535.009,0.3377,0.0000,0.5400,0.7803,0.9385,0.0068,0.0038,2.6072,9.44
u_tile7,reliability,320,3162.4,458.683,0.2274,0.0000,0.3163,0.2012,0.5012,0.0158,0.0044,1.2664,4.59
u_tile7,decision,160,1795.8,234.844,0.0843,0.0000,0.1635,0.0250,0.2536,0.0001,0.0022,0.5287,1.91
u_tile7,tap products,120,269.6,60.720,0.0798,0.0000,0.1296,0.0000,0.0000,0.0017,0.0005,0.2117,0.77
u_tile7,valid chain and clock gates,31,158.1,28.501,0.0382,0.0813,0.0318,0.0000,0.0000,0.0006,0.0003,0.1522,0.55
u_tile7,register nodes,552,1774.1,345.506,0.0414,0.0017,0.0143,0.0000,0.0000,0.0008,0.0035,0.0616,0.22
block,input stage,3633,13255.6,2103.879,0.0000,0.3210,3.4458,3.6117,2.5640,1.3788,0.0144,11.3357,33.73
block,clock tree,0,1250.0,261.274,8.1281,0.0077,0.0000,0.0000,0.0000,0.0000,0.0038,8.1396,24.22
block,gearbox,3682,16736.8,2665.034,0.0000,0.1499,3.6780,1.6797,1.8998,0.1531,0.0211,7.5815,22.56
block,repeaters,0,5468.0,519.587,0.0000,0.0000,0.0000,0.0000,6.1284,0.0000,0.0170,6.1454,18.29
block,side delay line,217,612.8,107.571,0.0000,0.0503,0.2187,0.0789,0.0123,0.0100,0.0008,0.3710,1.10
block,rate and resets,44,164.0,26.557,0.0000,0.0006,0.0172,0.0000,0.0000,0.0002,0.0004,0.0183,0.05
block,ring,68,298.8,43.237,0.0000,0.0004,0.0142,0.0000,0.0000,0.0000,0.0004,0.0149,0.04
block,feedthroughs,0,4.0,0.292,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.00
