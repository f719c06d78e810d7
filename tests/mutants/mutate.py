import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("bit", type=int)
parser.add_argument("byte", type=int)
parser.add_argument("output")
arguments = parser.parse_args()

source = open(arguments.rtl).read()

# Each substitution must match the RTL exactly once, so that a change to the
# localizer stops the proof instead of proving an old copy.
term = "z_zeros[j] = z_zeros[j] | (both[k] & ~s2_z[8*k + j]);"
inverted = (
    f"if (j == {arguments.bit} && k == {arguments.byte}) "
    "z_zeros[j] = ~(z_zeros[j] | (both[k] & ~s2_z[8*k + j])); "
    f"else {term}"
)
header = "module scrb_localizer ("
renamed = "module scrb_localizer_mutant ("

for old, new in ((term, inverted), (header, renamed)):
    count = source.count(old)
    if count != 1:
        sys.exit(f"mutate: '{old}' found {count} times in {arguments.rtl}, expected once")
    source = source.replace(old, new)

with open(arguments.output, "w") as output:
    output.write(source)
