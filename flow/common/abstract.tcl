# ABSTRACT VIEW
# Every layer that the slice uses is blocked over it; the top crosses it on M7 alone
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
