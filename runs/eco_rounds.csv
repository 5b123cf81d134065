round,date,commit,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,added,removed,resized,moved,rewired,touched,budget,equiv,verdict
1,2026-12-25,e585337 (trial on run 17),-0.217,-0.266,0.050,,6,0,34,0,not counted,40,1120,PASS,FAIL (slack and electrical)
