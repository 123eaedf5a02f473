include = "signoff/bpu.toml"
name = "bpu_ir-$corner"

# power corner of the IR analysis, signoff run ... -D corner=FF
[vars]
corner = "SS"

[power]
corner = "$corner"
