run,commit,lanes,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
r01-lanes4,4e8076b,4,synth,,,,,,14493,109583,trial synthesis for the lane count
r01-lanes3,4e8076b,3,synth,,,,,,13310,100271,trial synthesis for the lane count
r02-place,4e8076b,4,place,-1039,-1706,,0,,,117377,first placement; 31 extra global-route iterations to reach 0 overflow
r03-nf,8cad071,4,synth,-384,-740,,,,14487,115379,ideal-clock STA; map -D 700 with buffering
r03-map,8cad071,4,synth,-241,-40,,,,14707,116948,ideal-clock STA; map -B 0.9 with buffering (adopted)
r04-place,d5702e8,4,place,-497,-825,,,,16517,119387,placed after setup repair; utilization 43.4%; SLVT 11.2%
r05-trial-route,d5702e8,4,trial global route,-483,-990,,10897,,16565,119550,same netlist family as r04 at place density 0.60; M2 7661 and M4 2310 overflowed edges; 4 guides in the notch
r05-cts,d5702e8,4,cts,-456,,7.5,,,,132116,8349 hold buffers; clk insertion about 428 ps; not routed
r06-trial-route,fb03a87,4,trial global route,-483,-990,,10902,,16565,119550,density 0.50 with the notch blocked; every overflowed edge in the lane quadrant; 4 guides on the notch edge
r07-place,5c00c93,4,place,-74,,,,,,,stopped at the endpoint check after 45 minutes (rst_n had no input delay); WNS from the repair log before legalization; no database
r08-place,3fe8962,4,place,-76.5,-3.56,,,,18936,139019,frozen RTL and outline; density 0.45; lane columns 85% tall at 40%; SLVT 20.1%; utilization 43.8%
r08-trial-route,3fe8962,4,trial global route,,,,5146,,,,M2 3200 M4 1368 M6 550; no guide in the notch; all in the lane quadrant
r08b-place,3fe8962,4,place,-93.8,-0.81,,,,18926,138989,as r08 with density 0.40 and 35% lane flop density set in the run folder
r08b-trial-route,3fe8962,4,trial global route,,,,4094,,,,M2 2912 M4 849 M6 325
r08-cts,3fe8962,4,cts,-65.1,-4.78,-1.7,,,,151713,8115 hold buffers; port register skew 85.6 ps slow and 78.9 ps fast; utilization 46.82%; SLVT 19.6%
r09-full,a59fb0c,4,make signoff,,,,,,,,clean checkout of fb03a87 with a59fb0c pulled before its route stage; synthesis to clock tree equal to r06 and r05 (CTS WNS -455.8 ps); global route stopped by hand after 11973 s because every maze pass re-estimated the parasitics of the whole design for its critical nets
r10-cts-balance,2c912af,4,cts,,,,,,,,port register balance trial on r08's placement: no port register arrives before the 427.4 ps mean; stopped and not kept
ci-local,879dd61,4,make ci,-70.4,-1.23,,,,18936,139014,.ci/run from a clean clone with an empty HOME: 9 passed 0 failed 1 open (schedule) in about 63 minutes; placement differs from r08's on the same inputs (-76.5 ps) because synthesized net names vary between runs
