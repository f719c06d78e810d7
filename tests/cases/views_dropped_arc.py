# A Liberty view whose input wn0_stripe[3] has lost its setup arc. The
# pair test must find no setup path through that input in either drive group.
# expect: FAIL SS setup g0_wn0_stripe[3]: no path at the top
# expect: FAIL SS setup g1_wn0_stripe[3]: no path at the top
import re
import sys

source, damaged = sys.argv[1:]
text = open(source).read()
pin = re.search(r'pin\("wn0_stripe\[3\]"\) \{\n.*?\n    \}\n', text, re.S)
arc = re.search(r"      timing\(\) \{\n(?:(?!      timing\(\)).)*?setup_rising.*?\n      \}\n", pin.group(0), re.S)
if not arc:
    sys.exit(f"{source}: no setup arc at wn0_stripe[3]")
open(damaged, "w").write(text[:pin.start()] + pin.group(0).replace(arc.group(0), "") + text[pin.end():])
