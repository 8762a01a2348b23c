read_db $::env(POWER_DB)
set block [ord::get_db_block]
set tie [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]

# Each regional gate takes its enable from a tie cell beside it, so the gates
# stay open with nothing outstanding.
set held 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set name [$gate getName]
  set cell [odb::dbInst_create $block $tie ${name}_held_open]
  $cell setLocation {*}[$gate getLocation]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_held_open]
  [$cell findITerm H] connect $net
  set enable [$gate findITerm ENA]
  $enable disconnect
  $enable connect $net
  puts "holding $name open"
  incr held
}
if {$held != 4} {
  utl::error FLW 71 "$held clock gates found, 4 expected"
}

write_db $::env(OPEN_DB)
