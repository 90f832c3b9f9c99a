"""Copy the abstract with three faults: the keep-out closed on M3, one reserved M6 track covered and
the VDD pin moved to M8.

usage: abstract.py GOOD.lef BAD.lef
"""
import re
import sys

text = open(sys.argv[1]).read()
text, closed = re.subn(r"(\n    LAYER M3 ;\n)", r"\1     RECT  0 0 257.6 129.9 ;\n", text, count=1)
text, covered = re.subn(r"(\n    LAYER M6 ;\n)", r"\1     RECT  0 0.16 257.6 0.256 ;\n", text, count=1)
vdd = text.index("  PIN VDD")
end = text.index("  END VDD", vdd)
text = text[:vdd] + text[vdd:end].replace("LAYER M9 ;", "LAYER M8 ;") + text[end:]
if not (closed and covered):
    sys.exit("abstract fault: the obstructions of M3 or M6 were not found")
open(sys.argv[2], "w").write(text)
