# The replica netlist with the worst path's start register renamed
# expect: register_names: the replica netlist build/scrb/synth/names/renamed.v differs from build/scrb/synth/1_2_yosys.v at line
s/ _98065_ (/ _98165_ (/
