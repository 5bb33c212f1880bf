run,description,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,"first top synthesis (32,186 cells besides the slices), regions for the pass-through stages, the central block and the fill buffers",global placement,not measured,not measured,not measured,1.129 (placer estimate),not routed,not measured
2,"drain gates given to the region of one of their slices, central block split 12 um for the serializer registers, SI on one tie cell",repair (detailed placement failed),13.8 (before legalization),0.0 (before legalization),not measured,1.127 (placer estimate),not routed,not measured
3,"drain gates only where all inputs come from one slice, SI on the flop's own output, regions removed before legalization, scan_en tree not built",placed,1.9,0.0,-0.7,1.114 (placer estimate; global route not finished),not routed,159087
