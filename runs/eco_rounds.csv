round,base,setup_wns_ns,setup_tns_ns,hold_wns_ns,resized,added,removed,moved,touched,budget,equiv,verdict
1,run 17,-0.217,-0.266,0.050,34,6,0,0,40,1120,PASS,FAIL (slack and electrical)
