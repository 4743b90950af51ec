# ABSTRACT VIEW
# Every layer that the block uses is blocked over it; a slice leaves M7 to the top
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
