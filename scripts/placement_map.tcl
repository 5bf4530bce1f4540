# instance boxes of a database, one line each: x1 y1 x2 y2 group (um)
read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set out [open $::env(MAP_OUT) w]
set die [$block getDieArea]
puts $out "die 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z_]+)} [$inst getName] -> group]} {
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "[ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $group"
}
close $out
