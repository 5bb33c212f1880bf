run,description,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,"first synthesis at 16 lanes, 136.736 x 138.78 um, tag macros side by side",placed,138.1,0.0,0.5,241 tiles (placer estimate),not routed,10048
2,"scan enable tree and port buffers built, SLVT cells start as LVT, SI on own output",placed,134.3,0.0,0.1,0 (global route),not routed,10076
3,"tag macros stacked in one column, 130.848 x 145.26 um, core inset from the side edges",placed,140.0,0.0,-7.6,0 (global route),not routed,10060
4,"scan chains climb and return in each half, so both ends lie at the pin edge",placed,180.0,0.0,-7.6,not run (placement as run 3),not routed,10060
