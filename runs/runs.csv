run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
001-first-placement,2026-12-23,place,-11.5,-25.5,-10.1,-,-,31780,5873.9
002-band-budget,2026-12-23,place,76.6,0.0,-10.1,-,-,31777,5879.9
003-south-pin-groups,2026-12-23,place,66.0,0.0,-10.1,-,-,31776,5881.3
004-outline-for-utilization,2026-12-23,place,81.6,0.0,-10.1,-,-,31856,5885.9
006-early-signoff,2026-12-23,early,-,-,-,-,-,31856,5885.9
007-fabric-first-placement,2026-12-23,place,-801.3,-1051948,-9.1,-,-,-,-
008-fabric-counters-west,2026-12-23,place,-1401.8,-534919,-9.1,-,-,-,-
009-fabric-register-strips,2026-12-23,place,-303.0,-38802,-10.3,-,-,-,-
010-fabric-larger-slice,2026-12-23,place,-413.9,-70097,-9.1,-,-,26501,4210.6
011-fabric-second-repair,2026-12-23,place,-413.9,-70092,-9.1,-,-,-,-
012-fabric-regions-as-guides,2026-12-23,place,-366.3,-38104,-9.1,-,-,26369,4191.3
013-fabric-global-route,2026-12-23,groute,-320.4,-13871,-,0,-,26369,4191.3
014-slice-clock-tree,2026-12-23,cts,23.7,0.0,10.0,-,-,36132,6311.8
015-slice-delay-cells-everywhere,2026-12-23,place,46.6,0.0,-10.1,-,-,31957,5883.2
016-slice-delay-cells-for-hold,2026-12-23,cts,11.4,0.0,5.4,-,-,34025,6127.3
017-slice-entries-36,2026-12-23,cts,58.5,0.0,5.5,-,-,28487,4987.7
018-fabric-centre-register-tree,2026-12-23,cts,-444.4,-211253,-222.1,-,-,-,4290.8
019-fabric-register-taps,2026-12-23,cts,-,-,-,-,-,-,-
020-fabric-taps-to-slice-pins,2026-12-23,cts,-571.6,-48159,-301.7,-,-,-,4760.6
021-fabric-clock-taps,2026-12-23,cts,-419.8,-118735,-295.0,-,-,32656,4483.6
022-fabric-slice-36-placement,2026-12-23,place,-365.5,-18228,-10.9,0,-,24822,3928.4
023-fabric-chains-before-resizing,2026-12-23,place,-388.4,-20029,-3.7,36506,-,28445,4490.1
024-fabric-engine-nets-kept,2026-12-23,place,-384.6,-11082,-7.9,0,-,26374,4345.9
025-fabric-clock-slice-insertion,2026-12-23,cts,-459.6,-176542,-25.2,-,-,29296,4063.2
026-fabric-placement-own-sdc,2026-12-23,place,-363.2,-11834,-7.8,0,-,26629,3892.9
027-fabric-clock-own-sdc,2026-12-23,cts,-443.3,-131457,-217.6,-,-,29759,4084.0
026-slice-clock-skew,2026-12-23,cts,106.5,0.0,5.7,-,-,28013,4960.6
028-fabric-scan-held-in-func,2026-12-23,place,73.9,0.0,-7.7,-,-,26032,-
029-slice-first-signoff,2026-12-23,signoff,216.2,0.0,5.5,0,0,29341,5057.0
030-fabric-clock-trunk,2026-12-23,cts,11.0,0.0,-50.2,-,-,-,-
031-fabric-routed,2026-12-23,final,78.8,0.0,-19.0,0,0,-,4371.7
032-fabric-clock-gates,2026-12-23,final,117.2,0.0,-20.1,0,0,30668,4418.7
040-slice-grid,2026-12-24,signoff,212.0,0.0,8.1,0,0,29532,5075.2
033-fabric-first-signoff,2026-12-23,signoff,-,-,-,0,-,30668,4418.7
034-fabric-cfg-tap,2026-12-23,final,79.3,0.0,-19.7,0,0,30714,4295.6
035-fabric-signoff,2026-12-24,signoff,85.6,0.0,-34.5,0,-,30714,4295.6
041-rtl-freeze,2026-12-24,freeze,-,-,-,-,-,-,-
036-fabric-whole-signoff,2026-12-24,signoff,85.6,0.0,-34.5,0,0,30714,4295.6
042-slice-whole-signoff,2026-12-24,signoff,212.0,0.0,8.1,0,0,29532,5075.2
043-slice-engine-hold,2026-12-24,signoff,41.5,0.0,7.2,0,0,30315,5171.8
044-fabric-ports-grid,2026-12-24,final,17.5,0.0,9.9,0,0,36918,4942.6
045-fabric-whole-signoff,2026-12-24,signoff,16.1,0.0,5.6,0,0,36918,4942.6
046-fabric-clean-pending,2026-12-24,signoff,16.1,0.0,5.6,0,0,36918,4942.6
047-fabric-signoff-pass,2026-12-24,signoff,16.1,0.0,5.6,0,0,36918,4942.6
048-eco-stage-rebuild,2026-12-24,signoff,13.6,0.0,7.7,0,0,36894,4889.1
049-closure-signoff,2026-12-24,signoff,13.6,0.0,7.7,0,0,36894,4889.1
050-release-1-0,2026-12-24,signoff,13.6,0.0,7.7,0,0,36894,4889.1
051-scan-capture-timing,2026-12-24,own-checks,7227.7,0.0,7.2,-,-,36894,4889.1
052-rev2-first-signoff,2026-12-24,signoff,-,-,-,0,0,36858,-
053-rev2-routing,2026-12-24,route,18.2,0.0,11.7,0,0,36909,-
054-release-1-1,2026-12-24,signoff,12.4,0.0,7.7,0,0,36909,4891.2
055-rev2-record,2026-12-24,signoff,12.4,0.0,7.7,0,0,36909,4891.2
056-rev2-held-routing,2026-12-25,signoff,12.5,0.0,7.4,0,0,36909,4891.2
057-rev2-record-endpoints,2026-12-25,signoff,-,-,-,-,-,36909,-
058-release-1-1,2026-12-25,signoff,13.4,0.0,7.0,0,0,36909,4891.2
059-compact-outline-trials,2026-12-25,global route,19.0,0.0,18.5,0,-,-,-
060-compact-first-signoff,2026-12-25,signoff,14.2,0.0,5.5,0,0,34511,4641.0
061-release-1-2,2026-12-25,signoff,14.2,0.0,5.5,0,0,34511,4641.0
062-grade-trial,2026-12-25,global route,13.6,0.0,-,0,-,30413,-
063-grade-correlation,2026-12-25,signoff,33.9,0.0,8.8,0,-,-,4829.3
064-grade-signoff,2026-12-25,signoff,53.0,0.0,1.6,0,0,35521,4814.5
065-release-1-3,2026-12-25,signoff,53.0,0.0,1.6,0,0,35521,4814.5
066-spares-trial,2026-12-25,route,41.9,0.0,6.7,0,-,-,4869.8
067-base-signoff,2026-12-25,signoff,34.9,0.0,10.5,0,0,36266,4869.8
068-rev3-eco,2026-12-25,signoff,34.8,0.0,10.5,0,0,36266,4869.8
069-release-1-4,2026-12-26,signoff,47.6,0.0,10.9,0,0,35446,4772.6
070-release-1-5,2026-12-26,signoff,5.8,0.0,11.7,0,0,37000,4839.1
071-release-1-5-signoff,2026-12-26,signoff,11.7,0.0,7.8,0,0,35730,4727.1
072-release-1-6,2026-12-27,signoff,50.4,0.0,0.9,0,0,35892,4754.4
073-rev2-and-survivors,2026-12-27,signoff,49.9,0.0,0.5,0,0,35912,4756.8
074-clean-checkout-signoff,2026-12-28,signoff,50.4,0.0,0.9,0,0,35892,4754.4
