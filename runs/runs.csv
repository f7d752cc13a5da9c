run,level,stage,lanes,cells,registers,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-1,vue_tile,synthesis,2,59128,16581,0.0,-64,,,,,16417.5,first_synthesis.rst
synth-1,vue_tile,synthesis,1,38220,12741,0.0,-79,,,,,13325.3,first_synthesis.rst
synth-1,vue_hub,synthesis,1,12642,6332,0.0,-23,,,,,3829.5,first_synthesis.rst
synth-1,vue_top,synthesis,1,2726,1317,0.0,-7,,,,,455.3,first_synthesis.rst
place-1,vue_tile,placement,1,,,,-197.9,-1136424.8,,,,,scan_enable_budget.rst
place-2,vue_tile,placement,1,,,,-33.8,-1882.7,,,,,scan_enable_budget.rst
place-1,vue_top,placement,1,5064,1319,9.3,50.3,0,,,,760.5,top_placement.rst
synth-2,vue_tile,synthesis,1,37877,12064,0.0,-81,,,,,13160.0,tile_slvt.rst
synth-3,vue_tile,synthesis,1,37142,12064,8.5,-49,,,,,13098.7,tile_slvt.rst
clock-1,vue_top,clock tree,1,,,,-65.5,-258.7,-11.2,,,890.7,top_clock.rst
route-1,vue_top,detailed route,1,,,,-111.9,-486.0,10.0,969,7106,1043.4,top_clock.rst
route-1,vue_tile,global route,1,,,,,,,9981,,,vue_tile_signoff.rst
route-2,vue_tile,global route,1,,,,-153.2,-7337.9,-62.4,0,,,vue_tile_signoff.rst
route-1,vue_hub,sign-off,1,12389,,,38.8,0,8.0,0,0,7944.6,vue_hub_signoff.rst
route-2,vue_hub,sign-off,1,12389,,,40.6,0,7.7,0,0,7944.6,vue_hub_signoff.rst
route-2,vue_top,finish,1,,,,18.1,0,-2.0,0,0,,top_route.rst
route-3,vue_top,finish,1,7099,,11.6,4.5,0,9.3,0,0,1046.0,top_route.rst
route-3,vue_top,sign-off (partial),1,7099,,11.6,-5.6,-5.6,-3.0,0,0,1046.0,top_route.rst
synth-4,vue_tile,synthesis,1,35904,12066,12.3,-22,,,,,12750.9,vue_tile_signoff.rst
synth-5,vue_tile,synthesis,1,37023,12066,10.2,2,,,,,13073.4,vue_tile_signoff.rst
clock-3,vue_tile,clock tree,1,,,,-22.8,-102.0,10.0,,,8081.6,vue_tile_signoff.rst
route-3,vue_tile,global route,1,,,,,,,2418,,,vue_tile_signoff.rst
route-4,vue_tile,global route,1,,,,-176.3,-2392.6,-53.8,0,,7940.1,vue_tile_signoff.rst
route-5,vue_tile,global route,1,,,,3.0,0,10.1,0,,7753.5,vue_tile_signoff.rst
route-6,vue_tile,global route,1,,,,,,,,,,vue_tile_signoff.rst
route-7,vue_tile,global route,1,,,,,,,,,,vue_tile_signoff.rst
route-8,vue_tile,global route,1,,,,,,,,,,vue_tile_signoff.rst
route-5,vue_tile,sign-off,1,,,,6.6,0,8.5,0,3,7753.5,vue_tile_signoff.rst
route-9,vue_tile,global route,1,,,,,,,3542,,,vue_tile_signoff.rst
route-10,vue_tile,global route,1,,,,,,,3288,,,vue_tile_signoff.rst
route-11,vue_tile,global route,1,,,,,,,,,,vue_tile_signoff.rst
route-12,vue_tile,global route,1,,,,-292.1,-2029.9,10.0,0,,7718.1,vue_tile_signoff.rst
route-13,vue_tile,global route,1,,,,-5.1,-9.8,10.0,0,,7779.8,vue_tile_signoff.rst
route-14,vue_tile,global route,1,,,,-5.8,-5.8,10.1,0,,7761.8,vue_tile_signoff.rst
route-14,vue_tile,sign-off,1,,,,-8.7,-18.0,9.0,0,0,7761.8,vue_tile_signoff.rst
route-4,vue_top,finish,1,6651,,17.2,52.1,0,10.4,0,0,941.5,top_route.rst
route-4,vue_top,sign-off,1,6651,,17.2,35.3,0,0.2,0,,941.5,top_signoff.rst
route-5,vue_top,sign-off,1,6892,,14.0,38.4,0,8.4,0,,979.8,top_signoff.rst
route-15,vue_tile,sign-off,1,,,,10.5,0,9.0,0,0,7707.2,vue_tile_signoff.rst
route-6,vue_top,sign-off,1,6020,,15.3,16.4,0,10.0,0,1757,846.6,top_signoff.rst
release-1,vue_tile,sign-off,1,42863,,11.4,13.9,0,9.1,0,0,7676.5,release.rst
release-1,vue_hub,sign-off,1,18209,,1.1,30.5,0,8.0,0,0,3548.4,release.rst
release-1,vue_top,sign-off,1,6505,,31.3,22.6,0,8.5,0,0,908.8,release.rst
ddaacdc,vue_top,sign-off,1,6505,,2.3,19.3,0,9.3,0,0,908.8,release.rst
release-2,vue_tile,sign-off,1,42866,,11.4,13.8,0,9.1,0,0,7676.9,release_1_1.rst
release-2,vue_hub,sign-off,1,18209,,1.1,30.5,0,8.0,0,0,3548.4,release_1_1.rst
release-2,vue_top,sign-off,1,6990,,24.4,8.9,0,8.7,0,0,952.2,release_1_1.rst
balance-1,vue_top,sign-off slack,1,,,11.3,18.9,0,8.7,,,,top_balance.rst
balance-2,vue_top,sign-off slack,1,,,36.5,42.8,0,5.7,,,,top_balance.rst
balance-3,vue_top,sign-off slack,1,6244,,3.5,13.0,0,8.1,,,870.5,top_balance.rst
balance-4,vue_top,sign-off slack,1,5832,,5.9,26.1,0,8.3,,,832.2,top_balance.rst
release-3,vue_tile,sign-off,1,42866,,11.4,13.8,0,9.1,0,0,7676.9,release_1_2.rst
release-3,vue_hub,sign-off,1,18209,,1.1,30.5,0,8.0,0,0,3548.4,release_1_2.rst
release-3,vue_top,sign-off,1,6244,,3.5,13.0,0,8.1,0,0,870.5,release_1_2.rst
revb-eco-1,vue_hub,ECO sign-off,1,18549,,,28.3,0,6.6,,0,3592.6,revb_eco.rst
revb-eco-2,vue_hub,ECO sign-off slack,1,,,,27.4,0,8.0,,,,revb_eco.rst
release-4,vue_tile,sign-off,1,42866,,11.4,13.8,0,9.1,0,0,7676.9,release_1_3.rst
release-4,vue_hub,sign-off,1,18209,,1.1,30.5,0,8.0,0,0,3548.4,release_1_3.rst
release-4,vue_hub_revb,sign-off,1,18550,,1.2,27.4,0,8.0,0,0,3592.8,release_1_3.rst
release-4,vue_top,sign-off,1,6244,,3.5,13.0,0,8.1,0,0,870.5,release_1_3.rst
release-4,vue_top_revb,sign-off,1,6244,,3.5,12.3,0,8.1,0,0,870.5,release_1_3.rst
dual-synth-1,vue_tile,synthesis,2,57240,15232,13.4,,,,,,15998.5,dual_first_synthesis.rst
dual-synth-1,vue_hub,synthesis,2,13436,6699,0.0,,,,,,4020.4,dual_first_synthesis.rst
dual-synth-1,vue_top,synthesis,2,2854,1381,0.0,,,,,,476.8,dual_first_synthesis.rst
dual-freeze,vue_hub,synthesis,2,13414,6700,0.0,,,,,,4021.0,dual_freeze.rst
dual-freeze,vue_top,synthesis,2,2853,1381,0.0,,,,,,476.7,dual_freeze.rst
dual-route-1,vue_tile,global route,2,,,,-4.3,-18.7,10.0,848,,31011.4,dual_closure.rst
dual-strap-4032,vue_tile,global route,2,,,,-732.8,-9255.8,1.2,3422,,31011.4,dual_closure.rst
dual-strap-shift,vue_tile,global route,2,,,,-945.6,-33951.1,-702.8,1420,,31011.4,dual_closure.rst
dual-route-2,vue_tile,eco,2,,,,-1.2,,-164.6,,,31011.4,dual_closure.rst
dual-route-3,vue_tile,eco,2,,,,10.1,,10.1,,0,31011.4,dual_closure.rst
dual-route-4,vue_tile,eco,2,,,,3.7,,10.1,,0,31011.4,dual_closure.rst
dual-signoff-1,vue_tile_dual,sign-off,2,57232,,15.9,5.8,0,9.9,0,0,31011.4,dual_closure.rst
dual-signoff-1,vue_hub_dual,sign-off,2,13412,,6.1,46.0,0,8.0,0,0,8375.7,dual_closure.rst
dual-signoff-1,vue_top_dual,sign-off,2,2848,,7.6,20.4,0,7.1,0,0,154543.3,dual_closure.rst
release-5,vue_tile,sign-off,1,42866,,11.4,13.8,0,9.1,0,0,7676.9,release_1_4.rst
release-5,vue_hub,sign-off,1,18209,,1.1,30.5,0,8.0,0,0,3548.4,release_1_4.rst
release-5,vue_hub_revb,sign-off,1,18550,,1.2,27.4,0,8.0,0,0,3592.8,release_1_4.rst
release-5,vue_top,sign-off,1,6244,,3.5,13.0,0,8.1,0,0,870.5,release_1_4.rst
release-5,vue_top_revb,sign-off,1,6244,,3.5,12.3,0,8.1,0,0,870.5,release_1_4.rst
release-5,vue_tile_dual,sign-off,2,68071,,15.9,5.8,0,9.9,0,0,11359.0,release_1_4.rst
release-5,vue_hub_dual,sign-off,2,19519,,6.1,46.0,0,8.0,0,0,3688.2,release_1_4.rst
release-5,vue_top_dual,sign-off,2,6410,,7.6,20.4,0,7.1,0,0,890.7,release_1_4.rst
portref-1,vue_top_revb,sign-off,1,6244,,3.5,12.3,0,8.1,0,0,870.5,port_reference.rst
portref-1,vue_top_dual,sign-off,2,6410,,7.6,20.4,0,7.1,0,0,890.7,port_reference.rst
