import argparse
import sys

CHAINS = 8
RING_CHAIN = 7


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                _, number, clock, length = line.split()[:4]
                current = int(number)
                chains[current] = {"clock": clock, "length": int(length), "flops": 0}
            elif current is not None:
                chains[current]["flops"] += 1
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    arguments = parser.parse_args()

    chains = read_report(arguments.report)
    faults = []
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for number, chain in sorted(chains.items()):
        clock = "ring_clk" if number == RING_CHAIN else "clk"
        if chain["clock"] != clock:
            faults.append(f"chain {number} is on {chain['clock']}, not {clock}")
        if chain["flops"] != chain["length"]:
            faults.append(f"chain {number} gives length {chain['length']} but lists {chain['flops']} flops")
    for fault in faults:
        print(f"chain report: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)

    for number, chain in sorted(chains.items()):
        print(f"+length{number}={chain['length']}")


if __name__ == "__main__":
    main()
