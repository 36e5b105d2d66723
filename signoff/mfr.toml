include = "signoff/mfr.common.toml"
design = "design.json"

[files]
synth = "build/mfr/synth.v"
odb = "build/mfr/final.odb"
gds = "build/mfr/final.gds"

# hand-off views: the committed abstract, constraints and timing models
# equal the ones that make views writes from the final layout
[[rebuilt]]
committed = "views/mfr.lef"
built = "build/views/mfr.lef"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
