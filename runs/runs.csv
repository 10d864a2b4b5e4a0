run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
floorplan-01,2026-12-20,uncommitted,floorplan,-,-,-,-,-,-
place-01,2026-12-20,uncommitted,place,57.1,0.0,-9.7,5,-,11080
place-02,2026-12-20,uncommitted,place,67.7,0.0,-10.9,9,-,11126
ir-01,2026-12-20,uncommitted,place,67.7,0.0,-10.9,9,-,11126
early-01,2026-12-20,uncommitted,place,67.7,0.0,-10.9,9,-,11126
place-03,2026-12-20,2e547f3,place,51.9,0.0,-9.6,158,-,10288
cts-01,2026-12-20,uncommitted,cts,-,-,-,-,-,-
cts-02,2026-12-20,uncommitted,cts,121.6,0.0,5.0,-,-,12420
finish-01,2026-12-20,uncommitted,finish,119.1,0.0,4.5,0,0,12665
signoff-01,2026-12-20,uncommitted,signoff,119.1,0.0,-83.2,0,0,12665
route-01,2026-12-20,uncommitted,signoff,91.7,0.0,3.9,0,0,12716
route-02,2026-12-20,uncommitted,finish,84.7,0.0,5.8,0,0,11797
route-03,2026-12-20,uncommitted,signoff,91.9,0.0,0.5,0,0,12716
signoff-02,2026-12-20,7053689,signoff,84.9,0.0,5.2,0,677,11797
route-04,2026-12-20,686c267,finish,145.1,0.0,5.7,0,0,11740
signoff-03,2026-12-21,75c9c78,signoff,152.4,0.0,4.6,0,0,11747
mutants-01,2026-12-21,bd110f7,bench,-,-,-,-,-,-
signoff-04,2026-12-21,4535d2d,signoff,152.4,0.0,4.6,0,0,11747
route-05-e3,2026-12-21,34c2766,finish,83.4,0.0,8.0,0,0,10947
route-05-e4,2026-12-21,9df5b32,finish,103.3,0.0,8.6,0,0,10939
mutants-02,2026-12-21,6b2285a,bench,-,-,-,-,-,-
signoff-05,2026-12-21,6b2285a,signoff,110.8,0.0,0.9,0,0,10947
route-05-e5,2026-12-21,81f6523,finish,81.3,0.0,8.7,0,0,10924
eco-01,2026-12-21,8f2ab71,eco,47.5,0.0,8.7,0,0,-
eco-02,2026-12-21,8f2ab71,eco,47.5,0.0,8.7,0,0,-
signoff-06,2026-12-21,9139cdb,signoff,89.9,0.0,8.3,0,0,10931
signoff-revb-01,2026-12-21,8f2ab71,signoff,62.4,0.0,8.3,0,0,10942
signoff-release-01,2026-12-21,53f5377,release,89.9,0.0,8.3,0,0,10931
signoff-release-01-revb,2026-12-21,53f5377,release,62.4,0.0,8.3,0,0,10942
mutants-03,2026-12-21,2210cb2,bench,-,-,-,-,-,-
drc-seed-01,2026-12-21,53f5377,drc,-,-,-,-,0,-
signoff-07,2026-12-21,d37d4a1,signoff,89.9,0.0,8.3,0,0,10931
signoff-07-revb,2026-12-21,d37d4a1,signoff,62.4,0.0,8.3,0,0,10942
drc-seed-02,2026-12-21,d37d4a1,drc,-,-,-,-,0,-
field-01,2026-12-21,uncommitted,finish,106.4,0.0,7.7,0,0,11060
field-02,2026-12-21,uncommitted,finish,46.6,0.0,7.9,0,0,-
field-03,2026-12-21,uncommitted,finish,64.9,0.0,7.1,0,0,11099
field-04,2026-12-21,5aa552a,finish,76.3,0.0,8.6,0,0,11094
eco-03,2026-12-21,5aa552a,eco,76.3,0.0,8.6,0,0,-
mutants-04,2026-12-21,6191421,bench,-,-,-,-,-,-
revc-bench-01,2026-12-21,6191421,bench,-,-,-,-,-,-
revc-eco-01,2026-12-21,uncommitted,eco,107.8,0.0,8.0,0,0,-
field-05,2026-12-21,e83a63b,finish,118.0,0.0,8.0,0,0,11104
revc-bench-02,2026-12-21,uncommitted,bench,-,-,-,-,-,-
signoff-08,2026-12-22,0d80abb,signoff,126.7,0.0,7.3,0,0,11114
signoff-revc-01,2026-12-22,0d80abb,signoff,120.8,0.0,7.4,0,0,11130
signoff-revb-02,2026-12-22,0d80abb,signoff,120.9,0.0,7.4,0,0,11130
signoff-09,2026-12-22,0d80abb,signoff,126.7,0.0,7.3,0,0,11114
signoff-10,2026-12-22,0d80abb,signoff-record,120.9,0.0,7.4,0,-,11130
signoff-11,2026-12-22,65c47c6,signoff,126.7,0.0,7.3,0,0,11114
signoff-11-revb,2026-12-22,65c47c6,signoff,120.9,0.0,7.4,0,0,11130
signoff-11-revc,2026-12-22,65c47c6,signoff,120.8,0.0,7.4,0,0,11130
revc-bench-03,2026-12-22,ae8ed78,bench,-,-,-,-,-,-
revc-eco-02,2026-12-22,62df4e4,eco,106.7,0.0,8.0,0,0,-
signoff-12,2026-12-22,62df4e4,signoff-record,120.8,0.0,7.4,0,0,11130
signoff-13,2026-12-22,62df4e4,signoff,120.8,0.0,7.4,0,0,11130
signoff-14,2026-12-22,69fd84f,signoff,120.8,0.0,7.4,0,0,11130
order-01,2026-12-23,4b2c441,bench,-,-,-,-,-,-
field-06,2026-12-23,be1c747,finish,88.7,0.0,2.0,0,0,11176
revc-eco-03,2026-12-23,de03098,eco,90.2,0.0,2.6,0,0,-
signoff-15-revc,2026-12-23,be1c747,signoff-failed,73.7,0.0,1.6,0,0,11203
signoff-16,2026-12-23,be1c747,signoff-record,94.9,0.0,0.9,0,0,11186
signoff-16-revb,2026-12-23,de03098,signoff-record,99.8,0.0,1.6,0,0,11203
signoff-16-revc,2026-12-23,7865052,signoff-record,99.8,0.0,1.6,0,0,11203
signoff-17,2026-12-23,6255124,signoff,94.9,0.0,0.9,0,0,11186
signoff-17-revb,2026-12-23,b0639b6,signoff,99.8,0.0,1.6,0,0,11203
signoff-17-revc,2026-12-23,a54be7b,signoff,99.8,0.0,1.6,0,0,11203
cpl-hold-01,2026-12-23,3b2fe7f,bench,-,-,-,-,-,-
