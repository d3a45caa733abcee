level,window,x1,y1,x2,y2,status,how,draw_level,seeds,gds_sha256,commit
vxu_compact,"0,0",0.000,0.000,9.874,9.504,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"0,1",0.000,9.504,9.874,19.008,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"0,2",0.000,19.008,9.874,28.512,unchecked,,,,,
vxu_compact,"0,3",0.000,28.512,9.874,38.016,unchecked,,,,,
vxu_compact,"0,4",0.000,38.016,9.874,47.520,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"0,5",0.000,47.520,9.874,57.024,unchecked,,,,,
vxu_compact,"0,6",0.000,57.024,9.874,66.528,unchecked,,,,,
vxu_compact,"0,7",0.000,66.528,9.874,76.032,unchecked,,,,,
vxu_compact,"0,8",0.000,76.032,9.874,85.536,unchecked,,,,,
vxu_compact,"0,9",0.000,85.536,9.874,95.040,unchecked,,,,,
vxu_compact,"0,10",0.000,95.040,9.874,104.544,unchecked,,,,,
vxu_compact,"0,11",0.000,104.544,9.874,114.048,unchecked,,,,,
vxu_compact,"0,12",0.000,114.048,9.874,123.552,unchecked,,,,,
vxu_compact,"0,13",0.000,123.552,9.874,133.056,unchecked,,,,,
vxu_compact,"0,14",0.000,133.056,9.874,142.560,unchecked,,,,,
vxu_compact,"1,0",9.874,0.000,19.749,9.504,unchecked,,,,,
vxu_compact,"1,1",9.874,9.504,19.749,19.008,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"1,2",9.874,19.008,19.749,28.512,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"1,3",9.874,28.512,19.749,38.016,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"1,4",9.874,38.016,19.749,47.520,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"1,5",9.874,47.520,19.749,57.024,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"1,6",9.874,57.024,19.749,66.528,unchecked,,,,,
vxu_compact,"1,7",9.874,66.528,19.749,76.032,unchecked,,,,,
vxu_compact,"1,8",9.874,76.032,19.749,85.536,unchecked,,,,,
vxu_compact,"1,9",9.874,85.536,19.749,95.040,unchecked,,,,,
vxu_compact,"1,10",9.874,95.040,19.749,104.544,unchecked,,,,,
vxu_compact,"1,11",9.874,104.544,19.749,114.048,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"1,12",9.874,114.048,19.749,123.552,unchecked,,,,,
vxu_compact,"1,13",9.874,123.552,19.749,133.056,unchecked,,,,,
vxu_compact,"1,14",9.874,133.056,19.749,142.560,unchecked,,,,,
vxu_compact,"2,0",19.749,0.000,29.623,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,1",19.749,9.504,29.623,19.008,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,2",19.749,19.008,29.623,28.512,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,3",19.749,28.512,29.623,38.016,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,4",19.749,38.016,29.623,47.520,unchecked,,,,,
vxu_compact,"2,5",19.749,47.520,29.623,57.024,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,6",19.749,57.024,29.623,66.528,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,7",19.749,66.528,29.623,76.032,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"2,8",19.749,76.032,29.623,85.536,unchecked,,,,,
vxu_compact,"2,9",19.749,85.536,29.623,95.040,unchecked,,,,,
vxu_compact,"2,10",19.749,95.040,29.623,104.544,unchecked,,,,,
vxu_compact,"2,11",19.749,104.544,29.623,114.048,unchecked,,,,,
vxu_compact,"2,12",19.749,114.048,29.623,123.552,unchecked,,,,,
vxu_compact,"2,13",19.749,123.552,29.623,133.056,unchecked,,,,,
vxu_compact,"2,14",19.749,133.056,29.623,142.560,unchecked,,,,,
vxu_compact,"3,0",29.623,0.000,39.497,9.504,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,1",29.623,9.504,39.497,19.008,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,2",29.623,19.008,39.497,28.512,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,3",29.623,28.512,39.497,38.016,unchecked,,,,,
vxu_compact,"3,4",29.623,38.016,39.497,47.520,checked,draw,vxu_compact,1 10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,5",29.623,47.520,39.497,57.024,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,6",29.623,57.024,39.497,66.528,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,7",29.623,66.528,39.497,76.032,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"3,8",29.623,76.032,39.497,85.536,unchecked,,,,,
vxu_compact,"3,9",29.623,85.536,39.497,95.040,unchecked,,,,,
vxu_compact,"3,10",29.623,95.040,39.497,104.544,unchecked,,,,,
vxu_compact,"3,11",29.623,104.544,39.497,114.048,unchecked,,,,,
vxu_compact,"3,12",29.623,114.048,39.497,123.552,unchecked,,,,,
vxu_compact,"3,13",29.623,123.552,39.497,133.056,unchecked,,,,,
vxu_compact,"3,14",29.623,133.056,39.497,142.560,unchecked,,,,,
vxu_compact,"4,0",39.497,0.000,49.371,9.504,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"4,1",39.497,9.504,49.371,19.008,unchecked,,,,,
vxu_compact,"4,2",39.497,19.008,49.371,28.512,unchecked,,,,,
vxu_compact,"4,3",39.497,28.512,49.371,38.016,unchecked,,,,,
vxu_compact,"4,4",39.497,38.016,49.371,47.520,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"4,5",39.497,47.520,49.371,57.024,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"4,6",39.497,57.024,49.371,66.528,unchecked,,,,,
vxu_compact,"4,7",39.497,66.528,49.371,76.032,unchecked,,,,,
vxu_compact,"4,8",39.497,76.032,49.371,85.536,unchecked,,,,,
vxu_compact,"4,9",39.497,85.536,49.371,95.040,unchecked,,,,,
vxu_compact,"4,10",39.497,95.040,49.371,104.544,unchecked,,,,,
vxu_compact,"4,11",39.497,104.544,49.371,114.048,unchecked,,,,,
vxu_compact,"4,12",39.497,114.048,49.371,123.552,unchecked,,,,,
vxu_compact,"4,13",39.497,123.552,49.371,133.056,unchecked,,,,,
vxu_compact,"4,14",39.497,133.056,49.371,142.560,unchecked,,,,,
vxu_compact,"5,0",49.371,0.000,59.246,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"5,1",49.371,9.504,59.246,19.008,unchecked,,,,,
vxu_compact,"5,2",49.371,19.008,59.246,28.512,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"5,3",49.371,28.512,59.246,38.016,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"5,4",49.371,38.016,59.246,47.520,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"5,5",49.371,47.520,59.246,57.024,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"5,6",49.371,57.024,59.246,66.528,unchecked,,,,,
vxu_compact,"5,7",49.371,66.528,59.246,76.032,unchecked,,,,,
vxu_compact,"5,8",49.371,76.032,59.246,85.536,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"5,9",49.371,85.536,59.246,95.040,unchecked,,,,,
vxu_compact,"5,10",49.371,95.040,59.246,104.544,unchecked,,,,,
vxu_compact,"5,11",49.371,104.544,59.246,114.048,unchecked,,,,,
vxu_compact,"5,12",49.371,114.048,59.246,123.552,unchecked,,,,,
vxu_compact,"5,13",49.371,123.552,59.246,133.056,unchecked,,,,,
vxu_compact,"5,14",49.371,133.056,59.246,142.560,unchecked,,,,,
vxu_compact,"6,0",59.246,0.000,69.120,9.504,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"6,1",59.246,9.504,69.120,19.008,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"6,2",59.246,19.008,69.120,28.512,unchecked,,,,,
vxu_compact,"6,3",59.246,28.512,69.120,38.016,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"6,4",59.246,38.016,69.120,47.520,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"6,5",59.246,47.520,69.120,57.024,unchecked,,,,,
vxu_compact,"6,6",59.246,57.024,69.120,66.528,unchecked,,,,,
vxu_compact,"6,7",59.246,66.528,69.120,76.032,unchecked,,,,,
vxu_compact,"6,8",59.246,76.032,69.120,85.536,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"6,9",59.246,85.536,69.120,95.040,unchecked,,,,,
vxu_compact,"6,10",59.246,95.040,69.120,104.544,unchecked,,,,,
vxu_compact,"6,11",59.246,104.544,69.120,114.048,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"6,12",59.246,114.048,69.120,123.552,unchecked,,,,,
vxu_compact,"6,13",59.246,123.552,69.120,133.056,unchecked,,,,,
vxu_compact,"6,14",59.246,133.056,69.120,142.560,unchecked,,,,,
vxu_compact,"7,0",69.120,0.000,78.994,9.504,unchecked,,,,,
vxu_compact,"7,1",69.120,9.504,78.994,19.008,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,2",69.120,19.008,78.994,28.512,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,3",69.120,28.512,78.994,38.016,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,4",69.120,38.016,78.994,47.520,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,5",69.120,47.520,78.994,57.024,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,6",69.120,57.024,78.994,66.528,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,7",69.120,66.528,78.994,76.032,unchecked,,,,,
vxu_compact,"7,8",69.120,76.032,78.994,85.536,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,9",69.120,85.536,78.994,95.040,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,10",69.120,95.040,78.994,104.544,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"7,11",69.120,104.544,78.994,114.048,unchecked,,,,,
vxu_compact,"7,12",69.120,114.048,78.994,123.552,unchecked,,,,,
vxu_compact,"7,13",69.120,123.552,78.994,133.056,unchecked,,,,,
vxu_compact,"7,14",69.120,133.056,78.994,142.560,unchecked,,,,,
vxu_compact,"8,0",78.994,0.000,88.869,9.504,unchecked,,,,,
vxu_compact,"8,1",78.994,9.504,88.869,19.008,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,2",78.994,19.008,88.869,28.512,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,3",78.994,28.512,88.869,38.016,checked,draw,vxu_compact,1 10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,4",78.994,38.016,88.869,47.520,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,5",78.994,47.520,88.869,57.024,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,6",78.994,57.024,88.869,66.528,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,7",78.994,66.528,88.869,76.032,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,8",78.994,76.032,88.869,85.536,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,9",78.994,85.536,88.869,95.040,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,10",78.994,95.040,88.869,104.544,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,11",78.994,104.544,88.869,114.048,unchecked,,,,,
vxu_compact,"8,12",78.994,114.048,88.869,123.552,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"8,13",78.994,123.552,88.869,133.056,unchecked,,,,,
vxu_compact,"8,14",78.994,133.056,88.869,142.560,unchecked,,,,,
vxu_compact,"9,0",88.869,0.000,98.743,9.504,unchecked,,,,,
vxu_compact,"9,1",88.869,9.504,98.743,19.008,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,2",88.869,19.008,98.743,28.512,checked,draw,vxu_compact,1 10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,3",88.869,28.512,98.743,38.016,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,4",88.869,38.016,98.743,47.520,checked,draw,vxu_compact,1 10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,5",88.869,47.520,98.743,57.024,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,6",88.869,57.024,98.743,66.528,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,7",88.869,66.528,98.743,76.032,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,8",88.869,76.032,98.743,85.536,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,9",88.869,85.536,98.743,95.040,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,10",88.869,95.040,98.743,104.544,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,11",88.869,104.544,98.743,114.048,unchecked,,,,,
vxu_compact,"9,12",88.869,114.048,98.743,123.552,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"9,13",88.869,123.552,98.743,133.056,unchecked,,,,,
vxu_compact,"9,14",88.869,133.056,98.743,142.560,unchecked,,,,,
vxu_compact,"10,0",98.743,0.000,108.617,9.504,unchecked,,,,,
vxu_compact,"10,1",98.743,9.504,108.617,19.008,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,2",98.743,19.008,108.617,28.512,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,3",98.743,28.512,108.617,38.016,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,4",98.743,38.016,108.617,47.520,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,5",98.743,47.520,108.617,57.024,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,6",98.743,57.024,108.617,66.528,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,7",98.743,66.528,108.617,76.032,unchecked,,,,,
vxu_compact,"10,8",98.743,76.032,108.617,85.536,unchecked,,,,,
vxu_compact,"10,9",98.743,85.536,108.617,95.040,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,10",98.743,95.040,108.617,104.544,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"10,11",98.743,104.544,108.617,114.048,unchecked,,,,,
vxu_compact,"10,12",98.743,114.048,108.617,123.552,unchecked,,,,,
vxu_compact,"10,13",98.743,123.552,108.617,133.056,unchecked,,,,,
vxu_compact,"10,14",98.743,133.056,108.617,142.560,unchecked,,,,,
vxu_compact,"11,0",108.617,0.000,118.491,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"11,1",108.617,9.504,118.491,19.008,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"11,2",108.617,19.008,118.491,28.512,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"11,3",108.617,28.512,118.491,38.016,unchecked,,,,,
vxu_compact,"11,4",108.617,38.016,118.491,47.520,unchecked,,,,,
vxu_compact,"11,5",108.617,47.520,118.491,57.024,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"11,6",108.617,57.024,118.491,66.528,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"11,7",108.617,66.528,118.491,76.032,unchecked,,,,,
vxu_compact,"11,8",108.617,76.032,118.491,85.536,unchecked,,,,,
vxu_compact,"11,9",108.617,85.536,118.491,95.040,unchecked,,,,,
vxu_compact,"11,10",108.617,95.040,118.491,104.544,unchecked,,,,,
vxu_compact,"11,11",108.617,104.544,118.491,114.048,unchecked,,,,,
vxu_compact,"11,12",108.617,114.048,118.491,123.552,unchecked,,,,,
vxu_compact,"11,13",108.617,123.552,118.491,133.056,unchecked,,,,,
vxu_compact,"11,14",108.617,133.056,118.491,142.560,unchecked,,,,,
vxu_compact,"12,0",118.491,0.000,128.366,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,1",118.491,9.504,128.366,19.008,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,2",118.491,19.008,128.366,28.512,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,3",118.491,28.512,128.366,38.016,unchecked,,,,,
vxu_compact,"12,4",118.491,38.016,128.366,47.520,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,5",118.491,47.520,128.366,57.024,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,6",118.491,57.024,128.366,66.528,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,7",118.491,66.528,128.366,76.032,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,8",118.491,76.032,128.366,85.536,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"12,9",118.491,85.536,128.366,95.040,unchecked,,,,,
vxu_compact,"12,10",118.491,95.040,128.366,104.544,unchecked,,,,,
vxu_compact,"12,11",118.491,104.544,128.366,114.048,unchecked,,,,,
vxu_compact,"12,12",118.491,114.048,128.366,123.552,unchecked,,,,,
vxu_compact,"12,13",118.491,123.552,128.366,133.056,unchecked,,,,,
vxu_compact,"12,14",118.491,133.056,128.366,142.560,unchecked,,,,,
vxu_compact,"13,0",128.366,0.000,138.240,9.504,unchecked,,,,,
vxu_compact,"13,1",128.366,9.504,138.240,19.008,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,2",128.366,19.008,138.240,28.512,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,3",128.366,28.512,138.240,38.016,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,4",128.366,38.016,138.240,47.520,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,5",128.366,47.520,138.240,57.024,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,6",128.366,57.024,138.240,66.528,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,7",128.366,66.528,138.240,76.032,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,8",128.366,76.032,138.240,85.536,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,9",128.366,85.536,138.240,95.040,unchecked,,,,,
vxu_compact,"13,10",128.366,95.040,138.240,104.544,unchecked,,,,,
vxu_compact,"13,11",128.366,104.544,138.240,114.048,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"13,12",128.366,114.048,138.240,123.552,unchecked,,,,,
vxu_compact,"13,13",128.366,123.552,138.240,133.056,unchecked,,,,,
vxu_compact,"13,14",128.366,133.056,138.240,142.560,unchecked,,,,,
vxu_compact,"14,0",138.240,0.000,148.114,9.504,unchecked,,,,,
vxu_compact,"14,1",138.240,9.504,148.114,19.008,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"14,2",138.240,19.008,148.114,28.512,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"14,3",138.240,28.512,148.114,38.016,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"14,4",138.240,38.016,148.114,47.520,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"14,5",138.240,47.520,148.114,57.024,unchecked,,,,,
vxu_compact,"14,6",138.240,57.024,148.114,66.528,unchecked,,,,,
vxu_compact,"14,7",138.240,66.528,148.114,76.032,unchecked,,,,,
vxu_compact,"14,8",138.240,76.032,148.114,85.536,unchecked,,,,,
vxu_compact,"14,9",138.240,85.536,148.114,95.040,unchecked,,,,,
vxu_compact,"14,10",138.240,95.040,148.114,104.544,unchecked,,,,,
vxu_compact,"14,11",138.240,104.544,148.114,114.048,unchecked,,,,,
vxu_compact,"14,12",138.240,114.048,148.114,123.552,unchecked,,,,,
vxu_compact,"14,13",138.240,123.552,148.114,133.056,unchecked,,,,,
vxu_compact,"14,14",138.240,133.056,148.114,142.560,unchecked,,,,,
vxu_compact,"15,0",148.114,0.000,157.989,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"15,1",148.114,9.504,157.989,19.008,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"15,2",148.114,19.008,157.989,28.512,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"15,3",148.114,28.512,157.989,38.016,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"15,4",148.114,38.016,157.989,47.520,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"15,5",148.114,47.520,157.989,57.024,unchecked,,,,,
vxu_compact,"15,6",148.114,57.024,157.989,66.528,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"15,7",148.114,66.528,157.989,76.032,unchecked,,,,,
vxu_compact,"15,8",148.114,76.032,157.989,85.536,unchecked,,,,,
vxu_compact,"15,9",148.114,85.536,157.989,95.040,unchecked,,,,,
vxu_compact,"15,10",148.114,95.040,157.989,104.544,unchecked,,,,,
vxu_compact,"15,11",148.114,104.544,157.989,114.048,unchecked,,,,,
vxu_compact,"15,12",148.114,114.048,157.989,123.552,unchecked,,,,,
vxu_compact,"15,13",148.114,123.552,157.989,133.056,unchecked,,,,,
vxu_compact,"15,14",148.114,133.056,157.989,142.560,unchecked,,,,,
vxu_compact,"16,0",157.989,0.000,167.863,9.504,unchecked,,,,,
vxu_compact,"16,1",157.989,9.504,167.863,19.008,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"16,2",157.989,19.008,167.863,28.512,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"16,3",157.989,28.512,167.863,38.016,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"16,4",157.989,38.016,167.863,47.520,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"16,5",157.989,47.520,167.863,57.024,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"16,6",157.989,57.024,167.863,66.528,unchecked,,,,,
vxu_compact,"16,7",157.989,66.528,167.863,76.032,unchecked,,,,,
vxu_compact,"16,8",157.989,76.032,167.863,85.536,unchecked,,,,,
vxu_compact,"16,9",157.989,85.536,167.863,95.040,unchecked,,,,,
vxu_compact,"16,10",157.989,95.040,167.863,104.544,unchecked,,,,,
vxu_compact,"16,11",157.989,104.544,167.863,114.048,unchecked,,,,,
vxu_compact,"16,12",157.989,114.048,167.863,123.552,unchecked,,,,,
vxu_compact,"16,13",157.989,123.552,167.863,133.056,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"16,14",157.989,133.056,167.863,142.560,unchecked,,,,,
vxu_compact,"17,0",167.863,0.000,177.737,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,1",167.863,9.504,177.737,19.008,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,2",167.863,19.008,177.737,28.512,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,3",167.863,28.512,177.737,38.016,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,4",167.863,38.016,177.737,47.520,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,5",167.863,47.520,177.737,57.024,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,6",167.863,57.024,177.737,66.528,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,7",167.863,66.528,177.737,76.032,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"17,8",167.863,76.032,177.737,85.536,unchecked,,,,,
vxu_compact,"17,9",167.863,85.536,177.737,95.040,unchecked,,,,,
vxu_compact,"17,10",167.863,95.040,177.737,104.544,unchecked,,,,,
vxu_compact,"17,11",167.863,104.544,177.737,114.048,unchecked,,,,,
vxu_compact,"17,12",167.863,114.048,177.737,123.552,unchecked,,,,,
vxu_compact,"17,13",167.863,123.552,177.737,133.056,unchecked,,,,,
vxu_compact,"17,14",167.863,133.056,177.737,142.560,unchecked,,,,,
vxu_compact,"18,0",177.737,0.000,187.611,9.504,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,1",177.737,9.504,187.611,19.008,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,2",177.737,19.008,187.611,28.512,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,3",177.737,28.512,187.611,38.016,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,4",177.737,38.016,187.611,47.520,checked,draw,vxu_compact,1 10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,5",177.737,47.520,187.611,57.024,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,6",177.737,57.024,187.611,66.528,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,7",177.737,66.528,187.611,76.032,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,8",177.737,76.032,187.611,85.536,unchecked,,,,,
vxu_compact,"18,9",177.737,85.536,187.611,95.040,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"18,10",177.737,95.040,187.611,104.544,unchecked,,,,,
vxu_compact,"18,11",177.737,104.544,187.611,114.048,unchecked,,,,,
vxu_compact,"18,12",177.737,114.048,187.611,123.552,unchecked,,,,,
vxu_compact,"18,13",177.737,123.552,187.611,133.056,unchecked,,,,,
vxu_compact,"18,14",177.737,133.056,187.611,142.560,unchecked,,,,,
vxu_compact,"19,0",187.611,0.000,197.486,9.504,unchecked,,,,,
vxu_compact,"19,1",187.611,9.504,197.486,19.008,checked,draw,vxu_compact,10 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"19,2",187.611,19.008,197.486,28.512,unchecked,,,,,
vxu_compact,"19,3",187.611,28.512,197.486,38.016,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"19,4",187.611,38.016,197.486,47.520,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"19,5",187.611,47.520,197.486,57.024,checked,draw,vxu_compact,1 64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"19,6",187.611,57.024,197.486,66.528,unchecked,,,,,
vxu_compact,"19,7",187.611,66.528,197.486,76.032,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"19,8",187.611,76.032,197.486,85.536,unchecked,,,,,
vxu_compact,"19,9",187.611,85.536,197.486,95.040,unchecked,,,,,
vxu_compact,"19,10",187.611,95.040,197.486,104.544,unchecked,,,,,
vxu_compact,"19,11",187.611,104.544,197.486,114.048,unchecked,,,,,
vxu_compact,"19,12",187.611,114.048,197.486,123.552,unchecked,,,,,
vxu_compact,"19,13",187.611,123.552,197.486,133.056,unchecked,,,,,
vxu_compact,"19,14",187.611,133.056,197.486,142.560,unchecked,,,,,
vxu_compact,"20,0",197.486,0.000,207.360,9.504,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"20,1",197.486,9.504,207.360,19.008,checked,draw,vxu_compact,10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"20,2",197.486,19.008,207.360,28.512,checked,draw,vxu_compact,1,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"20,3",197.486,28.512,207.360,38.016,checked,draw,vxu_compact,1 10,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"20,4",197.486,38.016,207.360,47.520,checked,draw,vxu_compact,64,9ebd2060ee0b931b1156ff1182b8126dc6746f4e69fddc95afa39fae85dc7948,115aba2
vxu_compact,"20,5",197.486,47.520,207.360,57.024,unchecked,,,,,
vxu_compact,"20,6",197.486,57.024,207.360,66.528,unchecked,,,,,
vxu_compact,"20,7",197.486,66.528,207.360,76.032,unchecked,,,,,
vxu_compact,"20,8",197.486,76.032,207.360,85.536,unchecked,,,,,
vxu_compact,"20,9",197.486,85.536,207.360,95.040,unchecked,,,,,
vxu_compact,"20,10",197.486,95.040,207.360,104.544,unchecked,,,,,
vxu_compact,"20,11",197.486,104.544,207.360,114.048,unchecked,,,,,
vxu_compact,"20,12",197.486,114.048,207.360,123.552,unchecked,,,,,
vxu_compact,"20,13",197.486,123.552,207.360,133.056,unchecked,,,,,
vxu_compact,"20,14",197.486,133.056,207.360,142.560,unchecked,,,,,
