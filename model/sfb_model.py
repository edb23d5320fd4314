"""Bit-exact signal-time model of Woad-SFB."""

import argparse
import sys
from collections import defaultdict
from dataclasses import dataclass, field

import coefficients
import sfb_vectors as vectors

BRANCHES = 8
GROUPS = 8
BINS = 64
DEFAULT_TAPS = 6

# Quantized twiddles W(m) = 2**14 * exp(+j*2*pi*m/8)
C = 11585
TWIDDLES = [
    (16384, 0), (C, C), (0, 16384), (-C, C),
    (-16384, 0), (-C, -C), (0, -16384), (C, -C),
]

LEVEL_SHIFTS = {1: (17, 9), 2: (20, 8)}  # IDFT rounding, result rounding

# A strobe this close to an acting strobe is inside its swap window
LATE_WINDOW_SAMPLES = 8

ZERO = (0, 0)


class ModelError(Exception):
    pass


# ARITHMETIC

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def idft(inputs):
    spectrum = []
    for p in range(BRANCHES):
        real = 0
        imaginary = 0
        for k, (a, b) in enumerate(inputs):
            c, d = TWIDDLES[k * p % BRANCHES]
            real += a * c - b * d
            imaginary += a * d + b * c
        spectrum.append((real, imaginary))
    return spectrum


class PolyphaseNode:
    """One node of the tree: IDFT, branch rounding and the TAPS-deep polyphase filter."""

    def __init__(self, level, taps=DEFAULT_TAPS, limit=saturate):
        self.level = level
        self.taps = taps
        self.limit = limit
        self.coefficients = coefficients.quantized(taps)
        self.input_shift, self.output_shift = LEVEL_SHIFTS[level]
        self.branch_saturations = 0
        self.result_saturations = 0
        self.restart()

    def restart(self):
        self.history = [[ZERO] * self.taps for _ in range(BRANCHES)]
        self.rounds = 0

    def _clip(self, value, bits, counter):
        limited = self.limit(value, bits)
        if limited != value or saturate(value, bits) != value:
            setattr(self, counter, getattr(self, counter) + 1)
        return limited

    def run(self, inputs):
        outputs = []
        for p, (real, imaginary) in enumerate(idft(inputs)):
            branch = (
                self._clip(rnd(real, self.input_shift), 12, "branch_saturations"),
                self._clip(rnd(imaginary, self.input_shift), 12, "branch_saturations"),
            )
            history = self.history[p]
            history.insert(0, branch)
            history.pop()
            sum_i = 0
            sum_q = 0
            for t, (value_i, value_q) in enumerate(history):
                h = self.coefficients[p + BRANCHES * t]
                sum_i += h * value_i
                sum_q += h * value_q
            outputs.append((
                self._clip(rnd(sum_i, self.output_shift), 16, "result_saturations"),
                self._clip(rnd(sum_q, self.output_shift), 16, "result_saturations"),
            ))
        self.rounds += 1
        return outputs


# PLANS

@dataclass(frozen=True)
class Plan:
    divided: int = 0
    enabled: int = 0

    def is_divided(self, group):
        return bool(self.divided >> group & 1)

    def is_enabled(self, bin_index):
        return bool(self.enabled >> bin_index & 1)

    def legality_errors(self):
        errors = []
        if self.divided == 0xFF:
            errors.append("no undivided coarse bin")
        for group in range(GROUPS):
            wide = 8 * group + 4
            if self.is_divided(group):
                if self.is_enabled(wide):
                    errors.append(f"bin {wide} enabled in divided coarse bin {group}")
            else:
                others = [8 * group + k for k in range(BRANCHES) if k != 4]
                for bin_index in others:
                    if self.is_enabled(bin_index):
                        errors.append(f"bin {bin_index} enabled in undivided coarse bin {group}")
        return errors

    @property
    def legal(self):
        return not self.legality_errors()

    def node_bins(self, group):
        if not self.is_divided(group):
            return []
        return [8 * group + k for k in range(BRANCHES) if self.is_enabled(8 * group + k)]

    def node_active(self, group):
        return bool(self.node_bins(group))

    def active_nodes(self):
        return [group for group in range(GROUPS) if self.node_active(group)]

    def sources(self):
        """Level-two source of each coarse bin: ('node', c), ('wide', bin) or absent."""
        found = {}
        for group in range(GROUPS):
            if self.node_active(group):
                found[group] = ("node", group)
            elif not self.is_divided(group) and self.is_enabled(8 * group + 4):
                found[group] = ("wide", 8 * group + 4)
        return found

    def changed_groups(self, other):
        return self.divided ^ other.divided

    def starts_nodes(self, old):
        return [group for group in self.active_nodes() if not old.node_active(group)]


EMPTY_PLAN = Plan(0, 0)


# SIGNAL-TIME MODEL

@dataclass
class Epoch:
    plan: Plan
    samples: dict = field(default_factory=lambda: defaultdict(list))
    changed: int = 0


@dataclass
class Section:
    epochs: list
    outputs: list = field(default_factory=list)
    complete: bool = True
    node_rounds: list = field(default_factory=list)
    wide_reads: list = field(default_factory=list)
    level2_rounds: list = field(default_factory=list)

    def credit_returns(self):
        """Credits per group from the last reset or the group's last regroup on."""
        totals = []
        for group in range(GROUPS):
            start = 0
            for index, epoch in enumerate(self.epochs):
                if epoch.changed >> group & 1:
                    start = index
            reads = sum(self.node_rounds[e][group] + self.wide_reads[e][group]
                        for e in range(start, len(self.epochs)))
            totals.append(32 + reads)
        return totals


@dataclass
class ModelResult:
    sections: list
    checks: list
    branch_saturations: dict
    result_saturations: dict

    def expect_words(self):
        words = []
        for index, section in enumerate(self.sections):
            words += [vectors.pack_output(i, q) for i, q in section.outputs]
            if index < len(self.sections) - 1:
                words.append(vectors.EXPECT_SECTION << 60 | len(section.outputs))
        words.append(vectors.EXPECT_END << 60)
        return words


class StatusModel:
    """STATUS bits 8:0 as the ring reads them when the bench checks."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.armed = False
        self.refused = False
        self.underflow = False
        self.overflow = False
        self.late_strobe = False

    def clear(self):
        self.refused = False
        self.underflow = False
        self.overflow = False
        self.late_strobe = False

    def word(self, swap=False, running=False):
        bits = {
            vectors.STATUS_ARMED: self.armed,
            vectors.STATUS_REFUSED: self.refused,
            vectors.STATUS_SWAP: swap,
            vectors.STATUS_RUNNING: running,
            vectors.STATUS_UNDERFLOW: self.underflow,
            vectors.STATUS_OVERFLOW: self.overflow,
            vectors.STATUS_LATE_STROBE: self.late_strobe,
        }
        return sum(int(value) << bit for bit, value in bits.items())


class SignalModel:
    """Expected composite samples and status for a stimulus sequence."""

    def __init__(self, taps=DEFAULT_TAPS, limit=saturate):
        self.taps = taps
        self.limit = limit
        self.branch_saturations = {1: 0, 2: 0}
        self.result_saturations = {1: 0, 2: 0}

    def run(self, operations):
        sections = []
        checks = []
        status = StatusModel()
        epochs = [Epoch(EMPTY_PLAN)]
        armed_plan = None
        staged_low = 0
        staged_high = 0
        since_strobe = None
        window_open = False

        for index, operation in enumerate(operations):
            if isinstance(operation, vectors.Sample):
                plan = epochs[-1].plan
                if operation.superframe:
                    late = window_open and since_strobe is not None and since_strobe < LATE_WINDOW_SAMPLES
                    if late:
                        status.late_strobe = True
                    elif armed_plan is not None:
                        old = plan
                        plan = armed_plan
                        armed_plan = None
                        status.armed = False
                        changed = old.changed_groups(plan)
                        if changed != operation.changed:
                            raise ModelError(f"word {index}: strobe marks changed groups "
                                             f"{operation.changed:#04x}, plan changes {changed:#04x}")
                        epochs.append(Epoch(plan, changed=changed))
                        since_strobe = 0
                        window_open = bool(old.sources())
                    elif operation.changed:
                        raise ModelError(f"word {index}: changed groups marked on a strobe that does not act")
                if since_strobe is not None:
                    since_strobe += 1
                if operation.no_credit:
                    status.overflow = True
                    continue
                if not plan.is_enabled(operation.bin):
                    raise ModelError(f"word {index}: sample for disabled bin {operation.bin} "
                                     "without no_credit")
                value = ZERO if operation.withhold else (operation.i, operation.q)
                if operation.withhold:
                    status.underflow = True
                epochs[-1].samples[operation.bin].append(value)
            elif isinstance(operation, vectors.EnableLo):
                staged_low = operation.value
            elif isinstance(operation, vectors.EnableHi):
                staged_high = operation.value
            elif isinstance(operation, vectors.Commit):
                plan = Plan(operation.divided, staged_high << 32 | staged_low)
                status.clear()
                if plan.legal:
                    armed_plan = plan
                    status.armed = True
                else:
                    status.refused = True
                if operation.expect_refused == plan.legal:
                    raise ModelError(f"word {index}: expect_refused={operation.expect_refused} "
                                     f"but the plan is {'legal' if plan.legal else 'illegal'}")
            elif isinstance(operation, vectors.CheckStatus):
                known = operation.known
                value = status.word(known.get("swap", False), known.get("running", False))
                checks.append((index, value))
                # a read that finds the swap over lets the next strobe act
                if known.get("swap") is False:
                    window_open = False
            elif isinstance(operation, vectors.CoreReset):
                sections.append(self.evaluate(epochs, complete=False))
                epochs = [Epoch(EMPTY_PLAN)]
                armed_plan = None
                status.reset()
                since_strobe = None
                window_open = False
            elif isinstance(operation, vectors.End):
                break

        sections.append(self.evaluate(epochs, complete=True))
        return ModelResult(sections, checks, dict(self.branch_saturations), dict(self.result_saturations))

    def _node(self, level):
        return PolyphaseNode(level, self.taps, self.limit)

    def _collect(self, node):
        self.branch_saturations[node.level] += node.branch_saturations
        self.result_saturations[node.level] += node.result_saturations

    def evaluate(self, epochs, complete):
        """Run level one and level two over a section's superframes."""
        count = len(epochs)
        queues = defaultdict(list)
        for number, epoch in enumerate(epochs):
            for bin_index, values in epoch.samples.items():
                queues[bin_index] += [(number, value) for value in values]
        pointer = defaultdict(int)
        node_rounds = [[0] * GROUPS for _ in range(count)]
        wide_reads = [[0] * GROUPS for _ in range(count)]
        level2_rounds = [0] * count

        def remaining(stream, position, number=None):
            items = stream[position:]
            if number is None:
                return len(items)
            return sum(1 for tag, _ in items if tag <= number)

        # LEVEL ONE
        coarse = {group: [] for group in range(GROUPS)}
        for group in range(GROUPS):
            node = self._node(1)
            was_active = False
            for number, epoch in enumerate(epochs):
                bins = epoch.plan.node_bins(group)
                if not bins:
                    was_active = False
                    continue
                if not was_active:
                    node.restart()
                was_active = True
                last = number == count - 1
                if last:
                    rounds = min(remaining(queues[b], pointer[b]) for b in bins)
                else:
                    rounds = remaining(queues[bins[0]], pointer[bins[0]], number)
                for _ in range(rounds):
                    inputs = [ZERO] * BRANCHES
                    for b in bins:
                        if pointer[b] >= len(queues[b]):
                            raise ModelError(f"node {group}: bin {b} has no sample for its round")
                        tag, value = queues[b][pointer[b]]
                        pointer[b] += 1
                        if tag > number:
                            raise ModelError(f"node {group}: bin {b} is not aligned with bin {bins[0]}")
                        inputs[b - 8 * group] = value
                    coarse[group] += [(number, y) for y in node.run(inputs)]
                node_rounds[number][group] = rounds
                if not last:
                    for b in bins:
                        if remaining(queues[b], pointer[b], number):
                            raise ModelError(f"node {group}: bin {b} keeps old samples after the swap")
            self._collect(node)

        # LEVEL TWO
        level2 = self._node(2)
        running = False
        outputs = []
        for number, epoch in enumerate(epochs):
            sources = epoch.plan.sources()
            if not sources:
                running = False
                continue

            def stream(kind, key):
                return coarse[key] if kind == "node" else queues[key]

            # Level two that enters a superframe stopped starts only once every source holds
            # data. If one never does, the superframe gives no composite sample, and the coarse
            # results of a node that the next plan does not run are dropped.
            last = number == count - 1
            if not running and not last and not all(
                    remaining(stream(*source), pointer[source], number) for source in sources.values()):
                following = epochs[number + 1].plan
                for group, source in sources.items():
                    if source[0] == "node" and not following.node_active(group):
                        pointer[source] += remaining(stream(*source), pointer[source], number)
                continue
            if not running:
                level2.restart()
                running = True

            if last:
                rounds = min(remaining(stream(*source), pointer[source]) for source in sources.values())
            else:
                reference = sources[min(sources)]
                rounds = remaining(stream(*reference), pointer[reference], number)
            for _ in range(rounds):
                inputs = [ZERO] * BRANCHES
                for group, source in sources.items():
                    items = stream(*source)
                    if pointer[source] >= len(items):
                        raise ModelError(f"level two: source {source} has no data")
                    tag, (i, q) = items[pointer[source]]
                    pointer[source] += 1
                    if tag > number:
                        raise ModelError(f"level two: source {source} is not aligned with the reference")
                    if source[0] == "wide":
                        inputs[group] = (8 * i, 8 * q)
                        wide_reads[number][group] += 1
                    else:
                        inputs[group] = (i, q)
                outputs += level2.run(inputs)
            level2_rounds[number] = rounds
            if not last:
                for source in sources.values():
                    if remaining(stream(*source), pointer[source], number):
                        raise ModelError(f"level two: source {source} keeps old data after the swap")
        self._collect(level2)

        return Section(epochs, outputs, complete, node_rounds, wide_reads, level2_rounds)


# FILES

def load_stimulus(path):
    return [vectors.decode(word) for word in vectors.read_words(path)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--expect", help="compare against this expected-output file")
    arguments = parser.parse_args()

    result = SignalModel(arguments.taps).run(load_stimulus(arguments.stimulus))
    words = result.expect_words()
    for number, section in enumerate(result.sections):
        print(f"section {number}: {len(section.outputs)} composite samples, "
              f"{len(section.epochs) - 1} plan swaps")
    if arguments.expect:
        expected = vectors.read_words(arguments.expect)
        if expected != words:
            print("MISMATCH against", arguments.expect)
            sys.exit(1)
        print("match")


if __name__ == "__main__":
    main()
