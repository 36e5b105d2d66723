source $::env(PROJECT_ROOT)/flow/settings.tcl

source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "netlist"]
puts "writing the netlist of $database"

set block [ord::get_db_block]
set directory $::env(NETLIST_DIR)
file mkdir $directory
write_verilog $directory/netlist.v

# scan chains as the testbench expects them: registers from scan_in to
# scan_out, and whether the chain inverts (SDFH has only QN)
proc next_link {net} {
  set inversions 0
  set nets [list [list $net 0]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inversions ^ [string match INV* $master]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "netlist: scan net [$net getName] has [llength $found] scan loads"
  }
  lindex $found 0
}

set lengths {}
set inverts {}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set parity 0
  while 1 {
    lassign [next_link $net] kind target inversions
    set parity [expr {$parity ^ $inversions}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "netlist: chain $chain ends on $target"
      }
      break
    }
    incr length
    set parity [expr {$parity ^ 1}]
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  lappend inverts $parity
}

# Icarus takes no unpacked array parameters, so the chains come as functions
set header [open $directory/scan_chains.svh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int CHAIN_MAX = [tcl::mathfunc::max {*}$lengths];"
puts $header "function automatic int chain_length(input int chain);"
puts $header "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $header "    $chain: return [lindex $lengths $chain];"
}
puts $header "    default: return 0;"
puts $header "  endcase"
puts $header "endfunction"
puts $header "function automatic bit chain_inverts(input int chain);"
puts $header "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $header "    $chain: return [lindex $inverts $chain];"
}
puts $header "    default: return 0;"
puts $header "  endcase"
puts $header "endfunction"
close $header
puts "netlist: $chains chains of [join $lengths /] registers"
