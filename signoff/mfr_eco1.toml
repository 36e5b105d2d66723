include = "signoff/mfr.common.toml"
design = "build/eco1/source/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/mfr/final.odb"
gds = "build/eco1/mfr/final.gds"

# release 1.4 is a metal-only change of release 1.3's layout: spare cells
# take the new logic in their places, and the clock tree is untouched
# because no spare flip-flop is used
[frozen]
start = "build/mfr/final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.4's counter saturation goes onto release 1.3's spare cells, with only the touched nets routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# views of release 1.4 (make eco1-views) from the ECO's layout
[[rebuilt]]
committed = "views/eco1/mfr.lef"
built = "build/eco1/views/mfr.lef"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco1/views/*.sdc"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"
