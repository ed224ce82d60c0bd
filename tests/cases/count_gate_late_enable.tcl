# Routed top with a chain of forty buffers in front of the enable of bin writer 0's count gate. The new nets
# have no parasitics, so the chain adds cell delay alone, about 40 x 15 ps at SS, far more than the enable's
# slack.
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set gate [$block findInst u_bin_writer0/u_count_gate/u_cell]
if { $gate eq "NULL" } {
  error "no count gate in bin writer 0"
}
set enable [$gate findITerm ENA]
set net [$enable getNet]
lassign [$gate getLocation] x y

$enable disconnect
for { set i 0 } { $i < 40 } { incr i } {
  set cell [odb::dbInst_create $block $buffer enable_detour_$i]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block enable_detour_net_$i]
  [$cell findITerm Y] connect $net
}
$enable connect $net
puts "chain of 40 buffers in front of [$gate getName]/ENA"
write_db $::env(BREAK_OUT)
