# The abstract as it was first handed off, with M1 to M7 obstructed over the
# whole outline and so over every pin. Each wire that reaches a pin then runs
# into the obstruction, which the router itself does not count.
# expect: FAIL obstruction: net link_data[0] enters a block obstruction on M5
# expect: FAIL obstruction: net g0_core_clk enters a block obstruction on M5
# expect: FAIL obstruction: net g0_wn0_valid enters a block obstruction on M4
# expect: FAIL obstruction: net g1_wn1_stripe[31] enters a block obstruction on M4
import re
import sys

source, damaged = sys.argv[1:]
text = open(source).read()
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if not size or not obstruction:
    sys.exit(f"{source}: no size or no obstruction")
covered = "  OBS\n" + "".join(f"    LAYER M{layer} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n" for layer in range(1, 8)) + "  END\n"
open(damaged, "w").write(text[:obstruction.start()] + covered + text[obstruction.end():])
