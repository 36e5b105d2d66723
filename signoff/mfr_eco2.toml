include = "signoff/mfr.common.toml"
design = "build/eco2/source/design.json"

[files]
synth = "build/eco2/synth.v"
odb = "build/eco2/mfr/final.odb"
gds = "build/eco2/mfr/final.gds"

# release 1.5 is a metal-only change of release 1.4's layout: eleven gate
# pins of the ring node's packet parser move from the ring reset leaf to the
# ring's handshake reset, with no cell added, and the clock tree is untouched
[frozen]
start = "build/eco1/mfr/final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.5's parser reset moves pins of release 1.4's cells onto another net, with only the touched nets routed again"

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

# views of release 1.5 (make eco2-views) from the ECO's layout
[[rebuilt]]
committed = "views/eco2/mfr.lef"
built = "build/eco2/views/mfr.lef"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built = "build/eco2/views/*.sdc"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/eco2/views/*.lib"
