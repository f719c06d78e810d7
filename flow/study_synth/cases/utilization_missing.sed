# file: utilization.txt
# expect: missing
d
