# Abstract of one level

read_db $::env(VIEWS_ODB)

# Write the pins, supply pins and obstructions
# Every layer that the level routes on is blocked over its whole outline,
# as in the partition's abstract for the top.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
utl::info FLW 934 "[[ord::get_db_block] getName] abstract in $::env(VIEWS_LEF)"
