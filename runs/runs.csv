run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice-standin,slice,9bbfcdb,place,32.9,0.0,-16.7,,,4264.8,12710
slice-standin,slice,9bbfcdb,cts,12.8,0.0,8.0,,,4449.3,14501
slice-r1,slice,4c71f89,place,33.3,0.0,-8.0,,,5516.4,21761
slice-r1,slice,4c71f89,cts,0.1,0.0,8.3,,,5865.5,24698
slice-r1,slice,4c71f89,global_route,-6.8,-25.8,2.7,,,5898.8,25377
slice-r1,slice,4c71f89,final,18.5,0.0,-44.6,,,5898.8,25377
slice-r2,slice,4c71f89,global_route,0.2,0.0,2.9,79,,5825.1,24418
slice-r2,slice,4c71f89,final,0.3,0.0,12.5,79,0,5859.7,25014
slice-r3,slice,4c71f89,place,29.1,0.0,-7.3,,,5549.9,21939
slice-r3,slice,4c71f89,cts,7.5,0.0,8.1,,,5816.2,23896
slice-r3,slice,4c71f89,global_route,-10.2,-10.2,10.8,55,,5865.5,24513
slice-r3,slice,4c71f89,final,4.7,0.0,13.5,55,0,5900.8,25125
top-r1,top,4476973,place,23.8,0.0,-5.1,,,81791.2,49840
top-r2,top,4476973,place,-321.6,-123575.6,-0.6,,,85310.5,84206
top-r2b,top,4476973,place,-174.7,-17523.3,-5.0,,,84946.1,80682
top-r3,top,4476973,place,-169.3,-11853.2,0.3,,,84511.1,78418
slice-r4,slice,396b717,cts,13.8,0.0,8.2,,,5846.2,24567
slice-r4,slice,396b717,global_route,15.5,0.0,10.7,19,,5916.5,25790
slice-r4,slice,396b717,final,12.9,0.0,9.3,19,0,5916.5,25790
slice-r5,slice,9c0acd0,place,41.9,0.0,-5.6,,,5569.8,22952
slice-r5,slice,9c0acd0,cts,7.4,0.0,8.3,,,5865.8,24956
slice-r5,slice,9c0acd0,global_route,-0.4,-0.4,12.2,48,,5953.1,26185
slice-r5,slice,9c0acd0,final,13.5,0.0,11.2,48,0,5953.1,26185
