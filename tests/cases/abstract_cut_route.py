# The good route's DEF with the wires of link_data[0] and the vias of
# g0_wn0_hit taken out. The notify net joins an M4 block pin to an M5 top pin,
# so without its vias it must be open.
# expect: FAIL unrouted net link_data[0]
# expect: FAIL open net g0_wn0_hit
import re
import sys

source, damaged = sys.argv[1:]
text = open(source).read()


def net(name):
    found = re.search(rf"^    - {re.escape(name)} \(.*?;\n", text, re.M | re.S)
    if not found:
        sys.exit(f"{source}: no net {name}")
    return found


link = net("link_data[0]")
text = text[:link.start()] + re.sub(r"\n\s+\+ ROUTED.*?(?= ;\n)", "", link.group(0), flags=re.S) + text[link.end():]
notify = net("g0_wn0_hit")
cut = re.sub(r"\n\s+NEW \S+ \( [^)]* \) VIA\S*(?= ;\n|\n)", "", notify.group(0))
cut = re.sub(r"(\+ ROUTED \S+ \( [^)]* \) VIA\S*\n\s+)NEW", "+ ROUTED", cut)
if "VIA" in cut or cut == notify.group(0):
    sys.exit(f"{source}: the vias of g0_wn0_hit are not where they were expected")
open(damaged, "w").write(text[:notify.start()] + cut + text[notify.end():])
