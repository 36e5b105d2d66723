source $::env(PROJECT_ROOT)/flow/settings.tcl

source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "fanout check"]
puts "checking $database"

set block [ord::get_db_block]
set limit 24

# real sinks of a net, through buffers and inverters
proc sink_count {net} {
  set count 0
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

set registers 0
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  incr registers
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [sink_count [$iterm getNet]]
    }
  }
  lappend loads [list $count [$inst getName]]
}
if {!$registers} {
  error "fanout check: no registers in $database"
}

set loads [lsort -integer -decreasing -index 0 $loads]
lassign [lindex $loads 0] most worst
set over 0
foreach entry $loads {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
set total [tcl::mathop::+ {*}[lmap entry $loads {lindex $entry 0}]]
set status [expr {$over ? "FAIL" : "pass"}]
puts [format "%-5s register_fanout  %d registers, %d loads, at most %d (%s), %d over %d" \
  $status $registers $total $most $worst $over $limit]
foreach entry [lrange $loads 0 9] {
  puts [format "        %4d  %s" {*}$entry]
}

if {$over} {
  error "fanout check: $over registers drive more than $limit loads"
}
puts "fanout check: all passed"
