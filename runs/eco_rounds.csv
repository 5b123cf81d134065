round,date,commit,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,added,removed,resized,moved,rewired,touched,budget,equiv,verdict
1,2026-12-25,e585337 (trial on run 17),-0.217,-0.266,0.050,,6,0,34,0,not counted,40,1120,PASS,FAIL (slack and electrical)
1,2026-12-25,2da6d14 (first attempt on run 21),-0.081,-0.081,,,0,0,3,0,13,16,1166,PASS,FAIL (slack; stopped after it)
1,2026-12-25,1fc2efe (on run 21),0.163,0.000,0.023,0.000,0,0,5,0,0,5,1166,PASS,PASS
1,2026-12-25,992bb0f (release run 23),0.129,0.000,0.039,0.000,1,0,7,0,0,8,1161,PASS,PASS (--release)
1,2026-12-26,929481c (first build run 26),0.151,0.000,0.051,0.000,0,0,5,0,0,5,1179,PASS,PASS (--record)
1,2026-12-26,06dda2c (run 29),0.177,0.000,0.042,0.000,0,0,2,0,0,2,1177,PASS,PASS (--record; own clock-tree check failed)
1,2026-12-26,68a0966 (run 30),0.124,0.000,0.042,0.000,0,0,5,0,0,5,1178,PASS,PASS (--record)
