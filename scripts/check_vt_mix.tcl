source $::env(PROJECT_ROOT)/flow/settings.tcl

source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "Vt mix check"]
puts "checking $database"

set block [ord::get_db_block]
set limit 35.0

# taps, fill and decap carry no logic and are left out of the count
set counts {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  switch -regexp -- $master {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { lappend unknown $master }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
  error "Vt mix check: [llength $unknown] cells of no known Vt, such as [lindex $unknown 0]"
}
if {!$cells} {
  error "Vt mix check: no standard cells in $database"
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set status [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "%-5s vt_mix  SLVT %d of %d cells, %.1f%% (limit %.0f%%); LVT %.1f%%, RVT %.1f%%" \
  $status [dict get $counts SLVT] $cells $share $limit \
  [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}]]

if {$status eq "FAIL"} {
  error "Vt mix check: SLVT share over $limit%"
}
puts "Vt mix check: all passed"
