"""Generate the testbench cases in tests/cases from fixed seeds."""

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

import sfb_timing as timing
import sfb_vectors as vectors
from sfb_model import DEFAULT_TAPS, EMPTY_PLAN, GROUPS, TWIDDLES, Plan, SignalModel
from sfb_vectors import (
    CheckStatus, Commit, CoreReset, Drain, EnableHi, EnableLo, End, RingReset, Sample, Wait,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

LEGAL_NARROW = (0, 1, 2, 3, 5, 6, 7)
QPSK = ((1, 1), (1, -1), (-1, 1), (-1, -1))
MODERATE = 720
FULL_SCALE = 2047

# Rounds of signal between the point where the bench starts a commit and the COMMIT word. The
# ring needs about 1,250 cycles (78 level-two rounds) for a commit, and the samples after the
# word wait for it, so the block must hold enough signal sent ahead of the word, with margin
# for a slower STATUS.pending.
COMMIT_LEAD = 176
SUPERFRAME = COMMIT_LEAD + 40
CHECK_GAP = 16

# Seven nodes started at the minimum lead. In the estimate the wait after the wide superframe
# leaves 20 old level-two rounds at the strobe for waits of 181 to 196 cycles, so 188 sits in
# the middle. The wait after the strobe puts the last first sample of the new plan at 94 cycles.
SEVEN_ROUNDS = 160
SEVEN_COMMIT = 120
WIDE_ROUNDS = 160
MINIMUM_OLD_ROUNDS = 20
MINIMUM_LEAD_WAIT = 188
FIRST_SAMPLE_WAIT = 44

# Sections ended by a core reset pulse in scan mode. In simulation the core's acknowledge of a
# command was high from about 150 ns to 260 ns after the ring edge that samples the frame's last
# bit. A pulse at 166 ns comes before the ring has seen it and one at 220 ns after, so the two
# take both outcomes that the specification allows: the command done again after the reset, or
# not.
PULSE_ROUNDS = 96
REPEAT_NS = 166
NO_REPEAT_NS = 220


@dataclass
class ScanReset(CoreReset):
    """A core reset pulse shorter than a clk cycle, given with scan_mode high.

    The bench gives it just after a level-two round starts or, with command_ns, that long after
    the ring edge that samples the last bit of the next command frame. The model takes it as any
    core reset.
    """
    cycles: int = 0
    drive_valid: bool = False
    command_ns: int = 0

    def encode(self):
        return vectors.OP_CORE_RESET << 60 | int(self.command_ns > 0) << 18 | 1 << 17 | self.command_ns


def make_plan(nodes=None, wide=()):
    divided = 0
    enabled = 0
    for group, ks in (nodes or {}).items():
        divided |= 1 << group
        for k in ks:
            enabled |= 1 << (8 * group + k)
    for group in wide:
        enabled |= 1 << (8 * group + 4)
    return Plan(divided, enabled)


class Carrier:
    def __init__(self, rng, kind, amplitude):
        self.rng = rng
        self.kind = kind
        self.amplitude = amplitude

    def next(self):
        if self.kind == "qpsk":
            i, q = self.rng.choice((-1, 1), size=2)
            return int(i * self.amplitude), int(q * self.amplitude)
        i, q = self.rng.choice((-3, -1, 1, 3), size=2)
        return int(round(i * self.amplitude / 3)), int(round(q * self.amplitude / 3))


class Case:
    def __init__(self, name, seed, taps=DEFAULT_TAPS):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.ops = []
        self.plan = EMPTY_PLAN
        self.armed = None
        self.carriers = {}
        self.timing = timing.TimingParameters()
        self.minimum_lead = []  # strobe words that must leave exactly the minimum old lead

    # CONTROL WORDS

    def commit(self, plan, refused=False):
        self.ops += [
            EnableLo(plan.enabled & 0xFFFFFFFF),
            EnableHi(plan.enabled >> 32),
            Commit(plan.divided, refused),
        ]
        if not refused:
            self.armed = plan

    def check(self, swap=None, running=None, mask=vectors.STATUS_ALL):
        known = {}
        if swap is None:
            mask &= ~(1 << vectors.STATUS_SWAP)
        else:
            known["swap"] = swap
        if running is None:
            mask &= ~(1 << vectors.STATUS_RUNNING)
        else:
            known["running"] = running
        self.ops.append(CheckStatus(0, mask, known))

    def settled_check(self, **arguments):
        """Check STATUS once every earlier sample has been sent."""
        self.ops.append(Wait(0))
        self.check(**arguments)

    def check_later(self, events, at, **arguments):
        """Check STATUS in traffic: every sample before round at is sent, the read comes later.

        The bench reads STATUS while the sender works off what it has queued, so the read goes
        CHECK_GAP rounds after the point that it checks, and the nodes keep their samples.
        """
        events.setdefault(at, []).append(lambda: self.wait(0))
        events.setdefault(at + CHECK_GAP, []).append(lambda: self.check(**arguments))

    def wait(self, cycles):
        self.ops.append(Wait(cycles))

    def core_reset(self, operation):
        self.ops.append(operation)
        self.plan = EMPTY_PLAN
        self.armed = None

    # SIGNAL

    def carrier(self, bin_index, kind=None, amplitude=MODERATE):
        if bin_index not in self.carriers:
            kind = kind or ("qpsk" if self.rng.random() < 0.5 else "qam16")
            self.carriers[bin_index] = Carrier(self.rng, kind, amplitude)
        return self.carriers[bin_index]

    def slots(self, plan, rounds, lead_rounds=None):
        """Samples of one superframe in signal-time order, one list per level-two round.

        When level two is stopped, the first rounds of every node go ahead of the wide carriers,
        so that level two starts with the nodes several rounds ahead.
        """
        if lead_rounds is None:
            lead_rounds = 0 if self.plan.sources() else 4
        sources = plan.sources()
        result = []
        for r in range(rounds):
            slot = []
            if r % 8 == 0:
                for group in plan.active_nodes():
                    for position, bin_index in enumerate(plan.node_bins(group)):
                        i, q = self.carrier(bin_index).next()
                        slot.append(Sample(bin_index, i, q, round_first=position == 0))
            for group, (kind, key) in sorted(sources.items()):
                if kind == "wide":
                    i, q = self.carrier(key).next()
                    slot.append(Sample(key, i, q, round_first=True))
            result.append(slot)
        if lead_rounds:
            narrow = [s for s in result[0] if plan.is_divided(s.bin >> 3)]
            wide = [s for s in result[0] if not plan.is_divided(s.bin >> 3)]
            for r in range(8, min(8 * lead_rounds, rounds), 8):
                pulled = [s for s in result[r] if plan.is_divided(s.bin >> 3)]
                result[r] = [s for s in result[r] if not plan.is_divided(s.bin >> 3)]
                narrow += pulled
            result[0] = narrow + wide
        return result

    def _strobe_rank(self, sample, old, new):
        group = sample.bin >> 3
        changed = (old.divided ^ new.divided) >> group & 1
        old_busy = any(old.is_enabled(8 * group + k) for k in range(8))
        if changed:
            return 3 if old_busy else 1
        if new.is_divided(group):
            return 0
        return 2 if old_busy else 1

    def superframe(self, plan, rounds=None, slots=None, events=None, after_strobe=None):
        if plan != self.armed:
            raise ValueError(f"{self.name}: superframe for a plan that is not armed")
        slots = slots if slots is not None else self.slots(plan, rounds)
        events = events or {}
        old = self.plan
        changed = old.divided ^ plan.divided

        first_slot = slots[0]
        candidates = [s for s in first_slot if s.round_first]
        strobe = min(candidates, key=lambda s: (self._strobe_rank(s, old, plan), s.bin))
        if self._strobe_rank(strobe, old, plan) == 3:
            raise ValueError(f"{self.name}: strobe sample only in a changed group with old traffic")
        group = strobe.bin >> 3
        leading = [s for s in first_slot if s is strobe]
        if plan.is_divided(group):
            leading = [s for s in first_slot if s.bin >> 3 == group]
        slots[0] = leading + [s for s in first_slot if not any(s is lead for lead in leading)]
        strobe.superframe = True
        strobe.changed = changed
        self.plan = plan
        self.armed = None

        for r, slot in enumerate(slots):
            for event in events.get(r, []):
                event()
            for position, sample in enumerate(slot):
                self.ops.append(sample)
                if r == 0 and position == 0:
                    self.ops += list(after_strobe if after_strobe is not None else [Wait(0)])
        for event in events.get(len(slots), []):
            event()
        return slots

    def finish(self):
        """Strobe into the armed plan without enabled bins, so that level two stops."""
        if self.armed is None or self.armed.enabled:
            raise ValueError(f"{self.name}: the closing plan is not armed")
        self.ops.append(Sample(0, superframe=True, no_credit=True,
                               changed=self.plan.divided ^ self.armed.divided))
        self.plan = self.armed
        self.armed = None
        self.ops.append(Drain())
        self.settled_check(swap=False, running=False)
        self.ops.append(End())

    def close_at(self, plan):
        return lambda: self.commit(Plan(plan.divided, 0))


def find(slots, bin_index, occurrence):
    seen = 0
    for slot in slots:
        for sample in slot:
            if sample.bin == bin_index and not sample.no_credit:
                if seen == occurrence:
                    return sample
                seen += 1
    raise KeyError((bin_index, occurrence))


# CASES

def case_workload(taps):
    case = Case("workload", 101, taps)
    nodes = {group: LEGAL_NARROW for group in (0, 1, 2, 4, 5, 6, 7)}
    plan = make_plan(nodes, wide=(3,))
    case.commit(plan)
    case.superframe(plan, 448, events={160: [case.close_at(plan)]})
    case.finish()
    return case


def case_latency(taps):
    case = Case("latency", 102, taps)
    plan = make_plan({0: LEGAL_NARROW})
    case.commit(plan)
    slots = case.slots(plan, 184, lead_rounds=0)
    find(slots, 7, 0).latency_mark = True

    # The second round must not reach the engine before level two starts (25 cycles after the
    # marked sample), nor after the node falls due at the following level-one slot (33).
    case.superframe(plan, slots=slots, after_strobe=[], events={
        1: [lambda: case.wait(19)],
        160: [case.close_at(plan)],
    })
    case.finish()
    return case


def case_swap_divide(taps, strobe_wait=None, first_wait=None):
    case = Case("swap_divide", 103, taps)
    seven = make_plan({group: LEGAL_NARROW for group in range(7)}, wide=(7,))
    first = make_plan({3: (0, 2, 5, 7), 4: LEGAL_NARROW, 6: (1, 3, 6)}, wide=(0, 1, 2, 5, 7))
    second = make_plan({1: LEGAL_NARROW, 2: (0, 1, 3, 6), 3: (0, 2, 5, 7), 4: LEGAL_NARROW, 6: ()},
                       wide=(0, 5, 7))
    wide = make_plan(wide=range(GROUPS))
    wait = MINIMUM_LEAD_WAIT if strobe_wait is None else strobe_wait
    first_wait = FIRST_SAMPLE_WAIT if first_wait is None else first_wait

    # Seven nodes after the reset, in signal-time order: level two waits until no node is ready.
    case.commit(seven)
    slots = case.slots(seven, SEVEN_ROUNDS, lead_rounds=0)
    case.superframe(seven, slots=slots, events={SEVEN_COMMIT: [lambda: case.commit(first)]})

    case.superframe(first, SUPERFRAME, events={COMMIT_LEAD: [lambda: case.commit(second)]})
    case.superframe(second, SUPERFRAME, events={COMMIT_LEAD: [lambda: case.commit(wide)]})

    # The sender ends the wide superframe with full FIFOs, and the wait lets level two read them
    # down to the minimum old lead before the strobe that starts seven nodes.
    case.superframe(wide, WIDE_ROUNDS, events={
        SEVEN_COMMIT: [lambda: case.commit(seven)],
        WIDE_ROUNDS: [lambda: case.wait(wait)],
    })
    slots = case.superframe(seven, SEVEN_ROUNDS, after_strobe=[Wait(first_wait)],
                            events={SEVEN_COMMIT: [case.close_at(seven)]})
    case.minimum_lead.append(next(index for index, op in enumerate(case.ops) if op is slots[0][0]))
    case.finish()
    return case


def case_swap_merge(taps):
    case = Case("swap_merge", 104, taps)
    first = make_plan({1: LEGAL_NARROW, 2: (1, 2, 6), 3: (0, 1, 2), 5: (0, 3, 5, 7)}, wide=(0, 6))
    second = make_plan({3: (1, 3, 5, 6), 5: (0, 3, 5, 7)}, wide=(0, 1, 2, 6))
    case.commit(first)
    case.superframe(first, SUPERFRAME, events={COMMIT_LEAD: [lambda: case.commit(second)]})
    case.superframe(second, SUPERFRAME, events={COMMIT_LEAD: [case.close_at(second)]})
    case.finish()
    return case


def peak_round(rng, samples, positions):
    """Turn one round of full-scale QPSK into the symbols that drive one IDFT output to its peak."""
    branch = int(rng.choice((1, 3, 5, 7)))
    imaginary = bool(rng.integers(2))
    sign = int(rng.choice((-1, 1)))
    for sample, k in zip(samples, positions):
        c, d = TWIDDLES[k * branch % 8]
        best = max(QPSK, key=lambda u: sign * (u[0] * d + u[1] * c if imaginary else u[0] * c - u[1] * d))
        sample.i = best[0] * FULL_SCALE
        sample.q = best[1] * FULL_SCALE


def case_full_scale(taps):
    case = Case("full_scale", 105, taps)
    first = make_plan({0: LEGAL_NARROW})
    second = make_plan(wide=range(GROUPS))
    for bin_index in range(64):
        case.carrier(bin_index, "qpsk", FULL_SCALE)

    # Every third round of the group, and every fourth level-two round of the wide carriers,
    # carries the worst-case symbols, so both IDFTs saturate many times.
    case.commit(first)
    slots = case.slots(first, 184)
    rounds = [[s for slot in slots for s in slot if s.bin // 8 == 0][7 * n:7 * n + 7] for n in range(23)]
    for samples in rounds[::3]:
        peak_round(case.rng, samples, [s.bin % 8 for s in samples])
    case.superframe(first, slots=slots, events={160: [lambda: case.commit(second)]})

    slots = case.slots(second, SUPERFRAME)
    for slot in slots[::4]:
        peak_round(case.rng, slot, [s.bin // 8 for s in slot])
    case.superframe(second, slots=slots, events={COMMIT_LEAD: [case.close_at(second)]})
    case.finish()
    return case


def case_commit_rules(taps):
    case = Case("commit_rules", 106, taps)
    no_undivided = Plan(0xFF, 1 << 1 | 1 << 9)
    guard_enabled = make_plan({2: (0, 1)}, wide=(5,))
    guard_enabled = Plan(guard_enabled.divided, guard_enabled.enabled | 1 << 20)
    undivided_other = make_plan({2: (0, 1)})
    undivided_other = Plan(undivided_other.divided, undivided_other.enabled | 1 << 41)
    first = make_plan({0: (0, 1, 2, 3), 2: (1, 5, 6, 7)})
    second = make_plan({0: (0, 1, 2, 3), 2: (), 5: LEGAL_NARROW})

    for plan in (no_undivided, guard_enabled, undivided_other):
        case.commit(plan, refused=True)
    case.check(swap=False, running=False)
    case.commit(first)
    case.check(swap=False, running=False)
    case.commit(guard_enabled, refused=True)
    case.check(swap=False, running=False)

    slots = case.slots(first, 264)
    find(slots, 8 * 2 + 1, 6).superframe = True
    case.superframe(first, slots=slots, events={160: [lambda: case.commit(second)]})

    slots = case.slots(second, 160)
    find(slots, 1, 0).superframe = True
    case.superframe(second, slots=slots, after_strobe=[], events={
        1: [lambda: case.settled_check(swap=True, running=True)],
        96: [case.close_at(second), lambda: case.check(swap=False, running=True)],
    })
    case.finish()
    return case


def case_underflow(taps):
    case = Case("underflow", 107, taps)
    plan = make_plan({2: (0, 1, 3, 5, 7)}, wide=(0,))
    case.commit(plan)
    slots = case.slots(plan, 440)

    narrow_round = 14
    narrow = find(slots, 19, narrow_round)
    narrow.withhold = True
    narrow.release = 32 + narrow_round + 1

    wide_index = 356
    wide = find(slots, 4, wide_index)
    wide.withhold = True
    wide.release = 32 + wide_index + 1

    # Status checks stop the sender, so each goes well after a withheld sample, where the
    # sender is again a full FIFO ahead of level two.
    events = {168 + COMMIT_LEAD: [case.close_at(plan), lambda: case.check(swap=False, running=True)]}
    case.check_later(events, 64, swap=False, running=True)
    case.check_later(events, 152, swap=False, running=True)
    case.check_later(events, 400, swap=False, running=True)
    case.superframe(plan, slots=slots, events=events)
    case.finish()
    return case


def case_overflow(taps):
    case = Case("overflow", 108, taps)
    plan = make_plan({3: (0, 2, 6)}, wide=(0, 1))
    case.commit(plan)
    slots = case.slots(plan, 256)

    head = []
    for r in range(32):
        sample = find(slots, 4, 0)
        head.append(sample)
        slots[r] = [s for s in slots[r] if s is not sample]
    extra = Sample(4, *case.carrier(4).next(), no_credit=True)
    slots.insert(0, head + [extra])

    def disabled_bins():
        case.ops.append(Sample(13, 100, -100, no_credit=True))
        case.ops.append(Sample(40, -5, 5, no_credit=True))

    # Level two waits for bin 12 and node 3 while the 33rd sample of bin 4 arrives.
    events = {
        1: [lambda: case.settled_check(swap=False, running=False)],
        COMMIT_LEAD: [case.close_at(plan), lambda: case.check(swap=False, running=True), disabled_bins],
    }
    case.check_later(events, COMMIT_LEAD + 8, swap=False, running=True)
    case.superframe(plan, slots=slots, after_strobe=[], events=events)
    case.finish()
    return case


def case_core_reset(taps):
    case = Case("core_reset", 109, taps)
    first = make_plan({1: (0, 1, 2), 5: LEGAL_NARROW}, wide=(0, 2))
    second = make_plan({0: (1, 2, 5), 4: LEGAL_NARROW}, wide=(3, 6))
    third = make_plan({0: (0, 3, 6, 7), 2: (1, 5)}, wide=(1, 5, 7))
    fourth = make_plan({0: LEGAL_NARROW, 6: (2, 3)}, wide=(3, 4))
    fifth = make_plan({0: (1, 2, 5, 6), 3: LEGAL_NARROW}, wide=(1, 7))
    case.commit(first)
    case.superframe(first, 112, events={104: [lambda: case.wait(0)]})
    case.core_reset(CoreReset(8, drive_valid=True))
    case.settled_check(swap=False, running=False)
    case.commit(second)
    case.check(swap=False, running=False)

    # Every later plan runs node 0, which a level-one result left over from a pulse would reach.
    case.superframe(second, PULSE_ROUNDS, events={PULSE_ROUNDS - 8: [lambda: case.wait(0)]})
    case.core_reset(ScanReset())
    case.settled_check(swap=False, running=False)
    case.commit(third)

    def cut_commit(plan, delay):
        case.core_reset(ScanReset(command_ns=delay))
        case.commit(plan)

    case.superframe(third, PULSE_ROUNDS, events={PULSE_ROUNDS: [lambda: cut_commit(fourth, REPEAT_NS)]})
    case.superframe(fourth, PULSE_ROUNDS, events={PULSE_ROUNDS: [lambda: cut_commit(fifth, NO_REPEAT_NS)]})
    case.superframe(fifth, SUPERFRAME, events={COMMIT_LEAD: [case.close_at(fifth)]})
    case.finish()
    return case


def case_ring_reset(taps):
    case = Case("ring_reset", 110, taps)
    case.timing.commit_extra_frames = 3
    first = make_plan({2: LEGAL_NARROW, 6: (2, 5)}, wide=(0, 4))
    second = make_plan({2: LEGAL_NARROW, 4: (0, 1, 2), 6: (2, 5)}, wide=(0,))
    case.commit(first)
    reset_round = 48
    case.superframe(first, reset_round + CHECK_GAP + COMMIT_LEAD + 24, events={
        reset_round: [lambda: case.wait(0)],
        reset_round + CHECK_GAP: [lambda: case.ops.append(RingReset(12, frame=True))],
        reset_round + CHECK_GAP + COMMIT_LEAD: [lambda: case.commit(second),
                                    lambda: case.check(swap=False, running=True)],
    })
    case.superframe(second, SUPERFRAME, events={COMMIT_LEAD: [case.close_at(second)]})
    case.finish()
    return case


def case_credit_window(taps):
    case = Case("credit_window", 111, taps)
    wide_plan = make_plan({2: (0, 1, 2, 3)}, wide=(0, 1, 3, 5, 7))
    divided_a = make_plan({1: LEGAL_NARROW, 2: (0, 1, 2, 3), 3: (0, 2, 5), 5: (1, 3, 6, 7), 7: (0, 7)},
                          wide=(0,))
    divided_b = make_plan({1: (2, 3), 2: (0, 1, 2, 3), 3: LEGAL_NARROW, 5: (0, 5), 7: (1, 2, 3, 6)},
                          wide=(0,))
    sequence = [wide_plan, divided_a, wide_plan, divided_b]
    waits = [None, 7, 10, 12]
    rounds = COMMIT_LEAD + 8

    case.commit(sequence[0])
    for number, plan in enumerate(sequence):
        following = sequence[number + 1] if number + 1 < len(sequence) else None
        length = rounds if following is not None else 56 + CHECK_GAP + COMMIT_LEAD + 24
        slots = case.slots(plan, length)
        events = {}
        if following is not None:
            changed = plan.divided ^ following.divided
            tail = []
            for r in range(length - 8, length):
                tail += [s for s in slots[r] if changed >> (s.bin >> 3) & 1]
                slots[r] = [s for s in slots[r] if not changed >> (s.bin >> 3) & 1]
            slots[-1] += tail
            events[COMMIT_LEAD] = [lambda following=following: case.commit(following)]
            if waits[number + 1]:
                events[length] = [lambda cycles=waits[number + 1]: case.wait(cycles)]
        else:
            # The read goes after the last swap, which lasts about 32 level-two rounds.
            case.check_later(events, 56, swap=False, running=True)
            events[56 + CHECK_GAP + COMMIT_LEAD] = [case.close_at(plan)]
        case.superframe(plan, slots=slots, events=events)
    case.finish()
    return case


def random_plan(rng, previous):
    while True:
        divided = 0
        enabled = 0
        for group in range(GROUPS):
            if rng.random() < 0.45:
                divided |= 1 << group
                for k in LEGAL_NARROW:
                    if rng.random() < 0.6:
                        enabled |= 1 << (8 * group + k)
            elif rng.random() < 0.6:
                enabled |= 1 << (8 * group + 4)
        plan = Plan(divided, enabled)
        wide = [k for k, (kind, _) in plan.sources().items() if kind == "wide"]
        if plan.legal and wide and len(plan.active_nodes()) >= 1 and plan != previous:
            return plan


def case_random(taps):
    case = Case("random", 112, taps)
    plans = []
    for _ in range(3):
        plans.append(random_plan(case.rng, plans[-1] if plans else None))
    case.commit(plans[0])
    for number, plan in enumerate(plans):
        if number + 1 < len(plans):
            following = plans[number + 1]
            event = [lambda following=following: case.commit(following)]
        else:
            event = [case.close_at(plan)]
        case.superframe(plan, SUPERFRAME, events={COMMIT_LEAD: event})
    case.finish()
    return case


# Idle cycles after each bin's first two samples, so that the port register holds every bin in
# cycles with no store behind it. The cycle estimate finds no underflow with these pauses.
GAP_CYCLES = 3
GAP_SAMPLES = 2


def case_gaps(taps):
    case = Case("gaps", 113, taps)
    nodes = {group: LEGAL_NARROW for group in (0, 1, 2, 4, 5, 6, 7)}
    plan = make_plan(nodes, wide=(3,))
    case.commit(plan)
    case.superframe(plan, 448, events={160: [case.close_at(plan)]})
    case.finish()
    paused = {}
    ops = []
    for operation in case.ops:
        ops.append(operation)
        if isinstance(operation, Sample) and not operation.no_credit:
            paused[operation.bin] = paused.get(operation.bin, 0) + 1
            if paused[operation.bin] <= GAP_SAMPLES:
                ops.append(Wait(GAP_CYCLES))
    case.ops = ops
    return case


CASES = [
    case_workload, case_latency, case_swap_divide, case_swap_merge, case_full_scale,
    case_commit_rules, case_underflow, case_overflow, case_core_reset, case_ring_reset,
    case_credit_window, case_random, case_gaps,
]


# CHECKS AND FILES

def build(case_function, taps=DEFAULT_TAPS):
    case = case_function(taps)
    model = SignalModel(taps)
    result = model.run(case.ops)
    checks = iter(result.checks)
    for index, operation in enumerate(case.ops):
        if isinstance(operation, CheckStatus):
            check_index, value = next(checks)
            assert check_index == index
            operation.expected = value & operation.mask
    return case, result


def verify(case, report):
    """Problems that the cycle estimate finds with a case, as a list of strings."""
    problems = list(report.lead_rule_errors())
    for index in case.minimum_lead:
        rounds = [strobe.old_rounds for strobe in report.strobes if strobe.index == index and strobe.acted]
        if rounds != [MINIMUM_OLD_ROUNDS]:
            problems.append(f"strobe word {index}: old level-two rounds {rounds}, "
                            f"not the minimum {MINIMUM_OLD_ROUNDS}")
    withheld = [op for op in case.ops if isinstance(op, Sample) and op.withhold]
    expected_underflows = sorted(str(op.bin) for op in withheld)
    seen = sorted(str(bin_index) for _, _, bin_index in report.underflows)
    if seen != expected_underflows:
        problems.append(f"underflows on bins {seen}, intended {expected_underflows}")
    dropped = sorted(index for index, op in enumerate(case.ops) if isinstance(op, Sample) and op.no_credit)
    seen_drops = sorted(index for _, _, _, index in report.overflows)
    if seen_drops != dropped:
        problems.append(f"dropped words {seen_drops}, intended {dropped}")
    if any(count != 32 for count in report.final_credits):
        problems.append(f"credits at the end {report.final_credits}")
    core_bits = (1 << vectors.STATUS_WRITE_REFUSED) - 1
    for index, operation in enumerate(case.ops):
        if not isinstance(operation, CheckStatus):
            continue
        mask = operation.mask & core_bits
        reads = report.status_reads.get(index, {})
        for moment in ("early", "read"):
            if moment in reads and (reads[moment] ^ operation.expected) & mask:
                problems.append(f"status word {index}: estimate {reads[moment]:03x} at the {moment} "
                                f"point, expected {operation.expected:03x} under {mask:03x}")
    return problems


def write_case(case, result, directory):
    stimulus = [op.encode() for op in case.ops]
    vectors.write_words(os.path.join(directory, f"{case.name}.stim.hex"), stimulus)
    credits = " ".join(str(count) for count in result.sections[-1].credit_returns())
    vectors.write_words(
        os.path.join(directory, f"{case.name}.expect.hex"),
        result.expect_words(),
        comments=[f"credits returned per group 0 to 7 after the last reset or regroup: {credits}"],
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--no-timing", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    failed = False
    print(f"{'case':14} {'stimulus':>8} {'outputs':>8} {'cycles':>7}  notes")
    for function in CASES:
        case, result = build(function, arguments.taps)
        write_case(case, result, arguments.out)
        outputs = sum(len(section.outputs) for section in result.sections)
        cycles = ""
        notes = []
        if not arguments.no_timing:
            report = timing.estimate(case.ops, case.timing)
            cycles = report.cycles
            problems = verify(case, report)
            failed |= bool(problems)
            notes += problems
            for _, _, latency in report.latency:
                notes.append(f"latency {latency}")
        print(f"{case.name:14} {len(case.ops):8} {outputs:8} {cycles:>7}  {'; '.join(notes)}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
