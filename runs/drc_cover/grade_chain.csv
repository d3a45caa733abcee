level,window,x1,y1,x2,y2,status,how,draw_level,seeds,gds_sha256,commit
vxu_1g2_chain,"24,0",239.262,0.000,249.231,9.450,checked,draw,vxu_1g2_chain,2 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,1",239.262,9.450,249.231,18.900,checked,draw,vxu_1g2_chain,3 11 14 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,2",239.262,18.900,249.231,28.350,checked,draw,vxu_1g2_chain,3 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,3",239.262,28.350,249.231,37.800,checked,draw,vxu_1g2_chain,13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,4",239.262,37.800,249.231,47.250,checked,draw,vxu_1g2_chain,3 13 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,5",239.262,47.250,249.231,56.700,checked,draw,vxu_1g2_chain,2 3 5 11,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,6",239.262,56.700,249.231,66.150,checked,draw,vxu_1g2_chain,13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,7",239.262,66.150,249.231,75.600,checked,draw,vxu_1g2_chain,22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,8",239.262,75.600,249.231,85.050,checked,draw,vxu_1g2_chain,2 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,9",239.262,85.050,249.231,94.500,checked,draw,vxu_1g2_chain,2 5,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,10",239.262,94.500,249.231,103.950,checked,draw,vxu_1g2_chain,3 13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,11",239.262,103.950,249.231,113.400,checked,draw,vxu_1g2_chain,3 13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,12",239.262,113.400,249.231,122.850,checked,draw,vxu_1g2_chain,2 3,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,13",239.262,122.850,249.231,132.300,checked,draw,vxu_1g2_chain,3 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,14",239.262,132.300,249.231,141.750,checked,draw,vxu_1g2_chain,3,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"24,15",239.262,141.750,249.231,151.200,checked,draw,vxu_1g2_chain,2 13 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,0",249.231,0.000,259.200,9.450,checked,draw,vxu_1g2_chain,2 3 5 13 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,1",249.231,9.450,259.200,18.900,checked,draw,vxu_1g2_chain,3 5,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,2",249.231,18.900,259.200,28.350,checked,draw,vxu_1g2_chain,2 13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,3",249.231,28.350,259.200,37.800,checked,draw,vxu_1g2_chain,5 11,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,4",249.231,37.800,259.200,47.250,checked,draw,vxu_1g2_chain,13 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,5",249.231,47.250,259.200,56.700,checked,draw,vxu_1g2_chain,2 13 14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,6",249.231,56.700,259.200,66.150,checked,draw,vxu_1g2_chain,11 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,7",249.231,66.150,259.200,75.600,checked,draw,vxu_1g2_chain,13 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,8",249.231,75.600,259.200,85.050,checked,draw,vxu_1g2_chain,3 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,9",249.231,85.050,259.200,94.500,checked,draw,vxu_1g2_chain,5,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,10",249.231,94.500,259.200,103.950,checked,draw,vxu_1g2_chain,14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,11",249.231,103.950,259.200,113.400,checked,draw,vxu_1g2_chain,28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,12",249.231,113.400,259.200,122.850,checked,draw,vxu_1g2_chain,3,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,13",249.231,122.850,259.200,132.300,checked,draw,vxu_1g2_chain,2,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,14",249.231,132.300,259.200,141.750,checked,draw,vxu_1g2_chain,2 14 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"25,15",249.231,141.750,259.200,151.200,checked,draw,vxu_1g2_chain,2 3 14 22 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,0",259.200,0.000,269.169,9.450,checked,draw,vxu_1g2_chain,3 5 11 14 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,1",259.200,9.450,269.169,18.900,checked,draw,vxu_1g2_chain,3,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,2",259.200,18.900,269.169,28.350,checked,draw,vxu_1g2_chain,22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,3",259.200,28.350,269.169,37.800,checked,draw,vxu_1g2_chain,3,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,4",259.200,37.800,269.169,47.250,checked,draw,vxu_1g2_chain,5 14 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,5",259.200,47.250,269.169,56.700,checked,draw,vxu_1g2_chain,5 13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,6",259.200,56.700,269.169,66.150,checked,draw,vxu_1g2_chain,2 13 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,7",259.200,66.150,269.169,75.600,checked,draw,vxu_1g2_chain,11 14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,8",259.200,75.600,269.169,85.050,checked,draw,vxu_1g2_chain,11,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,9",259.200,85.050,269.169,94.500,checked,draw,vxu_1g2_chain,13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,10",259.200,94.500,269.169,103.950,checked,draw,vxu_1g2_chain,5,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,11",259.200,103.950,269.169,113.400,checked,draw,vxu_1g2_chain,3,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,12",259.200,113.400,269.169,122.850,checked,draw,vxu_1g2_chain,13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,13",259.200,122.850,269.169,132.300,checked,draw,vxu_1g2_chain,5 14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,14",259.200,132.300,269.169,141.750,checked,draw,vxu_1g2_chain,28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"26,15",259.200,141.750,269.169,151.200,checked,draw,vxu_1g2_chain,14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,0",269.169,0.000,279.138,9.450,checked,draw,vxu_1g2_chain,28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,1",269.169,9.450,279.138,18.900,checked,draw,vxu_1g2_chain,13 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,2",269.169,18.900,279.138,28.350,checked,draw,vxu_1g2_chain,3 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,3",269.169,28.350,279.138,37.800,checked,draw,vxu_1g2_chain,3 5,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,4",269.169,37.800,279.138,47.250,checked,draw,vxu_1g2_chain,13 14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,5",269.169,47.250,279.138,56.700,checked,draw,vxu_1g2_chain,22 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,6",269.169,56.700,279.138,66.150,checked,draw,vxu_1g2_chain,5 28,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,7",269.169,66.150,279.138,75.600,checked,draw,vxu_1g2_chain,14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,8",269.169,75.600,279.138,85.050,checked,draw,vxu_1g2_chain,11 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,9",269.169,85.050,279.138,94.500,checked,draw,vxu_1g2_chain,5 14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,10",269.169,94.500,279.138,103.950,checked,draw,vxu_1g2_chain,13,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,11",269.169,103.950,279.138,113.400,checked,draw,vxu_1g2_chain,13 14 22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,12",269.169,113.400,279.138,122.850,checked,draw,vxu_1g2_chain,2 14,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,13",269.169,122.850,279.138,132.300,checked,draw,vxu_1g2_chain,11,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,14",269.169,132.300,279.138,141.750,checked,draw,vxu_1g2_chain,2,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
vxu_1g2_chain,"27,15",269.169,141.750,279.138,151.200,checked,draw,vxu_1g2_chain,22,dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0,f3fb977
