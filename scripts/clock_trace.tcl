# clock trace, shared by the chain stitch after placement, the restitch
# after the clock tree and the floorplan check
# From a clock (or scan enable) net up through clock gates, buffers,
# inverters and delay cells to the input port. Returns {status root nodes}:
# status is "port" with root the port's name, or "undriven", "driven" (root
# then names the master that drives the net) or "deep"; nodes are the
# driving pins passed, nearest first, as instance/pin names
proc clock_trace {net} {
  set nodes {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $nodes]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName] $nodes]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend nodes [$inst getName]/[[$driver getMTerm] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list driven $master $nodes]
    }
  }
  return [list deep [$net getName] $nodes]
}
