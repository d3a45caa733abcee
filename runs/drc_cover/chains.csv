level,window,x1,y1,x2,y2,status,how,draw_level,seeds,gds_sha256,commit
vxu_halt_chain,"24,0",239.262,0.000,249.231,9.450,checked,draw,vxu_halt_chain,4 22 29 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,1",239.262,9.450,249.231,18.900,checked,draw,vxu_halt_chain,1 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,2",239.262,18.900,249.231,28.350,checked,draw,vxu_halt_chain,1,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,3",239.262,28.350,249.231,37.800,checked,draw,vxu_halt_chain,8 13 26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,4",239.262,37.800,249.231,47.250,checked,draw,vxu_halt_chain,13 22 26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,5",239.262,47.250,249.231,56.700,checked,draw,vxu_halt_chain,1,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,6",239.262,56.700,249.231,66.150,checked,draw,vxu_halt_chain,0 4 12 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,7",239.262,66.150,249.231,75.600,checked,draw,vxu_halt_chain,22 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,8",239.262,75.600,249.231,85.050,checked,draw,vxu_halt_chain,8 22 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,9",239.262,85.050,249.231,94.500,checked,draw,vxu_halt_chain,4 12,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,10",239.262,94.500,249.231,103.950,checked,draw,vxu_halt_chain,13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,11",239.262,103.950,249.231,113.400,checked,draw,vxu_halt_chain,0 4 13 29 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,12",239.262,113.400,249.231,122.850,checked,draw,vxu_halt_chain,0 12,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,13",239.262,122.850,249.231,132.300,checked,draw,vxu_halt_chain,26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,14",239.262,132.300,249.231,141.750,checked,draw,vxu_halt_chain,12,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"24,15",239.262,141.750,249.231,151.200,checked,draw,vxu_halt_chain,13 22,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,0",249.231,0.000,259.200,9.450,checked,draw,vxu_halt_chain,0 13 22 29 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,1",249.231,9.450,259.200,18.900,checked,draw,vxu_halt_chain,39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,2",249.231,18.900,259.200,28.350,checked,draw,vxu_halt_chain,0 12 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,3",249.231,28.350,259.200,37.800,checked,draw,vxu_halt_chain,4 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,4",249.231,37.800,259.200,47.250,checked,draw,vxu_halt_chain,12 13 22 29 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,5",249.231,47.250,259.200,56.700,checked,draw,vxu_halt_chain,0 13 26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,6",249.231,56.700,259.200,66.150,checked,draw,vxu_halt_chain,22 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,7",249.231,66.150,259.200,75.600,checked,draw,vxu_halt_chain,1 13 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,8",249.231,75.600,259.200,85.050,checked,draw,vxu_halt_chain,30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,9",249.231,85.050,259.200,94.500,checked,draw,vxu_halt_chain,1 4 8 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,10",249.231,94.500,259.200,103.950,checked,draw,vxu_halt_chain,4 29 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,11",249.231,103.950,259.200,113.400,checked,draw,vxu_halt_chain,29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,12",249.231,113.400,259.200,122.850,checked,draw,vxu_halt_chain,0 1 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,13",249.231,122.850,259.200,132.300,checked,draw,vxu_halt_chain,26 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,14",249.231,132.300,259.200,141.750,checked,draw,vxu_halt_chain,22 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"25,15",249.231,141.750,259.200,151.200,checked,draw,vxu_halt_chain,22 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,0",259.200,0.000,269.169,9.450,checked,draw,vxu_halt_chain,0 1 8 26 29 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,1",259.200,9.450,269.169,18.900,checked,draw,vxu_halt_chain,26 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,2",259.200,18.900,269.169,28.350,checked,draw,vxu_halt_chain,22,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,3",259.200,28.350,269.169,37.800,checked,draw,vxu_halt_chain,4,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,4",259.200,37.800,269.169,47.250,checked,draw,vxu_halt_chain,8 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,5",259.200,47.250,269.169,56.700,checked,draw,vxu_halt_chain,0 4 13 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,6",259.200,56.700,269.169,66.150,checked,draw,vxu_halt_chain,13 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,7",259.200,66.150,269.169,75.600,checked,draw,vxu_halt_chain,4 8 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,8",259.200,75.600,269.169,85.050,checked,draw,vxu_halt_chain,30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,9",259.200,85.050,269.169,94.500,checked,draw,vxu_halt_chain,1 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,10",259.200,94.500,269.169,103.950,checked,draw,vxu_halt_chain,4 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,11",259.200,103.950,269.169,113.400,checked,draw,vxu_halt_chain,0 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,12",259.200,113.400,269.169,122.850,checked,draw,vxu_halt_chain,13 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,13",259.200,122.850,269.169,132.300,checked,draw,vxu_halt_chain,39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,14",259.200,132.300,269.169,141.750,checked,draw,vxu_halt_chain,1 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"26,15",259.200,141.750,269.169,151.200,checked,draw,vxu_halt_chain,29 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,0",269.169,0.000,279.138,9.450,checked,draw,vxu_halt_chain,0,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,1",269.169,9.450,279.138,18.900,checked,draw,vxu_halt_chain,1 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,2",269.169,18.900,279.138,28.350,checked,draw,vxu_halt_chain,0 1 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,3",269.169,28.350,279.138,37.800,checked,draw,vxu_halt_chain,4 12 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,4",269.169,37.800,279.138,47.250,checked,draw,vxu_halt_chain,4 12 13 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,5",269.169,47.250,279.138,56.700,checked,draw,vxu_halt_chain,4 12 22 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,6",269.169,56.700,279.138,66.150,checked,draw,vxu_halt_chain,26 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,7",269.169,66.150,279.138,75.600,checked,draw,vxu_halt_chain,1 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,8",269.169,75.600,279.138,85.050,checked,draw,vxu_halt_chain,1 22 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,9",269.169,85.050,279.138,94.500,checked,draw,vxu_halt_chain,1 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,10",269.169,94.500,279.138,103.950,checked,draw,vxu_halt_chain,0 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,11",269.169,103.950,279.138,113.400,checked,draw,vxu_halt_chain,1 4 12 13 22,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,12",269.169,113.400,279.138,122.850,checked,draw,vxu_halt_chain,29 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,13",269.169,122.850,279.138,132.300,checked,draw,vxu_halt_chain,8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,14",269.169,132.300,279.138,141.750,checked,draw,vxu_halt_chain,0,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_halt_chain,"27,15",269.169,141.750,279.138,151.200,checked,draw,vxu_halt_chain,22 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,0",239.262,0.000,249.231,9.450,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 22 29 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,1",239.262,9.450,249.231,18.900,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,2",239.262,18.900,249.231,28.350,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,3",239.262,28.350,249.231,37.800,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,8 13 26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,4",239.262,37.800,249.231,47.250,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,13 22 26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,5",239.262,47.250,249.231,56.700,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,6",239.262,56.700,249.231,66.150,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 4 12 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,7",239.262,66.150,249.231,75.600,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,22 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,8",239.262,75.600,249.231,85.050,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,8 22 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,9",239.262,85.050,249.231,94.500,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 12,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,10",239.262,94.500,249.231,103.950,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,11",239.262,103.950,249.231,113.400,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 4 13 29 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,12",239.262,113.400,249.231,122.850,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 12,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,13",239.262,122.850,249.231,132.300,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,14",239.262,132.300,249.231,141.750,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,12,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"24,15",239.262,141.750,249.231,151.200,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,13 22,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,0",249.231,0.000,259.200,9.450,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 13 22 29 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,1",249.231,9.450,259.200,18.900,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,2",249.231,18.900,259.200,28.350,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 12 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,3",249.231,28.350,259.200,37.800,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,4",249.231,37.800,259.200,47.250,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,12 13 22 29 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,5",249.231,47.250,259.200,56.700,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 13 26,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,6",249.231,56.700,259.200,66.150,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,22 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,7",249.231,66.150,259.200,75.600,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 13 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,8",249.231,75.600,259.200,85.050,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,9",249.231,85.050,259.200,94.500,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 4 8 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,10",249.231,94.500,259.200,103.950,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 29 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,11",249.231,103.950,259.200,113.400,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,12",249.231,113.400,259.200,122.850,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 1 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,13",249.231,122.850,259.200,132.300,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,26 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,14",249.231,132.300,259.200,141.750,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,22 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"25,15",249.231,141.750,259.200,151.200,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,22 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,0",259.200,0.000,269.169,9.450,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 1 8 26 29 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,1",259.200,9.450,269.169,18.900,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,26 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,2",259.200,18.900,269.169,28.350,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,22,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,3",259.200,28.350,269.169,37.800,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,4",259.200,37.800,269.169,47.250,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,8 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,5",259.200,47.250,269.169,56.700,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 4 13 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,6",259.200,56.700,269.169,66.150,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,13 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,7",259.200,66.150,269.169,75.600,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 8 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,8",259.200,75.600,269.169,85.050,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,9",259.200,85.050,269.169,94.500,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,10",259.200,94.500,269.169,103.950,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,11",259.200,103.950,269.169,113.400,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,12",259.200,113.400,269.169,122.850,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,13 29,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,13",259.200,122.850,269.169,132.300,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,14",259.200,132.300,269.169,141.750,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"26,15",259.200,141.750,269.169,151.200,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,29 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,0",269.169,0.000,279.138,9.450,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,1",269.169,9.450,279.138,18.900,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,2",269.169,18.900,279.138,28.350,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 1 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,3",269.169,28.350,279.138,37.800,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 12 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,4",269.169,37.800,279.138,47.250,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 12 13 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,5",269.169,47.250,279.138,56.700,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,4 12 22 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,6",269.169,56.700,279.138,66.150,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,26 30,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,7",269.169,66.150,279.138,75.600,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,8",269.169,75.600,279.138,85.050,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 22 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,9",269.169,85.050,279.138,94.500,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 30 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,10",269.169,94.500,279.138,103.950,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0 13,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,11",269.169,103.950,279.138,113.400,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,1 4 12 13 22,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,12",269.169,113.400,279.138,122.850,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,29 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,13",269.169,122.850,279.138,132.300,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,8,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,14",269.169,132.300,279.138,141.750,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,0,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
vxu_chain,"27,15",269.169,141.750,279.138,151.200,counted,equal to vxu_halt_chain over the window and its 8 neighbours,vxu_halt_chain,22 39,d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3,7ddcf99
