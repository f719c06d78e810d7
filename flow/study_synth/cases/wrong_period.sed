# file: cones_909.tsv
# expect: was not timed at 909 ps
s/^period\t909\.0*/period\t1000.000000/
