# The nominal model as write_timing_model gives it, without the correction to
# the flat timing. The pair test must find ports that read better than flat.
# expect: FAIL SS setup ingress: top
# expect: FAIL SS hold write_notify: top
import sys

source, uncorrected = sys.argv[1:]
text = open(source).read()
if "model_correct" in text:
    sys.exit(f"{source}: already corrected")
open(uncorrected, "w").write(text)
