session,unit,path,cells,endpoints,area_um2,power_mw
u_tile0,delay lines,within u_trellis.g_skew[*].u_skew,924.0,876,70.101,0.2789
u_tile0,delay lines,within u_trellis.g_reliability[*].u_delay,713.0,700,53.756,0.0833
u_tile0,delay lines,input port to pin register,669.0,192,59.151,0.2673
u_tile0,delay lines,scan chain,110.0,113,8.486,0.0284
u_tile0,delay lines,into a delay line,92.0,92,6.765,0.0117
u_tile0,delay lines,within u_trellis.g_pair_sample[*].u_pair_sample,85.0,80,6.401,0.0254
u_tile0,register nodes,register to output port,46.0,18,3.995,0.0001
u_tile0,reliability,register to register,36.0,36,2.624,0.0091
u_tile0,add-compare-select,register to register,35.0,38,2.581,0.0108
u_tile0,branch metrics,scan chain,24.0,23,1.895,0.0063
u_tile0,reliability,scan chain,10.0,12,0.802,0.0018
u_tile0,register nodes,other,10.0,10,0.729,0.0000
u_tile0,slicers,scan chain,9.0,9,0.656,0.0023
u_tile0,add-compare-select,scan chain,8.5,10,0.663,0.0024
u_tile0,register nodes,scan chain,6.5,6,0.503,0.0005
u_tile0,pair stage,scan chain,6.0,6,0.467,0.0017
u_tile0,valid chain and clock gates,scan chain,5.0,2,0.394,0.0000
u_tile0,valid chain and clock gates,input port to pin register,4.0,2,0.321,0.0000
u_tile0,slicers,register to register,3.5,11,0.255,0.0010
u_tile0,tap products,scan chain,2.0,1,0.146,0.0000
u_tile0,pair stage,register to register,2.0,2,0.146,0.0006
u_tile0,reliability,into a delay line,2.0,2,0.146,0.0004
u_tile0,add-compare-select,into a delay line,2.0,2,0.146,0.0004
u_tile0,register nodes,input port to pin register,2.0,47,0.146,0.0000
u_tile0,tap products,register to register,2.0,2,0.146,0.0000
u_tile0,valid chain and clock gates,other,1.0,1,0.073,0.0000
u_tile0,register nodes,register to register,1.0,1,0.073,0.0000
u_tile0,decision,scan chain,1.0,1,0.073,0.0000
u_tile0,delay lines,register to register,0.5,11,0.036,0.0001
u_tile7,delay lines,within u_trellis.g_skew[*].u_skew,924.0,876,70.101,0.2788
u_tile7,delay lines,within u_trellis.g_reliability[*].u_delay,713.0,700,53.756,0.0830
u_tile7,delay lines,input port to pin register,669.0,192,59.151,0.2667
u_tile7,delay lines,scan chain,110.0,113,8.486,0.0281
u_tile7,delay lines,into a delay line,92.0,92,6.765,0.0117
u_tile7,delay lines,within u_trellis.g_pair_sample[*].u_pair_sample,85.0,80,6.401,0.0253
u_tile7,register nodes,register to output port,46.0,18,3.995,0.0001
u_tile7,reliability,register to register,36.0,36,2.624,0.0090
u_tile7,add-compare-select,register to register,35.0,38,2.581,0.0108
u_tile7,branch metrics,scan chain,24.0,23,1.895,0.0063
u_tile7,reliability,scan chain,10.0,12,0.802,0.0018
u_tile7,register nodes,other,10.0,10,0.729,0.0000
u_tile7,slicers,scan chain,9.0,9,0.656,0.0022
u_tile7,add-compare-select,scan chain,8.5,10,0.663,0.0024
u_tile7,register nodes,scan chain,6.5,6,0.503,0.0005
u_tile7,pair stage,scan chain,6.0,6,0.467,0.0017
u_tile7,valid chain and clock gates,scan chain,5.0,2,0.394,0.0000
u_tile7,valid chain and clock gates,input port to pin register,4.0,2,0.321,0.0000
u_tile7,slicers,register to register,3.5,11,0.255,0.0010
u_tile7,tap products,scan chain,2.0,1,0.146,0.0000
u_tile7,pair stage,register to register,2.0,2,0.146,0.0006
u_tile7,reliability,into a delay line,2.0,2,0.146,0.0004
u_tile7,add-compare-select,into a delay line,2.0,2,0.146,0.0004
u_tile7,register nodes,input port to pin register,2.0,47,0.146,0.0000
u_tile7,tap products,register to register,2.0,2,0.146,0.0000
u_tile7,valid chain and clock gates,other,1.0,1,0.073,0.0000
u_tile7,register nodes,register to register,1.0,1,0.073,0.0000
u_tile7,decision,scan chain,1.0,1,0.073,0.0000
u_tile7,delay lines,register to register,0.5,11,0.036,0.0001
block,input stage,input port to pin register,3866.0,1028,347.981,0.8731
block,input stage,register to register,879.0,761,64.079,0.1563
block,gearbox,tile pin to register,759.0,505,61.950,0.0731
block,gearbox,register to register,252.0,251,14.842,0.0363
block,gearbox,scan chain,224.5,245,14.055,0.0235
block,input stage,scan chain,197.5,195,12.189,0.0317
block,ring,input port to pin register,88.0,29,7.377,0.0001
block,side delay line,within u_side_delay,74.0,57,5.220,0.0070
block,ring,other,71.0,34,5.788,0.0001
block,side delay line,scan chain,55.0,54,3.485,0.0053
block,ring,register to register,29.0,8,2.508,0.0000
block,gearbox,register to output port,18.0,18,1.050,0.0087
block,ring,scan chain,13.0,8,0.948,0.0000
block,rate and resets,scan chain,10.0,8,0.671,0.0005
block,feedthroughs,scan chain,7.0,3,0.642,0.0000
block,input stage,other,6.0,37,0.539,0.0000
block,ring,tile pin to register,2.0,1,0.175,0.0000
block,side delay line,into a delay line,2.0,2,0.160,0.0000
block,rate and resets,register to register,1.0,1,0.058,0.0000
