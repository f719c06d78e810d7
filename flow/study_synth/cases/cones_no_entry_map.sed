# expect: cones: no u_window.entry_map registers
s/u_window\.entry_map/u_window.entry_mop/g
