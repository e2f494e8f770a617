#!/usr/bin/env python3
"""Drop output ports from a netlist"""

import re
import sys


def drop_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("drop_ports: no port " + ", ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: %s is not an output" % port)
    return text


def main():
    ports = sys.argv[1:]
    if not ports:
        sys.exit("usage: drop_ports.py PORT... < netlist > netlist")
    sys.stdout.write(drop_ports(sys.stdin.read(), ports))
    print("drop_ports: removed %s" % " ".join(ports), file=sys.stderr)


if __name__ == "__main__":
    main()
