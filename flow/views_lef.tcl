# the abstract read back beside the kit's technology LEF
set lef $::env(VIEWS_DIR)/mfr.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster mfr]
if {$master eq "NULL"} {
  error "views: no macro mfr in $lef"
}
set pins 0
set supplies {}
foreach mterm [$master getMTerms] {
  incr pins
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: mfr %.3f x %.3f um, %d pins, supplies %s" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $pins [lsort $supplies]]
if {[lsort $supplies] ne {VDD VSS}} {
  error "views: the abstract's supply pins are [lsort $supplies]"
}
