#!/usr/bin/env python3
# SPEF without some nets
"""Copy a SPEF without the D_NET sections of the nets named in a file, one name a line, or with --only, with theirs
alone.

The post-route repair reads an extraction over placement estimates; nets whose pins the edits have changed must
keep their estimates, so their stale sections are left out. The views read the port nets' sections again after each
change of the output load. Stops on a name that the SPEF does not hold.
"""
import sys


def main():
    arguments = sys.argv[1:]
    only = arguments[:1] == ["--only"]
    if only:
        arguments = arguments[1:]
    if len(arguments) != 3:
        sys.exit("usage: spef_without.py [--only] INPUT OUTPUT NAMES")
    source, target, names_file = arguments
    with open(names_file) as stream:
        wanted = {line.strip().replace("\\", "") for line in stream if line.strip()}
    print(f"spef_without: {'keeping' if only else 'leaving out'} {len(wanted)} nets of {source}", flush=True)

    dropped = set()
    in_map = False
    mapped = {}
    skipping = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    mapped[index] = name
            if line.startswith("*D_NET"):
                net = line.split()[1]
                name = mapped.get(net, net.replace("\\", ""))
                if name in wanted:
                    dropped.add(name)
                skipping = (name in wanted) != only
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit(f"spef_without: FAIL, {len(missing)} nets are not in {source}, first {sorted(missing)[:3]}")
    print(f"spef_without: {len(dropped)} nets {'kept' if only else 'left out'}, written to {target}", flush=True)


if __name__ == "__main__":
    main()
