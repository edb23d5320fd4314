import filecmp
import os
from collections import defaultdict

import numpy as np
import pytest

import coefficients
import gate_loads
import gen_cases
import sfb_model as model
import sfb_timing as timing
import sfb_vectors as vectors
from sfb_model import Epoch, Plan, SignalModel

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
EIGHT_TAPS_DIR = os.path.join(CASES_DIR, "t8")
COMPOSITE_RATE = 60.0
NARROW_SPACING = COMPOSITE_RATE / 64
COARSE_SPACING = COMPOSITE_RATE / 8

# Composite error against the floating-point bank, in LSB of out_data
FLOAT_LARGEST = 32
FLOAT_RMS = 8


# HELPERS

def wrap(value, bits):
    half = 1 << (bits - 1)
    return (value + half) % (2 * half) - half


def synthesize(plan, samples, limit=model.saturate, taps=model.DEFAULT_TAPS):
    """Composite output of one plan fed with the given samples per bin, from a stopped level two."""
    epochs = [Epoch(model.EMPTY_PLAN), Epoch(plan, samples=defaultdict(list, samples))]
    return SignalModel(taps, limit=limit).evaluate(epochs, complete=False).outputs


def qpsk(rng, count, amplitude=700):
    signs = rng.choice((-1, 1), size=(count, 2))
    return [(int(a) * amplitude, int(b) * amplitude) for a, b in signs]


def spectrum(outputs, skip=256):
    values = np.array([complex(i, q) for i, q in outputs[skip:]])
    window = np.hanning(len(values))
    power = np.abs(np.fft.fft(values * window)) ** 2
    frequency = np.fft.fftfreq(len(values), 1 / COMPOSITE_RATE)
    return frequency, power


def band_fraction(frequency, power, centre, half_width):
    offset = (frequency - centre + COMPOSITE_RATE / 2) % COMPOSITE_RATE - COMPOSITE_RATE / 2
    return power[np.abs(offset) <= half_width].sum() / power.sum()


def signed_index(index):
    return index if index < 4 else index - 8


def bin_centre(bin_index):
    group, k = divmod(bin_index, 8)
    centre = COARSE_SPACING * signed_index(group)
    return centre if k == 4 else centre + NARROW_SPACING * signed_index(k)


class FloatNode:
    """The same node in floating point: exact twiddles, no rounding, the same saturation points."""

    def __init__(self, level, taps=model.DEFAULT_TAPS, limit=None):
        self.level = level
        self.taps = taps
        self.h = np.array(coefficients.quantized(taps), dtype=float)
        self.input_shift, self.output_shift = model.LEVEL_SHIFTS[level]
        self.branch_saturations = 0
        self.result_saturations = 0
        self.restart()

    def restart(self):
        self.history = np.zeros((8, self.taps), dtype=complex)

    @staticmethod
    def clip(values, bits):
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        return np.clip(values.real, low, high) + 1j * np.clip(values.imag, low, high)

    def run(self, inputs):
        u = np.array([complex(i, q) for i, q in inputs])
        spectrum_values = 8 * np.fft.ifft(u) * 2 ** 14
        branches = self.clip(spectrum_values / 2 ** self.input_shift, 12)
        self.history = np.roll(self.history, 1, axis=1)
        self.history[:, 0] = branches
        taps = self.h.reshape(self.taps, 8).T
        results = self.clip((taps * self.history).sum(axis=1) / 2 ** self.output_shift, 16)
        return [(value.real, value.imag) for value in results]


class FloatModel(SignalModel):
    def _node(self, level):
        return FloatNode(level, self.taps)


def error_against_float(operations, limit):
    exact = SignalModel(limit=limit).run(operations).sections[-1].outputs
    reference = FloatModel().run(operations).sections[-1].outputs
    difference = np.array(exact, dtype=float) - np.array(reference)
    return np.abs(difference).max(), np.sqrt((difference ** 2).mean())


@pytest.fixture(scope="module")
def built_cases():
    return {function.__name__: gen_cases.build(function) for function in gen_cases.CASES}


@pytest.fixture(scope="module")
def built_eight_tap_cases():
    return {function.__name__: gen_cases.build(function, 8) for function in gen_cases.CASES}


# ARITHMETIC

def test_rounding_and_saturation():
    assert [model.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert model.rnd(-(1 << 16), 17) == 0
    assert model.saturate(2048, 12) == 2047
    assert model.saturate(-2049, 12) == -2048
    assert model.saturate(-2048, 12) == -2048


def test_idft_against_numpy():
    rng = np.random.default_rng(1)
    for _ in range(200):
        inputs = [tuple(int(x) for x in rng.integers(-40, 41, size=2)) for _ in range(8)]
        exact = model.idft(inputs)
        u = np.array([complex(i, q) for i, q in inputs])
        ideal = 8 * np.fft.ifft(u) * 2 ** 14
        twiddles = np.array([complex(*w) for w in model.TWIDDLES])
        direct = [sum(u[k] * twiddles[k * p % 8] for k in range(8)) for p in range(8)]
        bound = 0.25 * np.abs(u).sum() * np.sqrt(2) + 1e-6
        for p in range(8):
            assert complex(*exact[p]) == direct[p]
            assert abs(complex(*exact[p]) - ideal[p]) <= bound


def test_idft_check_catches_wrong_twiddle():
    inputs = [(0, 0), (40, 0)] + [(0, 0)] * 6
    wrong = [(w[0], -w[1]) for w in model.TWIDDLES]
    saved = model.TWIDDLES[:]
    model.TWIDDLES[:] = wrong
    try:
        mirrored = model.idft(inputs)
    finally:
        model.TWIDDLES[:] = saved
    ideal = 8 * np.fft.ifft(np.array([complex(*x) for x in inputs])) * 2 ** 14
    assert abs(complex(*mirrored[1]) - ideal[1]) > 1000


def test_coefficient_table(tmp_path):
    for taps in coefficients.TAPS_RANGE:
        table = coefficients.quantized(taps)
        assert len(table) == 8 * taps
        assert all(-8192 <= h <= 8191 for h in table)
        assert abs(sum(table) - 8 * 4096) <= len(table) / 2
    generated = tmp_path / "sfb_coefficients.svh"
    coefficients.write_table(str(generated))
    assert filecmp.cmp(generated, os.path.join(ROOT, "rtl", "sfb_coefficients.svh"), shallow=False)


# PLANS

def test_legality_rules():
    legal = gen_cases.make_plan({0: gen_cases.LEGAL_NARROW}, wide=(1, 7))
    assert legal.legal
    assert Plan(0, 0).legal
    no_undivided = Plan(0xFF, 1)
    assert no_undivided.legality_errors() == ["no undivided coarse bin"]
    guard = Plan(legal.divided, legal.enabled | 1 << 4)
    assert guard.legality_errors() == ["bin 4 enabled in divided coarse bin 0"]
    narrow_in_wide = Plan(legal.divided, legal.enabled | 1 << 9)
    assert narrow_in_wide.legality_errors() == ["bin 9 enabled in undivided coarse bin 1"]
    seven = gen_cases.make_plan({group: (0,) for group in range(7)})
    assert seven.legal and len(seven.active_nodes()) == 7


def test_model_refuses_and_flags_commits():
    operations = [
        vectors.EnableLo(1 << 4 | 1), vectors.EnableHi(0), vectors.Commit(0x01, True),
        vectors.CheckStatus(known={"swap": False, "running": False}),
    ]
    result = SignalModel().run(operations)
    assert result.checks[0][1] == 1 << vectors.STATUS_REFUSED
    operations[2] = vectors.Commit(0x01, False)
    with pytest.raises(model.ModelError):
        SignalModel().run(operations)


# LEVEL TWO THAT NEVER STARTS

def commit_words(plan):
    return [vectors.EnableLo(plan.enabled & 0xFFFFFFFF), vectors.EnableHi(plan.enabled >> 32),
            vectors.Commit(plan.divided)]


def superframe_words(old, plan, samples):
    """Commit of plan and a strobe into it, then the samples given per bin, bin by bin."""
    words = [vectors.Sample(bin_index, i, q) for bin_index, values in sorted(samples.items()) for i, q in values]
    words[0].superframe = True
    words[0].changed = old.divided ^ plan.divided
    return commit_words(plan) + words


def test_superframe_with_an_unfed_source_gives_no_output():
    rng = np.random.default_rng(7)
    unfed = gen_cases.make_plan({2: (0, 1)}, wide=(6,))
    both = gen_cases.make_plan({2: (0, 1)}, wide=(7,))
    other = gen_cases.make_plan({3: (0, 1)}, wide=(7,))
    early = {16: qpsk(rng, 3), 17: qpsk(rng, 3)}
    node = {16: qpsk(rng, 2), 17: qpsk(rng, 2)}
    later = {24: node[16], 25: node[17], 60: qpsk(rng, 16)}

    def run(*superframes):
        words = []
        old = model.EMPTY_PLAN
        for plan, samples in superframes:
            words += superframe_words(old, plan, samples)
            old = plan
        words += commit_words(Plan(old.divided, 0))
        words.append(vectors.Sample(0, superframe=True, no_credit=True))
        return SignalModel().run(words).sections[-1]

    # A node that the next plan does not run: its rounds run and their results are dropped, and
    # level two starts on the new plan as after a reset.
    dropped = run((unfed, early), (other, later))
    assert dropped.level2_rounds[1] == 0 and dropped.node_rounds[1][2] == 3
    assert dropped.outputs == run((other, later)).outputs and len(dropped.outputs) == 128

    # A node that both plans run: level two reads its earlier results first, and the node keeps
    # its history.
    kept = run((unfed, early), (both, {16: node[16], 17: node[17], 60: qpsk(rng, 40)}))
    whole = {16: early[16] + node[16], 17: early[17] + node[17], 60: kept.epochs[2].samples[60]}
    assert kept.level2_rounds[1] == 0 and kept.outputs == run((both, whole)).outputs
    assert len(kept.outputs) == 320


# SPECTRUM

def carrier_fractions(taps):
    """Power of a QPSK carrier on each bin in turn, in its own band and in a neighbour's."""
    rng = np.random.default_rng(2)
    fractions = {}
    neighbours = {}
    for group in range(8):
        for k in range(8):
            bin_index = 8 * group + k
            if k == 4:
                plan = gen_cases.make_plan(wide=(group,))
                samples = {bin_index: qpsk(rng, 288, 300)}
                half_width = COARSE_SPACING / 2
            else:
                plan = gen_cases.make_plan({group: (k,)})
                samples = {bin_index: qpsk(rng, 40)}
                half_width = NARROW_SPACING / 2
            frequency, power = spectrum(synthesize(plan, samples, taps=taps))
            fractions[bin_index] = band_fraction(frequency, power, bin_centre(bin_index), half_width)
            neighbour = bin_index ^ 8 if k == 4 else bin_index ^ 1
            neighbours[bin_index] = band_fraction(frequency, power, bin_centre(neighbour), half_width)
    worst = min(fractions, key=fractions.get)
    print(f"TAPS {taps}: least {100 * fractions[worst]:.1f}% in its own band (bin {worst}), "
          f"most {100 * max(neighbours.values()):.1f}% in a neighbour's")
    return fractions, neighbours


def test_each_bin_lands_at_its_place():
    fractions, neighbours = carrier_fractions(6)
    assert max(neighbours.values()) < 0.1, neighbours
    # The 48-coefficient prototype of TAPS 6 leaves up to 15% of a narrow carrier's power outside
    # its own band, against under 10% with 64 coefficients.
    assert min(fractions.values()) > 0.8, fractions


def test_eight_taps_keep_each_carrier_in_its_band():
    fractions, neighbours = carrier_fractions(8)
    assert max(neighbours.values()) < 0.1, neighbours
    assert min(fractions.values()) > 0.9, fractions


def test_guard_bin_splits_across_both_edges():
    rng = np.random.default_rng(3)
    group = 2
    plan = gen_cases.make_plan({group: (4,)})
    assert plan.legality_errors() == ["bin 20 enabled in divided coarse bin 2"]
    frequency, power = spectrum(synthesize(plan, {8 * group + 4: qpsk(rng, 200)}))
    centre = COARSE_SPACING * group
    upper = band_fraction(frequency, power, centre + COARSE_SPACING / 2, NARROW_SPACING)
    lower = band_fraction(frequency, power, centre - COARSE_SPACING / 2, NARROW_SPACING)
    print(f"bin 20 in a divided coarse bin: {100 * upper:.1f}% at the upper edge, {100 * lower:.1f}% at the lower")
    assert 0.4 < upper < 0.6 and 0.4 < lower < 0.6 and upper + lower > 0.95


# FULL SCALE

def test_full_scale_saturates_and_tracks_float(built_cases):
    case, result = built_cases["case_full_scale"]
    assert result.branch_saturations[1] > 0 and result.branch_saturations[2] > 0
    assert result.result_saturations[2] > 0
    largest, rms = error_against_float(case.ops, model.saturate)
    print(f"full scale against floating point: largest error {largest:.1f}, rms {rms:.2f} LSB")
    assert largest <= FLOAT_LARGEST and rms <= FLOAT_RMS


def test_float_check_catches_wrapping():
    case, _ = gen_cases.build(gen_cases.case_full_scale)
    largest, rms = error_against_float(case.ops, wrap)
    print(f"wrapping stand-in: largest error {largest:.1f}, rms {rms:.2f} LSB")
    assert largest > FLOAT_LARGEST or rms > FLOAT_RMS


# CASES

def test_generator_is_deterministic(tmp_path, built_cases):
    for name, (case, result) in built_cases.items():
        gen_cases.write_case(case, result, str(tmp_path))
        for suffix in ("stim", "expect"):
            file_name = f"{case.name}.{suffix}.hex"
            assert filecmp.cmp(tmp_path / file_name, os.path.join(CASES_DIR, file_name), shallow=False), file_name


def test_eight_tap_cases_are_generated(tmp_path, built_eight_tap_cases):
    for case, result in built_eight_tap_cases.values():
        gen_cases.write_case(case, result, str(tmp_path))
        for suffix in ("stim", "expect"):
            file_name = f"{case.name}.{suffix}.hex"
            assert filecmp.cmp(tmp_path / file_name, os.path.join(EIGHT_TAPS_DIR, file_name), shallow=False), file_name


def test_expected_files_follow_from_stimulus(built_cases):
    for case, _ in built_cases.values():
        stimulus = model.load_stimulus(os.path.join(CASES_DIR, f"{case.name}.stim.hex"))
        words = SignalModel().run(stimulus).expect_words()
        assert words == vectors.read_words(os.path.join(CASES_DIR, f"{case.name}.expect.hex"))
        with open(os.path.join(CASES_DIR, f"{case.name}.stim.hex"), encoding="ascii") as handle:
            assert handle.readline().strip() == vectors.HEADER


def test_cases_keep_lead_rules_and_intended_events(built_cases):
    for case, _ in built_cases.values():
        report = timing.estimate(case.ops, case.timing)
        assert gen_cases.verify(case, report) == [], case.name
        assert report.cycles < 20000, case.name


def test_lead_rule_check_catches_short_old_superframe():
    case = gen_cases.Case("short", 5)
    first = gen_cases.make_plan(wide=(0, 1))
    second = gen_cases.make_plan({1: gen_cases.LEGAL_NARROW}, wide=(0,))
    case.commit(first)
    case.superframe(first, gen_cases.SUPERFRAME, events={gen_cases.COMMIT_LEAD: [lambda: case.commit(second)]})
    case.ops.append(vectors.Wait(400))
    case.superframe(second, gen_cases.SUPERFRAME, events={gen_cases.COMMIT_LEAD: [case.close_at(second)]})
    case.finish()
    report = timing.estimate(case.ops)
    assert any("old level-two rounds" in problem for problem in report.lead_rule_errors())


def test_status_check_catches_read_inside_swap():
    case = gen_cases.Case("early_read", 6)
    first = gen_cases.make_plan(wide=(0, 1))
    second = gen_cases.make_plan({1: gen_cases.LEGAL_NARROW}, wide=(0,))
    case.commit(first)
    case.superframe(first, gen_cases.SUPERFRAME, events={gen_cases.COMMIT_LEAD: [lambda: case.commit(second)]})
    events = {gen_cases.COMMIT_LEAD: [case.close_at(second)]}
    case.check_later(events, 4, swap=False, running=True)
    case.superframe(second, gen_cases.SUPERFRAME, events=events)
    case.finish()
    gen_cases.build(lambda taps: case)
    problems = gen_cases.verify(case, timing.estimate(case.ops, case.timing))
    assert any(problem.startswith("status word") for problem in problems)


# GATE LOADS

def test_gate_loads_follow_from_stimulus(tmp_path):
    stimulus = model.load_stimulus(os.path.join(CASES_DIR, "workload.stim.hex"))
    loads = gate_loads.gate_loads(stimulus)
    gate_loads.write_loads(tmp_path / "workload.gates.hex", loads, "workload")
    assert filecmp.cmp(tmp_path / "workload.gates.hex", os.path.join(CASES_DIR, "workload.gates.hex"), shallow=False)
    assert loads.offered == sum(loads.stored) + 1  # the closing strobe is for a disabled bin
    assert loads.claims == loads.writes
    assert loads.level2_results == loads.outputs
    assert sum(loads.bank_writes) == sum(loads.stored)
    assert sum(loads.bank_reads) == sum(loads.claims)
    assert sum(loads.tap_writes) == loads.tap_reads == 8 * loads.rounds
    assert loads.coarse_writes == loads.coarse_reads  # level two reads every level-one result
    assert loads.strobes == 2 and loads.divided_writes == 2
    assert loads.credits == 8 * 32 + loads.level1_rounds + loads.level2_rounds  # bin 28 is read at every level-two round


def test_eight_tap_gate_loads_follow_from_stimulus(tmp_path):
    stimulus = model.load_stimulus(os.path.join(EIGHT_TAPS_DIR, "workload.stim.hex"))
    loads = gate_loads.gate_loads(stimulus, 8)
    gate_loads.write_loads(tmp_path / "workload.gates.hex", loads, "workload")
    assert filecmp.cmp(tmp_path / "workload.gates.hex", os.path.join(EIGHT_TAPS_DIR, "workload.gates.hex"), shallow=False)
    assert loads.taps == 8 and len(loads.tap_writes) == 8
    assert sum(loads.tap_writes) == loads.tap_reads == 8 * loads.rounds


def test_gate_loads_of_256_word_banks_follow_from_stimulus(tmp_path):
    stimulus = model.load_stimulus(os.path.join(CASES_DIR, "workload.stim.hex"))
    loads = gate_loads.gate_loads(stimulus, banks_256=True)
    gate_loads.write_loads(tmp_path / "workload.gates.hex", loads, "workload")
    assert filecmp.cmp(tmp_path / "workload.gates.hex", os.path.join(CASES_DIR, "b256", "workload.gates.hex"), shallow=False)
    released = gate_loads.gate_loads(stimulus)
    assert len(loads.bank_writes) == len(loads.bank_reads) == 8
    assert [sum(loads.bank_writes[2 * bank:2 * bank + 2]) for bank in range(4)] == released.bank_writes
    assert [sum(loads.bank_reads[2 * bank:2 * bank + 2]) for bank in range(4)] == released.bank_reads
    assert sum(loads.coarse_bank_writes) == loads.coarse_writes == released.coarse_writes
    assert sum(loads.coarse_bank_reads) == loads.coarse_reads == released.coarse_reads
    # Beside the bank words, the file holds the released one's words at the same addresses
    bank_words = set(range(0x00E, 0x020)) | set(range(0x200, 0x204))
    assert ({(address, count) for address, count, _ in loads.words() if address not in bank_words}
            == {(address, count) for address, count, _ in released.words() if address not in bank_words})


def test_gate_loads_refuse_overlapping_words(monkeypatch):
    stimulus = model.load_stimulus(os.path.join(CASES_DIR, "workload.stim.hex"))
    monkeypatch.setattr(gate_loads, "ADDRESS_COARSE_BANK_READS", 0x201)
    with pytest.raises(gate_loads.GateLoadError, match="@201 holds both coarse bank 1 writes"):
        gate_loads.gate_loads(stimulus, banks_256=True)
    monkeypatch.setattr(gate_loads, "ADDRESS_COARSE_BANK_READS", 0x204)
    with pytest.raises(gate_loads.GateLoadError, match="beyond the 0x204 words"):
        gate_loads.gate_loads(stimulus, banks_256=True)


def test_gate_loads_refuse_resets_and_withheld_samples():
    for name in ("underflow", "core_reset"):
        with pytest.raises(gate_loads.GateLoadError):
            gate_loads.gate_loads(model.load_stimulus(os.path.join(CASES_DIR, f"{name}.stim.hex")))
