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
