level,window,x1,y1,x2,y2,status,how,draw_level,seeds,gds_sha256,commit
vxu_halt,"0,0",0.000,0.000,9.677,9.504,unchecked,,,,,
vxu_halt,"0,1",0.000,9.504,9.677,19.008,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"0,2",0.000,19.008,9.677,28.512,unchecked,,,,,
vxu_halt,"0,3",0.000,28.512,9.677,38.016,unchecked,,,,,
vxu_halt,"0,4",0.000,38.016,9.677,47.520,unchecked,,,,,
vxu_halt,"0,5",0.000,47.520,9.677,57.024,unchecked,,,,,
vxu_halt,"0,6",0.000,57.024,9.677,66.528,unchecked,,,,,
vxu_halt,"0,7",0.000,66.528,9.677,76.032,unchecked,,,,,
vxu_halt,"0,8",0.000,76.032,9.677,85.536,unchecked,,,,,
vxu_halt,"0,9",0.000,85.536,9.677,95.040,unchecked,,,,,
vxu_halt,"0,10",0.000,95.040,9.677,104.544,unchecked,,,,,
vxu_halt,"0,11",0.000,104.544,9.677,114.048,unchecked,,,,,
vxu_halt,"0,12",0.000,114.048,9.677,123.552,unchecked,,,,,
vxu_halt,"0,13",0.000,123.552,9.677,133.056,unchecked,,,,,
vxu_halt,"0,14",0.000,133.056,9.677,142.560,unchecked,,,,,
vxu_halt,"1,0",9.677,0.000,19.354,9.504,unchecked,,,,,
vxu_halt,"1,1",9.677,9.504,19.354,19.008,unchecked,,,,,
vxu_halt,"1,2",9.677,19.008,19.354,28.512,unchecked,,,,,
vxu_halt,"1,3",9.677,28.512,19.354,38.016,unchecked,,,,,
vxu_halt,"1,4",9.677,38.016,19.354,47.520,unchecked,,,,,
vxu_halt,"1,5",9.677,47.520,19.354,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"1,6",9.677,57.024,19.354,66.528,unchecked,,,,,
vxu_halt,"1,7",9.677,66.528,19.354,76.032,unchecked,,,,,
vxu_halt,"1,8",9.677,76.032,19.354,85.536,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"1,9",9.677,85.536,19.354,95.040,unchecked,,,,,
vxu_halt,"1,10",9.677,95.040,19.354,104.544,unchecked,,,,,
vxu_halt,"1,11",9.677,104.544,19.354,114.048,unchecked,,,,,
vxu_halt,"1,12",9.677,114.048,19.354,123.552,unchecked,,,,,
vxu_halt,"1,13",9.677,123.552,19.354,133.056,unchecked,,,,,
vxu_halt,"1,14",9.677,133.056,19.354,142.560,unchecked,,,,,
vxu_halt,"2,0",19.354,0.000,29.030,9.504,unchecked,,,,,
vxu_halt,"2,1",19.354,9.504,29.030,19.008,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,2",19.354,19.008,29.030,28.512,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,3",19.354,28.512,29.030,38.016,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,4",19.354,38.016,29.030,47.520,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,5",19.354,47.520,29.030,57.024,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,6",19.354,57.024,29.030,66.528,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,7",19.354,66.528,29.030,76.032,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"2,8",19.354,76.032,29.030,85.536,unchecked,,,,,
vxu_halt,"2,9",19.354,85.536,29.030,95.040,unchecked,,,,,
vxu_halt,"2,10",19.354,95.040,29.030,104.544,unchecked,,,,,
vxu_halt,"2,11",19.354,104.544,29.030,114.048,unchecked,,,,,
vxu_halt,"2,12",19.354,114.048,29.030,123.552,unchecked,,,,,
vxu_halt,"2,13",19.354,123.552,29.030,133.056,unchecked,,,,,
vxu_halt,"2,14",19.354,133.056,29.030,142.560,unchecked,,,,,
vxu_halt,"3,0",29.030,0.000,38.707,9.504,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,1",29.030,9.504,38.707,19.008,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,2",29.030,19.008,38.707,28.512,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,3",29.030,28.512,38.707,38.016,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,4",29.030,38.016,38.707,47.520,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,5",29.030,47.520,38.707,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,6",29.030,57.024,38.707,66.528,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,7",29.030,66.528,38.707,76.032,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,8",29.030,76.032,38.707,85.536,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,9",29.030,85.536,38.707,95.040,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"3,10",29.030,95.040,38.707,104.544,unchecked,,,,,
vxu_halt,"3,11",29.030,104.544,38.707,114.048,unchecked,,,,,
vxu_halt,"3,12",29.030,114.048,38.707,123.552,unchecked,,,,,
vxu_halt,"3,13",29.030,123.552,38.707,133.056,unchecked,,,,,
vxu_halt,"3,14",29.030,133.056,38.707,142.560,unchecked,,,,,
vxu_halt,"4,0",38.707,0.000,48.384,9.504,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"4,1",38.707,9.504,48.384,19.008,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"4,2",38.707,19.008,48.384,28.512,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"4,3",38.707,28.512,48.384,38.016,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"4,4",38.707,38.016,48.384,47.520,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"4,5",38.707,47.520,48.384,57.024,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"4,6",38.707,57.024,48.384,66.528,unchecked,,,,,
vxu_halt,"4,7",38.707,66.528,48.384,76.032,unchecked,,,,,
vxu_halt,"4,8",38.707,76.032,48.384,85.536,unchecked,,,,,
vxu_halt,"4,9",38.707,85.536,48.384,95.040,unchecked,,,,,
vxu_halt,"4,10",38.707,95.040,48.384,104.544,unchecked,,,,,
vxu_halt,"4,11",38.707,104.544,48.384,114.048,unchecked,,,,,
vxu_halt,"4,12",38.707,114.048,48.384,123.552,unchecked,,,,,
vxu_halt,"4,13",38.707,123.552,48.384,133.056,unchecked,,,,,
vxu_halt,"4,14",38.707,133.056,48.384,142.560,unchecked,,,,,
vxu_halt,"5,0",48.384,0.000,58.061,9.504,unchecked,,,,,
vxu_halt,"5,1",48.384,9.504,58.061,19.008,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"5,2",48.384,19.008,58.061,28.512,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"5,3",48.384,28.512,58.061,38.016,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"5,4",48.384,38.016,58.061,47.520,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"5,5",48.384,47.520,58.061,57.024,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"5,6",48.384,57.024,58.061,66.528,unchecked,,,,,
vxu_halt,"5,7",48.384,66.528,58.061,76.032,unchecked,,,,,
vxu_halt,"5,8",48.384,76.032,58.061,85.536,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"5,9",48.384,85.536,58.061,95.040,unchecked,,,,,
vxu_halt,"5,10",48.384,95.040,58.061,104.544,unchecked,,,,,
vxu_halt,"5,11",48.384,104.544,58.061,114.048,unchecked,,,,,
vxu_halt,"5,12",48.384,114.048,58.061,123.552,unchecked,,,,,
vxu_halt,"5,13",48.384,123.552,58.061,133.056,unchecked,,,,,
vxu_halt,"5,14",48.384,133.056,58.061,142.560,unchecked,,,,,
vxu_halt,"6,0",58.061,0.000,67.738,9.504,unchecked,,,,,
vxu_halt,"6,1",58.061,9.504,67.738,19.008,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"6,2",58.061,19.008,67.738,28.512,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"6,3",58.061,28.512,67.738,38.016,unchecked,,,,,
vxu_halt,"6,4",58.061,38.016,67.738,47.520,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"6,5",58.061,47.520,67.738,57.024,unchecked,,,,,
vxu_halt,"6,6",58.061,57.024,67.738,66.528,unchecked,,,,,
vxu_halt,"6,7",58.061,66.528,67.738,76.032,unchecked,,,,,
vxu_halt,"6,8",58.061,76.032,67.738,85.536,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"6,9",58.061,85.536,67.738,95.040,unchecked,,,,,
vxu_halt,"6,10",58.061,95.040,67.738,104.544,unchecked,,,,,
vxu_halt,"6,11",58.061,104.544,67.738,114.048,unchecked,,,,,
vxu_halt,"6,12",58.061,114.048,67.738,123.552,unchecked,,,,,
vxu_halt,"6,13",58.061,123.552,67.738,133.056,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"6,14",58.061,133.056,67.738,142.560,unchecked,,,,,
vxu_halt,"7,0",67.738,0.000,77.414,9.504,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,1",67.738,9.504,77.414,19.008,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,2",67.738,19.008,77.414,28.512,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,3",67.738,28.512,77.414,38.016,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,4",67.738,38.016,77.414,47.520,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,5",67.738,47.520,77.414,57.024,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,6",67.738,57.024,77.414,66.528,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,7",67.738,66.528,77.414,76.032,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,8",67.738,76.032,77.414,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,9",67.738,85.536,77.414,95.040,unchecked,,,,,
vxu_halt,"7,10",67.738,95.040,77.414,104.544,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,11",67.738,104.544,77.414,114.048,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"7,12",67.738,114.048,77.414,123.552,unchecked,,,,,
vxu_halt,"7,13",67.738,123.552,77.414,133.056,unchecked,,,,,
vxu_halt,"7,14",67.738,133.056,77.414,142.560,unchecked,,,,,
vxu_halt,"8,0",77.414,0.000,87.091,9.504,unchecked,,,,,
vxu_halt,"8,1",77.414,9.504,87.091,19.008,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,2",77.414,19.008,87.091,28.512,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,3",77.414,28.512,87.091,38.016,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,4",77.414,38.016,87.091,47.520,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,5",77.414,47.520,87.091,57.024,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,6",77.414,57.024,87.091,66.528,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,7",77.414,66.528,87.091,76.032,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,8",77.414,76.032,87.091,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,9",77.414,85.536,87.091,95.040,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,10",77.414,95.040,87.091,104.544,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,11",77.414,104.544,87.091,114.048,unchecked,,,,,
vxu_halt,"8,12",77.414,114.048,87.091,123.552,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"8,13",77.414,123.552,87.091,133.056,unchecked,,,,,
vxu_halt,"8,14",77.414,133.056,87.091,142.560,unchecked,,,,,
vxu_halt,"9,0",87.091,0.000,96.768,9.504,unchecked,,,,,
vxu_halt,"9,1",87.091,9.504,96.768,19.008,unchecked,,,,,
vxu_halt,"9,2",87.091,19.008,96.768,28.512,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,3",87.091,28.512,96.768,38.016,unchecked,,,,,
vxu_halt,"9,4",87.091,38.016,96.768,47.520,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,5",87.091,47.520,96.768,57.024,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,6",87.091,57.024,96.768,66.528,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,7",87.091,66.528,96.768,76.032,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,8",87.091,76.032,96.768,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,9",87.091,85.536,96.768,95.040,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,10",87.091,95.040,96.768,104.544,unchecked,,,,,
vxu_halt,"9,11",87.091,104.544,96.768,114.048,unchecked,,,,,
vxu_halt,"9,12",87.091,114.048,96.768,123.552,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,13",87.091,123.552,96.768,133.056,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"9,14",87.091,133.056,96.768,142.560,unchecked,,,,,
vxu_halt,"10,0",96.768,0.000,106.445,9.504,unchecked,,,,,
vxu_halt,"10,1",96.768,9.504,106.445,19.008,unchecked,,,,,
vxu_halt,"10,2",96.768,19.008,106.445,28.512,unchecked,,,,,
vxu_halt,"10,3",96.768,28.512,106.445,38.016,unchecked,,,,,
vxu_halt,"10,4",96.768,38.016,106.445,47.520,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"10,5",96.768,47.520,106.445,57.024,unchecked,,,,,
vxu_halt,"10,6",96.768,57.024,106.445,66.528,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"10,7",96.768,66.528,106.445,76.032,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"10,8",96.768,76.032,106.445,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"10,9",96.768,85.536,106.445,95.040,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"10,10",96.768,95.040,106.445,104.544,unchecked,,,,,
vxu_halt,"10,11",96.768,104.544,106.445,114.048,unchecked,,,,,
vxu_halt,"10,12",96.768,114.048,106.445,123.552,unchecked,,,,,
vxu_halt,"10,13",96.768,123.552,106.445,133.056,unchecked,,,,,
vxu_halt,"10,14",96.768,133.056,106.445,142.560,unchecked,,,,,
vxu_halt,"11,0",106.445,0.000,116.122,9.504,unchecked,,,,,
vxu_halt,"11,1",106.445,9.504,116.122,19.008,unchecked,,,,,
vxu_halt,"11,2",106.445,19.008,116.122,28.512,unchecked,,,,,
vxu_halt,"11,3",106.445,28.512,116.122,38.016,unchecked,,,,,
vxu_halt,"11,4",106.445,38.016,116.122,47.520,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"11,5",106.445,47.520,116.122,57.024,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"11,6",106.445,57.024,116.122,66.528,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"11,7",106.445,66.528,116.122,76.032,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"11,8",106.445,76.032,116.122,85.536,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"11,9",106.445,85.536,116.122,95.040,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"11,10",106.445,95.040,116.122,104.544,unchecked,,,,,
vxu_halt,"11,11",106.445,104.544,116.122,114.048,unchecked,,,,,
vxu_halt,"11,12",106.445,114.048,116.122,123.552,unchecked,,,,,
vxu_halt,"11,13",106.445,123.552,116.122,133.056,unchecked,,,,,
vxu_halt,"11,14",106.445,133.056,116.122,142.560,unchecked,,,,,
vxu_halt,"12,0",116.122,0.000,125.798,9.504,unchecked,,,,,
vxu_halt,"12,1",116.122,9.504,125.798,19.008,unchecked,,,,,
vxu_halt,"12,2",116.122,19.008,125.798,28.512,unchecked,,,,,
vxu_halt,"12,3",116.122,28.512,125.798,38.016,unchecked,,,,,
vxu_halt,"12,4",116.122,38.016,125.798,47.520,unchecked,,,,,
vxu_halt,"12,5",116.122,47.520,125.798,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"12,6",116.122,57.024,125.798,66.528,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"12,7",116.122,66.528,125.798,76.032,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"12,8",116.122,76.032,125.798,85.536,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"12,9",116.122,85.536,125.798,95.040,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"12,10",116.122,95.040,125.798,104.544,unchecked,,,,,
vxu_halt,"12,11",116.122,104.544,125.798,114.048,unchecked,,,,,
vxu_halt,"12,12",116.122,114.048,125.798,123.552,unchecked,,,,,
vxu_halt,"12,13",116.122,123.552,125.798,133.056,unchecked,,,,,
vxu_halt,"12,14",116.122,133.056,125.798,142.560,unchecked,,,,,
vxu_halt,"13,0",125.798,0.000,135.475,9.504,unchecked,,,,,
vxu_halt,"13,1",125.798,9.504,135.475,19.008,unchecked,,,,,
vxu_halt,"13,2",125.798,19.008,135.475,28.512,unchecked,,,,,
vxu_halt,"13,3",125.798,28.512,135.475,38.016,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,4",125.798,38.016,135.475,47.520,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,5",125.798,47.520,135.475,57.024,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,6",125.798,57.024,135.475,66.528,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,7",125.798,66.528,135.475,76.032,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,8",125.798,76.032,135.475,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,9",125.798,85.536,135.475,95.040,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,10",125.798,95.040,135.475,104.544,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"13,11",125.798,104.544,135.475,114.048,unchecked,,,,,
vxu_halt,"13,12",125.798,114.048,135.475,123.552,unchecked,,,,,
vxu_halt,"13,13",125.798,123.552,135.475,133.056,unchecked,,,,,
vxu_halt,"13,14",125.798,133.056,135.475,142.560,unchecked,,,,,
vxu_halt,"14,0",135.475,0.000,145.152,9.504,unchecked,,,,,
vxu_halt,"14,1",135.475,9.504,145.152,19.008,unchecked,,,,,
vxu_halt,"14,2",135.475,19.008,145.152,28.512,unchecked,,,,,
vxu_halt,"14,3",135.475,28.512,145.152,38.016,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,4",135.475,38.016,145.152,47.520,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,5",135.475,47.520,145.152,57.024,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,6",135.475,57.024,145.152,66.528,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,7",135.475,66.528,145.152,76.032,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,8",135.475,76.032,145.152,85.536,unchecked,,,,,
vxu_halt,"14,9",135.475,85.536,145.152,95.040,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,10",135.475,95.040,145.152,104.544,unchecked,,,,,
vxu_halt,"14,11",135.475,104.544,145.152,114.048,unchecked,,,,,
vxu_halt,"14,12",135.475,114.048,145.152,123.552,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"14,13",135.475,123.552,145.152,133.056,unchecked,,,,,
vxu_halt,"14,14",135.475,133.056,145.152,142.560,unchecked,,,,,
vxu_halt,"15,0",145.152,0.000,154.829,9.504,unchecked,,,,,
vxu_halt,"15,1",145.152,9.504,154.829,19.008,unchecked,,,,,
vxu_halt,"15,2",145.152,19.008,154.829,28.512,unchecked,,,,,
vxu_halt,"15,3",145.152,28.512,154.829,38.016,unchecked,,,,,
vxu_halt,"15,4",145.152,38.016,154.829,47.520,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"15,5",145.152,47.520,154.829,57.024,unchecked,,,,,
vxu_halt,"15,6",145.152,57.024,154.829,66.528,unchecked,,,,,
vxu_halt,"15,7",145.152,66.528,154.829,76.032,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"15,8",145.152,76.032,154.829,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"15,9",145.152,85.536,154.829,95.040,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"15,10",145.152,95.040,154.829,104.544,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"15,11",145.152,104.544,154.829,114.048,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"15,12",145.152,114.048,154.829,123.552,unchecked,,,,,
vxu_halt,"15,13",145.152,123.552,154.829,133.056,unchecked,,,,,
vxu_halt,"15,14",145.152,133.056,154.829,142.560,unchecked,,,,,
vxu_halt,"16,0",154.829,0.000,164.506,9.504,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,1",154.829,9.504,164.506,19.008,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,2",154.829,19.008,164.506,28.512,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,3",154.829,28.512,164.506,38.016,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,4",154.829,38.016,164.506,47.520,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,5",154.829,47.520,164.506,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,6",154.829,57.024,164.506,66.528,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,7",154.829,66.528,164.506,76.032,unchecked,,,,,
vxu_halt,"16,8",154.829,76.032,164.506,85.536,unchecked,,,,,
vxu_halt,"16,9",154.829,85.536,164.506,95.040,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,10",154.829,95.040,164.506,104.544,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,11",154.829,104.544,164.506,114.048,unchecked,,,,,
vxu_halt,"16,12",154.829,114.048,164.506,123.552,unchecked,,,,,
vxu_halt,"16,13",154.829,123.552,164.506,133.056,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"16,14",154.829,133.056,164.506,142.560,unchecked,,,,,
vxu_halt,"17,0",164.506,0.000,174.182,9.504,unchecked,,,,,
vxu_halt,"17,1",164.506,9.504,174.182,19.008,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,2",164.506,19.008,174.182,28.512,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,3",164.506,28.512,174.182,38.016,unchecked,,,,,
vxu_halt,"17,4",164.506,38.016,174.182,47.520,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,5",164.506,47.520,174.182,57.024,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,6",164.506,57.024,174.182,66.528,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,7",164.506,66.528,174.182,76.032,unchecked,,,,,
vxu_halt,"17,8",164.506,76.032,174.182,85.536,unchecked,,,,,
vxu_halt,"17,9",164.506,85.536,174.182,95.040,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,10",164.506,95.040,174.182,104.544,unchecked,,,,,
vxu_halt,"17,11",164.506,104.544,174.182,114.048,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,12",164.506,114.048,174.182,123.552,unchecked,,,,,
vxu_halt,"17,13",164.506,123.552,174.182,133.056,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"17,14",164.506,133.056,174.182,142.560,unchecked,,,,,
vxu_halt,"18,0",174.182,0.000,183.859,9.504,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"18,1",174.182,9.504,183.859,19.008,unchecked,,,,,
vxu_halt,"18,2",174.182,19.008,183.859,28.512,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"18,3",174.182,28.512,183.859,38.016,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"18,4",174.182,38.016,183.859,47.520,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"18,5",174.182,47.520,183.859,57.024,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"18,6",174.182,57.024,183.859,66.528,unchecked,,,,,
vxu_halt,"18,7",174.182,66.528,183.859,76.032,unchecked,,,,,
vxu_halt,"18,8",174.182,76.032,183.859,85.536,unchecked,,,,,
vxu_halt,"18,9",174.182,85.536,183.859,95.040,unchecked,,,,,
vxu_halt,"18,10",174.182,95.040,183.859,104.544,unchecked,,,,,
vxu_halt,"18,11",174.182,104.544,183.859,114.048,unchecked,,,,,
vxu_halt,"18,12",174.182,114.048,183.859,123.552,unchecked,,,,,
vxu_halt,"18,13",174.182,123.552,183.859,133.056,unchecked,,,,,
vxu_halt,"18,14",174.182,133.056,183.859,142.560,unchecked,,,,,
vxu_halt,"19,0",183.859,0.000,193.536,9.504,unchecked,,,,,
vxu_halt,"19,1",183.859,9.504,193.536,19.008,unchecked,,,,,
vxu_halt,"19,2",183.859,19.008,193.536,28.512,unchecked,,,,,
vxu_halt,"19,3",183.859,28.512,193.536,38.016,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"19,4",183.859,38.016,193.536,47.520,unchecked,,,,,
vxu_halt,"19,5",183.859,47.520,193.536,57.024,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"19,6",183.859,57.024,193.536,66.528,unchecked,,,,,
vxu_halt,"19,7",183.859,66.528,193.536,76.032,unchecked,,,,,
vxu_halt,"19,8",183.859,76.032,193.536,85.536,unchecked,,,,,
vxu_halt,"19,9",183.859,85.536,193.536,95.040,unchecked,,,,,
vxu_halt,"19,10",183.859,95.040,193.536,104.544,unchecked,,,,,
vxu_halt,"19,11",183.859,104.544,193.536,114.048,unchecked,,,,,
vxu_halt,"19,12",183.859,114.048,193.536,123.552,unchecked,,,,,
vxu_halt,"19,13",183.859,123.552,193.536,133.056,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"19,14",183.859,133.056,193.536,142.560,unchecked,,,,,
vxu_halt,"20,0",193.536,0.000,203.213,9.504,unchecked,,,,,
vxu_halt,"20,1",193.536,9.504,203.213,19.008,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,2",193.536,19.008,203.213,28.512,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,3",193.536,28.512,203.213,38.016,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,4",193.536,38.016,203.213,47.520,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,5",193.536,47.520,203.213,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,6",193.536,57.024,203.213,66.528,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,7",193.536,66.528,203.213,76.032,unchecked,,,,,
vxu_halt,"20,8",193.536,76.032,203.213,85.536,unchecked,,,,,
vxu_halt,"20,9",193.536,85.536,203.213,95.040,unchecked,,,,,
vxu_halt,"20,10",193.536,95.040,203.213,104.544,unchecked,,,,,
vxu_halt,"20,11",193.536,104.544,203.213,114.048,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,12",193.536,114.048,203.213,123.552,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"20,13",193.536,123.552,203.213,133.056,unchecked,,,,,
vxu_halt,"20,14",193.536,133.056,203.213,142.560,unchecked,,,,,
vxu_halt,"21,0",203.213,0.000,212.890,9.504,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,1",203.213,9.504,212.890,19.008,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,2",203.213,19.008,212.890,28.512,unchecked,,,,,
vxu_halt,"21,3",203.213,28.512,212.890,38.016,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,4",203.213,38.016,212.890,47.520,checked,draw,vxu_halt,1 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,5",203.213,47.520,212.890,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,6",203.213,57.024,212.890,66.528,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,7",203.213,66.528,212.890,76.032,checked,draw,vxu_halt,79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,8",203.213,76.032,212.890,85.536,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,9",203.213,85.536,212.890,95.040,unchecked,,,,,
vxu_halt,"21,10",203.213,95.040,212.890,104.544,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,11",203.213,104.544,212.890,114.048,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,12",203.213,114.048,212.890,123.552,unchecked,,,,,
vxu_halt,"21,13",203.213,123.552,212.890,133.056,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"21,14",203.213,133.056,212.890,142.560,unchecked,,,,,
vxu_halt,"22,0",212.890,0.000,222.566,9.504,unchecked,,,,,
vxu_halt,"22,1",212.890,9.504,222.566,19.008,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"22,2",212.890,19.008,222.566,28.512,unchecked,,,,,
vxu_halt,"22,3",212.890,28.512,222.566,38.016,unchecked,,,,,
vxu_halt,"22,4",212.890,38.016,222.566,47.520,checked,draw,vxu_halt,1 79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"22,5",212.890,47.520,222.566,57.024,checked,draw,vxu_halt,1 79 113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"22,6",212.890,57.024,222.566,66.528,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"22,7",212.890,66.528,222.566,76.032,unchecked,,,,,
vxu_halt,"22,8",212.890,76.032,222.566,85.536,unchecked,,,,,
vxu_halt,"22,9",212.890,85.536,222.566,95.040,unchecked,,,,,
vxu_halt,"22,10",212.890,95.040,222.566,104.544,unchecked,,,,,
vxu_halt,"22,11",212.890,104.544,222.566,114.048,unchecked,,,,,
vxu_halt,"22,12",212.890,114.048,222.566,123.552,unchecked,,,,,
vxu_halt,"22,13",212.890,123.552,222.566,133.056,unchecked,,,,,
vxu_halt,"22,14",212.890,133.056,222.566,142.560,unchecked,,,,,
vxu_halt,"23,0",222.566,0.000,232.243,9.504,unchecked,,,,,
vxu_halt,"23,1",222.566,9.504,232.243,19.008,unchecked,,,,,
vxu_halt,"23,2",222.566,19.008,232.243,28.512,checked,draw,vxu_halt,1,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"23,3",222.566,28.512,232.243,38.016,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"23,4",222.566,38.016,232.243,47.520,checked,draw,vxu_halt,79,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"23,5",222.566,47.520,232.243,57.024,checked,draw,vxu_halt,113,58c308bc29aeadab8e638d2c9d2662225664dfe7b19d5e191eb1477053a3c112,115aba2
vxu_halt,"23,6",222.566,57.024,232.243,66.528,unchecked,,,,,
vxu_halt,"23,7",222.566,66.528,232.243,76.032,unchecked,,,,,
vxu_halt,"23,8",222.566,76.032,232.243,85.536,unchecked,,,,,
vxu_halt,"23,9",222.566,85.536,232.243,95.040,unchecked,,,,,
vxu_halt,"23,10",222.566,95.040,232.243,104.544,unchecked,,,,,
vxu_halt,"23,11",222.566,104.544,232.243,114.048,unchecked,,,,,
vxu_halt,"23,12",222.566,114.048,232.243,123.552,unchecked,,,,,
vxu_halt,"23,13",222.566,123.552,232.243,133.056,unchecked,,,,,
vxu_halt,"23,14",222.566,133.056,232.243,142.560,unchecked,,,,,
vxu_halt,"24,0",232.243,0.000,241.920,9.504,unchecked,,,,,
vxu_halt,"24,1",232.243,9.504,241.920,19.008,unchecked,,,,,
vxu_halt,"24,2",232.243,19.008,241.920,28.512,unchecked,,,,,
vxu_halt,"24,3",232.243,28.512,241.920,38.016,unchecked,,,,,
vxu_halt,"24,4",232.243,38.016,241.920,47.520,unchecked,,,,,
vxu_halt,"24,5",232.243,47.520,241.920,57.024,unchecked,,,,,
vxu_halt,"24,6",232.243,57.024,241.920,66.528,unchecked,,,,,
vxu_halt,"24,7",232.243,66.528,241.920,76.032,unchecked,,,,,
vxu_halt,"24,8",232.243,76.032,241.920,85.536,unchecked,,,,,
vxu_halt,"24,9",232.243,85.536,241.920,95.040,unchecked,,,,,
vxu_halt,"24,10",232.243,95.040,241.920,104.544,unchecked,,,,,
vxu_halt,"24,11",232.243,104.544,241.920,114.048,unchecked,,,,,
vxu_halt,"24,12",232.243,114.048,241.920,123.552,unchecked,,,,,
vxu_halt,"24,13",232.243,123.552,241.920,133.056,unchecked,,,,,
vxu_halt,"24,14",232.243,133.056,241.920,142.560,unchecked,,,,,
