run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,note
tile_001,2026-12-20,6d7b244,cts,140.8,0,6.1,,,8197.3,56471,"flow estimates at SS and FF; chains left in placement order (restitch step taken out); 5728 hold buffers at the tree"
tile_002,2026-12-20,6d7b244,signoff,133.4,0,7.8,0,0,8057.5,54587,"sign-off figures; chains restitched by clock leaf; 3846 hold buffers (3250 at the tree); second whole run on the same layout: 25 checks pass, mutants (76.7% caught of 85%) and record fail"
tile_003,2026-12-20,8a256c3,signoff,133.4,0,7.8,0,0,8057.5,54587,"whole sign-off run with --record on the layout of tile_002 and the tile's own extra bench: SIGNOFF PASS, mutants 30 of 30 and 20 of 20"
tile_004,2026-12-20,a139fa7,signoff (whole run without record),132.5,0,7.0,0,0,7973.1,,"shift-mode exception on the registers between the trees, scan enable's slew repaired; 27 checks pass, record fails on moved figures; full-load power 31.84 mW, drop VDD 0.48% and VSS 0.31%"
tile_005,2026-12-20,b3e716d,signoff,132.5,0,7.0,0,0,7973.1,53555,"make signoff on a clean checkout with --record: SIGNOFF PASS, 27 checks; full load 31.84 mW, drop VDD 0.48% and VSS 0.31%; release run SIGNOFF PASS, 28 checks, mutants 29 of 30 and 20 of 20 from the top's bench alone"
tile_006,2026-12-20,3540b73,global route (trials a to d); route for d,121.6,0,7.5,0,0,8189.8,,"delay banks: trial a (one bank gate) 28.25 mW at global route but 58.09% utilization; b and c dropped; d (row gates on the core clock) 28.31 mW, 57.93%; 1.0 measured the same way 32.59 mW"
tile_007,2026-12-21,53fba86,signoff,128.9,0,7.5,0,0,8135,51768,"make signoff on a clean checkout with --record: SIGNOFF PASS, 27 checks; full load 27.64 mW (1.0: 31.84), drop VDD 0.43% and VSS 0.31%; release run SIGNOFF PASS, 28 checks, mutants 28 of 30; the same figures again from a clean checkout at 5ee9d97"
tile_008,2026-12-21,cf2f571,signoff,128.9,0,7.5,0,0,8135,51768,"window_edges added to the tile's bench list; make signoff on a clean checkout with --record: SIGNOFF PASS, 27 checks, every figure of tile_007 again, mutants 30 of 30 and 20 of 20; release run SIGNOFF PASS, 28 checks, 29 of 30 from the top's bench alone"
tile_009,2026-12-21,e235943,final,24.3,0,4.2,0,0,8198,51556,"1.0 GHz: trial at 1.000 ns met every class of path, sign-off timing +45.1 / +6.2 ps, but cells at 58.36% with 1,093 hold buffers; a (power recovery) taken back, b (hold repair of missed endpoints alone) 436 hold buffers and 57.99%, kept; c (slack given to area) 58.17%, dropped; flow figures of b"
tile_010,2026-12-21,51e6c6f,signoff,33.1,0,3.4,0,0,8143.4,51556,"release 2.0: make signoff on a clean clone with an empty build folder; SIGNOFF PASS mlse_tile_1ghz 27 and mlse_tile 27; 1.0 GHz setup +33.1 ps, 830 MHz +169.0 ps, hold +3.4 ps; 32.90 / 27.31 mW; drop 0.43 / 0.36% VDD; release run of mlse_tile_1ghz PASS 28"
