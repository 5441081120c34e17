# Database to DEF

read_db $::env(FLOW_INPUT)
write_def $::env(FLOW_DEF)
