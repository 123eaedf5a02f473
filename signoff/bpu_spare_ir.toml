include = "signoff/bpu_spare.toml"
name = "bpu_spare_ir-$corner"

# power corner of the IR analysis, signoff run ... -D corner=FF
[vars]
corner = "SS"

[power]
corner = "$corner"
