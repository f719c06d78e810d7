# The abstract with wn1_hit moved one M4 track (0.048 um) north along the
# east edge, which a top that was routed to the slot would miss.
# expect: FAIL  pin wn1_hit: shapes are
# expect: FAIL slot:
import re
import sys

source, moved = sys.argv[1:]
text = open(source).read()
pin = re.search(r"^  PIN wn1_hit\n.*?^  END wn1_hit\n", text, re.M | re.S)
if not pin:
    sys.exit(f"{source}: no pin wn1_hit")


def north(found):
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    return f"RECT  {x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} ;"


body, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", north, pin.group(0))
if count == 0:
    sys.exit(f"{source}: wn1_hit has no shape")
open(moved, "w").write(text[:pin.start()] + body + text[pin.end():])
