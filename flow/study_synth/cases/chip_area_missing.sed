# file: synth_stat.txt
# expect: no cell count or chip area
/Chip area for module/d
