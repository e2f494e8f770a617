run,column,row,left_um,bottom_um,right_um,top_um
mlse_tile,6,4,59,39,76,50
mlse_tile,5,9,49,88,62,99
mlse_tile,6,11,59,107,76,118
mlse_tile,5,7,49,68,62,79
mlse_tile,6,8,59,78,76,89
mlse_tile,6,9,59,88,76,99
mlse_tile,4,3,39,29,51,40
mlse_tile,4,6,39,58,51,69
mlse_tile,1,12,9,117,26,128
mlse_tile,4,5,39,48,51,59
mlse_tile,4,9,39,88,51,99
mlse_tile,6,2,59,19,76,30
mlse_tile,8,11,76,107,90,118
mlse_tile,5,10,49,97,61,108
mlse_tile,8,10,76,97,90,108
mlse_tile,7,3,69,29,80,40
mlse_tile,6,12,59,117,76,128
mlse_tile,5,2,49,19,61,30
mlse_tile,8,12,76,117,90,128
mlse_tile,1,6,9,58,26,69
mlse_tile,7,6,69,58,80,69
mlse_tile,4,2,39,19,51,30
mlse_tile,3,13,26,127,41,138
mlse_tile,5,11,49,107,61,118
mlse_tile,3,7,26,68,41,79
mlse_tile,8,3,76,29,90,40
mlse_tile,0,13,1,127,11,138
mlse_tile,9,2,89,19,99,30
mlse_tile,4,11,39,107,51,118
mlse_tile,7,13,69,127,80,138
mlse_tile,2,9,19,88,31,99
mlse_tile,0,11,1,107,11,118
mlse_tile,2,1,19,9,31,20
mlse_tile,5,1,49,9,62,20
mlse_tile,2,0,19,1,31,10
mlse_tile,7,14,69,136,80,146
mlse_tile.drc_seed2,6,7,59,68,76,79
mlse_tile.drc_seed2,5,9,49,88,62,99
mlse_tile.drc_seed2,6,11,59,107,76,118
mlse_tile.drc_seed2,7,4,69,39,80,50
mlse_tile.drc_seed2,2,12,19,117,31,128
mlse_tile.drc_seed2,6,10,59,97,76,108
mlse_tile.drc_seed2,6,5,59,48,76,59
mlse_tile.drc_seed2,1,5,9,48,26,59
mlse_tile.drc_seed2,4,4,39,39,51,50
mlse_tile.drc_seed2,1,13,9,127,26,138
mlse_tile.drc_seed2,3,3,26,29,41,40
mlse_tile.drc_seed2,8,11,76,107,90,118
mlse_tile.drc_seed2,8,10,76,97,90,108
mlse_tile.drc_seed2,7,3,69,29,80,40
mlse_tile.drc_seed2,2,11,19,107,31,118
mlse_tile.drc_seed2,8,9,76,88,90,99
mlse_tile.drc_seed2,3,2,26,19,41,30
mlse_tile.drc_seed2,2,4,19,39,31,50
mlse_tile.drc_seed2,6,1,59,9,76,20
mlse_tile.drc_seed2,5,11,49,107,61,118
mlse_tile.drc_seed2,3,7,26,68,41,79
mlse_tile.drc_seed2,2,3,19,29,31,40
mlse_tile.drc_seed2,7,5,69,48,80,59
mlse_tile.drc_seed2,8,4,76,39,90,50
mlse_tile.drc_seed2,0,13,1,127,11,138
mlse_tile.drc_seed2,7,1,69,9,80,20
mlse_tile.drc_seed2,1,14,9,136,26,146
mlse_tile.drc_seed2,2,8,19,78,31,89
mlse_tile.drc_seed2,0,11,1,107,11,118
mlse_tile.drc_seed2,6,13,59,127,76,138
mlse_tile.drc_seed2,9,3,89,29,99,40
mlse_tile.drc_seed2,1,1,9,9,26,20
mlse_tile.drc_seed2,0,7,1,68,11,79
mlse_tile.drc_seed2,5,0,49,1,62,10
mlse_tile.drc_seed2,6,0,59,1,76,10
mlse_tile.drc_seed2,1,2,9,19,26,30
mlse_tile.drc_seed3,6,4,59,39,76,50
mlse_tile.drc_seed3,6,7,59,68,76,79
mlse_tile.drc_seed3,5,4,49,39,61,50
mlse_tile.drc_seed3,7,10,69,97,80,108
mlse_tile.drc_seed3,4,3,39,29,51,40
mlse_tile.drc_seed3,4,6,39,58,51,69
mlse_tile.drc_seed3,2,5,19,48,31,59
mlse_tile.drc_seed3,4,4,39,39,51,50
mlse_tile.drc_seed3,6,3,59,29,76,40
mlse_tile.drc_seed3,3,3,26,29,41,40
mlse_tile.drc_seed3,6,2,59,19,76,30
mlse_tile.drc_seed3,3,9,26,88,41,99
mlse_tile.drc_seed3,5,10,49,97,61,108
mlse_tile.drc_seed3,3,11,26,107,41,118
mlse_tile.drc_seed3,4,12,39,117,51,128
mlse_tile.drc_seed3,2,11,19,107,31,118
mlse_tile.drc_seed3,0,12,1,117,11,128
mlse_tile.drc_seed3,9,5,89,48,99,59
mlse_tile.drc_seed3,8,9,76,88,90,99
mlse_tile.drc_seed3,3,4,26,39,42,50
mlse_tile.drc_seed3,3,6,26,58,41,69
mlse_tile.drc_seed3,4,2,39,19,51,30
mlse_tile.drc_seed3,6,1,59,9,76,20
mlse_tile.drc_seed3,2,3,19,29,31,40
mlse_tile.drc_seed3,8,4,76,39,90,50
mlse_tile.drc_seed3,7,1,69,9,80,20
mlse_tile.drc_seed3,4,11,39,107,51,118
mlse_tile.drc_seed3,1,14,9,136,26,146
mlse_tile.drc_seed3,2,9,19,88,31,99
mlse_tile.drc_seed3,2,14,19,136,31,146
mlse_tile.drc_seed3,3,14,26,136,41,146
mlse_tile.drc_seed3,5,13,49,127,62,138
mlse_tile.drc_seed3,3,0,26,1,41,10
mlse_tile.drc_seed3,4,0,39,1,52,10
mlse_tile.drc_seed3,0,6,1,58,11,69
mlse_tile.drc_seed3,1,2,9,19,26,30
