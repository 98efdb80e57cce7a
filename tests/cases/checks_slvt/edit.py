#!/usr/bin/env python3
# every RVT logic cell is swapped to its SLVT twin

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"(?m)^(\s*)(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_R(\s)", r"\1\2_ASAP7_75t_SL\3", text)
if count == 0:
    sys.exit("no RVT cell to swap")
with open(target, "w") as handle:
    handle.write(text)
