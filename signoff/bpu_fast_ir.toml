include = "signoff/bpu_fast.toml"
name = "bpu_fast_ir-$corner"

# power corner of the IR analysis, signoff run ... -D corner=FF
[vars]
corner = "SS"

[power]
corner = "$corner"
