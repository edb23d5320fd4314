"""Cycle estimate of a stimulus run, from the bench's sender and the block's scheduling rules."""

import heapq
import math
from collections import deque
from dataclasses import dataclass, field

import sfb_vectors as vectors
from sfb_model import EMPTY_PLAN, GROUPS, Plan

FIFO_DEPTH = 32
COARSE_READY_LEAD = 56
COARSE_DUE_LEAD = 12
COARSE_FORCE_LEAD = 1
START_WAIT = 3
BOOKED_START = 25      # last booked level-one slot to level two's start, at pick times
MET_ROUNDS = 7         # rounds counted in one group of rounds that meet
SLOT_PITCH = 16
DEFICIT_LIMIT = 31


@dataclass
class TimingParameters:
    frame_cycles: int = 206      # one 40-bit ring frame and three idle cycles at 25 MHz
    poll_sample: int = 48        # a read takes the register once the address has arrived
    status_settle: int = 64      # the bench's wait before it reads STATUS
    status_lag: int = 60         # two status transfers from the core to the ring
    commit_extra_frames: int = 0  # interrupted commands of the ring reset run
    clk_ns: float = 8.333
    pending_settle: int = 100    # command acted on until pending reads low
    visible_delay: int = 3       # port cycle to the first pick that sees the sample
    coarse_delay: int = 22       # level-one pick to coarse samples readable by level two
    credit_delay: int = 2        # read command to pending credit
    output_delay: int = 21       # level-two pick to the first out_valid
    ring_cycle: float = 4.8
    reset_release: int = 2
    limit: int = 200000


@dataclass
class StrobeReport:
    index: int
    sent: int
    acted: bool
    late: bool = False
    starts_nodes: list = field(default_factory=list)
    old_rounds: int = 0
    changed: int = 0
    old_sources: bool = False
    first_sample_delay: dict = field(default_factory=dict)
    credits_in_flight: list = field(default_factory=list)


@dataclass
class TimingReport:
    cycles: int = 0
    strobes: list = field(default_factory=list)
    underflows: list = field(default_factory=list)
    overflows: list = field(default_factory=list)
    output_times: list = field(default_factory=list)
    status_reads: dict = field(default_factory=dict)
    latency: list = field(default_factory=list)
    minimum_level2_stock: int = 99
    final_credits: list = field(default_factory=list)

    def lead_rule_errors(self):
        errors = []
        for strobe in self.strobes:
            if not strobe.acted or not strobe.starts_nodes or not strobe.old_sources:
                continue
            if strobe.old_rounds < 20:
                errors.append(f"strobe word {strobe.index}: {strobe.old_rounds} old level-two rounds left")
            for bin_index, delay in strobe.first_sample_delay.items():
                if delay is None or delay > 96:
                    errors.append(f"strobe word {strobe.index}: first sample of bin {bin_index} "
                                  f"after {delay} cycles")
        return errors


class Block:
    """Counts, plans and slots of the core, one clk cycle at a time."""

    def __init__(self, parameters, report):
        self.parameters = parameters
        self.report = report
        self.fifo = [deque() for _ in range(64)]
        self.deficit = [0] * 64
        self.current = EMPTY_PLAN
        self.old = EMPTY_PLAN
        self.armed = None
        self.swap = False
        self.remaining_old = [0] * GROUPS
        self.level2_old_rounds = 0
        self.level2_crossed = True
        self.level2_running = False
        self.level2_next = None
        self.coarse = [deque() for _ in range(GROUPS)]
        self.coarse_deficit = [0] * GROUPS
        self.last_start = -100
        self.last_booking = -100
        self.booked_rounds = 0
        self.first_ready = [False] * GROUPS
        self.node_phases = set()
        self.wide_met = set()
        self.last_node_pick = [-100] * GROUPS
        self.last_picked = GROUPS - 1
        self.generation = [0] * GROUPS
        self.old_generation = [0] * GROUPS
        self.scheduled_credits = []
        self.pending = [[] for _ in range(GROUPS)]
        self.credit_turn = 0
        self.last_output = -1
        self.last_emitted = (-1, None)
        self.registering = None
        self.in_reset_until = -1
        self.flags = {"refused": False, "underflow": False, "overflow": False, "late_strobe": False}

    # PORT

    def port(self, time, index, sample):
        self.registering = (time, index, sample)

    def _register(self, time):
        if self.registering is None:
            return
        sent, index, sample = self.registering
        self.registering = None
        if sample.superframe:
            self._strobe(time, index, sample)
        if not self.level2_running:
            if sample.bin % 8 != 4:
                self.node_phases.add(sent % SLOT_PITCH)
            elif sent % SLOT_PITCH in self.node_phases:
                self.wide_met.add(sample.bin // 8)
        plan = self.current
        bin_index = sample.bin
        if not plan.is_enabled(bin_index):
            self.flags["overflow"] = True
            self.report.overflows.append((time, bin_index, "disabled", index))
        elif self.deficit[bin_index] > 0:
            self.deficit[bin_index] -= 1
        elif len(self.fifo[bin_index]) >= FIFO_DEPTH:
            self.flags["overflow"] = True
            self.report.overflows.append((time, bin_index, "full", index))
        else:
            self.fifo[bin_index].append(sent + self.parameters.visible_delay)

    def _strobe(self, time, index, sample):
        strobe = StrobeReport(index=index, sent=time - 1, acted=False)
        self.report.strobes.append(strobe)
        if self.swap:
            strobe.late = True
            self.flags["late_strobe"] = True
            return
        if self.armed is None:
            return
        strobe.acted = True
        old = self.current
        new = self.armed
        self.armed = None
        self.old = old
        self.current = new
        self.swap = True
        strobe.starts_nodes = new.starts_nodes(old)
        strobe.old_sources = bool(old.sources())
        changed = old.changed_groups(new)
        strobe.changed = changed
        self.old_generation = list(self.generation)
        emitted_time, emitted_group = self.last_emitted
        if emitted_group is not None and emitted_time == time - 1 and changed >> emitted_group & 1:
            strobe.credits_in_flight.append((emitted_group, "port", 0))
        for group in range(GROUPS):
            if changed >> group & 1:
                self.generation[group] += 1
                if self.pending[group]:
                    strobe.credits_in_flight.append((group, "pending", len(self.pending[group])))
                self.pending[group] = []
                for credit_time, credit_group, generation in self.scheduled_credits:
                    if credit_group == group and generation != self.generation[group]:
                        strobe.credits_in_flight.append((group, "read", credit_time - time))
        for group in range(GROUPS):
            bins = old.node_bins(group)
            self.remaining_old[group] = max(0, self._count(bins[0])) if bins else 0
        reference = old.sources()
        rounds = 0
        if reference and (self.level2_running or self._old_startable(old)):
            kind, key = reference[min(reference)]
            if kind == "wide":
                rounds = max(0, self._count(key))
            else:
                rounds = len(self.coarse[key]) + 8 * self.remaining_old[key]
        self.level2_old_rounds = rounds
        self.level2_crossed = rounds == 0
        strobe.old_rounds = rounds
        if self.level2_crossed:
            self._cross()
        self._end_swap()

    def _count(self, bin_index):
        return len(self.fifo[bin_index]) - self.deficit[bin_index]

    def _old_startable(self, old):
        """Whether a stopped level two can still start on the old plan, counting stored rounds."""
        sources = old.sources()
        for kind, key in sources.values():
            if kind == "wide":
                if self._count(key) < self._wide_needed(old, key):
                    return False
            elif len(self.coarse[key]) // 8 + self.remaining_old[key] < 1:
                return False
        return True

    def _wide_needed(self, plan, key):
        """Samples that a wide bin holds before level two starts: one, or where node samples have
        been on its phase, one more for each 16 cycles of node rounds that can hold it up."""
        if key // 8 not in self.wide_met:
            return 1
        nodes = sum(1 for kind, _ in plan.sources().values() if kind != "wide")
        return 2 if nodes <= 2 else 3 if nodes <= 4 else 4

    def _dropped(self, group):
        """A node whose results level two no longer reads: it has crossed, and the plan stops the node."""
        return self.level2_crossed and not self.current.node_active(group)

    def _cross(self):
        self.level2_crossed = True
        if not self.current.sources():
            self.level2_running = False
            self.level2_next = None

    def _end_swap(self):
        if self.swap and self.level2_crossed and not any(self.remaining_old):
            self.swap = False

    # READS

    def _claim_bin(self, time, bin_index, who):
        queue = self.fifo[bin_index]
        if queue and queue[0] <= time:
            queue.popleft()
            return True
        self.flags["underflow"] = True
        self.report.underflows.append((time, who, bin_index))
        if queue:
            queue.popleft()
        else:
            self.deficit[bin_index] = min(self.deficit[bin_index] + 1, DEFICIT_LIMIT)
        return False

    def _credit(self, time, group, generation):
        heapq.heappush(self.scheduled_credits, (time, group, generation))

    def _level2_plan(self):
        return self.current if self.level2_crossed else self.old

    def _node_plan(self, group):
        return self.old if self.remaining_old[group] > 0 else self.current

    def _lead(self, group):
        lead = len(self.coarse[group])
        if not self.level2_crossed and not self.old.node_active(group) and self._node_plan(group) is self.current:
            lead += self.level2_old_rounds
        return lead

    def _level2_round(self, time):
        plan = self._level2_plan()
        old_plan = not self.level2_crossed
        for group, (kind, key) in sorted(plan.sources().items()):
            read = time + 1 + group
            if kind == "wide":
                stock = sum(1 for visible in self.fifo[key] if visible <= time)
                self.report.minimum_level2_stock = min(self.report.minimum_level2_stock, stock)
                self._claim_bin(time, key, "level2")
                generation = self.old_generation[group] if old_plan else self.generation[group]
                self._credit(read + self.parameters.credit_delay, group, generation)
            else:
                queue = self.coarse[key]
                stock = sum(1 for visible in queue if visible <= time)
                self.report.minimum_level2_stock = min(self.report.minimum_level2_stock, stock)
                if queue and queue[0] <= time:
                    queue.popleft()
                else:
                    self.flags["underflow"] = True
                    self.report.underflows.append((time, "level2", f"node {key}"))
                    if queue:
                        queue.popleft()
        first = time + self.parameters.output_delay
        self.report.output_times.append(first)
        self.last_output = first + 14
        self.last_start = time
        self.level2_next = time + 16
        if not self.level2_crossed:
            self.level2_old_rounds -= 1
            if self.level2_old_rounds == 0:
                self._cross()
                self._end_swap()

    def _level2_can_start(self, time):
        plan = self._level2_plan()
        sources = plan.sources()
        if not sources or time < self.last_start + 8:
            return False
        if time < self.last_booking + BOOKED_START:
            return False
        for kind, key in sources.values():
            queue = self.fifo[key] if kind == "wide" else self.coarse[key]
            if not queue or queue[0] + START_WAIT > time:
                return False
            wide_needed = self._wide_needed(plan, key)
            if kind == "wide" and (len(queue) < wide_needed or queue[wide_needed - 1] + START_WAIT > time):
                return False
        return True

    def _node_round(self, time, group):
        plan = self._node_plan(group)
        old_plan = self.remaining_old[group] > 0
        for bin_index in plan.node_bins(group):
            self._claim_bin(time, bin_index, f"node {group}")
        generation = self.old_generation[group] if old_plan else self.generation[group]
        self._credit(time + 8 + self.parameters.credit_delay, group, generation)
        self.coarse[group].extend([time + self.parameters.coarse_delay] * 8)
        self.last_start = time
        self.last_node_pick[group] = time
        self.last_picked = group
        if old_plan:
            self.remaining_old[group] -= 1
            self._end_swap()

    def _book(self, time):
        """Book a level-one slot for each node's first round as it becomes ready. A round ready less
        than a slot after the last booking meets the group booked before it, whose rounds may all
        be ready only as late as the last one in later periods."""
        for group in range(GROUPS):
            bins = self._node_plan(group).node_bins(group)
            ready = (bool(bins) and len(self.coarse[group]) < 8 and not self._dropped(group)
                     and all(self.fifo[b] and self.fifo[b][0] <= time for b in bins))
            if ready and not self.first_ready[group]:
                if time < self.last_booking + SLOT_PITCH:
                    self.last_booking = time + SLOT_PITCH * self.booked_rounds
                    self.booked_rounds = min(self.booked_rounds + 1, MET_ROUNDS)
                else:
                    self.last_booking = time
                    self.booked_rounds = 1
            self.first_ready[group] = ready

    def _pick_node(self, time):
        due = []
        ready = []
        for group in range(GROUPS):
            plan = self._node_plan(group)
            bins = plan.node_bins(group)
            if not bins:
                continue
            lead = self._lead(group)
            stored = all(self.fifo[b] and self.fifo[b][0] <= time for b in bins)
            if self._dropped(group):
                self.coarse[group].clear()
                if self.last_node_pick[group] != time - 8:
                    ready.append(group)
                continue
            if self.level2_running and (lead <= COARSE_FORCE_LEAD or (stored and lead <= COARSE_DUE_LEAD)):
                due.append(group)
                continue
            if lead > COARSE_READY_LEAD or self.last_node_pick[group] == time - 8:
                continue
            if stored:
                ready.append(group)
        if due:
            return min(due, key=lambda group: (self._lead(group), group))
        for offset in range(1, GROUPS + 1):
            group = (self.last_picked + offset) % GROUPS
            if group in ready:
                return group
        return None

    # CYCLE

    def cycle(self, time):
        """Advance one clk cycle; return the group on in_credit or None."""
        if time < self.in_reset_until:
            self.registering = None
            return None
        self._register(time)
        if self.level2_running:
            self.node_phases.clear()
            self.wide_met.clear()
        else:
            self._book(time)

        if self.level2_running and time == self.level2_next:
            self._level2_round(time)
        elif not self.level2_running and self._level2_can_start(time):
            self.level2_running = True
            self._level2_round(time)
        else:
            level_one_slot = (
                time - self.last_start >= 8
                if not self.level2_running
                else time == self.level2_next - 8
            )
            if level_one_slot:
                group = self._pick_node(time)
                if group is not None:
                    self._node_round(time, group)

        while self.scheduled_credits and self.scheduled_credits[0][0] <= time:
            _, group, generation = heapq.heappop(self.scheduled_credits)
            if generation == self.generation[group]:
                self.pending[group].append(generation)
        for offset in range(GROUPS):
            group = (self.credit_turn + offset) % GROUPS
            if self.pending[group]:
                self.pending[group].pop()
                self.credit_turn = (group + 1) % GROUPS
                self.last_emitted = (time, group)
                return group
        return None

    def commit(self, plan):
        for flag in self.flags:
            self.flags[flag] = False
        if plan.legal:
            self.armed = plan
        else:
            self.flags["refused"] = True

    def status(self):
        bits = [
            self.armed is not None, self.flags["refused"], self.swap, self.level2_running,
            self.flags["underflow"], self.flags["overflow"], self.flags["late_strobe"],
        ]
        return sum(int(bit) << position for position, bit in enumerate(bits))

    def quiet(self, time):
        return not self.level2_running and not self.swap and self.last_output < time


class Sender:
    """The bench's modulator: one queue per group, credits, barriers, withheld samples."""

    def __init__(self, operations, parameters, report, block_factory):
        self.operations = operations
        self.parameters = parameters
        self.report = report
        self.block_factory = block_factory
        self.block = block_factory()
        self.reader = 0
        self.state = None
        self.queues = [deque() for _ in range(GROUPS)]
        self.unsent = []
        self.unsent_set = set()
        self.unsent_strobes = []
        self.credits = [32] * GROUPS
        self.received = [0] * GROUPS
        self.ignore_until = [-1] * GROUPS
        self.staged = [0, 0]
        self.sent_at = {}
        self.probes = {}
        self.finished = False
        self.cut_command = 0  # cycles from the command frame to a pulse that cuts it
        self.reset_cycles()

    def reset_cycles(self):
        self.credits = [0] * GROUPS
        self.received = [0] * GROUPS
        self.block.pending = [[0] * 32 for _ in range(GROUPS)]

    def _min_unsent(self):
        while self.unsent and self.unsent[0] not in self.unsent_set:
            heapq.heappop(self.unsent)
        return self.unsent[0] if self.unsent else None

    def _min_unsent_strobe(self):
        while self.unsent_strobes and self.unsent_strobes[0] not in self.unsent_set:
            heapq.heappop(self.unsent_strobes)
        return self.unsent_strobes[0] if self.unsent_strobes else None

    def _all_sent_before(self, index):
        first = self._min_unsent()
        return first is None or first >= index

    def _advance_reader(self, time):
        while not self.finished:
            if self.state is not None and not self._state_done(time):
                return
            self.state = None
            if self.reader >= len(self.operations):
                self.finished = True
                return
            index = self.reader
            operation = self.operations[index]
            if isinstance(operation, vectors.Sample):
                self.queues[operation.bin >> 3].append((index, operation))
                heapq.heappush(self.unsent, index)
                self.unsent_set.add(index)
                if operation.superframe:
                    heapq.heappush(self.unsent_strobes, index)
            elif isinstance(operation, vectors.EnableLo):
                self.staged[0] = operation.value
            elif isinstance(operation, vectors.EnableHi):
                self.staged[1] = operation.value
            elif isinstance(operation, vectors.Commit):
                strobe = self._min_unsent_strobe()
                if strobe is not None and strobe < index:
                    self.state = ("strobes", index)
                    return
                plan = Plan(operation.divided, self.staged[1] << 32 | self.staged[0])
                cut = None
                if self.cut_command:
                    # The pulse clears the plan that the command armed, and the bench commits
                    # again if the core does not repeat the command.
                    cut = time + 4 * self.parameters.frame_cycles + self.cut_command
                    self.cut_command = 0
                self.state = ("commit", time, plan, None, index, cut)
                self.reader += 1
                return
            elif isinstance(operation, vectors.Wait):
                if not self._all_sent_before(index):
                    self.state = ("sent", index)
                    return
                self.state = ("until", time + operation.cycles)
            elif isinstance(operation, vectors.Drain):
                if not self._all_sent_before(index) or not self.block.quiet(time):
                    self.state = ("drain", index)
                    return
            elif isinstance(operation, vectors.CheckStatus):
                # The ring's copy of STATUS may lag the core by two status transfers.
                read = time + self.parameters.status_settle + self.parameters.poll_sample
                self.probes[read - self.parameters.status_lag] = (index, "early")
                self.probes[read] = (index, "read")
                self.state = ("until", time + self.parameters.status_settle + self.parameters.frame_cycles)
            elif isinstance(operation, vectors.CoreReset):
                if getattr(operation, "command_ns", 0):
                    self.cut_command = math.ceil(operation.command_ns / self.parameters.clk_ns)
                else:
                    self.state = ("until", self._core_reset(time, operation.cycles))
            elif isinstance(operation, vectors.RingReset):
                cycles = math.ceil(operation.cycles * self.parameters.ring_cycle) + self.parameters.frame_cycles
                self.state = ("until", time + cycles)
            elif isinstance(operation, vectors.End):
                self.finished = True
                return
            self.reader += 1

    def _core_reset(self, time, cycles):
        for queue in self.queues:
            for queued_index, _ in queue:
                self.unsent_set.discard(queued_index)
            queue.clear()
        release = time + cycles + self.parameters.reset_release
        self.block = self.block_factory()
        self.block.in_reset_until = release
        self.block.pending = [[0] * 32 for _ in range(GROUPS)]
        self.credits = [0] * GROUPS
        self.received = [0] * GROUPS
        self.ignore_until = [-1] * GROUPS
        return release

    def _state_done(self, time):
        kind = self.state[0]
        if kind == "until":
            return time >= self.state[1]
        if kind == "sent":
            return self._all_sent_before(self.state[1])
        if kind == "drain":
            return self._all_sent_before(self.state[1]) and self.block.quiet(time)
        if kind == "strobes":
            strobe = self._min_unsent_strobe()
            if strobe is None or strobe >= self.state[1]:
                return True
            return False
        if kind == "commit":
            _, start, plan, acted, index, cut = self.state
            written = start + (4 + self.parameters.commit_extra_frames) * self.parameters.frame_cycles
            if cut is not None:
                if time < cut:
                    return False
                self._core_reset(time, 0)
                self.state = ("commit", start, plan, None, index, None)
                return False
            if acted is None:
                if time >= written and not self.block.swap:
                    self.block.commit(plan)
                    self.state = ("commit", start, plan, time, index, None)
                return False
            settled = acted + self.parameters.pending_settle
            polls = max(0, math.ceil((settled - written - self.parameters.poll_sample) / self.parameters.frame_cycles))
            done = written + (polls + 1) * self.parameters.frame_cycles
            return time >= done
        raise AssertionError(kind)

    def _candidate(self, group):
        blocked = set()
        for index, sample in self.queues[group]:
            if sample.bin in blocked:
                continue
            if sample.withhold and self.received[group] < sample.release:
                blocked.add(sample.bin)
                continue
            return index, sample
        return None

    def send(self, time):
        if time < self.block.in_reset_until:
            return None
        strobe = self._min_unsent_strobe()
        first = self._min_unsent()
        best = None
        for group in range(GROUPS):
            found = self._candidate(group)
            if found is None:
                continue
            index, sample = found
            if strobe is not None and index > strobe:
                continue
            if sample.superframe and index != first:
                continue
            if not sample.no_credit and sample.round_first and self.credits[group] <= 0:
                continue
            if best is None or index < best[0]:
                best = (index, sample, group)
        if best is None:
            return None
        index, sample, group = best
        self.queues[group].remove((index, sample))
        self.unsent_set.discard(index)
        # The restart comes first, so a strobe sample of a changed group spends a new-plan credit.
        if sample.superframe and sample.changed:
            for changed in range(GROUPS):
                if sample.changed >> changed & 1:
                    self.credits[changed] = 32
                    self.ignore_until[changed] = time + 8
        if not sample.no_credit and sample.round_first:
            self.credits[group] -= 1
        self.sent_at[index] = time
        return index, sample

    def credit(self, time, group):
        if time <= self.ignore_until[group]:
            return
        self.credits[group] += 1
        self.received[group] += 1

    def run(self):
        time = 0
        while True:
            self._advance_reader(time)
            sent = self.send(time)
            if sent is not None:
                self.block.port(time, *sent)
            group = self.block.cycle(time)
            if group is not None:
                self.credit(time, group)
            if time in self.probes:
                index, moment = self.probes.pop(time)
                self.report.status_reads.setdefault(index, {})[moment] = self.block.status()
            if self.finished and not any(self.queues) and self.block.quiet(time):
                break
            time += 1
            if time > self.parameters.limit:
                raise RuntimeError(f"no end after {self.parameters.limit} cycles (reader at word {self.reader})")
        self.report.cycles = time
        self.report.final_credits = list(self.credits)
        return self.report


def _first_sample_delays(operations, report, sent_at):
    """Cycles from each acting strobe to the first sample of every enabled bin of its plan."""
    staged = [0, 0]
    plans = []
    for index, operation in enumerate(operations):
        if isinstance(operation, vectors.EnableLo):
            staged[0] = operation.value
        elif isinstance(operation, vectors.EnableHi):
            staged[1] = operation.value
        elif isinstance(operation, vectors.Commit):
            plan = Plan(operation.divided, staged[1] << 32 | staged[0])
            if plan.legal:
                plans.append((index, plan))
    for strobe in report.strobes:
        if not strobe.acted:
            continue
        plan = [p for index, p in plans if index < strobe.index][-1]
        for bin_index in range(64):
            if not plan.is_enabled(bin_index):
                continue
            delay = None
            for index in range(strobe.index, len(operations)):
                operation = operations[index]
                if isinstance(operation, vectors.Sample) and operation.bin == bin_index and not operation.no_credit:
                    if index in sent_at:
                        delay = sent_at[index] - strobe.sent
                    break
            strobe.first_sample_delay[bin_index] = delay


def estimate(operations, parameters=None):
    parameters = parameters or TimingParameters()
    report = TimingReport()
    sender = Sender(operations, parameters, report, lambda: Block(parameters, report))
    sender.run()
    _first_sample_delays(operations, report, sender.sent_at)
    marked = [index for index, op in enumerate(operations)
              if isinstance(op, vectors.Sample) and op.latency_mark]
    for index in marked:
        accepted = sender.sent_at[index]
        later = [moment for moment in report.output_times if moment > accepted]
        report.latency.append((index, accepted, later[0] - accepted if later else None))
    report.sent_at = sender.sent_at
    return report
