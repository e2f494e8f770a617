run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,note
top_001a,2026-12-20,383926d,global route,63.9,0,,3,,4691.0,29608,"baseline with the resynthesized netlist and the old scripts; spine cut at x=211 um carries 658 nets, 261 of them results of tiles 0 and 1; ideal clocks, no scan"
top_001b,2026-12-20,383926d,global route,10.7,0,,216,,4776.2,32699,"trial: gather registers held low in L3 by a region; the router kept the results in the spine (718 nets across the cut); not kept"
top_001c,2026-12-20,c711c36,global route,197.4,0,,0,,,,"result drops of tiles 0 and 1 over the lower row on M7, with repeaters kept from repair; spine cut 485 nets; before the clock tree"
top_002a,2026-12-20,c711c36,cts,102.2,0,-40.8,,,,36032,"first tree: core clock mux at the left edge, latency 851 to 864 ps; hold repair stopped at 9193 buffers"
top_003a,2026-12-20,c711c36,global route,,,,14,,,,"horizontal notch strip: 452 nets across x=348.5 um; right leg registers gathered at the inner corner at density 0.2; global route stopped"
top_003b,2026-12-20,c711c36,global route,106.6,0,8.3,0,,7781.1,60880,"notch strips at 60% and density 0.3; 16000 hold cells with crosstalk cures on"
top_004a,2026-12-20,c711c36,detailed route,,,,0,,,,"3065 tile pins off the top's tracks: detailed route stopped (DRT-0073)"
top_004b,2026-12-20,e810371,detailed route,,,,0,2064,,,"tiles on the track grid; 2064 markers between notch pins and the notch; then 1032 with a 48 nm inset"
top_004c,2026-12-20,d02665f,final,141.8,0,3.7,0,0,5790.5,38862,"notch pins 96 nm inside, split gate nets renamed, delay cells at inputs and for hold, crosstalk cures off, decaps before routing; tile's routed views; flow's own extraction"
top_005,2026-12-20,d02665f,signoff,148.3,0,6.8,0,0,5790.5,38862,"first whole sign-off run: 27 checks passed; ir could not run (feed points beyond trimmed M9 straps); levels failed on the tile's own run"
top_006a,2026-12-20,222f393,signoff (ir and timing only),149.3,0,-3.7,0,0,,,"straps kept whole; VSS drop 1.82% at the top of the right leg; hold -3.7 ps in shift mode at FF on eq_sample[60]"
top_006b,2026-12-20,d2026cc,signoff (ir and timing only),103.4,0,6.6,0,0,5825.5,38964,"M8 pair under the notch: VSS drop 1.58%; constraints read again on each stage's parasitics: hold met"
top_007,2026-12-20,e10f599,signoff,123.3,0,1.6,0,0,5912.2,,"whole run on the doubled bump mesh: 29 checks passed, record failed, drop 1.10% VDD and 1.43% VSS at the workload's mean power"
top_009,2026-12-20,e10f599,signoff,123.3,0,1.6,0,0,5912.2,39974,"whole run with --record: SIGNOFF PASS, 29 checks; drop VDD 1.10% and VSS 1.43%; DRC on 463 of 2312 windows; the tile's run passed"
top_008a,2026-12-20,e10f599,signoff (ir and grid only),,,,0,0,,,"trial: four M8 and M9 pairs every 50 um at 2.0 um; drop VDD 0.82% and VSS 1.15% against 1.10% and 1.43%; not kept"
top_008b,2026-12-20,e10f599,signoff (ir and grid only),80.7,0,1.9,0,0,,,"trial: M7 straps every 5.4 um; drop VDD 0.88% and VSS 1.17%; not kept"
top_012g0,2026-12-20,e10f599,"signoff (grid, power and ir at full load)",115.9,0,7.7,0,0,,,trial at full load: the grid of run top_009; drop VDD 4.09% and VSS 5.40% at the tiles
top_012g1,2026-12-20,c2a8cf3,"signoff (grid, power and ir at full load)",146.1,0,8.5,0,0,,,"trial: M8 and M9 meshes of 2 um straps at 3.125 um, ten feed points a bump; drop VDD 1.59% and VSS 1.50%"
top_012g2,2026-12-20,c2a8cf3,"signoff (grid, power and ir at full load)",65.8,0,8.2,0,0,,,trial: the mesh with M7 every 2.7 or 5.4 um over the tiles; drop VDD 1.12% and VSS 1.02%; kept
top_013,2026-12-20,75fb092,signoff,167.3,0,10.2,4,0,5636.2,35783,"make signoff on a clean checkout with --record: SIGNOFF PASS, 29 checks; full load 287.27 mW, drop VDD 1.17% and VSS 1.33%; 6,554 delay cells; hold ECO added or resized 920 cells; DRC on 463 of 2312 windows"
top_014,2026-12-21,0f38bfb,grid (design rule check only),,,,,0,,,"router's check of the final database: 26 M8 spacing faults between VDD strap ends and the notch, left out of the route's count; with V7 kept 1 um off the notch and narrower V7 arrays there, 0 at the grid stage; full flow not run"
top_015,2026-12-21,cf2f571,signoff,197.9,0,10.0,4,0,5727.4,37790,"release 1.1, make signoff on a clean checkout with --record: SIGNOFF PASS, 29 checks; full load 255.08 mW by check-power-states (1.0: 287.53), drop VDD 1.09% and VSS 1.32%; 6,286 hold cells; hold ECO added or resized 998 cells; check-drc-top 0 violations; DRC on 463 of 2312 windows"
top_016,2026-12-21,0764413,signoff,197.3,0,8.5,,0,5770.3,38084,"release 1.2: ECO on top_015 adding the slip counter (335 cells added, 41 removed, 0 moved, 505 nets routed again); SIGNOFF PASS, 30 checks with the frozen table and goals; the first build failed equivalence on 10 wrongly reused nets and clock slew at the counter (158 ps at TT); peak memory 31.7 GiB"
top_017,2026-12-21,f7f0e87,final,22.7,0,7.6,0,0,6082.6,37152,"1.0 GHz against the kept tile of tile_009: sign-off timing +22.7 / +7.6 ps (against the trial tile +65.0 / +8.3 ps); worst path eq_sample at the notch through four or five hold cells; 5,588 hold cells; same DEF from synthesis on four threads"
top_018,2026-12-21,51e6c6f,signoff,28.5,0,8.3,0,0,5770.0,38114,"release 2.0: first make signoff (f7f0e87) failed the top's 1.0 GHz drop, VSS 4.73% on the lowest row under the FEC pins and 2.39% at the right edge; M3 stubs and a right-edge VSS strap; second make signoff (51e6c6f) SIGNOFF PASS mlse_top_1ghz 29 and mlse_top 29, every own check at both grades; 1.0 GHz 302.85 mW, drop 1.46 / 1.52%; 830 MHz setup +153.5 ps, 251.47 mW; 182 minutes, peak 30.8 GiB; make release in a clean clone of a1926c5 (same build inputs): SIGNOFF PASS 28, 28, 30, 30 with every figure equal to the record; make signoff at d29ad82 on Debian 13 rebuilt the same DEFs and passed every step, 167 minutes, peak 31.0 GiB"
