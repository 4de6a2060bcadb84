run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01-first-synthesis,daf6b20+work,detailed placement,-476.6,-415757.5,,0.0994,,33552
r02-frozen-outline,daf6b20+work,detailed placement,-613.9,-273697.7,,0.0988,,30205
r03-clean-build,daf6b20+work,detailed placement,-554.6,-242429.5,,0.0991,,30396
r04-reset-kept,daf6b20+work,detailed placement,-315.4,-225635.6,,0.0992,,24391
r05-channel-rows,daf6b20+work,detailed placement,-178.2,-39550.4,,0.0995,,25011
r06-latest-rtl,daf6b20+work,detailed placement,-153.8,-44030.4,,0.0992,,24624
r07-placement-repair,0dbea11+work,detailed placement,23.6,0.0,7.9,0.0986,,24624
r08-clock-gating-off,0dbea11+work,detailed placement,28.6,0.0,1.1,0.0988,,24443
r08-clock-gating,0dbea11+work,detailed placement,-0.1,-0.1,28.8,0.0989,,22104
r09-synthesis-margin,0dbea11+work,detailed placement,32.6,0.0,22.8,0.0986,,25299
r10-repair-margin,0dbea11+work,detailed placement,65.7,0.0,23.7,0.0995,,24159
r11-clock-tree-route,3b63d6a+work,final,38.0,0.0,3.5,0,0,24159
r12-units-kept,3de397d,detailed placement,36.6,0.0,4.8,,,27078
r13-route-present-rtl,2333f33,final,40.4,0.0,0.5,0,0,31666
r14-flat-clock-gates,ca6a3b6+work,detailed placement,7.1,0.0,1.4,0.0985,,26181
r15-gated-route,ca6a3b6+work,final,3.0,0.0,7.7,0,0,29755
r16-input-gate-open,279dc72,final,20.3,0.0,2.1,0,0,28433
r17-routed-eco,83f8f66,final,20.3,0.0,11.9,0,0,28551
r18-clean-rebuild,7aaabdb,final,20.3,0.0,11.9,0,0,28551
r19-eco1160-round1,7aaabdb,ECO round 1 at 862.0 ps,10.7,0.0,9.3,0,0,28896
r20-recoded-arrays-tree,8186fb1,final,17.8,0.0,12.0,0,0,30029
r21-eco1160-round1,8186fb1,ECO round 1 at 862.0 ps,10.0,0.0,12.0,0,0,30029
r22-release,8681172,final,17.8,0.0,12.0,0,0,30029
r22-release,8681172,ECO round 1 at 862.0 ps,10.0,0.0,12.0,0,0,30029
r23-r18-tree-probe,7aaabdb,clock tree,17.6,0.0,9.5,,,28150
r24-tree-hold-causes,c514c1e,clock tree before repair,-8.1,-40.0,-43.5,,,
r25-restitch-trials,c514c1e,global route,19.7,0.0,10.0,0,,28401
r26-release-1.1-build,c514c1e,final,19.1,0.0,12.0,0,0,28446
r27-eco1160-round1,c514c1e,ECO round 1 at 862.0 ps,7.0,0.0,11.9,0,0,28448
r28-light-tree-trials,f32d2e1,final,24.8,0.0,11.9,0,0,27167
r29-eco1160-round1,f32d2e1,ECO round 1 at 862.0 ps,9.7,0.0,12.0,0,0,27168
r30-mended-rtl,699dee6,final,23.3,0.0,11.2,0,0,27813
r31-eco1160-round1,699dee6,ECO round 1 at 862.0 ps,11.8,0.0,12.0,0,0,27814
r32-rounding-select,66e8bc9,final,20.5,0.0,12.0,0,0,27592
r33-eco1160-round1,66e8bc9,ECO round 1 at 862.0 ps,10.1,0.0,12.0,0,0,27594
r34-release,48068da,final,20.5,0.0,12.0,0,0,27592
r34-release,48068da,ECO round 1 at 862.0 ps,10.1,0.0,12.0,0,0,27594
r35-tracker-round-trip,d8ec982,final,19.9,0.0,10.0,0,0,28806
r36-eco1160-round1,d8ec982,ECO round 1 at 862.0 ps,9.5,0.0,12.0,0,0,29240
r37-kept-words,69d6ebb,final,5.9,0.0,10.6,0,0,28882
r38-eco1160-round1,69d6ebb,ECO round 1 at 862.0 ps,6.6,0.0,11.3,0,0,29353
r39-stored-records,27123b8,final,5.4,0.0,11.6,0,0,29778
r40-eco1160-round1,27123b8,ECO round 1 at 862.0 ps,7.7,0.0,12.0,0,0,
r41-gated-records,427b775,final,22.7,0.0,11.2,0,0,
r42-eco1160-round1,427b775,ECO round 1 at 862.0 ps,9.6,0.0,12.0,0,0,
r43-gated-records,1d7ab7b,final,11.5,0.0,11.9,0,0,30273
r44-eco1160-round1,1d7ab7b,ECO round 1 at 862.0 ps,8.1,0.0,12.0,0,0,30273
