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
slice-r6,slice,dcf4ab7,place,47.4,0.0,-12.2,,,5642.4,23302
slice-r6,slice,dcf4ab7,cts,-32.5,-432.4,8.0,,,5935.8,25469
slice-r6,slice,dcf4ab7,global_route,-33.2,-588.6,6.6,,,5982.2,26718
slice-r6,slice,dcf4ab7,final,-39.9,-627.4,13.4,,0,6002.8,27072
slice-r7,slice,dcf4ab7,place,38.2,0.0,-10.7,,,5696.2,23383
slice-r7,slice,dcf4ab7,cts,12.7,0.0,8.0,,,5965.7,25302
slice-r7,slice,dcf4ab7,global_route,2.2,0.0,10.2,,,6059.0,26557
slice-r7,slice,dcf4ab7,final,7.5,0.0,8.5,,0,6059.0,26557
slice-r8,slice,dcf4ab7,place,39.6,0.0,-10.5,,,5700.2,23315
slice-r8,slice,dcf4ab7,cts,0.1,0.0,7.3,,,6010.1,26085
slice-r8,slice,dcf4ab7,global_route,-10.2,-44.5,10.2,,,6083.1,27361
slice-r8,slice,dcf4ab7,final,-28.1,-846.7,12.8,,0,6157.0,28356
slice-r9,slice,dcf4ab7,final,0.1,0.0,6.0,,0,6120.0,27860
slice-r10,slice,dcf4ab7,place,41.8,0.0,-10.7,,,5700.0,23355
slice-r10,slice,dcf4ab7,cts,6.8,0.0,8.0,,,5984.7,25587
slice-r10,slice,dcf4ab7,global_route,-39.0,-445.5,3.6,563,,6059.4,26760
slice-r10,slice,dcf4ab7,final,0.8,0.0,13.3,563,0,6095.8,27254
slice-r11,slice,dcf4ab7,place,26.2,0.0,-10.7,,,5695.2,23237
slice-r11,slice,dcf4ab7,cts,6.5,0.0,8.0,,,6055.0,26112
slice-r11,slice,dcf4ab7,global_route,-8.5,-8.5,4.3,990,,6131.0,27387
slice-r11,slice,dcf4ab7,final,2.4,0.0,6.5,990,0,6132.1,27402
top-r4,top,ccf9caf,place,25.5,0.0,-7.6,,,55786.3,78305
top-r4,top,ccf9caf,cts,-182.2,-20196.3,11.3,,,56272.9,83212
top-r5,top,ccf9caf,place,64.5,0.0,0.6,,,55146.8,71870
top-r5,top,ccf9caf,cts,-382.2,-13109.7,13.0,,,56335.1,83900
top-r6,top,5966014,place,18.1,0.0,-3.0,,,54762.5,68450
top-r6,top,5966014,cts,-130.1,-2411.6,10.0,,,56309.1,81284
top-r7,top,5966014,place,22.7,0.0,-3.5,,,54962.4,70395
top-r7,top,5966014,cts,-9.2,-121.1,13.1,,,55918.2,80001
top-r7,top,5966014,first_route,-91.6,-9734.9,1.3,55644,,55918.2,80001
top-r7,top,5966014,global_route,-323.2,-56714.6,11.8,,,57490.3,99810
top-r8,top,5966014,place,25.2,0.0,-4.6,,,55193.8,71537
top-r8,top,5966014,cts,-367.6,-4086.1,10.0,,,56230.4,81436
top-r8,top,5966014,first_route,-432.0,-17224.7,1.2,27107,,56230.4,81436
top-r8,top,5966014,global_route,-351.7,-31086.6,-11.8,,,57569.9,97134
top-r8b,top,5966014,place,17.4,0.0,-4.9,,,55379.4,73510
top-r9,top,2027ca1,place,17.4,0.0,-4.9,,,55379.4,73510
top-r9,top,2027ca1,cts,-93.8,-1105.0,9.9,,,55910.5,79072
top-r9,top,2027ca1,first_route,-184.6,-7726.0,0.6,,,55910.5,79072
top-r9,top,2027ca1,global_route,-242.8,-46301.2,11.8,30277,,57352.6,97209
top-r10,top,2ad0ce0,place,35.4,0.0,-8.4,,,55683.8,72135
top-r10,top,2ad0ce0,cts,-24.3,-350.9,10.1,,,56809.3,83063
top-r10,top,2ad0ce0,first_route,-124.0,-6714.1,3.3,,,56809.3,83063
top-r10,top,2ad0ce0,global_route,-522.5,-12804.1,-1.1,3260,,57974.6,98039
top-r11,top,2ad0ce0,place,9.8,0.0,-8.3,,,55575.0,71256
top-r11,top,2ad0ce0,cts,-70.2,-4520.7,11.7,,,56889.3,82831
top-r11,top,2ad0ce0,first_route,-104.8,-9465.7,-0.4,,,56889.3,82831
top-r11,top,2ad0ce0,global_route,-262.4,-30383.8,13.2,4152,,58122.8,100617
top-r12,top,2ad0ce0,place,27.4,0.0,-8.1,,,55492.1,70934
top-r12,top,2ad0ce0,cts,-214.1,-962.1,10.0,,,56747.0,81768
top-r12,top,2ad0ce0,first_route,-188.2,-878.4,7.5,,,56747.0,81768
top-r12,top,2ad0ce0,global_route,-25.7,-74.0,12.5,,,57648.0,95532
top-r13,top,2ad0ce0,place,27.0,0.0,-8.3,,,55474.7,70135
top-r13,top,2ad0ce0,cts,-13.6,-42.0,10.0,,,56459.0,79997
top-r13,top,2ad0ce0,first_route,-20.9,-163.2,-0.2,,,56459.0,79997
top-r13,top,2ad0ce0,global_route,-16.5,-16.5,11.2,4632,,57340.1,92849
top-r13,top,2ad0ce0,route,-16.5,-16.5,11.2,,4501,57340.1,92849
top-r14,top,2ad0ce0,place,42.3,0.0,-8.5,,,55509.4,69982
top-r14,top,2ad0ce0,cts,-46.2,-525.4,11.5,,,56358.6,78674
top-r14,top,2ad0ce0,first_route,-47.1,-1095.4,10.4,,,56358.6,78674
top-r14,top,2ad0ce0,global_route,-80.4,-476.8,10.6,,,57083.8,89342
top-r15,top,2ad0ce0,place,-9.6,-11.9,-7.7,,,55513.1,71028
top-r15,top,2ad0ce0,cts,-83.6,-3176.5,10.0,,,56505.4,80751
top-r15,top,2ad0ce0,first_route,-71.5,-6092.2,4.8,,,56505.4,80751
top-r15,top,2ad0ce0,global_route,-26.9,-926.1,11.4,1453,,57392.8,93603
top-r15,top,2ad0ce0,route,-26.9,-1038.3,11.4,,6219,57392.8,93603
slice-r12,slice,68fde26,place,28.7,0.0,-10.2,,,5698.1,23405
slice-r12,slice,68fde26,cts,8.6,0.0,8.1,,,5972.9,25416
slice-r12,slice,68fde26,global_route,-59.5,-62.0,2.8,,,6034.0,26429
slice-r12,slice,68fde26,final,-0.0,-0.0,7.7,,0,6034.3,26431
top-r16,top,537afae,place,40.3,0.0,-8.3,,,55639.4,70431
top-r16,top,537afae,cts,-45.7,-61.1,13.3,,,56534.7,80488
top-r16,top,537afae,first_route,-74.2,-332.2,0.4,,,56534.7,80488
top-r16,top,537afae,global_route,-52.2,-334.1,14.4,9325,,57451.8,94012
top-r16,top,537afae,route,-0.9,-4.6,14.5,,8,57536.3,94646
top-r16,top,537afae,final,-20.7,-175.8,14.3,,8,57536.3,94646
slice-r14,slice,1ca5b1a+,place,30.8,0.0,-6.5,,,5662.4,22783
slice-r14,slice,1ca5b1a+,cts,-0.4,-0.4,8.1,,,5850.7,23916
slice-r14,slice,1ca5b1a+,global_route,-55.4,-83.7,7.6,,,5917.4,25140
slice-r14,slice,1ca5b1a+,final,-6.7,-6.7,4.4,,,5917.5,25141
slice-r15,slice,1ca5b1a+,place,29.5,0.0,-6.5,,,5656.8,22695
slice-r15,slice,1ca5b1a+,cts,10.0,0.0,8.0,,,5893.4,24347
slice-r15,slice,1ca5b1a+,global_route,-54.1,-92.6,12.6,,,5958.5,25408
slice-r15,slice,1ca5b1a+,final,19.2,0.0,14.3,,,5994.7,25903
slice-r16,slice,1ca5b1a+,place,43.9,0.0,-6.1,,,5659.8,22723
slice-r16,slice,1ca5b1a+,cts,26.1,0.0,8.2,,,5888.9,23953
slice-r16,slice,1ca5b1a+,global_route,-94.8,-244.3,10.8,,,5941.4,24988
slice-r16,slice,1ca5b1a+,final,-4.8,-4.8,13.8,,,5971.0,25389
slice-r17,slice,1ca5b1a+,place,31.8,0.0,-5.6,,,5666.0,22666
slice-r17,slice,1ca5b1a+,cts,25.7,0.0,8.0,,,5882.3,23898
slice-r17,slice,1ca5b1a+,global_route,-66.9,-142.5,10.0,,,5936.0,24781
slice-r17,slice,1ca5b1a+,final,27.8,0.0,14.2,,,5965.4,25134
slice-r18,slice,8fb200b,place,50.2,0.0,-5.6,,,5659.7,22643
slice-r18,slice,8fb200b,cts,27.2,0.0,8.2,,,5893.6,23899
slice-r18,slice,8fb200b,global_route,-56.1,-399.9,10.3,,,5933.3,24729
slice-r18,slice,8fb200b,final,17.0,0.0,14.2,,,5957.6,25058
top-r17,top,1ca5b1a+,place,0.9,0.0,-8.2,,,55785.3,71760
top-r17,top,1ca5b1a+,cts,-1.4,-1.4,10.1,,,56586.2,79569
top-r17,top,1ca5b1a+,route,-117.1,-714.7,2.4,,,57413.5,91402
top-r17,top,1ca5b1a+,final,-117.9,-722.2,2.4,,,57413.5,91402
top-r18,top,1ca5b1a+,place,33.1,0.0,-8.4,,,55735.5,70911
top-r18,top,1ca5b1a+,cts,-2.6,-6.8,10.1,,,56893.9,81635
top-r18,top,1ca5b1a+,route,-22.4,-66.2,12.5,,,57863.2,95818
top-r18,top,1ca5b1a+,final,-22.5,-68.5,2.7,,,57863.2,95818
top-r19,top,1ca5b1a+,place,13.7,0.0,-8.4,,,55659.4,71429
top-r19,top,1ca5b1a+,cts,-71.5,-7070.9,-24.3,,,56941.5,81450
top-r19,top,1ca5b1a+,global_route,-144.1,-17806.2,-19.4,,,57850.7,94280
top-r20,top,1ca5b1a+,place,-46.1,-398.6,-8.4,,,55682.0,72310
top-r20,top,1ca5b1a+,cts,-73.0,-1080.8,12.0,,,56546.7,80956
top-r20,top,1ca5b1a+,route,-85.2,-136.5,11.9,,,57286.6,90690
top-r20,top,1ca5b1a+,final,-88.9,-141.6,11.7,,,57286.6,90690
top-r21,top,1ca5b1a+,place,12.3,0.0,-8.4,,,55726.2,72031
top-r21,top,1ca5b1a+,cts,-32.0,-228.4,10.9,,,56909.7,83981
top-r21,top,1ca5b1a+,global_route,-111.2,-4664.7,9.7,,,58128.3,100842
top-r22,top,1ca5b1a+,place,-30.0,-140.8,-8.4,,,55744.1,70814
top-r22,top,1ca5b1a+,cts,-49.6,-347.6,10.2,,,56670.0,79994
top-r22,top,1ca5b1a+,route,-232.1,-3678.4,11.8,,,57431.8,91460
top-r22,top,1ca5b1a+,final,-231.9,-4089.8,11.8,,,57431.8,91460
top-r23,top,1ca5b1a+,place,1.5,0.0,-8.0,,,55979.0,74446
top-r23,top,1ca5b1a+,cts,-30.9,-1185.8,12.6,,,57172.0,84846
top-r23,top,1ca5b1a+,global_route,-138.6,-5542.8,13.8,,,58078.0,97891
top-r24,top,1ca5b1a+,place,-5.3,-14.4,-8.0,,,55873.0,75546
top-r24,top,1ca5b1a+,cts,-27.7,-1053.7,12.1,,,56934.2,83622
top-r24,top,1ca5b1a+,global_route,-350.7,-12315.8,12.3,,,57734.6,95431
top-r25,top,1ca5b1a+,place,-61.4,-1671.8,-8.6,,,55721.7,72723
top-r25,top,1ca5b1a+,cts,-48.2,-3264.3,10.9,,,56654.6,80931
top-r25,top,1ca5b1a+,global_route,-164.6,-658.1,11.9,,,57531.2,93175
top-r26,top,1ca5b1a+,place,17.4,0.0,-8.5,,,55835.4,72497
top-r26,top,1ca5b1a+,cts,-70.3,-5626.7,11.3,,,56888.1,82604
top-r26,top,1ca5b1a+,global_route,-50.2,-105.1,9.6,,,57754.2,94993
top-r27,top,a8ab1e5,place,16.2,0.0,-8.5,,,55705.7,71012
top-r27,top,a8ab1e5,cts,-48.4,-1332.3,10.9,,,56601.0,79529
top-r27,top,a8ab1e5,global_route,-11.0,,,57,,,
top-r27,top,a8ab1e5,route,1.6,0.0,12.1,,0,57609.1,93766
top-r27,top,a8ab1e5,final,-4.0,-143.7,14.5,,0,57609.1,93766
eco-r2,top,5981512,global_route,-73.5,-15420.1,13.8,,,57968.7,96811
eco-r2,top,5981512,route,-68.9,-17140.3,14.4,,0,57968.7,96811
eco-r2,top,5981512,final,-68.8,-16831.9,14.4,,0,57968.7,96811
slice-r19,slice,b6b0efa,place,35.0,0.0,-6.6,,,5678.6,22851
slice-r19,slice,b6b0efa,cts,17.0,0.0,8.5,,,5908.4,24377
slice-r19,slice,b6b0efa,global_route,-35.3,-189.4,11.0,,,5974.7,25339
slice-r19,slice,b6b0efa,final,21.3,0.0,13.6,,0,6008.2,25792
top-r28,top,d118665,place,16.5,0.0,-8.1,,,55602.9,71100
top-r28,top,d118665,cts,5.7,0.0,11.4,,,56632.5,80033
top-r28,top,d118665,global_route,-24.0,,,253,,,
top-r28,top,d118665,route,0.7,0.0,12.9,,0,57612.8,94543
top-r28,top,d118665,close,3.1,0.0,16.4,,0,57634.7,94835
top-r28,top,d118665,final,3.1,0.0,16.4,,0,57634.7,94835
top-r29,top,0e4d79b,place,16.5,0.0,-8.1,,,55602.9,71100
top-r29,top,0e4d79b,cts,5.7,0.0,11.4,,,56632.5,80033
top-r29,top,0e4d79b,global_route,-24.0,,,253,,,
top-r29,top,0e4d79b,route,1.0,0.0,12.8,,0,57619.3,94612
top-r29,top,0e4d79b,close,2.8,0.0,16.4,,0,57633.7,94799
top-r29,top,0e4d79b,final,2.8,0.0,16.4,,0,57633.7,94799
eco-r3,top,0e4d79b,global_route,-24.8,-207.1,16.7,,,58082.0,97018
eco-r3,top,0e4d79b,route,-28.0,-2084.6,15.1,,0,58082.0,97018
eco-r3,top,0e4d79b,final,-28.3,-1577.2,15.1,,0,58082.0,97018
top-r30,top,b65d318,close,2.9,0.0,14.2,,0,57630.5,94757
top-r30,top,b65d318,final,2.9,0.0,14.2,,0,57630.5,94757
eco-r3-on-top-r30,top,2471b04,global_route,-25.1,-170.0,15.9,,,58081.3,96984
eco-r3-on-top-r30,top,2471b04,route,-26.1,-2044.6,14.2,,0,58081.3,96984
eco-r3-on-top-r30,top,2471b04,final,-26.5,-1627.1,14.2,,0,58081.3,96984
top-r31,top,2ddfc56,close,6.6,0.0,14.3,,0,57629.4,94757
top-r31,top,2ddfc56,final,6.4,0.0,14.3,,0,57629.4,94757
eco-r3-on-top-r31,top,2ddfc56,global_route,-24.8,-180.0,13.6,,,58080.5,96961
eco-r3-on-top-r31,top,2ddfc56,route,-26.2,-2285.8,11.4,,0,58080.5,96961
eco-r3-on-top-r31,top,2ddfc56,final,-26.3,-1688.6,11.4,,0,58080.5,96961
eco-r4,top,1d87518,global_route,-25.3,-34.6,13.6,,,58034.3,97007
eco-r4,top,1d87518,route,-6.7,-27.2,10.0,,0,58037.9,97024
eco-r4,top,1d87518,final,4.1,0.0,10.1,,0,58037.9,97024
eco-r5,top,b5b3995,global_route,-25.3,-34.6,13.6,,,58034.3,97007
eco-r5,top,b5b3995,route,-6.7,-27.2,10.0,,0,58037.9,97024
eco-r5,top,b5b3995,final,4.1,0.0,10.1,,0,58037.9,97024
slice-r20,slice,56dae9f,place,47.9,0.0,-7.1,,,5814.2,23472
slice-r20,slice,56dae9f,cts,7.7,0.0,8.1,,,5982.6,25081
slice-r20,slice,56dae9f,global_route,-14.4,-36.3,10.1,,,6048.6,26274
slice-r20,slice,56dae9f,final,9.4,0.0,9.5,,,6048.8,26276
top-r32,top,64cdbde,place,31.6,0.0,-8.4,,,56407.6,72043
top-r32,top,64cdbde,cts,-63.6,-219.6,12.3,,,57340.9,80897
top-r32,top,64cdbde,route,0.1,0.0,10.8,,0,58319.6,95163
top-r32,top,64cdbde,repair,-29.5,-93.5,4.0,,,58319.6,95163
top-r32,top,64cdbde,close,6.1,0.0,10.2,,0,58375.5,95975
top-r32,top,64cdbde,final,6.4,0.0,3.6,,0,58375.5,95975
eco-r6,top,e8457b7,global_route,-25.9,-119.3,10.5,,,58821.8,98771
eco-r6,top,e8457b7,route,-0.1,-0.1,3.6,,0,58824.9,98779
eco-r6,top,e8457b7,final,1.7,0.0,3.6,,0,58824.9,98779
slice-r21,slice,0ae46fb,place,34.8,0.0,-5.5,,,5766.0,23395
slice-r21,slice,0ae46fb,cts,14.8,0.0,8.0,,,6067.2,25440
slice-r21,slice,0ae46fb,global_route,-68.0,-480.3,8.3,,,6148.7,27080
slice-r21,slice,0ae46fb,final,16.3,0.0,14.6,,453,6177.3,27429
top-r33,top,e9f847e,place,6.6,0.0,-8.3,,,56264.0,73645
top-r33,top,e9f847e,cts,-10.4,-12.7,10.2,,,57029.2,82314
top-r33,top,e9f847e,route,4.8,0.0,13.1,,0,57956.4,95549
top-r33,top,e9f847e,repair,-39.5,-144.1,14.1,,,57956.4,95549
top-r33,top,e9f847e,close,15.6,0.0,12.9,,0,57970.5,95691
top-r33,top,e9f847e,final,17.8,0.0,13.0,,0,57970.5,95691
eco-r7,top,e9f847e,global_route,-14.6,-34.3,13.7,,,58363.9,97501
eco-r7,top,e9f847e,route,-11.8,-180.0,12.5,,0,58367.0,97501
eco-r7,top,e9f847e,final,8.0,0.0,12.6,,0,58367.0,97501
slice-r22,slice,ae9b04a,place,30.5,0.0,-6.1,,,5761.9,23585
slice-r22,slice,ae9b04a,cts,25.6,0.0,8.0,,,6013.2,25023
slice-r22,slice,ae9b04a,global_route,-48.4,-248.1,11.1,,,6073.1,26311
slice-r22,slice,ae9b04a,final,14.5,0.0,13.5,,453,6097.6,26639
top-r34,top,ae9b04a,place,17.6,0.0,-8.1,,,56159.8,71084
top-r34,top,ae9b04a,cts,-21.3,-306.3,10.6,,,56972.0,79561
top-r34,top,ae9b04a,route,-4.9,-13.0,11.7,,,57956.4,93544
top-r34,top,ae9b04a,repair,-35.2,-820.6,13.6,,,57956.4,93544
top-r34,top,ae9b04a,close,2.0,0.0,11.7,,0,57984.6,93787
top-r34,top,ae9b04a,final,-10.9,-35.7,13.2,,0,57984.6,93787
eco-r8,top,ae9b04a,global_route,-44.8,-488.3,10.5,,,58434.0,97255
eco-r8,top,ae9b04a,route,-7.7,-91.6,13.2,,0,58419.2,97256
eco-r8,top,ae9b04a,final,-4.5,-81.4,13.2,,0,58419.2,97256
top-r35,top,ae1423d,place,17.6,0.0,-8.1,,,56159.8,71084
top-r35,top,ae1423d,cts,-15.3,-230.3,10.1,,,57085.9,79521
top-r35,top,ae1423d,route,2.5,0.0,14.6,,0,58202.3,94709
top-r35,top,ae1423d,repair,-49.4,-29953.4,-9.6,,,58202.3,94709
top-r35,top,ae1423d,close,2.6,0.0,14.6,,0,58232.4,95066
top-r35,top,ae1423d,final,2.5,0.0,14.6,,0,58232.4,95066
eco-r9,top,ae1423d,global_route,-2.8,-8.7,14.2,,,58719.7,97951
eco-r9,top,ae1423d,route,-2.0,-9.9,10.3,,0,58722.3,97952
eco-r9,top,ae1423d,final,-2.0,-7.6,10.2,,0,58722.3,97952
top-r36,top,e71420e,close,9.8,0.0,14.6,,0,58229.0,95066
top-r36,top,e71420e,final,9.8,0.0,14.6,,0,58229.0,95066
eco-r10,top,e71420e,global_route,-2.3,-13.0,13.9,,,58625.3,97592
eco-r10,top,e71420e,route,-1.7,-2.7,10.2,,0,58636.9,97594
eco-r10,top,e71420e,final,4.3,0.0,10.3,,0,58636.9,97594
eco-r11,top,ef0d9ab,global_route,-2.3,-13.0,13.9,,,58625.3,97592
eco-r11,top,ef0d9ab,route,-10.3,-26.8,14.6,,0,58640.1,97691
eco-r11,top,ef0d9ab,final,-3.1,-7.6,14.6,,0,58640.1,97691
