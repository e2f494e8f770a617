run,column,row,left_um,bottom_um,right_um,top_um
mlse_top,25,5,249,49,267,60
mlse_top,25,6,249,59,267,70
mlse_top,26,4,259,39,270,50
mlse_top,30,4,299,39,317,50
mlse_top,21,1,209,9,220,21
mlse_top,29,4,289,39,300,50
mlse_top,25,9,249,89,267,100
mlse_top,30,5,299,49,317,60
mlse_top,25,4,249,39,267,50
mlse_top,28,4,279,39,292,50
mlse_top,27,4,267,39,280,50
mlse_top,24,9,239,89,250,100
mlse_top,25,3,249,29,267,40
mlse_top,31,4,309,39,320,50
mlse_top,31,5,309,49,320,60
mlse_top,23,7,229,69,242,80
mlse_top,25,10,249,99,267,110
mlse_top,25,7,249,69,267,80
mlse_top,31,2,309,19,320,31
mlse_top,32,5,316,49,330,60
mlse_top,26,5,259,49,270,60
mlse_top,24,8,239,79,250,90
mlse_top,28,5,279,49,292,60
mlse_top,29,5,289,49,300,60
mlse_top,23,8,229,79,242,90
mlse_top,22,2,217,19,230,31
mlse_top,19,1,189,9,200,21
mlse_top,32,4,316,39,330,50
mlse_top,25,8,249,79,267,90
mlse_top,27,5,267,49,280,60
mlse_top,23,4,229,39,242,50
mlse_top,25,2,249,16,260,31
mlse_top,32,2,316,19,330,31
mlse_top,23,2,229,19,242,31
mlse_top,32,3,316,29,330,40
mlse_top,26,6,259,59,270,70
mlse_top,23,6,229,59,242,70
mlse_top,31,6,309,59,320,70
mlse_top,20,1,199,9,210,21
mlse_top,26,3,259,29,270,40
mlse_top,30,2,299,16,310,31
mlse_top,22,5,217,49,230,60
mlse_top,22,3,217,29,230,40
mlse_top,30,6,299,59,317,70
mlse_top,18,1,179,9,192,21
mlse_top,23,3,229,29,242,40
mlse_top,32,32,319,319,330,330
mlse_top,22,6,217,59,230,70
mlse_top,34,1,339,9,350,21
mlse_top,27,3,267,29,280,40
mlse_top,23,9,229,89,242,100
mlse_top,22,1,219,9,230,21
mlse_top,31,3,309,29,320,40
mlse_top,20,0,199,1,210,11
mlse_top,22,7,217,69,230,80
mlse_top,26,2,259,19,270,31
mlse_top,23,5,229,49,242,60
mlse_top,27,6,267,59,280,70
mlse_top,31,7,309,69,320,80
mlse_top,29,2,289,19,300,31
mlse_top,30,3,299,29,317,40
mlse_top,21,0,209,1,225,11
mlse_top,16,1,159,9,170,21
mlse_top,33,31,329,309,339,320
mlse_top,24,2,239,19,250,31
mlse_top,19,0,189,1,200,11
mlse_top,28,2,279,19,292,31
mlse_top,33,18,329,179,339,190
mlse_top,32,6,316,59,330,70
mlse_top,18,0,175,1,190,11
mlse_top,26,7,259,69,270,80
mlse_top,22,4,217,39,230,50
mlse_top,33,28,329,279,339,290
mlse_top,24,4,239,39,250,50
mlse_top,24,5,239,49,250,60
mlse_top,24,3,239,29,250,40
mlse_top,29,3,289,29,300,40
mlse_top,24,7,239,69,250,80
mlse_top,33,27,329,269,339,280
mlse_top,33,29,329,289,339,300
mlse_top,30,7,298,69,317,80
mlse_top,22,16,219,159,230,170
mlse_top,32,17,319,169,330,180
mlse_top,33,30,329,299,339,310
mlse_top,14,1,139,9,150,21
mlse_top,26,16,259,159,270,170
mlse_top,23,16,229,159,242,170
mlse_top,21,16,209,159,220,170
mlse_top,33,23,329,229,339,240
mlse_top,33,20,329,199,339,210
mlse_top,27,2,267,19,280,31
mlse_top,30,16,299,159,310,170
mlse_top,22,8,217,79,230,90
mlse_top,33,25,329,249,339,260
mlse_top,44,16,438,159,449,169
mlse_top,33,24,329,239,339,250
mlse_top,34,16,339,159,350,170
mlse_top,31,16,309,159,320,170
mlse_top,25,16,249,159,260,170
mlse_top,26,8,259,79,270,90
mlse_top,35,16,347,159,360,169
mlse_top,33,32,329,319,339,330
mlse_top,45,16,448,159,459,169
mlse_top,33,19,329,189,339,200
mlse_top,28,3,279,29,292,40
mlse_top,33,21,329,209,339,220
mlse_top,35,1,348,9,360,21
mlse_top,32,7,316,69,331,80
mlse_top,17,0,169,1,180,11
mlse_top,29,16,289,159,300,170
mlse_top,31,8,309,79,320,90
mlse_top,55,16,548,159,559,169
mlse_top,33,22,329,219,339,230
mlse_top,32,16,319,159,330,170
mlse_top,21,17,209,169,220,180
mlse_top,33,4,329,39,341,50
mlse_top,66,16,658,159,669,169
mlse_top,28,6,279,59,292,70
mlse_top,32,15,316,149,330,160
mlse_top,16,0,159,1,175,11
mlse_top,22,0,219,1,230,11
mlse_top,22,17,219,169,230,180
mlse_top,37,16,368,159,380,169
mlse_top,52,16,518,159,529,169
mlse_top,29,15,289,149,300,160
mlse_top,38,1,375,9,390,21
mlse_top,33,3,329,29,341,40
mlse_top,36,16,357,159,370,169
mlse_top,44,1,438,9,449,21
mlse_top,45,1,448,9,459,21
mlse_top,14,0,139,1,150,11
mlse_top,11,17,109,169,120,180
mlse_top,58,16,578,159,589,169
mlse_top,23,1,229,9,242,21
mlse_top,28,15,279,149,292,160
mlse_top,46,16,458,159,469,169
mlse_top,32,30,319,299,330,310
mlse_top,38,16,378,159,391,169
mlse_top,62,16,618,159,629,169
mlse_top,43,1,425,9,439,21
mlse_top,57,16,568,159,579,169
mlse_top,54,16,538,159,549,169
mlse_top,43,16,428,159,441,169
mlse_top,28,16,279,159,292,170
mlse_top,49,16,488,159,499,169
mlse_top,64,16,638,159,649,169
mlse_top,33,33,329,329,339,339
mlse_top,24,16,239,159,250,170
mlse_top,48,16,478,159,489,169
mlse_top,61,16,608,159,619,169
mlse_top,65,16,648,159,659,169
mlse_top,42,16,418,159,429,169
mlse_top,42,1,418,9,429,21
mlse_top,41,16,408,159,419,169
mlse_top,31,32,309,319,320,330
mlse_top,32,18,319,179,330,190
mlse_top,40,16,398,159,410,169
mlse_top,59,16,588,159,599,169
mlse_top,38,0,375,1,390,11
mlse_top,36,1,358,9,373,21
mlse_top,20,16,199,159,210,170
mlse_top,67,16,668,159,678,169
mlse_top,27,7,267,69,279,80
mlse_top,33,2,329,19,341,31
mlse_top,39,0,388,1,400,11
mlse_top,47,16,468,159,479,169
mlse_top,20,17,199,169,210,180
mlse_top,34,3,339,29,350,41
mlse_top,46,1,456,9,469,21
mlse_top,51,16,508,159,519,169
mlse_top,24,1,239,9,250,21
mlse_top,30,17,299,169,310,180
mlse_top,60,16,598,159,609,169
mlse_top,40,0,398,1,410,11
mlse_top,19,16,189,159,200,170
mlse_top,37,1,368,9,380,21
mlse_top,21,32,209,319,220,330
mlse_top,23,32,225,319,240,330
mlse_top,32,29,319,289,330,300
mlse_top,31,17,309,166,320,180
mlse_top,31,15,309,149,320,160
mlse_top,31,33,309,329,325,339
mlse_top,13,0,125,1,140,11
mlse_top,31,1,309,9,320,21
mlse_top,26,32,259,319,275,330
mlse_top,32,19,319,189,330,200
mlse_top,32,8,316,79,327,90
mlse_top,34,4,339,39,350,50
mlse_top,28,14,279,139,290,150
mlse_top,13,16,129,159,142,170
mlse_top,29,17,289,169,300,180
mlse_top,35,0,348,1,360,11
mlse_top,32,28,319,279,330,290
mlse_top,42,0,418,1,429,11
mlse_top,32,20,319,199,330,210
mlse_top,36,0,358,1,375,11
mlse_top,18,16,179,159,192,170
mlse_top,25,1,249,9,260,21
mlse_top,34,5,339,49,350,60
mlse_top,7,0,69,1,80,11
mlse_top,28,32,275,319,290,330
mlse_top,27,17,269,169,280,180
mlse_top,8,0,75,1,90,11
mlse_top,14,33,139,329,150,339
mlse_top,32,23,319,229,330,240
mlse_top,18,17,179,169,192,180
mlse_top,15,0,149,1,160,11
mlse_top,32,22,319,219,330,230
mlse_top,16,16,159,159,170,170
mlse_top,32,24,319,239,330,250
mlse_top,26,1,259,9,270,21
mlse_top,22,33,219,329,230,339
mlse_top,12,1,119,9,130,21
mlse_top,14,16,139,159,150,170
mlse_top,29,1,289,9,300,21
mlse_top,44,0,438,1,449,11
mlse_top,11,32,109,319,120,330
mlse_top,32,27,319,269,330,280
mlse_top,6,0,59,1,75,11
mlse_top,15,16,149,159,160,170
mlse_top,24,6,239,59,250,70
mlse_top,27,1,269,9,280,21
mlse_top,30,0,299,1,310,11
mlse_top,29,32,289,319,300,330
mlse_top,34,0,339,1,350,11
mlse_top,46,0,458,1,475,11
mlse_top,9,0,89,1,100,11
mlse_top,19,33,189,329,200,339
mlse_top,13,17,129,169,140,180
mlse_top,32,26,319,259,330,270
mlse_top,26,0,259,1,275,11
mlse_top,16,33,159,329,175,339
mlse_top,11,1,109,9,120,21
mlse_top,47,1,468,9,479,21
mlse_top,23,33,225,329,240,339
mlse_top,18,33,175,329,190,339
mlse_top,21,33,209,325,220,339
mlse_top,45,0,448,1,459,11
mlse_top,17,16,169,159,180,170
mlse_top,12,16,119,159,130,170
mlse_top,0,21,1,209,11,220
mlse_top,5,0,49,1,60,11
mlse_top,8,16,79,159,90,170
mlse_top,25,0,249,1,260,11
mlse_top,20,33,199,329,210,339
mlse_top,29,0,289,1,300,11
mlse_top,19,17,189,169,200,180
mlse_top,21,5,209,49,220,60
mlse_top,10,32,99,319,110,330
mlse_top,15,33,149,329,160,339
mlse_top,23,17,225,169,240,180
mlse_top,25,33,249,329,260,339
mlse_top,48,1,478,9,489,21
mlse_top,13,33,125,329,140,339
mlse_top,34,15,339,149,350,160
mlse_top,10,17,99,169,110,180
mlse_top,23,15,229,149,242,160
mlse_top,19,32,189,319,200,330
mlse_top,67,15,668,149,678,160
mlse_top,24,0,239,1,250,11
mlse_top,54,1,538,9,549,21
mlse_top,27,11,267,109,280,120
mlse_top,12,0,119,1,130,11
mlse_top,24,17,239,169,250,180
mlse_top,23,14,228,139,242,150
mlse_top,26,9,259,89,270,100
mlse_top,25,14,249,139,267,150
mlse_top,12,32,119,319,130,330
mlse_top,28,0,275,1,290,11
mlse_top,53,1,528,9,539,21
mlse_top,45,13,448,129,459,140
mlse_top,8,32,79,319,90,330
mlse_top,13,32,129,319,142,330
mlse_top,52,1,518,9,529,21
mlse_top,17,32,169,319,180,330
mlse_top,47,0,468,1,479,11
mlse_top,8,33,75,329,90,339
mlse_top,27,9,267,89,279,100
mlse_top,24,14,238,139,251,150
mlse_top,26,10,259,99,271,110
mlse_top,15,32,149,319,160,330
mlse_top,45,10,448,99,459,110
mlse_top,14,32,139,319,150,330
mlse_top,11,31,109,309,120,320
mlse_top,7,33,69,329,80,339
mlse_top,34,14,339,139,350,150
mlse_top,11,18,109,179,120,190
mlse_top,0,17,1,169,11,180
mlse_top,45,14,448,139,459,150
mlse_top,11,28,109,279,120,290
mlse_top,6,32,59,319,70,330
mlse_top,9,1,89,9,100,21
mlse_top,26,17,259,166,270,180
mlse_top,30,15,299,149,317,160
mlse_top,0,22,1,219,11,230
mlse_top,30,33,299,329,310,339
mlse_top,22,18,219,179,230,190
mlse_top,57,1,568,9,579,21
mlse_top,32,14,316,139,330,150
mlse_top,22,27,219,269,230,280
mlse_top,23,11,229,109,242,120
mlse_top,56,13,558,129,569,140
mlse_top,50,0,498,1,509,11
mlse_top,56,11,558,109,569,120
mlse_top,0,18,1,179,11,190
mlse_top,21,4,209,39,220,50
mlse_top,1,17,10,169,21,180
mlse_top,21,31,209,309,220,320
mlse_top,0,25,1,249,11,260
mlse_top,29,33,289,329,300,339
mlse_top,24,10,238,99,250,110
mlse_top,55,11,548,109,559,120
mlse_top,4,32,39,319,50,330
mlse_top,22,30,219,299,230,310
mlse_top,56,9,558,89,569,100
mlse_top,21,28,209,279,220,290
mlse_top,56,0,557,1,570,14
mlse_top,0,19,1,189,11,200
mlse_top,2,0,19,1,30,11
mlse_top,48,0,475,1,489,11
mlse_top,63,1,628,9,639,21
mlse_top,3,0,29,1,40,11
mlse_top,2,1,19,9,30,21
mlse_top,21,18,209,179,220,190
mlse_top,25,11,248,109,267,120
mlse_top,3,32,29,319,40,330
mlse_top,22,14,217,139,230,150
mlse_top,11,14,109,139,120,150
mlse_top,11,27,109,269,120,280
mlse_top,5,1,49,9,60,21
mlse_top,3,16,29,159,40,170
mlse_top,21,7,209,69,220,80
mlse_top,53,0,524,1,540,11
mlse_top,11,24,109,239,120,250
mlse_top,22,19,219,189,230,200
mlse_top,4,33,39,329,51,339
mlse_top,24,13,238,129,250,140
mlse_top,11,21,109,209,120,220
mlse_top,45,5,448,49,459,60
mlse_top,10,25,99,249,110,260
mlse_top,61,1,608,9,619,21
mlse_top,27,14,267,139,281,150
mlse_top,28,9,279,89,292,100
mlse_top,34,6,339,59,350,70
mlse_top,0,8,1,79,11,90
mlse_top,64,0,637,1,649,11
mlse_top,10,12,99,119,110,130
mlse_top,0,31,1,309,11,320
mlse_top,30,14,297,139,317,150
mlse_top,0,0,1,1,11,11
mlse_top,55,5,548,49,559,60
mlse_top,33,9,328,89,341,100
mlse_top,1,29,9,289,21,300
mlse_top,66,9,658,89,670,100
mlse_top,13,28,129,279,142,290
mlse_top,6,23,59,229,70,240
mlse_top,5,6,49,59,60,70
mlse_top,39,13,388,129,400,140
mlse_top,2,11,19,109,34,120
mlse_top,5,25,49,249,60,260
mlse_top,15,11,149,109,167,120
mlse_top,63,4,628,39,639,50
mlse_top,15,22,149,219,167,230
mlse_top,6,25,59,249,70,260
mlse_top,37,14,368,139,380,150
mlse_top,31,31,309,309,323,320
mlse_top,18,3,179,29,192,40
mlse_top,4,18,39,175,50,190
mlse_top,20,3,199,29,215,40
mlse_top,12,8,117,79,130,90
mlse_top,1,5,9,49,21,60
mlse_top,3,28,29,279,40,290
mlse_top,14,2,139,19,150,31
mlse_top,9,27,84,269,100,280
mlse_top,35,13,348,129,360,140
mlse_top,38,14,373,139,390,150
mlse_top,52,2,518,19,531,31
mlse_top,4,5,34,49,50,60
mlse_top,60,10,598,99,614,110
mlse_top,60,12,598,119,614,130
mlse_top,4,23,34,229,50,240
mlse_top,58,3,578,29,589,40
mlse_top,6,19,59,189,70,200
mlse_top,64,2,638,19,649,31
mlse_top,2,3,19,29,34,40
mlse_top,14,8,139,79,150,90
mlse_top,9,8,84,79,100,90
mlse_top,63,15,628,149,639,160
mlse_top,18,24,179,239,192,250
mlse_top,40,13,398,129,410,140
mlse_top,65,5,648,49,662,60
mlse_top,13,13,129,129,142,140
mlse_top,2,20,19,199,34,210
mlse_top,16,22,159,219,170,230
mlse_top,13,5,129,49,142,60
mlse_top,5,22,49,219,60,230
mlse_top,2,5,19,49,34,60
mlse_top,17,18,167,179,180,190
mlse_top,2,4,19,39,34,50
mlse_top,62,2,614,19,629,31
mlse_top,2,18,19,179,31,190
mlse_top,14,19,139,189,150,200
mlse_top,24,30,239,299,250,310
mlse_top,47,11,468,109,481,120
mlse_top,7,26,69,259,84,270
mlse_top,2,15,19,149,34,160
mlse_top,35,10,348,99,360,110
mlse_top,3,33,25,329,41,339
mlse_top,2,2,19,17,31,31
mlse_top,2,7,19,69,34,80
mlse_top,14,23,139,229,150,240
mlse_top,12,10,117,99,130,110
mlse_top,64,15,638,149,649,160
mlse_top,50,13,498,129,509,140
mlse_top,20,11,199,109,215,120
mlse_top,15,24,149,239,167,250
mlse_top,26,19,259,189,275,200
mlse_top,43,11,423,109,439,120
mlse_top,19,26,189,259,200,270
mlse_top,18,14,179,139,192,150
mlse_top,40,6,398,59,410,70
mlse_top,49,6,488,59,506,70
mlse_top,65,7,648,69,662,80
mlse_top,57,11,564,109,579,120
mlse_top,67,4,667,39,678,50
mlse_top,28,29,275,289,290,300
mlse_top.drc_seed2,25,5,249,49,267,60
mlse_top.drc_seed2,25,6,249,59,267,70
mlse_top.drc_seed2,26,4,259,39,270,50
mlse_top.drc_seed2,30,4,299,39,317,50
mlse_top.drc_seed2,21,1,209,9,220,21
mlse_top.drc_seed2,29,4,289,39,300,50
mlse_top.drc_seed2,25,9,249,89,267,100
mlse_top.drc_seed2,30,5,299,49,317,60
mlse_top.drc_seed2,25,4,249,39,267,50
mlse_top.drc_seed2,28,4,279,39,292,50
mlse_top.drc_seed2,27,4,267,39,280,50
mlse_top.drc_seed2,24,9,239,89,250,100
mlse_top.drc_seed2,25,3,249,29,267,40
mlse_top.drc_seed2,31,5,309,49,320,60
mlse_top.drc_seed2,23,7,229,69,242,80
mlse_top.drc_seed2,25,10,249,99,267,110
mlse_top.drc_seed2,25,7,249,69,267,80
mlse_top.drc_seed2,31,2,309,19,320,31
mlse_top.drc_seed2,32,5,316,49,330,60
mlse_top.drc_seed2,26,5,259,49,270,60
mlse_top.drc_seed2,24,8,239,79,250,90
mlse_top.drc_seed2,28,5,279,49,292,60
mlse_top.drc_seed2,29,5,289,49,300,60
mlse_top.drc_seed2,23,8,229,79,242,90
mlse_top.drc_seed2,22,2,217,19,230,31
mlse_top.drc_seed2,19,1,189,9,200,21
mlse_top.drc_seed2,32,4,316,39,330,50
mlse_top.drc_seed2,25,8,249,79,267,90
mlse_top.drc_seed2,27,5,267,49,280,60
mlse_top.drc_seed2,23,4,229,39,242,50
mlse_top.drc_seed2,25,2,249,16,260,31
mlse_top.drc_seed2,32,2,316,19,330,31
mlse_top.drc_seed2,23,2,229,19,242,31
mlse_top.drc_seed2,32,3,316,29,330,40
mlse_top.drc_seed2,26,6,259,59,270,70
mlse_top.drc_seed2,23,6,229,59,242,70
mlse_top.drc_seed2,31,6,309,59,320,70
mlse_top.drc_seed2,20,1,199,9,210,21
mlse_top.drc_seed2,26,3,259,29,270,40
mlse_top.drc_seed2,30,2,299,16,310,31
mlse_top.drc_seed2,22,5,217,49,230,60
mlse_top.drc_seed2,17,1,169,9,180,21
mlse_top.drc_seed2,22,3,217,29,230,40
mlse_top.drc_seed2,30,6,299,59,317,70
mlse_top.drc_seed2,18,1,179,9,192,21
mlse_top.drc_seed2,23,3,229,29,242,40
mlse_top.drc_seed2,32,32,319,319,330,330
mlse_top.drc_seed2,22,6,217,59,230,70
mlse_top.drc_seed2,34,1,339,9,350,21
mlse_top.drc_seed2,27,3,267,29,280,40
mlse_top.drc_seed2,23,9,229,89,242,100
mlse_top.drc_seed2,22,1,219,9,230,21
mlse_top.drc_seed2,31,3,309,29,320,40
mlse_top.drc_seed2,20,0,199,1,210,11
mlse_top.drc_seed2,22,7,217,69,230,80
mlse_top.drc_seed2,26,2,259,19,270,31
mlse_top.drc_seed2,23,5,229,49,242,60
mlse_top.drc_seed2,27,6,267,59,280,70
mlse_top.drc_seed2,31,7,309,69,320,80
mlse_top.drc_seed2,29,2,289,19,300,31
mlse_top.drc_seed2,30,3,299,29,317,40
mlse_top.drc_seed2,21,0,209,1,225,11
mlse_top.drc_seed2,33,31,329,309,339,320
mlse_top.drc_seed2,24,2,239,19,250,31
mlse_top.drc_seed2,19,0,189,1,200,11
mlse_top.drc_seed2,28,2,279,19,292,31
mlse_top.drc_seed2,33,18,329,179,339,190
mlse_top.drc_seed2,32,6,316,59,330,70
mlse_top.drc_seed2,18,0,175,1,190,11
mlse_top.drc_seed2,26,7,259,69,270,80
mlse_top.drc_seed2,22,4,217,39,230,50
mlse_top.drc_seed2,33,28,329,279,339,290
mlse_top.drc_seed2,24,4,239,39,250,50
mlse_top.drc_seed2,24,5,239,49,250,60
mlse_top.drc_seed2,24,3,239,29,250,40
mlse_top.drc_seed2,29,3,289,29,300,40
mlse_top.drc_seed2,24,7,239,69,250,80
mlse_top.drc_seed2,33,27,329,269,339,280
mlse_top.drc_seed2,33,29,329,289,339,300
mlse_top.drc_seed2,30,7,298,69,317,80
mlse_top.drc_seed2,22,16,219,159,230,170
mlse_top.drc_seed2,32,17,319,169,330,180
mlse_top.drc_seed2,14,1,139,9,150,21
mlse_top.drc_seed2,26,16,259,159,270,170
mlse_top.drc_seed2,29,6,289,59,300,70
mlse_top.drc_seed2,23,16,229,159,242,170
mlse_top.drc_seed2,21,16,209,159,220,170
mlse_top.drc_seed2,33,26,329,259,339,270
mlse_top.drc_seed2,33,23,329,229,339,240
mlse_top.drc_seed2,33,20,329,199,339,210
mlse_top.drc_seed2,27,2,267,19,280,31
mlse_top.drc_seed2,30,16,299,159,310,170
mlse_top.drc_seed2,22,8,217,79,230,90
mlse_top.drc_seed2,33,25,329,249,339,260
mlse_top.drc_seed2,44,16,438,159,449,169
mlse_top.drc_seed2,33,24,329,239,339,250
mlse_top.drc_seed2,34,16,339,159,350,170
mlse_top.drc_seed2,31,16,309,159,320,170
mlse_top.drc_seed2,25,16,249,159,260,170
mlse_top.drc_seed2,26,8,259,79,270,90
mlse_top.drc_seed2,35,16,347,159,360,169
mlse_top.drc_seed2,33,5,329,49,341,60
mlse_top.drc_seed2,45,16,448,159,459,169
mlse_top.drc_seed2,33,19,329,189,339,200
mlse_top.drc_seed2,28,3,279,29,292,40
mlse_top.drc_seed2,33,21,329,209,339,220
mlse_top.drc_seed2,35,1,348,9,360,21
mlse_top.drc_seed2,32,7,316,69,331,80
mlse_top.drc_seed2,17,0,169,1,180,11
mlse_top.drc_seed2,29,16,289,159,300,170
mlse_top.drc_seed2,31,8,309,79,320,90
mlse_top.drc_seed2,55,16,548,159,559,169
mlse_top.drc_seed2,27,16,269,159,280,170
mlse_top.drc_seed2,33,22,329,219,339,230
mlse_top.drc_seed2,32,16,319,159,330,170
mlse_top.drc_seed2,15,1,149,9,160,21
mlse_top.drc_seed2,21,17,209,169,220,180
mlse_top.drc_seed2,39,16,388,159,400,169
mlse_top.drc_seed2,66,16,658,159,669,169
mlse_top.drc_seed2,28,6,279,59,292,70
mlse_top.drc_seed2,32,15,316,149,330,160
mlse_top.drc_seed2,16,0,159,1,175,11
mlse_top.drc_seed2,22,0,219,1,230,11
mlse_top.drc_seed2,22,17,219,169,230,180
mlse_top.drc_seed2,37,16,368,159,380,169
mlse_top.drc_seed2,52,16,518,159,529,169
mlse_top.drc_seed2,29,15,289,149,300,160
mlse_top.drc_seed2,56,16,558,159,569,169
mlse_top.drc_seed2,38,1,375,9,390,21
mlse_top.drc_seed2,44,1,438,9,449,21
mlse_top.drc_seed2,45,1,448,9,459,21
mlse_top.drc_seed2,14,0,139,1,150,11
mlse_top.drc_seed2,33,17,329,169,340,180
mlse_top.drc_seed2,11,17,109,169,120,180
mlse_top.drc_seed2,58,16,578,159,589,169
mlse_top.drc_seed2,23,1,229,9,242,21
mlse_top.drc_seed2,28,15,279,149,292,160
mlse_top.drc_seed2,46,16,458,159,469,169
mlse_top.drc_seed2,32,30,319,299,330,310
mlse_top.drc_seed2,41,1,408,9,423,21
mlse_top.drc_seed2,62,16,618,159,629,169
mlse_top.drc_seed2,43,1,425,9,439,21
mlse_top.drc_seed2,57,16,568,159,579,169
mlse_top.drc_seed2,54,16,538,159,549,169
mlse_top.drc_seed2,28,16,279,159,292,170
mlse_top.drc_seed2,49,16,488,159,499,169
mlse_top.drc_seed2,39,1,388,9,400,21
mlse_top.drc_seed2,64,16,638,159,649,169
mlse_top.drc_seed2,33,33,329,329,339,339
mlse_top.drc_seed2,32,31,319,309,330,320
mlse_top.drc_seed2,24,16,239,159,250,170
mlse_top.drc_seed2,48,16,478,159,489,169
mlse_top.drc_seed2,42,16,418,159,429,169
mlse_top.drc_seed2,42,1,418,9,429,21
mlse_top.drc_seed2,41,16,408,159,419,169
mlse_top.drc_seed2,32,18,319,179,330,190
mlse_top.drc_seed2,11,16,109,159,120,170
mlse_top.drc_seed2,40,16,398,159,410,169
mlse_top.drc_seed2,59,16,588,159,599,169
mlse_top.drc_seed2,38,0,375,1,390,11
mlse_top.drc_seed2,32,33,319,329,330,339
mlse_top.drc_seed2,41,0,408,1,425,11
mlse_top.drc_seed2,22,32,219,319,230,330
mlse_top.drc_seed2,33,16,329,159,340,170
mlse_top.drc_seed2,20,16,199,159,210,170
mlse_top.drc_seed2,67,16,668,159,678,169
mlse_top.drc_seed2,50,16,498,159,509,169
mlse_top.drc_seed2,33,2,329,19,341,31
mlse_top.drc_seed2,39,0,388,1,400,11
mlse_top.drc_seed2,47,16,468,159,479,169
mlse_top.drc_seed2,20,17,199,169,210,180
mlse_top.drc_seed2,46,1,456,9,469,21
mlse_top.drc_seed2,51,16,508,159,519,169
mlse_top.drc_seed2,60,16,598,159,609,169
mlse_top.drc_seed2,40,0,398,1,410,11
mlse_top.drc_seed2,19,16,189,159,200,170
mlse_top.drc_seed2,21,32,209,319,220,330
mlse_top.drc_seed2,40,1,398,9,410,21
mlse_top.drc_seed2,32,29,319,289,330,300
mlse_top.drc_seed2,31,17,309,166,320,180
mlse_top.drc_seed2,31,15,309,149,320,160
mlse_top.drc_seed2,31,33,309,329,325,339
mlse_top.drc_seed2,13,0,125,1,140,11
mlse_top.drc_seed2,31,1,309,9,320,21
mlse_top.drc_seed2,26,32,259,319,275,330
mlse_top.drc_seed2,32,25,319,249,330,260
mlse_top.drc_seed2,32,19,319,189,330,200
mlse_top.drc_seed2,32,8,316,79,327,90
mlse_top.drc_seed2,32,21,319,209,330,220
mlse_top.drc_seed2,28,14,279,139,290,150
mlse_top.drc_seed2,27,15,267,149,280,160
mlse_top.drc_seed2,13,16,129,159,142,170
mlse_top.drc_seed2,35,0,348,1,360,11
mlse_top.drc_seed2,32,28,319,279,330,290
mlse_top.drc_seed2,42,0,418,1,429,11
mlse_top.drc_seed2,32,20,319,199,330,210
mlse_top.drc_seed2,36,0,358,1,375,11
mlse_top.drc_seed2,18,16,179,159,192,170
mlse_top.drc_seed2,25,1,249,9,260,21
mlse_top.drc_seed2,34,5,339,49,350,60
mlse_top.drc_seed2,13,1,129,9,142,21
mlse_top.drc_seed2,28,32,275,319,290,330
mlse_top.drc_seed2,27,17,269,169,280,180
mlse_top.drc_seed2,31,0,309,1,325,11
mlse_top.drc_seed2,14,17,139,169,150,180
mlse_top.drc_seed2,32,23,319,229,330,240
mlse_top.drc_seed2,18,17,179,169,192,180
mlse_top.drc_seed2,15,0,149,1,160,11
mlse_top.drc_seed2,43,0,425,1,439,11
mlse_top.drc_seed2,32,22,319,219,330,230
mlse_top.drc_seed2,16,16,159,159,170,170
mlse_top.drc_seed2,26,1,259,9,270,21
mlse_top.drc_seed2,32,24,319,239,330,250
mlse_top.drc_seed2,22,33,219,329,230,339
mlse_top.drc_seed2,12,1,119,9,130,21
mlse_top.drc_seed2,29,1,289,9,300,21
mlse_top.drc_seed2,44,0,438,1,449,11
mlse_top.drc_seed2,8,17,79,169,90,180
mlse_top.drc_seed2,11,32,109,319,120,330
mlse_top.drc_seed2,32,27,319,269,330,280
mlse_top.drc_seed2,30,1,299,9,310,21
mlse_top.drc_seed2,15,16,149,159,160,170
mlse_top.drc_seed2,28,13,279,129,292,140
mlse_top.drc_seed2,30,32,299,319,310,330
mlse_top.drc_seed2,25,32,249,319,260,330
mlse_top.drc_seed2,27,1,269,9,280,21
mlse_top.drc_seed2,30,0,299,1,310,11
mlse_top.drc_seed2,29,32,289,319,300,330
mlse_top.drc_seed2,9,0,89,1,100,11
mlse_top.drc_seed2,33,15,329,149,341,160
mlse_top.drc_seed2,32,26,319,259,330,270
mlse_top.drc_seed2,16,33,159,329,175,339
mlse_top.drc_seed2,23,33,225,329,240,339
mlse_top.drc_seed2,18,33,175,329,190,339
mlse_top.drc_seed2,21,33,209,325,220,339
mlse_top.drc_seed2,45,0,448,1,459,11
mlse_top.drc_seed2,12,16,119,159,130,170
mlse_top.drc_seed2,18,32,179,319,192,330
mlse_top.drc_seed2,8,16,79,159,90,170
mlse_top.drc_seed2,20,33,199,329,210,339
mlse_top.drc_seed2,28,1,279,9,292,21
mlse_top.drc_seed2,17,33,169,329,180,339
mlse_top.drc_seed2,19,17,189,169,200,180
mlse_top.drc_seed2,10,32,99,319,110,330
mlse_top.drc_seed2,23,17,225,169,240,180
mlse_top.drc_seed2,25,33,249,329,260,339
mlse_top.drc_seed2,48,1,478,9,489,21
mlse_top.drc_seed2,34,15,339,149,350,160
mlse_top.drc_seed2,33,14,329,139,341,150
mlse_top.drc_seed2,9,17,89,169,100,180
mlse_top.drc_seed2,37,0,368,1,380,11
mlse_top.drc_seed2,45,15,448,149,459,160
mlse_top.drc_seed2,26,15,259,149,270,160
mlse_top.drc_seed2,67,13,668,129,678,140
mlse_top.drc_seed2,67,15,668,149,678,160
mlse_top.drc_seed2,24,0,239,1,250,11
mlse_top.drc_seed2,54,1,538,9,549,21
mlse_top.drc_seed2,20,32,199,319,210,330
mlse_top.drc_seed2,27,11,267,109,280,120
mlse_top.drc_seed2,28,33,275,329,290,339
mlse_top.drc_seed2,16,17,159,169,170,180
mlse_top.drc_seed2,10,33,99,329,110,339
mlse_top.drc_seed2,26,9,259,89,270,100
mlse_top.drc_seed2,9,16,89,159,100,170
mlse_top.drc_seed2,67,14,668,139,678,150
mlse_top.drc_seed2,15,17,149,169,160,180
mlse_top.drc_seed2,28,0,275,1,290,11
mlse_top.drc_seed2,50,1,498,9,509,21
mlse_top.drc_seed2,33,1,329,9,341,21
mlse_top.drc_seed2,45,13,448,129,459,140
mlse_top.drc_seed2,13,32,129,319,142,330
mlse_top.drc_seed2,52,1,518,9,529,21
mlse_top.drc_seed2,27,33,269,329,280,339
mlse_top.drc_seed2,25,17,249,169,260,180
mlse_top.drc_seed2,21,2,209,19,220,31
mlse_top.drc_seed2,27,10,267,99,279,110
mlse_top.drc_seed2,49,1,488,9,499,21
mlse_top.drc_seed2,24,33,239,329,250,339
mlse_top.drc_seed2,47,0,468,1,479,11
mlse_top.drc_seed2,27,9,267,89,279,100
mlse_top.drc_seed2,17,17,169,169,180,180
mlse_top.drc_seed2,11,30,109,299,120,310
mlse_top.drc_seed2,24,14,238,139,251,150
mlse_top.drc_seed2,9,32,89,319,100,330
mlse_top.drc_seed2,55,1,548,9,559,21
mlse_top.drc_seed2,45,10,448,99,459,110
mlse_top.drc_seed2,11,19,109,189,120,200
mlse_top.drc_seed2,11,31,109,309,120,320
mlse_top.drc_seed2,27,0,269,1,280,11
mlse_top.drc_seed2,34,13,339,129,350,140
mlse_top.drc_seed2,34,14,339,139,350,150
mlse_top.drc_seed2,45,9,448,89,459,100
mlse_top.drc_seed2,5,32,49,319,60,330
mlse_top.drc_seed2,66,13,658,129,669,140
mlse_top.drc_seed2,11,18,109,179,120,190
mlse_top.drc_seed2,45,14,448,139,459,150
mlse_top.drc_seed2,7,16,69,159,80,170
mlse_top.drc_seed2,32,1,319,9,330,21
mlse_top.drc_seed2,7,32,69,319,80,330
mlse_top.drc_seed2,28,12,279,119,292,130
mlse_top.drc_seed2,11,28,109,279,120,290
mlse_top.drc_seed2,56,1,558,9,569,21
mlse_top.drc_seed2,55,0,548,1,559,11
mlse_top.drc_seed2,7,1,69,9,80,21
mlse_top.drc_seed2,25,15,248,149,267,160
mlse_top.drc_seed2,0,22,1,219,11,230
mlse_top.drc_seed2,30,33,299,329,310,339
mlse_top.drc_seed2,21,3,209,29,220,41
mlse_top.drc_seed2,26,14,259,139,270,150
mlse_top.drc_seed2,32,14,316,139,330,150
mlse_top.drc_seed2,22,27,219,269,230,280
mlse_top.drc_seed2,23,11,229,109,242,120
mlse_top.drc_seed2,66,14,658,139,669,150
mlse_top.drc_seed2,55,12,548,119,559,130
mlse_top.drc_seed2,45,11,448,109,459,120
mlse_top.drc_seed2,5,17,49,169,60,180
mlse_top.drc_seed2,56,11,558,109,569,120
mlse_top.drc_seed2,56,12,558,119,569,130
mlse_top.drc_seed2,56,14,558,139,569,150
mlse_top.drc_seed2,21,31,209,309,220,320
mlse_top.drc_seed2,27,12,267,119,280,130
mlse_top.drc_seed2,33,0,325,1,340,11
mlse_top.drc_seed2,4,0,38,1,51,11
mlse_top.drc_seed2,56,9,558,89,569,100
mlse_top.drc_seed2,8,1,79,9,90,21
mlse_top.drc_seed2,21,28,209,279,220,290
mlse_top.drc_seed2,0,19,1,189,11,200
mlse_top.drc_seed2,21,30,209,299,220,310
mlse_top.drc_seed2,3,0,29,1,40,11
mlse_top.drc_seed2,22,29,219,289,230,300
mlse_top.drc_seed2,26,33,259,329,275,339
mlse_top.drc_seed2,1,0,9,1,26,11
mlse_top.drc_seed2,21,18,209,179,220,190
mlse_top.drc_seed2,5,33,48,329,60,339
mlse_top.drc_seed2,55,9,548,89,559,100
mlse_top.drc_seed2,11,20,109,199,120,210
mlse_top.drc_seed2,0,26,1,259,11,270
mlse_top.drc_seed2,56,7,558,69,569,80
mlse_top.drc_seed2,11,27,109,269,120,280
mlse_top.drc_seed2,5,1,49,9,60,21
mlse_top.drc_seed2,44,15,438,149,449,160
mlse_top.drc_seed2,22,25,219,249,230,260
mlse_top.drc_seed2,61,0,608,1,619,16
mlse_top.drc_seed2,60,1,598,9,609,21
mlse_top.drc_seed2,45,3,448,29,459,41
mlse_top.drc_seed2,53,0,524,1,540,11
mlse_top.drc_seed2,10,24,99,239,110,250
mlse_top.drc_seed2,58,0,574,1,590,11
mlse_top.drc_seed2,57,0,567,1,580,11
mlse_top.drc_seed2,64,1,638,9,649,21
mlse_top.drc_seed2,10,15,99,149,110,160
mlse_top.drc_seed2,21,19,209,189,220,200
mlse_top.drc_seed2,22,20,219,199,230,210
mlse_top.drc_seed2,61,1,608,9,619,21
mlse_top.drc_seed2,11,12,109,119,120,130
mlse_top.drc_seed2,31,9,307,89,320,100
mlse_top.drc_seed2,0,8,1,79,11,90
mlse_top.drc_seed2,10,5,99,49,110,60
mlse_top.drc_seed2,65,1,648,9,659,21
mlse_top.drc_seed2,10,9,99,89,110,100
mlse_top.drc_seed2,66,6,658,59,670,70
mlse_top.drc_seed2,21,11,209,109,220,120
mlse_top.drc_seed2,22,11,217,109,230,120
mlse_top.drc_seed2,1,33,9,329,26,339
mlse_top.drc_seed2,67,6,667,59,678,70
mlse_top.drc_seed2,29,18,289,179,300,190
mlse_top.drc_seed2,35,13,348,129,360,140
mlse_top.drc_seed2,59,2,588,19,599,31
mlse_top.drc_seed2,29,30,289,299,300,310
mlse_top.drc_seed2,2,6,19,59,34,70
mlse_top.drc_seed2,9,10,84,99,100,110
mlse_top.drc_seed2,52,6,518,59,531,70
mlse_top.drc_seed2,8,29,79,289,90,300
mlse_top.drc_seed2,62,15,614,149,629,160
mlse_top.drc_seed2,8,3,79,29,90,40
mlse_top.drc_seed2,57,12,564,119,579,130
mlse_top.drc_seed2,60,11,598,109,614,120
mlse_top.drc_seed2,49,9,488,89,506,100
mlse_top.drc_seed2,51,5,506,49,519,60
mlse_top.drc_seed2,16,13,159,129,170,140
mlse_top.drc_seed2,28,26,275,259,290,270
mlse_top.drc_seed2,16,10,159,99,170,110
mlse_top.drc_seed2,30,22,299,219,310,230
mlse_top.drc_seed2,18,25,179,249,192,260
mlse_top.drc_seed2,46,14,456,139,469,150
mlse_top.drc_seed2,29,12,289,119,301,130
mlse_top.drc_seed2,20,23,199,229,210,240
mlse_top.drc_seed2,30,25,299,249,310,260
mlse_top.drc_seed2,15,24,149,239,167,250
mlse_top.drc_seed2,14,25,139,249,150,260
mlse_top.drc_seed2,23,20,225,199,240,210
mlse_top.drc_seed2,36,12,358,119,373,130
mlse_top.drc_seed2,15,14,149,139,167,150
mlse_top.drc_seed2,60,9,598,89,614,100
mlse_top.drc_seed2,8,20,79,199,90,210
mlse_top.drc_seed2,39,14,388,139,400,150
mlse_top.drc_seed2,9,19,84,189,100,200
mlse_top.drc_seed2,9,29,84,289,100,300
mlse_top.drc_seed2,2,11,19,109,34,120
mlse_top.drc_seed2,36,14,358,139,373,150
mlse_top.drc_seed2,30,18,299,179,310,190
mlse_top.drc_seed2,8,19,79,189,90,200
mlse_top.drc_seed2,14,18,139,179,150,190
mlse_top.drc_seed2,20,6,199,59,215,70
mlse_top.drc_seed2,65,3,648,29,662,40
mlse_top.drc_seed2,62,12,614,119,629,130
mlse_top.drc_seed2,9,20,84,199,100,210
mlse_top.drc_seed2,29,21,289,209,300,220
mlse_top.drc_seed2,12,22,117,219,130,230
mlse_top.drc_seed2,6,5,59,49,70,60
mlse_top.drc_seed2,16,4,159,39,170,50
mlse_top.drc_seed2,53,9,528,89,539,100
mlse_top.drc_seed2,12,24,117,239,130,250
mlse_top.drc_seed2,53,10,528,99,539,110
mlse_top.drc_seed2,1,28,9,279,21,290
mlse_top.drc_seed2,48,12,478,119,489,130
mlse_top.drc_seed2,12,14,117,139,130,150
mlse_top.drc_seed2,42,9,418,89,429,100
mlse_top.drc_seed2,5,8,49,79,60,90
mlse_top.drc_seed2,18,2,179,19,192,31
mlse_top.drc_seed2,4,22,34,219,50,230
mlse_top.drc_seed2,12,5,117,49,130,60
mlse_top.drc_seed2,24,25,239,249,250,260
mlse_top.drc_seed2,24,21,239,209,250,220
mlse_top.drc_seed2,1,29,9,289,21,300
mlse_top.drc_seed2,13,29,129,289,142,300
mlse_top.drc_seed2,17,14,167,139,180,150
mlse_top.drc_seed2,4,4,34,39,50,50
mlse_top.drc_seed2,8,12,79,119,90,130
mlse_top.drc_seed2,8,15,79,149,90,160
mlse_top.drc_seed2,9,30,84,299,100,310
mlse_top.drc_seed2,14,8,139,79,150,90
mlse_top.drc_seed2,20,3,199,29,215,40
mlse_top.drc_seed3,25,5,249,49,267,60
mlse_top.drc_seed3,25,6,249,59,267,70
mlse_top.drc_seed3,26,4,259,39,270,50
mlse_top.drc_seed3,30,4,299,39,317,50
mlse_top.drc_seed3,21,1,209,9,220,21
mlse_top.drc_seed3,29,4,289,39,300,50
mlse_top.drc_seed3,25,9,249,89,267,100
mlse_top.drc_seed3,30,5,299,49,317,60
mlse_top.drc_seed3,25,4,249,39,267,50
mlse_top.drc_seed3,28,4,279,39,292,50
mlse_top.drc_seed3,27,4,267,39,280,50
mlse_top.drc_seed3,24,9,239,89,250,100
mlse_top.drc_seed3,25,3,249,29,267,40
mlse_top.drc_seed3,31,4,309,39,320,50
mlse_top.drc_seed3,31,5,309,49,320,60
mlse_top.drc_seed3,23,7,229,69,242,80
mlse_top.drc_seed3,25,10,249,99,267,110
mlse_top.drc_seed3,25,7,249,69,267,80
mlse_top.drc_seed3,31,2,309,19,320,31
mlse_top.drc_seed3,32,5,316,49,330,60
mlse_top.drc_seed3,26,5,259,49,270,60
mlse_top.drc_seed3,24,8,239,79,250,90
mlse_top.drc_seed3,28,5,279,49,292,60
mlse_top.drc_seed3,29,5,289,49,300,60
mlse_top.drc_seed3,23,8,229,79,242,90
mlse_top.drc_seed3,22,2,217,19,230,31
mlse_top.drc_seed3,19,1,189,9,200,21
mlse_top.drc_seed3,32,4,316,39,330,50
mlse_top.drc_seed3,25,8,249,79,267,90
mlse_top.drc_seed3,27,5,267,49,280,60
mlse_top.drc_seed3,23,4,229,39,242,50
mlse_top.drc_seed3,25,2,249,16,260,31
mlse_top.drc_seed3,32,2,316,19,330,31
mlse_top.drc_seed3,23,2,229,19,242,31
mlse_top.drc_seed3,32,3,316,29,330,40
mlse_top.drc_seed3,26,6,259,59,270,70
mlse_top.drc_seed3,23,6,229,59,242,70
mlse_top.drc_seed3,31,6,309,59,320,70
mlse_top.drc_seed3,20,1,199,9,210,21
mlse_top.drc_seed3,26,3,259,29,270,40
mlse_top.drc_seed3,30,2,299,16,310,31
mlse_top.drc_seed3,22,5,217,49,230,60
mlse_top.drc_seed3,17,1,169,9,180,21
mlse_top.drc_seed3,22,3,217,29,230,40
mlse_top.drc_seed3,30,6,299,59,317,70
mlse_top.drc_seed3,18,1,179,9,192,21
mlse_top.drc_seed3,23,3,229,29,242,40
mlse_top.drc_seed3,32,32,319,319,330,330
mlse_top.drc_seed3,22,6,217,59,230,70
mlse_top.drc_seed3,34,1,339,9,350,21
mlse_top.drc_seed3,27,3,267,29,280,40
mlse_top.drc_seed3,22,1,219,9,230,21
mlse_top.drc_seed3,31,3,309,29,320,40
mlse_top.drc_seed3,20,0,199,1,210,11
mlse_top.drc_seed3,22,7,217,69,230,80
mlse_top.drc_seed3,23,5,229,49,242,60
mlse_top.drc_seed3,27,6,267,59,280,70
mlse_top.drc_seed3,31,7,309,69,320,80
mlse_top.drc_seed3,29,2,289,19,300,31
mlse_top.drc_seed3,30,3,299,29,317,40
mlse_top.drc_seed3,21,0,209,1,225,11
mlse_top.drc_seed3,16,1,159,9,170,21
mlse_top.drc_seed3,33,31,329,309,339,320
mlse_top.drc_seed3,24,2,239,19,250,31
mlse_top.drc_seed3,19,0,189,1,200,11
mlse_top.drc_seed3,28,2,279,19,292,31
mlse_top.drc_seed3,32,6,316,59,330,70
mlse_top.drc_seed3,18,0,175,1,190,11
mlse_top.drc_seed3,26,7,259,69,270,80
mlse_top.drc_seed3,22,4,217,39,230,50
mlse_top.drc_seed3,33,28,329,279,339,290
mlse_top.drc_seed3,24,4,239,39,250,50
mlse_top.drc_seed3,24,3,239,29,250,40
mlse_top.drc_seed3,29,3,289,29,300,40
mlse_top.drc_seed3,24,7,239,69,250,80
mlse_top.drc_seed3,33,27,329,269,339,280
mlse_top.drc_seed3,33,29,329,289,339,300
mlse_top.drc_seed3,30,7,298,69,317,80
mlse_top.drc_seed3,22,16,219,159,230,170
mlse_top.drc_seed3,32,17,319,169,330,180
mlse_top.drc_seed3,33,30,329,299,339,310
mlse_top.drc_seed3,26,16,259,159,270,170
mlse_top.drc_seed3,29,6,289,59,300,70
mlse_top.drc_seed3,23,16,229,159,242,170
mlse_top.drc_seed3,21,16,209,159,220,170
mlse_top.drc_seed3,33,26,329,259,339,270
mlse_top.drc_seed3,33,23,329,229,339,240
mlse_top.drc_seed3,33,20,329,199,339,210
mlse_top.drc_seed3,30,16,299,159,310,170
mlse_top.drc_seed3,22,8,217,79,230,90
mlse_top.drc_seed3,33,25,329,249,339,260
mlse_top.drc_seed3,44,16,438,159,449,169
mlse_top.drc_seed3,33,24,329,239,339,250
mlse_top.drc_seed3,34,16,339,159,350,170
mlse_top.drc_seed3,31,16,309,159,320,170
mlse_top.drc_seed3,25,16,249,159,260,170
mlse_top.drc_seed3,26,8,259,79,270,90
mlse_top.drc_seed3,35,16,347,159,360,169
mlse_top.drc_seed3,33,32,329,319,339,330
mlse_top.drc_seed3,33,5,329,49,341,60
mlse_top.drc_seed3,45,16,448,159,459,169
mlse_top.drc_seed3,33,19,329,189,339,200
mlse_top.drc_seed3,28,3,279,29,292,40
mlse_top.drc_seed3,33,21,329,209,339,220
mlse_top.drc_seed3,35,1,348,9,360,21
mlse_top.drc_seed3,32,7,316,69,331,80
mlse_top.drc_seed3,17,0,169,1,180,11
mlse_top.drc_seed3,29,16,289,159,300,170
mlse_top.drc_seed3,31,8,309,79,320,90
mlse_top.drc_seed3,55,16,548,159,559,169
mlse_top.drc_seed3,27,16,269,159,280,170
mlse_top.drc_seed3,33,22,329,219,339,230
mlse_top.drc_seed3,32,16,319,159,330,170
mlse_top.drc_seed3,15,1,149,9,160,21
mlse_top.drc_seed3,21,17,209,169,220,180
mlse_top.drc_seed3,33,4,329,39,341,50
mlse_top.drc_seed3,66,16,658,159,669,169
mlse_top.drc_seed3,32,15,316,149,330,160
mlse_top.drc_seed3,16,0,159,1,175,11
mlse_top.drc_seed3,22,0,219,1,230,11
mlse_top.drc_seed3,37,16,368,159,380,169
mlse_top.drc_seed3,52,16,518,159,529,169
mlse_top.drc_seed3,56,16,558,159,569,169
mlse_top.drc_seed3,38,1,375,9,390,21
mlse_top.drc_seed3,33,3,329,29,341,40
mlse_top.drc_seed3,44,1,438,9,449,21
mlse_top.drc_seed3,45,1,448,9,459,21
mlse_top.drc_seed3,14,0,139,1,150,11
mlse_top.drc_seed3,33,17,329,169,340,180
mlse_top.drc_seed3,11,17,109,169,120,180
mlse_top.drc_seed3,58,16,578,159,589,169
mlse_top.drc_seed3,28,15,279,149,292,160
mlse_top.drc_seed3,46,16,458,159,469,169
mlse_top.drc_seed3,32,30,319,299,330,310
mlse_top.drc_seed3,41,1,408,9,423,21
mlse_top.drc_seed3,38,16,378,159,391,169
mlse_top.drc_seed3,43,1,425,9,439,21
mlse_top.drc_seed3,57,16,568,159,579,169
mlse_top.drc_seed3,54,16,538,159,549,169
mlse_top.drc_seed3,53,16,528,159,539,169
mlse_top.drc_seed3,43,16,428,159,441,169
mlse_top.drc_seed3,28,16,279,159,292,170
mlse_top.drc_seed3,49,16,488,159,499,169
mlse_top.drc_seed3,39,1,388,9,400,21
mlse_top.drc_seed3,34,2,339,19,350,31
mlse_top.drc_seed3,32,31,319,309,330,320
mlse_top.drc_seed3,24,16,239,159,250,170
mlse_top.drc_seed3,48,16,478,159,489,169
mlse_top.drc_seed3,61,16,608,159,619,169
mlse_top.drc_seed3,65,16,648,159,659,169
mlse_top.drc_seed3,42,16,418,159,429,169
mlse_top.drc_seed3,63,16,628,159,639,169
mlse_top.drc_seed3,41,16,408,159,419,169
mlse_top.drc_seed3,31,32,309,319,320,330
mlse_top.drc_seed3,32,18,319,179,330,190
mlse_top.drc_seed3,40,16,398,159,410,169
mlse_top.drc_seed3,59,16,588,159,599,169
mlse_top.drc_seed3,38,0,375,1,390,11
mlse_top.drc_seed3,36,1,358,9,373,21
mlse_top.drc_seed3,32,33,319,329,330,339
mlse_top.drc_seed3,41,0,408,1,425,11
mlse_top.drc_seed3,22,32,219,319,230,330
mlse_top.drc_seed3,33,16,329,159,340,170
mlse_top.drc_seed3,27,7,267,69,279,80
mlse_top.drc_seed3,50,16,498,159,509,169
mlse_top.drc_seed3,39,0,388,1,400,11
mlse_top.drc_seed3,47,16,468,159,479,169
mlse_top.drc_seed3,20,17,199,169,210,180
mlse_top.drc_seed3,34,3,339,29,350,41
mlse_top.drc_seed3,46,1,456,9,469,21
mlse_top.drc_seed3,51,16,508,159,519,169
mlse_top.drc_seed3,60,16,598,159,609,169
mlse_top.drc_seed3,30,17,299,169,310,180
mlse_top.drc_seed3,40,0,398,1,410,11
mlse_top.drc_seed3,37,1,368,9,380,21
mlse_top.drc_seed3,40,1,398,9,410,21
mlse_top.drc_seed3,23,32,225,319,240,330
mlse_top.drc_seed3,32,29,319,289,330,300
mlse_top.drc_seed3,31,17,309,166,320,180
mlse_top.drc_seed3,31,15,309,149,320,160
mlse_top.drc_seed3,31,33,309,329,325,339
mlse_top.drc_seed3,13,0,125,1,140,11
mlse_top.drc_seed3,31,1,309,9,320,21
mlse_top.drc_seed3,26,32,259,319,275,330
mlse_top.drc_seed3,32,25,319,249,330,260
mlse_top.drc_seed3,23,0,225,1,240,11
mlse_top.drc_seed3,32,19,319,189,330,200
mlse_top.drc_seed3,32,8,316,79,327,90
mlse_top.drc_seed3,28,14,279,139,290,150
mlse_top.drc_seed3,27,15,267,149,280,160
mlse_top.drc_seed3,29,17,289,169,300,180
mlse_top.drc_seed3,35,0,348,1,360,11
mlse_top.drc_seed3,32,28,319,279,330,290
mlse_top.drc_seed3,42,0,418,1,429,11
mlse_top.drc_seed3,32,20,319,199,330,210
mlse_top.drc_seed3,18,16,179,159,192,170
mlse_top.drc_seed3,25,1,249,9,260,21
mlse_top.drc_seed3,34,5,339,49,350,60
mlse_top.drc_seed3,13,1,129,9,142,21
mlse_top.drc_seed3,7,0,69,1,80,11
mlse_top.drc_seed3,28,32,275,319,290,330
mlse_top.drc_seed3,8,0,75,1,90,11
mlse_top.drc_seed3,32,23,319,229,330,240
mlse_top.drc_seed3,14,33,139,329,150,339
mlse_top.drc_seed3,18,17,179,169,192,180
mlse_top.drc_seed3,43,0,425,1,439,11
mlse_top.drc_seed3,32,22,319,219,330,230
mlse_top.drc_seed3,16,16,159,159,170,170
mlse_top.drc_seed3,14,16,139,159,150,170
mlse_top.drc_seed3,12,17,119,169,130,180
mlse_top.drc_seed3,29,1,289,9,300,21
mlse_top.drc_seed3,44,0,438,1,449,11
mlse_top.drc_seed3,8,17,79,169,90,180
mlse_top.drc_seed3,11,32,109,319,120,330
mlse_top.drc_seed3,32,27,319,269,330,280
mlse_top.drc_seed3,30,1,299,9,310,21
mlse_top.drc_seed3,15,16,149,159,160,170
mlse_top.drc_seed3,24,6,239,59,250,70
mlse_top.drc_seed3,28,13,279,129,292,140
mlse_top.drc_seed3,30,32,299,319,310,330
mlse_top.drc_seed3,25,32,249,319,260,330
mlse_top.drc_seed3,30,0,299,1,310,11
mlse_top.drc_seed3,10,0,99,1,110,11
mlse_top.drc_seed3,29,32,289,319,300,330
mlse_top.drc_seed3,46,0,458,1,475,11
mlse_top.drc_seed3,9,0,89,1,100,11
mlse_top.drc_seed3,19,33,189,329,200,339
mlse_top.drc_seed3,24,32,239,319,250,330
mlse_top.drc_seed3,32,26,319,259,330,270
mlse_top.drc_seed3,27,8,267,79,279,90
mlse_top.drc_seed3,11,1,109,9,120,21
mlse_top.drc_seed3,10,16,99,159,110,170
mlse_top.drc_seed3,18,33,175,329,190,339
mlse_top.drc_seed3,21,33,209,325,220,339
mlse_top.drc_seed3,45,0,448,1,459,11
mlse_top.drc_seed3,17,16,169,159,180,170
mlse_top.drc_seed3,0,21,1,209,11,220
mlse_top.drc_seed3,8,16,79,159,90,170
mlse_top.drc_seed3,28,1,279,9,292,21
mlse_top.drc_seed3,17,33,169,329,180,339
mlse_top.drc_seed3,19,17,189,169,200,180
mlse_top.drc_seed3,10,32,99,319,110,330
mlse_top.drc_seed3,23,17,225,169,240,180
mlse_top.drc_seed3,34,15,339,149,350,160
mlse_top.drc_seed3,33,14,329,139,341,150
mlse_top.drc_seed3,9,17,89,169,100,180
mlse_top.drc_seed3,37,0,368,1,380,11
mlse_top.drc_seed3,10,17,99,169,110,180
mlse_top.drc_seed3,23,15,229,149,242,160
mlse_top.drc_seed3,45,15,448,149,459,160
mlse_top.drc_seed3,11,33,109,325,121,339
mlse_top.drc_seed3,28,17,275,169,290,180
mlse_top.drc_seed3,19,32,189,319,200,330
mlse_top.drc_seed3,26,15,259,149,270,160
mlse_top.drc_seed3,9,33,89,329,100,339
mlse_top.drc_seed3,24,0,239,1,250,11
mlse_top.drc_seed3,20,32,199,319,210,330
mlse_top.drc_seed3,27,11,267,109,280,120
mlse_top.drc_seed3,28,33,275,329,290,339
mlse_top.drc_seed3,12,0,119,1,130,11
mlse_top.drc_seed3,24,17,239,169,250,180
mlse_top.drc_seed3,51,1,506,9,519,21
mlse_top.drc_seed3,10,33,99,329,110,339
mlse_top.drc_seed3,25,14,249,139,267,150
mlse_top.drc_seed3,9,16,89,159,100,170
mlse_top.drc_seed3,67,14,668,139,678,150
mlse_top.drc_seed3,15,17,149,169,160,180
mlse_top.drc_seed3,28,0,275,1,290,11
mlse_top.drc_seed3,50,1,498,9,509,21
mlse_top.drc_seed3,33,1,329,9,341,21
mlse_top.drc_seed3,45,13,448,129,459,140
mlse_top.drc_seed3,13,32,129,319,142,330
mlse_top.drc_seed3,27,33,269,329,280,339
mlse_top.drc_seed3,25,17,249,169,260,180
mlse_top.drc_seed3,11,29,109,289,120,300
mlse_top.drc_seed3,24,33,239,329,250,339
mlse_top.drc_seed3,47,0,468,1,479,11
mlse_top.drc_seed3,27,9,267,89,279,100
mlse_top.drc_seed3,17,17,169,169,180,180
mlse_top.drc_seed3,24,14,238,139,251,150
mlse_top.drc_seed3,9,32,89,319,100,330
mlse_top.drc_seed3,14,32,139,319,150,330
mlse_top.drc_seed3,11,19,109,189,120,200
mlse_top.drc_seed3,11,31,109,309,120,320
mlse_top.drc_seed3,27,0,269,1,280,11
mlse_top.drc_seed3,34,13,339,129,350,140
mlse_top.drc_seed3,34,14,339,139,350,150
mlse_top.drc_seed3,5,32,49,319,60,330
mlse_top.drc_seed3,11,18,109,179,120,190
mlse_top.drc_seed3,66,13,658,129,669,140
mlse_top.drc_seed3,0,24,1,239,11,250
mlse_top.drc_seed3,0,17,1,169,11,180
mlse_top.drc_seed3,66,15,658,149,669,160
mlse_top.drc_seed3,7,16,69,159,80,170
mlse_top.drc_seed3,45,14,448,139,459,150
mlse_top.drc_seed3,55,13,548,129,559,140
mlse_top.drc_seed3,11,28,109,279,120,290
mlse_top.drc_seed3,6,32,59,319,70,330
mlse_top.drc_seed3,26,17,259,166,270,180
mlse_top.drc_seed3,56,1,558,9,569,21
mlse_top.drc_seed3,30,15,299,149,317,160
mlse_top.drc_seed3,55,0,548,1,559,11
mlse_top.drc_seed3,7,1,69,9,80,21
mlse_top.drc_seed3,0,22,1,219,11,230
mlse_top.drc_seed3,49,0,488,1,500,11
mlse_top.drc_seed3,22,18,219,179,230,190
mlse_top.drc_seed3,21,3,209,29,220,41
mlse_top.drc_seed3,57,1,568,9,579,21
mlse_top.drc_seed3,22,27,219,269,230,280
mlse_top.drc_seed3,66,14,658,139,669,150
mlse_top.drc_seed3,55,12,548,119,559,130
mlse_top.drc_seed3,56,11,558,109,569,120
mlse_top.drc_seed3,0,18,1,179,11,190
mlse_top.drc_seed3,21,4,209,39,220,50
mlse_top.drc_seed3,1,17,10,169,21,180
mlse_top.drc_seed3,56,14,558,139,569,150
mlse_top.drc_seed3,55,14,548,139,559,150
mlse_top.drc_seed3,0,25,1,249,11,260
mlse_top.drc_seed3,56,8,558,79,569,90
mlse_top.drc_seed3,24,10,238,99,250,110
mlse_top.drc_seed3,33,0,325,1,340,11
mlse_top.drc_seed3,22,30,219,299,230,310
mlse_top.drc_seed3,55,10,548,99,559,110
mlse_top.drc_seed3,4,0,38,1,51,11
mlse_top.drc_seed3,56,0,557,1,570,14
mlse_top.drc_seed3,11,23,109,229,120,240
mlse_top.drc_seed3,21,18,209,179,220,190
mlse_top.drc_seed3,5,33,48,329,60,339
mlse_top.drc_seed3,55,7,548,69,559,80
mlse_top.drc_seed3,0,26,1,259,11,270
mlse_top.drc_seed3,6,1,59,9,70,21
mlse_top.drc_seed3,56,10,558,99,569,110
mlse_top.drc_seed3,30,8,297,79,317,90
mlse_top.drc_seed3,55,8,548,79,559,90
mlse_top.drc_seed3,21,8,209,79,220,90
mlse_top.drc_seed3,3,17,29,169,40,180
mlse_top.drc_seed3,5,1,49,9,60,21
mlse_top.drc_seed3,21,7,209,69,220,80
mlse_top.drc_seed3,22,25,219,249,230,260
mlse_top.drc_seed3,11,25,109,249,120,260
mlse_top.drc_seed3,61,0,608,1,619,16
mlse_top.drc_seed3,3,1,29,9,40,21
mlse_top.drc_seed3,10,24,99,239,110,250
mlse_top.drc_seed3,58,0,574,1,590,11
mlse_top.drc_seed3,0,13,1,129,11,140
mlse_top.drc_seed3,24,13,238,129,250,140
mlse_top.drc_seed3,4,1,39,9,50,21
mlse_top.drc_seed3,0,29,1,289,11,300
mlse_top.drc_seed3,44,8,438,79,449,90
mlse_top.drc_seed3,10,18,99,179,110,190
mlse_top.drc_seed3,2,32,19,319,30,330
mlse_top.drc_seed3,10,26,99,259,110,270
mlse_top.drc_seed3,21,22,209,219,220,230
mlse_top.drc_seed3,11,7,109,69,120,80
mlse_top.drc_seed3,27,13,267,129,280,140
mlse_top.drc_seed3,10,23,99,229,110,240
mlse_top.drc_seed3,0,31,1,309,11,320
mlse_top.drc_seed3,31,14,307,139,321,150
mlse_top.drc_seed3,21,13,209,129,220,140
mlse_top.drc_seed3,29,10,289,99,301,110
mlse_top.drc_seed3,6,18,59,179,70,190
mlse_top.drc_seed3,19,26,189,259,200,270
mlse_top.drc_seed3,4,22,34,219,50,230
mlse_top.drc_seed3,18,2,179,19,192,31
mlse_top.drc_seed3,17,19,167,189,180,200
mlse_top.drc_seed3,60,8,598,79,614,90
mlse_top.drc_seed3,59,5,588,49,599,60
mlse_top.drc_seed3,5,15,49,149,60,160
mlse_top.drc_seed3,1,28,9,279,21,290
mlse_top.drc_seed3,17,26,167,259,180,270
mlse_top.drc_seed3,39,9,388,89,400,100
mlse_top.drc_seed3,35,8,348,79,360,90
mlse_top.drc_seed3,14,11,139,109,150,120
mlse_top.drc_seed3,58,14,578,139,589,150
mlse_top.drc_seed3,39,11,388,109,400,120
mlse_top.drc_seed3,39,13,388,129,400,140
mlse_top.drc_seed3,9,15,84,149,100,160
mlse_top.drc_seed3,12,21,117,209,130,220
mlse_top.drc_seed3,47,13,468,129,481,140
mlse_top.drc_seed3,27,18,269,179,280,190
mlse_top.drc_seed3,8,12,79,119,90,130
mlse_top.drc_seed3,29,19,289,189,300,200
mlse_top.drc_seed3,12,8,117,79,130,90
mlse_top.drc_seed3,2,29,19,289,34,300
mlse_top.drc_seed3,4,15,34,149,50,160
mlse_top.drc_seed3,62,2,614,19,629,31
mlse_top.drc_seed3,2,23,19,229,34,240
mlse_top.drc_seed3,54,14,538,139,554,150
mlse_top.drc_seed3,53,7,528,69,539,80
mlse_top.drc_seed3,30,24,299,239,310,250
mlse_top.drc_seed3,23,18,225,179,240,190
mlse_top.drc_seed3,16,3,159,29,170,40
mlse_top.drc_seed3,15,12,149,119,167,130
mlse_top.drc_seed3,43,8,423,79,439,90
mlse_top.drc_seed3,61,11,608,109,619,120
mlse_top.drc_seed3,38,7,373,69,390,80
mlse_top.drc_seed3,9,23,84,229,100,240
mlse_top.drc_seed3,6,28,59,279,70,290
mlse_top.drc_seed3,8,19,79,189,90,200
mlse_top.drc_seed3,31,22,309,219,323,230
mlse_top.drc_seed3,53,14,528,139,539,150
mlse_top.drc_seed3,36,8,358,79,373,90
mlse_top.drc_seed3,13,4,129,39,142,50
mlse_top.drc_seed3,62,13,614,129,629,140
mlse_top.drc_seed3,4,9,34,89,50,100
mlse_top.drc_seed3,62,6,614,59,629,70
mlse_top.drc_seed3,38,6,373,59,390,70
mlse_top.drc_seed3,19,24,189,239,200,250
mlse_top.drc_seed3,37,13,368,129,380,140
mlse_top.drc_seed3,36,10,357,99,373,110
mlse_top.drc_seed3,15,2,149,16,160,31
mlse_top.drc_seed3,27,30,269,299,280,310
mlse_top.drc_seed3,58,9,578,89,589,100
mlse_top.drc_seed3,66,3,658,29,670,41
mlse_top.drc_seed3,20,4,199,39,215,50
mlse_top.drc_seed3,8,25,79,249,90,260
mlse_top.drc_seed3,49,7,488,69,499,80
mlse_top.drc_seed3,25,24,249,239,260,250
mlse_top.drc_seed3,12,2,117,19,130,31
mlse_top.drc_seed3,4,31,34,309,50,320
mlse_top.drc_seed3,14,13,139,129,150,140
mlse_top.drc_seed3,3,33,25,329,41,339
mlse_top.drc_seed3,12,5,117,49,130,60
mlse_top.drc_seed3,31,18,309,179,323,190
mlse_top.drc_seed3,27,27,269,269,280,280
mlse_top.drc_seed3,5,10,49,99,60,110
mlse_top.drc_seed3,20,29,199,289,215,300
mlse_top.drc_seed3,49,5,488,49,506,60
mlse_top.drc_seed3,27,24,269,239,280,250
