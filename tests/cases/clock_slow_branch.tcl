# A north port register clocked through a string of buffers, so that its
# insertion delay exceeds the limit of scripts/check_clock.tcl.
# expect insertion

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set die [$block getDieArea]

set register ""
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match SDF* [[$inst getMaster] getName]] && $y > [$die yMax] - 4000} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set count 0} {$count < 40} {incr count} {
  set buffer [odb::dbInst_create $block $master slow_clock_buffer_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block slow_clock_net_$count]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$register getName] clocked through 40 buffers"

write_db $::env(BAD_OUTPUT)
