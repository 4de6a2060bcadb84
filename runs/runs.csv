run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01-first-synthesis,daf6b20+work,detailed placement,-476.6,-415757.5,,0.0994,,33552
r02-frozen-outline,daf6b20+work,detailed placement,-613.9,-273697.7,,0.0988,,30205
r03-clean-build,daf6b20+work,detailed placement,-554.6,-242429.5,,0.0991,,30396
r04-reset-kept,daf6b20+work,detailed placement,-315.4,-225635.6,,0.0992,,24391
r05-channel-rows,daf6b20+work,detailed placement,-178.2,-39550.4,,0.0995,,25011
r06-latest-rtl,daf6b20+work,detailed placement,-153.8,-44030.4,,0.0992,,24624
