#!/usr/bin/env python3
import argparse
import sys

from port_paths import GROUPS, OTHER, group_of, port_figures

LIMIT_NS = 0.020
LIMIT_SHARE = 0.03
CHECKS = ("setup", "hold", "clock to output max", "clock to output min")


def read_side(folder, side, corner):
    """Figures as constrained, and without the setup exceptions at the ports."""
    return (port_figures(f"{folder}/{side}_{corner}.json"),
            port_figures(f"{folder}/{side}_{corner}_lifted.json"))


def main():
    parser = argparse.ArgumentParser(description="Holds each timing model to the block's own port timing.")
    parser.add_argument("--block", required=True, help="folder of the block's port path reports")
    parser.add_argument("--model", required=True, help="folder of the model's port path reports")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--table", help="write every port's figures here")
    arguments = parser.parse_args()

    faults = []
    notes = []
    rows = []
    largest = {}
    for corner in arguments.corners:
        block, block_lifted = read_side(arguments.block, "block", corner)
        model, model_lifted = read_side(arguments.model, "model", corner)
        if not block or not model:
            faults.append(f"{corner}: no port figures")
            continue
        for port in sorted(set(block) | set(model)):
            ours = block.get(port, {})
            theirs = model.get(port, {})
            bounded = [check for check in CHECKS
                       if "path_delay" in (ours.get(check, (0, ""))[1], theirs.get(check, (0, ""))[1])]
            if bounded:
                # A bound from a path exception is no arc of the model; its clocked check is compared.
                notes.append(f"{corner}: {port} {' '.join(bounded)} is bounded by a path exception that "
                             f"the model leaves out (block {ours[bounded[0]][0]:.3f} ns as bounded); "
                             f"compared without it")
                ours = block_lifted.get(port, {})
                theirs = model_lifted.get(port, {})
            for check in CHECKS:
                if check not in ours and check not in theirs:
                    continue
                if check not in theirs:
                    faults.append(f"{corner}: {port} has a {check} path in the block and none in the model")
                    continue
                if check not in ours:
                    faults.append(f"{corner}: {port} has a {check} arc in the model and no path in the block")
                    continue
                difference = theirs[check][0] - ours[check][0]
                limit = max(LIMIT_NS, LIMIT_SHARE * abs(ours[check][0]))
                group = group_of(port)
                rows.append((corner, group, port, check, ours[check][0], theirs[check][0], difference))
                key = (corner, group)
                if key not in largest or abs(difference) > abs(largest[key][0]):
                    largest[key] = (difference, port, check)
                if abs(difference) > limit:
                    faults.append(f"{corner}: {port} {check} of the model differs from the block's by "
                                  f"{difference * 1000:+.1f} ps (block {ours[check][0]:.3f} ns, "
                                  f"model {theirs[check][0]:.3f} ns, limit {limit * 1000:.1f} ps)")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("corner\tgroup\tport\tcheck\tblock_ns\tmodel_ns\tdifference_ps\n")
            for corner, group, port, check, ours, theirs, difference in rows:
                handle.write(f"{corner}\t{group}\t{port}\t{check}\t{ours:.4f}\t{theirs:.4f}\t{difference * 1000:.1f}\n")

    print(f"{'corner':6} {'port group':22} {'largest difference':>18}  where")
    order = [name for name, _ in GROUPS] + [OTHER]
    for corner in arguments.corners:
        for group in order:
            if (corner, group) in largest:
                difference, port, check = largest[(corner, group)]
                print(f"{corner:6} {group:22} {difference * 1000:+15.1f} ps  {port} {check}")
    for note in notes:
        print(f"NOTE {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"TIMING MODEL {'FAIL' if faults else 'PASS'}: {len(rows)} figures compared, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
