run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,record
place-stock,place,-0.091,-0.24,,,,1.0725,place_timing.rst
synth-derate,place,-0.576,-6.16,,,,1.0792,place_timing.rst
bus-anchored,place,-0.490,-11.22,,,,,place_timing.rst
bus-anchored-repair,place,0.322,0.00,0.045,,,1.0850,place_timing.rst
stock-repair,place,0.207,0.00,,,,1.0818,place_timing.rst
cts,cts,0.206,0.00,0.101,,,1.1104,cts_grt.rst
grt,grt,0.111,0.00,0.103,6164,,1.1207,cts_grt.rst
route-trial,route,,,,6164,83,1.1222,cts_grt.rst
grt-cross-90,grt,,,,9378,,,cts_grt.rst
grt-stock-placement,grt,,,,20201,,,cts_grt.rst
grt-engine-anchors,grt,,,,13791,,,cts_grt.rst
grt-density-55,grt,,,,7967,,,cts_grt.rst
grt-horizontal-cross-100,grt,,,,11212,,,cts_grt.rst
grt-root-free,grt,,,,7278,,,cts_grt.rst
grt-notch-pins,grt,0.148,0.00,0.100,10263,,,route_gds.rst
place-cross-cap-hard,place,,,,,,,route_gds.rst
grt-cross-cap-40,grt,-1.237,-25.0,0.105,7721,,,route_gds.rst
grt-free-tracks,grt,-10.75,-204.19,0.110,3,,,route_gds.rst
grt-vertical-90,grt,-1.45,-3.37,0.102,0,,,route_gds.rst
grt-cap-20,grt,-0.59,-1.49,0.104,4,,,route_gds.rst
grt-horizontal-80,grt,-2.29,-35.40,0.103,42,,,route_gds.rst
route-free-tracks,route,,,,4,30,,route_gds.rst
grt-reserve,grt,-0.64,-1.79,0.102,7568,,,route_gds.rst
route-reserve,final,-0.178,-0.197,0.094,0,0,,route_gds.rst
ci-clean-build,route,-0.831,-2.98,0.099,0,0,,route_gds.rst
grt-select-stage,grt,,,,13042,,,repair.rst
eco-one-round,eco,0.302,0.00,0.111,,0,,repair.rst
eco-diode-rounds,eco,0.302,0.00,0.111,,0,,repair.rst
eco-first-nets,signoff,0.192,0.00,0.103,,0,,repair.rst
eco-pin-diode,signoff,0.202,0.00,0.103,,0,,repair.rst
eco-build,signoff,0.202,0.00,0.103,,0,,repair.rst
fitted-rc-place,place,0.333,0.00,0.048,,,,correlation.rst
fitted-rc-route,route,0.269,0.00,0.103,10,0,,correlation.rst
fitted-rc-eco,eco,0.316,0.00,0.101,,0,,correlation.rst
base-signoff-2,signoff,0.317,0.00,0.099,,0,1.1114,signoff_pass.rst
strip-all,grt,,,,failed,,,strip.rst
strip-ceded,grt,,,,failed,,,strip.rst
strip-A,grt,,,,53540,,,strip.rst
strip-B,grt,,,,6851,,,strip.rst
strip-C,grt,,,,6872,,,strip.rst
strip-D,grt,,,,19551,,,strip.rst
strip-E,grt,,,,8745,,,strip.rst
strip-F,grt,,,,12793,,,strip.rst
strip-Z,grt,,,,1292,,,strip.rst
strip-R,grt,,,,1783,,,strip.rst
strip-R1,grt,0.058,0.00,0.101,833,,,strip.rst
strip-R2,grt,,,,2516,,,strip.rst
strip-R1a,grt,,,,859,,,strip.rst
strip-R1b,grt,,,,859,,,strip.rst
strip-R1-fixed,grt,0.003,0.00,0.101,940,,,strip.rst
strip-R3,grt,,,,1474,,,strip.rst
strip-R4,grt,,,,1564,,,strip.rst
strip-P30,grt,,,,3208,,,strip.rst
strip-P50,grt,,,,1933,,,strip.rst
strip-sv1,grt,,,,728,,,strip.rst
strip-sv2,grt,,,,2227,,,strip.rst
strip-sv3,grt,,,,1795,,,strip.rst
strip-sv4,grt,,,,2293,,,strip.rst
strip-sv5,grt,,,,1719,,,strip.rst
strip-mid-band,grt,,,,1426,,,strip.rst
base-band90,grt,,,,551,,,strip.rst
base-band90-notch195,grt,,,,197,,,strip.rst
strip-sv6,grt,,,,2455,,,strip.rst
base-cfg-1,grt,,,,183,,,strip.rst
base-cfg-2,grt,,,,59,,,strip.rst
base-cfg-3,route,-0.746,-3.85,0.090,0,0,1.0973,strip.rst
strip-cfg-3,grt,,,,1634,,,strip.rst
base-cfg-4,route,,,,1,0,,strip.rst
strip-cfg-4,grt,,,,989,,,strip.rst
base-nb-c1,place,0.303,0.000,0.048,,,,strip.rst
base-nb-c1,grt,,,,0,,,strip.rst
strip-nb-c1,grt,,,,1325,,,strip.rst
base-nb-c2,place,0.464,0.000,0.053,,,,strip.rst
base-nb-c2,grt,,,,0,,,strip.rst
strip-nb-c2,grt,,,,3745,,,strip.rst
base-nb-t1,place,0.233,0.000,0.070,,,,strip.rst
base-nb-t1,grt,,,,0,,,strip.rst
strip-nb-t1,grt,,,,836,,,strip.rst
base-nb-t2,place,0.246,0.000,0.085,,,,strip.rst
base-nb-t2,grt,,,,0,,,strip.rst
strip-nb-t2,grt,,,,2577,,,strip.rst
base-nb-t3,place,0.315,0.000,0.052,,,,strip.rst
base-nb-t3,grt,,,,0,,,strip.rst
strip-nb-t3,grt,,,,1458,,,strip.rst
base-nb-t4,place,0.315,0.000,0.058,,,,strip.rst
base-nb-t4,grt,,,,0,,,strip.rst
strip-nb-t4,grt,,,,1315,,,strip.rst
evenrun-2,evenrun,-0.818,-4.68,0.096,,0,,evenrun.rst
evenrun-3,evenrun,0.316,0.00,0.101,,0,,evenrun.rst
evenrun-4,signoff,0.317,0.00,0.099,,0,1.1131,evenrun.rst
evenrun-5,evenrun,0.316,0.00,0.101,,0,,evenrun.rst
evenrun-6,evenrun,0.316,0.00,0.101,,0,,evenrun.rst
release-1.1,signoff,0.317,0.00,0.099,,0,1.1131,release.rst
