run,column,row,left_um,bottom_um,right_um,top_um
mlse_tile.release,5,11,49,107,61,118
mlse_tile.release,5,9,49,88,62,99
mlse_tile.release,5,10,49,97,61,108
mlse_tile.release,6,11,59,107,76,118
mlse_tile.release,6,9,59,88,76,99
mlse_tile.release,6,8,59,78,76,89
mlse_tile.release,8,11,76,107,90,118
mlse_tile.release,4,6,39,58,51,69
mlse_tile.release,4,13,39,127,51,138
mlse_tile.release,1,12,9,117,26,128
mlse_tile.release,3,13,26,127,41,138
mlse_tile.release,4,5,39,48,51,59
mlse_tile.release,5,7,49,68,61,79
mlse_tile.release,2,2,19,19,31,30
mlse_tile.release,4,2,39,19,51,30
mlse_tile.release,8,10,76,97,90,108
mlse_tile.release,3,8,26,78,41,89
mlse_tile.release,8,3,76,29,90,40
mlse_tile.release,1,6,9,58,26,69
mlse_tile.release,7,6,69,58,80,69
mlse_tile.release,3,7,26,68,41,79
mlse_tile.release,6,12,59,117,76,128
mlse_tile.release,6,2,59,19,76,30
mlse_tile.release,5,2,49,19,62,30
mlse_tile.release,8,12,76,117,90,128
mlse_tile.release,0,11,1,107,11,118
mlse_tile.release,5,1,49,9,62,20
mlse_tile.release,0,13,1,127,11,138
mlse_tile.release,4,9,39,88,51,99
mlse_tile.release,9,6,89,58,99,69
mlse_tile.release,2,1,19,9,31,20
mlse_tile.release,7,14,69,136,80,146
mlse_tile.release,2,0,19,1,31,10
mlse_tile.release,9,2,89,19,99,30
mlse_tile.release,2,9,19,88,31,99
mlse_tile.release,7,13,69,127,80,138
mlse_tile.drc_seed2,6,10,59,97,76,108
mlse_tile.drc_seed2,5,11,49,107,61,118
mlse_tile.drc_seed2,6,5,59,48,76,59
mlse_tile.drc_seed2,5,9,49,88,62,99
mlse_tile.drc_seed2,6,11,59,107,76,118
mlse_tile.drc_seed2,4,4,39,39,51,50
mlse_tile.drc_seed2,8,11,76,107,90,118
mlse_tile.drc_seed2,1,5,9,48,26,59
mlse_tile.drc_seed2,8,9,76,88,90,99
mlse_tile.drc_seed2,4,7,39,68,51,79
mlse_tile.drc_seed2,1,13,9,127,26,138
mlse_tile.drc_seed2,3,3,26,29,41,40
mlse_tile.drc_seed2,8,10,76,97,90,108
mlse_tile.drc_seed2,1,14,9,136,26,146
mlse_tile.drc_seed2,6,13,59,127,76,138
mlse_tile.drc_seed2,3,7,26,68,41,79
mlse_tile.drc_seed2,2,3,19,29,31,40
mlse_tile.drc_seed2,7,5,69,48,80,59
mlse_tile.drc_seed2,7,4,69,39,81,50
mlse_tile.drc_seed2,0,11,1,107,11,118
mlse_tile.drc_seed2,8,4,76,39,90,50
mlse_tile.drc_seed2,2,12,19,117,31,128
mlse_tile.drc_seed2,0,13,1,127,11,138
mlse_tile.drc_seed2,2,4,19,39,31,50
mlse_tile.drc_seed2,7,1,69,9,80,20
mlse_tile.drc_seed2,1,2,9,19,26,30
mlse_tile.drc_seed2,2,8,19,78,31,89
mlse_tile.drc_seed2,2,11,19,107,31,118
mlse_tile.drc_seed2,3,2,26,19,41,30
mlse_tile.drc_seed2,6,1,59,9,76,20
mlse_tile.drc_seed2,6,0,59,1,76,10
mlse_tile.drc_seed2,5,0,49,1,61,10
mlse_tile.drc_seed2,1,1,9,9,26,20
mlse_tile.drc_seed2,9,3,89,29,99,40
mlse_tile.drc_seed2,0,7,1,68,11,79
mlse_tile.drc_seed2,0,0,1,1,11,10
mlse_tile.drc_seed3,6,4,59,39,76,50
mlse_tile.drc_seed3,5,10,49,97,61,108
mlse_tile.drc_seed3,6,7,59,68,76,79
mlse_tile.drc_seed3,6,3,59,29,76,40
mlse_tile.drc_seed3,4,4,39,39,51,50
mlse_tile.drc_seed3,7,10,69,97,80,108
mlse_tile.drc_seed3,8,9,76,88,90,99
mlse_tile.drc_seed3,4,6,39,58,51,69
mlse_tile.drc_seed3,3,9,26,88,41,99
mlse_tile.drc_seed3,3,3,26,29,41,40
mlse_tile.drc_seed3,4,2,39,19,51,30
mlse_tile.drc_seed3,4,12,39,117,51,128
mlse_tile.drc_seed3,1,14,9,136,26,146
mlse_tile.drc_seed3,0,12,1,117,11,128
mlse_tile.drc_seed3,2,5,19,48,31,59
mlse_tile.drc_seed3,5,13,49,127,61,138
mlse_tile.drc_seed3,3,6,26,58,41,69
mlse_tile.drc_seed3,2,3,19,29,31,40
mlse_tile.drc_seed3,6,2,59,19,76,30
mlse_tile.drc_seed3,3,14,26,136,41,146
mlse_tile.drc_seed3,2,14,19,136,31,146
mlse_tile.drc_seed3,8,4,76,39,90,50
mlse_tile.drc_seed3,9,1,89,9,99,20
mlse_tile.drc_seed3,3,11,26,107,41,118
mlse_tile.drc_seed3,4,11,39,107,51,118
mlse_tile.drc_seed3,8,14,76,136,90,146
mlse_tile.drc_seed3,7,1,69,9,80,20
mlse_tile.drc_seed3,1,2,9,19,26,30
mlse_tile.drc_seed3,2,11,19,107,31,118
mlse_tile.drc_seed3,6,1,59,9,76,20
mlse_tile.drc_seed3,0,14,1,136,11,146
mlse_tile.drc_seed3,3,0,26,1,41,10
mlse_tile.drc_seed3,0,6,1,58,11,69
mlse_tile.drc_seed3,2,9,19,88,31,99
mlse_tile.drc_seed3,4,0,39,1,51,10
mlse_tile.drc_seed3,9,13,89,127,99,138
mlse_tile.drc_seed4,6,10,59,97,76,108
mlse_tile.drc_seed4,5,11,49,107,61,118
mlse_tile.drc_seed4,6,5,59,48,76,59
mlse_tile.drc_seed4,5,10,49,97,61,108
mlse_tile.drc_seed4,6,11,59,107,76,118
mlse_tile.drc_seed4,6,3,59,29,76,40
mlse_tile.drc_seed4,5,3,49,29,61,40
mlse_tile.drc_seed4,4,7,39,68,51,79
mlse_tile.drc_seed4,4,5,39,48,51,59
mlse_tile.drc_seed4,0,12,1,117,11,128
mlse_tile.drc_seed4,2,5,19,48,31,59
mlse_tile.drc_seed4,1,10,9,97,26,108
mlse_tile.drc_seed4,4,8,39,78,51,89
mlse_tile.drc_seed4,6,13,59,127,76,138
mlse_tile.drc_seed4,6,12,59,117,76,128
mlse_tile.drc_seed4,7,8,69,78,81,89
mlse_tile.drc_seed4,8,12,76,117,90,128
mlse_tile.drc_seed4,7,4,69,39,81,50
mlse_tile.drc_seed4,7,2,69,19,80,30
mlse_tile.drc_seed4,0,11,1,107,11,118
mlse_tile.drc_seed4,2,10,19,97,31,108
mlse_tile.drc_seed4,3,11,26,107,41,118
mlse_tile.drc_seed4,4,14,39,136,51,146
mlse_tile.drc_seed4,0,13,1,127,11,138
mlse_tile.drc_seed4,5,12,49,117,62,128
mlse_tile.drc_seed4,2,4,19,39,31,50
mlse_tile.drc_seed4,2,1,19,9,31,20
mlse_tile.drc_seed4,8,7,76,68,90,79
mlse_tile.drc_seed4,7,14,69,136,80,146
mlse_tile.drc_seed4,3,12,26,117,41,128
mlse_tile.drc_seed4,0,1,1,9,11,20
mlse_tile.drc_seed4,7,0,69,1,80,10
mlse_tile.drc_seed4,4,10,39,97,51,108
mlse_tile.drc_seed4,6,14,59,136,76,146
mlse_tile.drc_seed4,9,13,89,127,99,138
mlse_tile.drc_seed4,9,7,89,68,99,79
mlse_tile.drc_seed5,6,10,59,97,76,108
mlse_tile.drc_seed5,5,11,49,107,61,118
mlse_tile.drc_seed5,6,7,59,68,76,79
mlse_tile.drc_seed5,6,9,59,88,76,99
mlse_tile.drc_seed5,5,3,49,29,61,40
mlse_tile.drc_seed5,4,6,39,58,51,69
mlse_tile.drc_seed5,4,13,39,127,51,138
mlse_tile.drc_seed5,1,9,9,88,26,99
mlse_tile.drc_seed5,7,7,69,68,80,79
mlse_tile.drc_seed5,8,10,76,97,90,108
mlse_tile.drc_seed5,0,12,1,117,11,128
mlse_tile.drc_seed5,2,5,19,48,31,59
mlse_tile.drc_seed5,1,6,9,58,26,69
mlse_tile.drc_seed5,1,10,9,97,26,108
mlse_tile.drc_seed5,6,12,59,117,76,128
mlse_tile.drc_seed5,1,8,9,78,26,89
mlse_tile.drc_seed5,7,5,69,48,80,59
mlse_tile.drc_seed5,7,4,69,39,81,50
mlse_tile.drc_seed5,0,11,1,107,11,118
mlse_tile.drc_seed5,2,10,19,97,31,108
mlse_tile.drc_seed5,9,1,89,9,99,20
mlse_tile.drc_seed5,4,14,39,136,51,146
mlse_tile.drc_seed5,2,12,19,117,31,128
mlse_tile.drc_seed5,4,9,39,88,51,99
mlse_tile.drc_seed5,5,12,49,117,62,128
mlse_tile.drc_seed5,8,5,76,48,90,59
mlse_tile.drc_seed5,4,11,39,107,51,118
mlse_tile.drc_seed5,1,2,9,19,26,30
mlse_tile.drc_seed5,3,10,26,97,41,108
mlse_tile.drc_seed5,2,8,19,78,31,89
mlse_tile.drc_seed5,3,2,26,19,41,30
mlse_tile.drc_seed5,3,12,26,117,41,128
mlse_tile.drc_seed5,0,8,1,78,11,89
mlse_tile.drc_seed5,4,10,39,97,51,108
mlse_tile.drc_seed5,9,2,89,19,99,30
mlse_tile.drc_seed5,9,7,89,68,99,79
mlse_tile.drc_seed6,6,4,59,39,76,50
mlse_tile.drc_seed6,6,10,59,97,76,108
mlse_tile.drc_seed6,6,5,59,48,76,59
mlse_tile.drc_seed6,5,5,49,48,62,59
mlse_tile.drc_seed6,6,9,59,88,76,99
mlse_tile.drc_seed6,5,3,49,29,61,40
mlse_tile.drc_seed6,7,10,69,97,80,108
mlse_tile.drc_seed6,8,11,76,107,90,118
mlse_tile.drc_seed6,8,9,76,88,90,99
mlse_tile.drc_seed6,1,12,9,117,26,128
mlse_tile.drc_seed6,3,13,26,127,41,138
mlse_tile.drc_seed6,4,5,39,48,51,59
mlse_tile.drc_seed6,1,13,9,127,26,138
mlse_tile.drc_seed6,1,11,9,107,26,118
mlse_tile.drc_seed6,4,2,39,19,51,30
mlse_tile.drc_seed6,4,12,39,117,51,128
mlse_tile.drc_seed6,8,8,76,78,90,89
mlse_tile.drc_seed6,0,12,1,117,11,128
mlse_tile.drc_seed6,5,13,49,127,61,138
mlse_tile.drc_seed6,3,7,26,68,41,79
mlse_tile.drc_seed6,6,12,59,117,76,128
mlse_tile.drc_seed6,7,5,69,48,80,59
mlse_tile.drc_seed6,7,12,69,117,81,128
mlse_tile.drc_seed6,5,1,49,9,62,20
mlse_tile.drc_seed6,4,9,39,88,51,99
mlse_tile.drc_seed6,8,6,76,58,90,69
mlse_tile.drc_seed6,0,10,1,97,11,108
mlse_tile.drc_seed6,0,14,1,136,11,146
mlse_tile.drc_seed6,3,12,26,117,41,128
mlse_tile.drc_seed6,9,10,89,97,99,108
mlse_tile.drc_seed6,7,0,69,1,80,10
mlse_tile.drc_seed6,0,6,1,58,11,69
mlse_tile.drc_seed6,2,9,19,88,31,99
mlse_tile.drc_seed6,7,13,69,127,80,138
mlse_tile.drc_seed6,0,4,1,39,11,50
mlse_tile.drc_seed6,0,5,1,48,11,59
