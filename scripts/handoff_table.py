#!/usr/bin/env python3
"""Hand-off view table of a release record.

Lists the size and SHA-256 of every hand-off view that a build wrote, in
BUILD/REVISION/handoff, as the reStructuredText list-table of a release record.
The view sessions' logs and the folder of constraint copies that the timing
models were read from are left out.

With --against RECORD, the views are compared with the table of an earlier
record instead: for each revision named by --same, every view that the record
lists must be there with the same size and SHA-256. A view that is missing, a
revision that the record does not list, or a record without a table fails.

    handoff_table.py --build build sfb sfb_eco            prints the table
    handoff_table.py --build build --against runs/r15_release.rst --same sfb_t8 sfb_t8_eco
"""
import argparse
import hashlib
import os
import re
import sys


def views(build, revision):
    folder = os.path.join(build, revision, "handoff")
    if not os.path.isdir(folder):
        sys.exit(f"handoff_table: no hand-off folder {folder}")
    found = {}
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or name.endswith(".log"):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        found[name] = (os.path.getsize(path), digest.hexdigest())
    if not found:
        sys.exit(f"handoff_table: no views in {folder}")
    return found


def record_table(path):
    """Rows of the record's list-table: {revision: {file: (bytes, sha256)}}."""
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    rows = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^   \* - ``([A-Za-z0-9_]+)``$", lines[index])
        if not match:
            index += 1
            continue
        fields = []
        for line in lines[index + 1:index + 4]:
            field = re.match(r"^     - (.*)$", line)
            if not field:
                sys.exit(f"handoff_table: {path}:{index + 1}: unparsed table row")
            fields.append(field.group(1).strip())
        name = re.fullmatch(r"``(.+)``", fields[0])
        size = re.fullmatch(r"[0-9,]+", fields[1])
        digest = re.fullmatch(r"``([0-9a-f]{64})``", fields[2])
        if not (name and size and digest):
            sys.exit(f"handoff_table: {path}:{index + 1}: unparsed table row")
        rows.setdefault(match.group(1), {})[name.group(1)] = (int(fields[1].replace(",", "")), digest.group(1))
        index += 4
    if not rows:
        sys.exit(f"handoff_table: {path}: no hand-off table")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder holding REVISION/handoff")
    parser.add_argument("--against", help="earlier record whose table the views must equal")
    parser.add_argument("--same", nargs="+", default=[], help="revisions compared with --against")
    parser.add_argument("revisions", nargs="*", help="revisions whose table is printed")
    arguments = parser.parse_args()

    if arguments.against:
        if not arguments.same:
            sys.exit("handoff_table: --against needs --same")
        table = record_table(arguments.against)
        faults = 0
        for revision in arguments.same:
            if revision not in table:
                print(f"FAIL {revision}: not in {arguments.against}")
                faults += 1
                continue
            built = views(arguments.build, revision)
            equal = 0
            for name, expected in sorted(table[revision].items()):
                if name not in built:
                    print(f"FAIL {revision} {name}: missing")
                    faults += 1
                elif built[name] != expected:
                    print(f"FAIL {revision} {name}: {built[name][0]} bytes {built[name][1]}, "
                          f"record {expected[0]} bytes {expected[1]}")
                    faults += 1
                else:
                    equal += 1
            print(f"{revision}: {equal} of {len(table[revision])} views equal the record")
        print(f"HANDOFF TABLE {'PASS' if faults == 0 else 'FAIL'}: {faults} faults")
        return 1 if faults else 0

    if not arguments.revisions:
        sys.exit("handoff_table: name the revisions")
    print(".. list-table::\n   :header-rows: 1\n\n   * - Revision\n     - File\n     - Bytes\n     - SHA-256")
    for revision in arguments.revisions:
        for name, (size, digest) in views(arguments.build, revision).items():
            print(f"   * - ``{revision}``\n     - ``{name}``\n     - {size:,}\n     - ``{digest}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
