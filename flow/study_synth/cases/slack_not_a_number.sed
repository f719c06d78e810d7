# file: cones_909.tsv
# expect: unparsed line in
s/^\(cone\tu_window.entry_map\t[^\t]*\t[^\t]*\t\)[^\t]*/\1failed/
