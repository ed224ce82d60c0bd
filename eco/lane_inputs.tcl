# Lane input chains on the routed port
# The lane inputs' hold buffers are sized for hold at FF, which leaves setup at SS a few picoseconds from
# the top's wires (flat timing at SS, run release_1_4). The buffers of each chain nearest the capture
# register go from RVT to LVT of the same footprint. Two gained about 20 ps at SS in release 1.4. Release
# 1.6's rate mux brings the full-rate clock 2.4 ps earlier at SS, where flat timing then missed by 3.2 ps,
# so a third follows, at a cost of 6.4 ps of the 43.2 ps of hold at FF. Wires and places stay as they are.
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc chain_cells { net } {
  set cells {}
  while { $net ne "NULL" } {
    set next "NULL"
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if { [string match "HB*" $master] || [string match "BUF*" $master] } {
          lappend cells $inst
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] } {
              set next [$out getNet]
            }
          }
        }
      }
    }
    set net $next
  }
  return $cells
}

set swapped 0
foreach bterm [$block getBTerms] {
  if { ![string match "lane*_data*" [$bterm getName]] } {
    continue
  }
  set buffers {}
  foreach inst [chain_cells [$bterm getNet]] {
    if { [string match "HB*_ASAP7_75t_R" [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  foreach inst [lrange $buffers end-2 end] {
    set name [[$inst getMaster] getName]
    set faster [$db findMaster [string map {_75t_R _75t_L} $name]]
    if { $faster eq "NULL" } {
      error "no LVT twin of $name"
    }
    $inst swapMaster $faster
    puts "ECO: lane input [$bterm getName] [$inst getName] $name -> [$faster getName]"
    incr swapped
  }
}
if { $swapped == 0 } {
  error "no lane input buffer found"
}
write_db $::env(ECO_DB_OUT)
puts "ECO done: $swapped lane input buffers on LVT"
