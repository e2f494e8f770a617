#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

CORNERS = {
    "SS": "slow corner, 0.63 V and 100 C",
    "TT": "typical corner",
    "FF": "fast corner",
}
GRADES = {
    "1ghz": ("1.0 GHz grade", "mlse_{level}_1ghz"),
    "830mhz": ("830 MHz grade", "mlse_{level}"),
}


def views(level, builds):
    """Each view of a level: file name, kind, corner or mode, what it is, where it comes from."""
    build = builds[level]
    entries = []
    if level == "mlse_tile":
        entries.append((level + ".gds", "gds", None,
                        "layout with every cell's own layout in place",
                        "copy of %s/6_final.gds" % build))
        entries.append((level + ".lef", "lef", None,
                        "abstract, the one the top was placed with",
                        "copy of %s/views/mlse_tile.lef" % build))
    else:
        entries.append((level + ".gds", "gds", None,
                        "layout merged with the tiles' layout, every cell's own layout in place",
                        "copy of %s/6_final.gds" % build))
        entries.append((level + ".lef", "lef", None,
                        "abstract of the L-shaped outline, with the supply pins on the M9 straps",
                        "written by flow/handoff/abstract.tcl from %s/6_final.odb" % build))
    entries.append((level + ".v", "netlist", None,
                    "scan-inserted final netlist, without fill and tap cells",
                    "copy of %s/6_final.v" % build))
    for corner, about in CORNERS.items():
        if level == "mlse_tile":
            source = "copy of %s/views/mlse_tile_%s.lib, the view the top was built and signed off with" % (
                build, corner)
        else:
            source = ("written by flow/handoff/liberty.tcl from %s/6_final.odb, the tiles' %s view and this "
                      "corner's parasitics, with the functional constraints less set_driving_cell" % (build, corner))
        entries.append(("%s_%s.lib" % (level, corner), "liberty", corner,
                        "timing model of the functional mode at the " + about, source))
    for corner, about in CORNERS.items():
        scope = "the top's own nets, with the tiles as macros" if level == "mlse_top" else "every net of the tile"
        entries.append(("%s_%s.spef" % (level, corner), "spef", corner,
                        "parasitics at the %s: %s" % (about, scope),
                        "extracted by flow/handoff/spef.tcl from %s/6_final.odb with the platform's rules, "
                        "whose single model serves every corner" % build))
    short = level.split("_")[1]
    for grade, (about, configuration) in GRADES.items():
        entries.append(("%s.func_%s.sdc" % (level, grade), "sdc", ("func", grade),
                        "constraints of the functional mode at the %s, as signed off by signoff/%s.toml" % (
                            about, configuration.format(level=short)),
                        "write_sdc by flow/handoff/sdc.tcl from %s/6_final.odb after reading the committed "
                        "constraints/grade_%s.sdc and constraints/%s.func.sdc with the slow and fast parasitics, "
                        "so the port delays name their reference register" % (build, grade, level)))
    entries.append(("%s.shift.sdc" % level, "sdc", ("shift", None),
                    "constraints of the scan shift mode, the same at both grades",
                    "write_sdc by flow/handoff/sdc.tcl from %s/6_final.odb after reading the committed "
                    "constraints/%s.shift.sdc with the slow and fast parasitics" % (build, level)))
    return entries


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def stamped(stamp):
    """File name to checksum, from a sha256sum listing."""
    found = {}
    with open(stamp) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                found[os.path.basename(words[1])] = words[0]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--tile-build", default="build/mlse_tile")
    parser.add_argument("--top-build", default="build/mlse_top")
    arguments = parser.parse_args()
    builds = {"mlse_tile": arguments.tile_build, "mlse_top": arguments.top_build}
    faults = []

    # hash every view
    files = []
    for level in builds:
        for name, kind, scope, about, source in views(level, builds):
            relative = os.path.join(level, name)
            path = os.path.join(arguments.handoff, relative)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                faults.append("%s is missing or empty" % relative)
                continue
            entry = {"file": relative, "level": level, "kind": kind}
            if kind in ("liberty", "spef"):
                entry["corner"] = scope
            if kind == "sdc":
                entry["mode"], grade = scope
                if grade:
                    entry["grade"] = grade
            entry.update({"what": about, "source": source, "bytes": os.path.getsize(path), "sha256": digest(path)})
            files.append(entry)
            print("manifest: %-28s %12d bytes  %s" % (relative, entry["bytes"], entry["sha256"][:16]))

    # The tile's abstract and timing views must be those whose checksums the top's stages recorded, or the top
    # was built against other tile views than the ones handed over.
    tile_views = {entry["file"].split("/")[-1]: entry["sha256"] for entry in files
                  if entry["level"] == "mlse_tile" and entry["kind"] in ("lef", "liberty")}
    recorded = {}
    for stamp in ("tile_lef.sha256", "tile_libs.sha256"):
        path = os.path.join(arguments.top_build, stamp)
        if os.path.isfile(path):
            recorded.update(stamped(path))
        else:
            faults.append("%s is missing, so the tile views of the top's build are unknown" % path)
    for name, checksum in sorted(tile_views.items()):
        if name in recorded and recorded[name] != checksum:
            faults.append("the top was built with another %s than the one handed over" % name)
        elif name in recorded:
            print("manifest: %s is the view the top was built with" % name)

    # final databases the views come from
    databases = {}
    for level, build in builds.items():
        path = os.path.join(build, "6_final.odb")
        if os.path.isfile(path):
            databases[level] = {"file": path, "sha256": digest(path)}
        else:
            faults.append("%s is missing" % path)

    path = os.path.join(arguments.handoff, "MANIFEST.json")
    if faults:
        if os.path.exists(path):
            os.remove(path)
        for fault in faults:
            print("manifest: FAIL %s" % fault)
        return 1

    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    grades = {}
    for grade, (about, configuration) in GRADES.items():
        grades[grade] = {
            "about": about,
            "sdc": ["%s/%s.func_%s.sdc" % (level, level, grade) for level in builds] +
                   ["%s/%s.shift.sdc" % (level, level) for level in builds],
            "signoff": ["signoff/%s.toml" % configuration.format(level=level.split("_")[1]) for level in builds],
            "figures": ["build/signoff/%s/report.json" % configuration.format(level=level.split("_")[1])
                        for level in builds] + ["build/targets/%s" % grade],
        }
    manifest = {
        "design": "mlse_top with eight mlse_tile",
        "grades": grades,
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "commit": git("rev-parse", "HEAD").strip(),
        "clean": not changed,
        "changed": changed,
        "databases": databases,
        "files": files,
        "same_for_both_grades": "every file but the functional constraints: the layout, netlist, parasitics, "
                                "abstract and timing views are one set, because the layout is built once",
    }
    with open(path, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    state = "clean" if not changed else "%d changed paths" % len(changed)
    print("manifest: %s, %d files, commit %s, tree %s" % (path, len(files), manifest["commit"][:12], state))
    return 0


if __name__ == "__main__":
    sys.exit(main())
