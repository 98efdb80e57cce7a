#!/usr/bin/env python3
# input A of one spare nand is taken off its tie net and put on the first functional net

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

text, count = re.subn(r" \( spare_4_4_nand0 A \)", "", text, count=1)
if count != 1:
    sys.exit("spare_4_4_nand0 A is on no net")
nets = text.index("\nNETS ")
functional = re.compile(r"^(    - \S+ \( (?!spare_)\S+ \S+ \))", re.M)
match = functional.search(text, nets)
if not match:
    sys.exit("no functional net")
text = text[:match.end()] + " ( spare_4_4_nand0 A )" + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
