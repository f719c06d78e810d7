# file: cones_1000.tsv
# expect: no u_window.entry_map cone
/^cone\tu_window.entry_map/d
