session,unit,path,cells,endpoints,area_um2,power_mw
u_tile0,delay lines,input port to pin register,434.0,165,38.695,0.1781
u_tile0,delay lines,scan chain,183.0,151,14.740,0.0152
u_tile0,add-compare-select,register to register,95.0,93,7.159,0.0326
u_tile0,delay lines,within u_trellis.g_pair_sample[*],86.0,78,6.911,0.0288
u_tile0,delay lines,register to register,62.0,124,4.899,0.0160
u_tile0,reliability,register to register,40.0,34,3.208,0.0119
u_tile0,register nodes,register to output port,36.0,18,2.916,0.0001
u_tile0,add-compare-select,scan chain,28.0,24,2.187,0.0053
u_tile0,slicers,scan chain,23.5,19,1.917,0.0044
u_tile0,branch metrics,scan chain,23.0,21,1.706,0.0042
u_tile0,reliability,scan chain,16.5,15,1.319,0.0041
u_tile0,pair stage,scan chain,16.0,13,1.312,0.0029
u_tile0,pair stage,register to register,15.0,28,1.093,0.0039
u_tile0,register nodes,other,14.0,14,1.050,0.0000
u_tile0,delay lines,into a delay line,11.0,11,0.831,0.0033
u_tile0,tap products,scan chain,9.0,6,0.744,0.0018
u_tile0,register nodes,register to register,9.0,9,0.656,0.0000
u_tile0,register nodes,scan chain,8.0,3,0.642,0.0008
u_tile0,slicers,register to register,7.0,7,0.510,0.0020
u_tile0,valid chain and clock gates,scan chain,5.0,4,0.423,0.0006
u_tile0,decision,scan chain,4.0,3,0.321,0.0001
u_tile0,valid chain and clock gates,input port to pin register,3.0,2,0.219,0.0000
u_tile0,valid chain and clock gates,other,1.0,1,0.102,0.0000
u_tile0,register nodes,input port to pin register,1.0,22,0.073,0.0000
u_tile0,tap products,register to register,1.0,1,0.073,0.0000
u_tile7,delay lines,input port to pin register,434.0,165,38.695,0.1775
u_tile7,delay lines,scan chain,183.0,151,14.740,0.0151
u_tile7,add-compare-select,register to register,95.0,93,7.159,0.0322
u_tile7,delay lines,within u_trellis.g_pair_sample[*],86.0,78,6.911,0.0287
u_tile7,delay lines,register to register,62.0,124,4.899,0.0160
u_tile7,reliability,register to register,40.0,34,3.208,0.0117
u_tile7,register nodes,register to output port,36.0,18,2.916,0.0001
u_tile7,add-compare-select,scan chain,28.0,24,2.187,0.0053
u_tile7,slicers,scan chain,23.5,19,1.917,0.0044
u_tile7,branch metrics,scan chain,23.0,21,1.706,0.0043
u_tile7,reliability,scan chain,16.5,15,1.319,0.0041
u_tile7,pair stage,scan chain,16.0,13,1.312,0.0029
u_tile7,pair stage,register to register,15.0,28,1.093,0.0040
u_tile7,register nodes,other,14.0,14,1.050,0.0000
u_tile7,delay lines,into a delay line,11.0,11,0.831,0.0035
u_tile7,tap products,scan chain,9.0,6,0.744,0.0017
u_tile7,register nodes,register to register,9.0,9,0.656,0.0000
u_tile7,register nodes,scan chain,8.0,3,0.642,0.0008
u_tile7,slicers,register to register,7.0,7,0.510,0.0020
u_tile7,valid chain and clock gates,scan chain,5.0,4,0.423,0.0006
u_tile7,decision,scan chain,4.0,3,0.321,0.0001
u_tile7,valid chain and clock gates,input port to pin register,3.0,2,0.219,0.0000
u_tile7,valid chain and clock gates,other,1.0,1,0.102,0.0000
u_tile7,register nodes,input port to pin register,1.0,22,0.073,0.0000
u_tile7,tap products,register to register,1.0,1,0.073,0.0000
block,input stage,input port to pin register,4804.0,1025,433.784,1.2302
block,input stage,register to register,649.0,545,44.148,0.1140
block,gearbox,tile pin to register,589.0,447,48.799,0.0435
block,gearbox,register to register,490.0,458,31.420,0.0766
block,gearbox,scan chain,239.5,259,15.156,0.0198
block,input stage,scan chain,196.5,186,12.357,0.0366
block,side delay line,scan chain,58.0,58,3.514,0.0051
block,side delay line,within u_side_delay,54.0,54,3.426,0.0050
block,gearbox,register to output port,33.0,31,2.493,0.0138
block,ring,input port to pin register,28.0,30,2.668,0.0000
block,ring,other,25.0,34,1.793,0.0000
block,ring,register to register,15.0,6,1.327,0.0000
block,input stage,other,12.0,37,0.977,0.0000
block,ring,scan chain,9.0,8,0.612,0.0000
block,rate and resets,scan chain,8.0,7,0.539,0.0002
block,feedthroughs,scan chain,4.0,3,0.292,0.0000
block,side delay line,into a delay line,1.0,1,0.102,0.0000
