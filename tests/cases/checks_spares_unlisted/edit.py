#!/usr/bin/env python3
# input B of a spare that the ECO uses goes to another net than the ECO script gives

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

nets = text.index("\nNETS ")
text, count = re.subn(r"(\n    - _015004_ .*?) \( spare_0_7_nand0 B \)", r"\1", text[:nets] + text[nets:], count=1, flags=re.S)
if count != 1:
    sys.exit("spare_0_7_nand0 B is not on _015004_")
text, count = re.subn(r"(\n    - _015006_ )", r"\1( spare_0_7_nand0 B ) ", text, count=1)
if count != 1:
    sys.exit("no net _015006_")
with open(target, "w") as handle:
    handle.write(text)
