read_db $::env(SCAN_GOOD_DB)
set block [ord::get_db_block]

# LANE 1 OUTPUT REGISTER ON TEST_MODE
# The register's flops take their scan enable from test_mode, which stays high, so on the capture edge
# they shift while the rest of their chains capture. The scan shift simulation must reject this.
set test_net [[$block findBTerm test_mode] getNet]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first {g_lane[1].out_block[} $name] != 0} continue
  set scan_enable [$inst findITerm SE]
  $scan_enable disconnect
  $scan_enable connect $test_net
  incr moved
}
if {$moved == 0} {
  error "scan fault: no flop of the lane 1 output register was found"
}
puts "scan fault: $moved flops of the lane 1 output register take their scan enable from test_mode"
write_db $::env(SCAN_BAD_DB)
