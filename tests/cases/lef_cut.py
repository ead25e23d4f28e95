#!/usr/bin/env python3
# ============================================================================
# lef_cut.py    Deliberate bad input, a LEF with one pin lost
# ============================================================================

import re
import sys

LOST = "tap_valid"
MOVED = "tone_ready"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    cut, count = re.subn(r"^  PIN %s\n.*?^  END %s\n" % (LOST, LOST), "", text, flags=re.S | re.M)
    if count != 1:
        print(f"lef_cut: no PIN {LOST} in {source}")
        return 2

    # The other pin goes 20 um inside the outline.
    def inward(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0} {y0 - 20} {x1} {y1 - 20} ;"

    pin = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(MOVED), re.escape(MOVED)), cut, re.S | re.M)
    if not pin:
        print(f"lef_cut: no PIN {MOVED} in {source}")
        return 2
    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", inward, pin.group(0))
    open(target, "w").write(cut[:pin.start()] + moved + cut[pin.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
