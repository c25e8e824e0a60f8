run,stage,lags,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-lags4-tree,synthesis,4,110999,33894.3,-148.1,-115510.2,,,,synth-lags4.rst
synth-lags4-ideal,synthesis,4,106085,33482.2,-154.1,-368105.9,,,,synth-lags4.rst
synth-lags4-priced,synthesis,4,114020,34164.3,-143.0,-226669.5,,,,synth-lags4.rst
synth-lags4,synthesis,4,115036,34301.7,-137.9,-195843.5,,,,synth-lags4.rst
synth-lags2,synthesis,2,74673,29135.9,-166.7,-186420.4,,,,synth-lags4.rst
synth-lags3,synthesis,3,98319,32093.1,-132.2,-185873.7,,,,synth-lags4.rst
synth-lags5,synthesis,5,134720,36771.5,-263.2,-310115.8,,,,synth-lags4.rst
synth-lags4-rerun,synthesis,4,112633,34057.8,-167.5,-255245.8,,,,synth-lags4.rst
pnr-place-free,place,4,,36365,8.1,0,,206,,pnr-lane-bands.rst
pnr-place-bands,place,4,,36365,0.7,0,,1702,,pnr-lane-bands.rst
pnr-place,place,4,,36365,5.4,0,-6.6,3414,,pnr-place-repair.rst
synth-lags2-rtl1,synthesis,2,74384,29860.9,-347.9,-605536.2,,,,synth-lags4.rst
synth-lags2-rtl2,synthesis,2,74066,29907.9,-84.2,-22862.4,,,,synth-lags4.rst
flow-rtl2-place,place,2,,,15.8,0,-3.4,,,flow-rtl2.rst
flow-rtl2-final,route,2,,,26.6,0,7.0,75,0,flow-rtl2.rst
route-first-tree,cts,2,,,-77.3,-2157.3,1.2,,,route-clock-tree.rst
route-wall-pairs12,grt,2,,,,,,117,,route-memory-wall.rst
route-signoff1,signoff,2,83284,,3.5,,-20.6,,0,route-signoff.rst
route-rtl2-place,place,2,80843,32528,25.6,0,-3.2,574,,route-memory-wall.rst
route-rtl2-cts,cts,2,83242,32620,-1.9,-1.9,9.0,42,,route-clock-tree.rst
route-rtl2-grt,grt,2,84503,32697,-1.9,-2.6,6.8,36,,route-memory-wall.rst
route-rtl2-route,route,2,84503,32697,12.7,0,7.1,36,0,route-clock-tree.rst
route-rtl2-signoff,signoff,2,84503,32697,18.4,0,10.0,,0,route-signoff.rst
synth-lags2-rtl3,synthesis,2,74974,30048.9,-201.4,-243306.2,,,,route-rtl3.rst
route-rtl3-grt13,grt,2,,,,,,13,,route-rtl3.rst
route-rtl3-grt-m6,grt,2,,,,,,4,,route-rtl3.rst
route-rtl3-final,route,2,84406,32607.8,10.4,0,10.6,0,0,route-rtl3.rst
route-rtl3-signoff,signoff,2,84406,32607.8,17.3,0,10.2,,0,route-rtl3.rst
synth-lags2-rtl4,synthesis,2,74617,,-114.1,,,,,route-rtl5.rst
route-rtl4-final,route,2,,,3.5,0,10.6,0,0,route-rtl5.rst
synth-lags2-rtl5,synthesis,2,75826,30575.1,-62.6,,,,,route-rtl5.rst
route-rtl5-mouths,grt,2,,,,,,46,0,route-rtl5.rst
route-rtl5-edges,grt,2,,,,,,5966,0,route-rtl5.rst
route-rtl5-final,route,2,,,7.1,0,10.2,8,0,route-rtl5.rst
route-rtl5-signoff,signoff,2,,,12.2,0,8.5,,0,route-rtl5.rst
route-rtl5-pins,grt,2,,,9.3,0,10.1,18,0,route-rtl5.rst
route-fp16-A,grt,2,,,1.5,0,,23,,route-fp16.rst
route-fp16-B,grt,2,,,-14.4,-16.4,,8,,route-fp16.rst
route-fp16-B2,grt,2,,,6.4,0,,15,,route-fp16.rst
route-fp16-B3,grt,2,,,4.3,0,,56,,route-fp16.rst
route-fp16-B4,grt,2,,,-21.3,-85.6,,20,,route-fp16.rst
route-fp16-B5,grt,2,,,-26.3,-141.6,,32,,route-fp16.rst
route-fp16-B6,grt,2,,,-3.8,-16.1,,14,,route-fp16.rst
route-fp16-B7,grt,2,,,1.8,0,,4,,route-fp16.rst
route-fp16-final,route,2,88209,14555.4,7.6,0,10.1,4,0,route-fp16.rst
route-fp16-signoff,signoff,2,88209,14555.4,14.1,0,9.7,,0,route-fp16.rst
signoff-clean,signoff,2,88209,14555.4,14.1,0,9.7,4,0,signoff-clean.rst
release-1.0,signoff,2,88209,14555.4,14.1,0,9.7,4,0,release-1.0.rst
drc-seeds,drc,2,,,,,,,0,drc-seeds.rst
power-baseline,power,2,88209,14555.4,14.1,0,9.7,4,0,power-baseline.rst
power-feed-pairs,route,2,,,-9.4,-67.8,8.3,,,power-feed-pairs.rst
power-clock-buffers,route,2,,,10.4,0,10.1,,,power-clock-buffers.rst
power-select-hold,route,2,,,-13.6,,9.9,,,power-select-pairs.rst
power-select-pairs,route,2,,,0.0,,10.0,,,power-select-pairs.rst
power-sram-gates,route,2,,,-2.0,,10.7,,,power-select-pairs.rst
ci-1.1,ci,2,,,,,,,,release-1.1.rst
signoff-clean-1.1,signoff,2,90370,14674.6,10.3,0,9.7,6,0,signoff-clean-1.1.rst
release-1.1,signoff,2,90370,14674.6,10.3,0,9.7,6,0,release-1.1.rst
eco-floor-stage6,synthesis,2,75607,,,,,,,eco-floor-stage6.rst
eco-floor-increment,eco,2,,,-188.3,,10.0,,0,eco-floor-increment.rst
eco-floor-unbuffered,eco,2,,,-2.8,,10.0,,0,eco-floor-unbuffered.rst
eco-floor,eco,2,90412,14678.6,8.6,0,9.7,,0,eco-floor.rst
signoff-clean-1.2,signoff,2,90412,14678.6,8.6,0,9.7,,0,signoff-clean-1.2.rst
release-1.2,signoff,2,90412,14678.6,8.6,0,9.7,,0,release-1.2.rst
release-1.2-imb,signoff,2,90370,14674.6,10.3,0,9.7,6,0,release-1.2.rst
ci-1.2,ci,2,,,,,,,,release-1.2.rst
route-2.0-base,route,2,,,-1.2,,10.4,14,0,route-2.0.rst
route-2.0-spares,route,2,,,-3.1,,10.1,13,0,route-2.0.rst
route-2.0-decap3,route,2,,,-1.9,,9.5,15,0,route-2.0.rst
route-2.0-margin,route,2,,,3.3,,7.0,2,0,route-2.0.rst
route-2.0,route,2,89202,14729.6,8.4,0,9.1,5,0,route-2.0.rst
route-2.0-margin25,route,2,,,-5.4,,5.9,8,0,route-2.0.rst
signoff-2.0-first,signoff,2,89202,14729.6,6.6,0,10.1,5,0,route-2.0.rst
eco-spare-trial,eco,2,,,8.4,,9.1,,0,eco-spare-trial.rst
signoff-clean-2.0,signoff,2,89202,14729.6,6.6,0,10.1,5,0,signoff-clean-2.0.rst
ci-2.0,ci,2,,,,,,,,release-2.0.rst
release-2.0,signoff,2,89202,14729.6,6.6,0,10.1,5,0,release-2.0.rst
eco-2.1-run1,eco,2,89202,14729.6,-114.7,-114.7,-0.7,5,0,eco-2.1.rst
eco-2.1-run2,eco,2,89202,14729.6,-47.5,-47.5,0.2,5,0,eco-2.1.rst
eco-2.1-run3,eco,2,89202,14729.6,3.6,0,9.1,5,0,eco-2.1.rst
eco-2.1,eco,2,89202,14729.6,5.9,0,9.1,5,0,eco-2.1.rst
eco-2.1-signoff,signoff,2,89202,14729.6,2.6,0,10.1,5,0,eco-2.1.rst
tests-2.1,function,2,,,,,,,,tests-2.1.rst
ci-2.1-first,ci,2,,,,,,,,release-2.1.rst
signoff-clean-2.1,signoff,2,89202,14729.6,2.6,0,10.1,5,0,signoff-clean-2.1.rst
views-2.1,views,2,89202,14729.6,,,,,,release-2.1.rst
release-2.1,signoff,2,89202,14729.6,2.6,0,10.1,5,0,release-2.1.rst
release-2.1-imb,signoff,2,89202,14729.6,6.6,0,10.1,5,0,release-2.1.rst
ci-2.1-parallel,ci,2,,,,,,,,release-2.1.rst
ci-2.1,ci,2,,,,,,,,release-2.1.rst
timing-2.1-625,signoff,2,,,-42.8,,,,,timing-2.1-625.rst
pnr-3.0-a0,route,2,92720,,-25.6,,9.2,5,,pnr-3.0.rst
pnr-3.0-a1,route,2,92021,,10.5,0,7.9,,,pnr-3.0.rst
pnr-3.0-a2,route,2,97191,,17.9,0,9.9,25,0,pnr-3.0.rst
pnr-3.0-a3,route,2,99760,,15.3,0,,14,,pnr-3.0.rst
pnr-3.0-a4,route,2,,,17.6,0,9.8,33,0,pnr-3.0.rst
pnr-3.0-a5,route,2,,,17.3,0,7.1,74,,pnr-3.0.rst
pnr-3.0-a6,route,2,97687,,17.0,0,9.5,30,0,pnr-3.0.rst
signoff-3.0-a4,signoff,2,,16167,23.5,0,9.8,33,0,tests-3.0.rst
fold-3.0,signoff,2,,,,,,,,tests-3.0.rst
tests-3.0,bench,5,133696,,,,,,,tests-3.0.rst
signoff-clean-3.0,signoff,2,97687,16243.3,21.8,0,9.0,30,0,release-3.0.rst
views-3.0,views,2,,,,,,,,release-3.0.rst
release-3.0,signoff,2,97687,16243.3,21.8,0,9.0,30,0,release-3.0.rst
release-3.0-imb,signoff,2,97687,16243.3,51.2,0,9.0,30,0,release-3.0.rst
ci-3.0,ci,2,,,,,,,,release-3.0.rst
pnr-3.0-a7,route,2,97370,,19.9,0,10.0,26,0,pnr-3.0.rst
rtl-retry-3.0,signoff,2,,,,,,,,release-3.0.rst
ci-3.0-recheck,ci,2,,,,,,,,release-3.0.rst
tests-3.1,bench,2,,,,,,,,tests-3.1.rst
power-split-3.0,power,2,97687,,,,,,,power-split-3.0.rst
pnr-3.1-blockage-b0,grt,2,95725,14822.2,12.4,0,10.0,16,,pnr-3.1-blockage.rst
pnr-3.1-blockage-b1,place,2,,,,,,,,pnr-3.1-blockage.rst
pnr-3.1-blockage-b2,grt,2,96672,15000.5,13.6,0,10.2,86,,pnr-3.1-blockage.rst
pnr-3.1-blockage-b3,grt,2,96601,14948.0,20.2,0,10.0,15,,pnr-3.1-blockage.rst
pnr-3.1-b1,route,2,88734,,15.6,0,9.2,16,0,pnr-3.1.rst
pnr-3.1-s1,route,2,90011,,19.8,0,9.7,11,0,pnr-3.1-straps.rst
pnr-3.1-b4,route,2,89610,,26.1,0,10.0,15,0,pnr-3.1.rst
pnr-3.1-b5,route,2,88603,,21.3,0,10.7,9,0,pnr-3.1.rst
signoff-clean-3.1-first,signoff,2,88603,,,,,,,pnr-3.1.rst
signoff-clean-3.1,signoff,2,89610,14744.1,21.1,0,9.8,15,0,release-3.1.rst
views-3.1,views,2,,,,,,,,release-3.1.rst
release-3.1,signoff,2,89610,14744.1,21.1,0,9.8,15,0,release-3.1.rst
release-3.1-imb,signoff,2,89610,14744.1,54.1,0,9.8,15,0,release-3.1.rst
ci-3.1,ci,2,,,,,,,,release-3.1.rst
pnr-3.2,route,2,89028,14702.5,16.4,0,9.9,30,0,pnr-3.2.rst
rebuild-3.1,route,2,89610,14744.1,26.1,0,10.0,15,0,pnr-3.2.rst
signoff-clean-3.2,signoff,2,89028,14702.5,17.2,0,8.1,30,0,release-3.2.rst
views-3.2,views,2,,,,,,,,release-3.2.rst
release-3.2,signoff,2,89028,14702.5,17.2,0,8.1,30,0,release-3.2.rst
release-3.2-imb,signoff,2,89028,14702.5,50.0,0,8.1,30,0,release-3.2.rst
ci-3.2,ci,2,,,,,,,,release-3.2.rst
