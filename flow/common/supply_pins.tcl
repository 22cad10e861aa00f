# global_connect passes over cells kept from repair, and left the top's strip buffers (304 of
# them in run 022) with their supply pins on no net. Each such pin is joined to its supply here.
read_db $::env(SUPPLY_DATABASE)
set block [ord::get_db_block]
set supply(POWER) [$block findNet VDD]
set supply(GROUND) [$block findNet VSS]

set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { [$iterm getNet] == "NULL" && [info exists supply($kind)] } {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $supply($kind)
      $inst setDoNotTouch $kept
      incr joined
    }
  }
}
utl::info FLW 975 "$joined supply pins joined to their nets"
write_db $::env(SUPPLY_DATABASE)
