read_db $::env(FLOW_DIR)/$::env(STAGE).odb
write_def $::env(FLOW_DIR)/$::env(STAGE)_view.def
