# abstract of a hardened block, with every layer that it uses blocked over the block
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
