# a clock tree with ten delay cells added in front of one tracker bank's read clock
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tracker* [$inst getName]]} {
    set macro $inst
    break
  }
}
set pin [$macro findITerm rclk]
set net [$pin getNet]
$pin disconnect
lassign [$macro getLocation] x y

for {set stage 0} {$stage < 10} {incr stage} {
  set cell [odb::dbInst_create $block $master clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  [$cell findITerm Y] connect $net
}
$pin connect $net
puts "delayed [$macro getName]/rclk"

write_db $::env(BAD_DB)
