include = "signoff/bpu_eco.toml"
name = "bpu_eco_ir-$corner"

# power corner of the IR analysis, signoff run ... -D corner=FF
[vars]
corner = "SS"

[power]
corner = "$corner"
