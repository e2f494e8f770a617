#!/usr/bin/env python3
"""Bad copy of a placed tile DEF"""

import re
import sys


def spoil(text):
    # move the first window pin to the left edge
    text, moved = re.subn(r"(- win_sample\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                          lambda m: m.group(1) + "42 " + m.group(3) + m.group(4), text, count=1, flags=re.S)
    # turn one scan flop back into a plain flop
    text, plain = re.subn(r"( SDFHx1_ASAP7_75t_L )", " DFFHQNx1_ASAP7_75t_L ", text, count=1)
    # drop every tap cell
    text, taps = re.subn(r"^\s*- \S+ TAPCELL_ASAP7_75t_L .*?;\n", "", text, flags=re.M)
    print("bad_def: moved %d pin, unscanned %d flop, removed %d taps" % (moved, plain, taps), file=sys.stderr)
    return text


if __name__ == "__main__":
    sys.stdout.write(spoil(sys.stdin.read()))
