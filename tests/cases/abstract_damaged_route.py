# The good route's results, damaged: the wires of link_data[0] and the vias
# of g0_wn0_hit are taken out of the DEF, and the router's report gets one
# violation that its log does not count. The notify net joins an M4 block pin
# to an M5 top pin, so without its vias it must be open.
# expect: FAIL unrouted net link_data[0]
# expect: FAIL open net g0_wn0_hit
# expect: violation type: Metal Spacing
# expect: FAIL the router counts 0 violations and reports 1
import re
import sys

good, damaged = sys.argv[1:]
text = open(f"{good}.def").read()


def net(name):
    found = re.search(rf"^    - {re.escape(name)} \(.*?;\n", text, re.M | re.S)
    if not found:
        sys.exit(f"{good}.def: no net {name}")
    return found


link = net("link_data[0]")
text = text[:link.start()] + re.sub(r"\n\s+\+ ROUTED.*?(?= ;\n)", "", link.group(0), flags=re.S) + text[link.end():]
notify = net("g0_wn0_hit")
cut = re.sub(r"\n\s+NEW \S+ \( [^)]* \) VIA\S*(?= ;\n|\n)", "", notify.group(0))
cut = re.sub(r"(\+ ROUTED \S+ \( [^)]* \) VIA\S*\n\s+)NEW", "+ ROUTED", cut)
if "VIA" in cut or cut == notify.group(0):
    sys.exit(f"{good}.def: the vias of g0_wn0_hit are not where they were expected")
open(f"{damaged}.def", "w").write(text[:notify.start()] + cut + text[notify.end():])

# One entry as the router writes it, from a route with the channel pins
# moved off their tracks
report = open(f"{good}.drc").read()
report += ("violation type: Metal Spacing\n"
           "\tsrcs: net:g0_wn0_stripe[31]\n"
           "\tbbox = (247.8200, 139.7650) - (247.8240, 139.8190) on Layer M5\n")
open(f"{damaged}.drc", "w").write(report)
