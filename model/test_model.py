import filecmp
import itertools

import numpy as np
import pytest

import gen_cases
from channel import Traffic, coupling_matrix, pack
from xtc_model import (COLUMNS, GROUP_CYCLES, LANES, LATENCY, LEVEL_BITS, Control, aggressor_lane, decode,
                       encode, simulate, slice_level, unpack_words)

FIRST = 64


def clean_traffic(slots, seed=1):
    traffic = Traffic(slots, seed)
    for lane in range(LANES):
        traffic.send_groups(lane, FIRST, (slots - FIRST - 160) // GROUP_CYCLES)
    return traffic


def run_channel(coupling, noise, step, slots, seed=2, lms=True):
    traffic = clean_traffic(slots, seed)
    words = traffic.render(coupling, noise=noise)
    return simulate(words, [FIRST] * LANES, control=Control(0xF, lms, step).register)


def bad_codewords(result, lane, first, last):
    return sum(4 - outcomes.count("none") for (l, origin), outcomes in result.codeword_outcome.items()
               if l == lane and first <= origin < last)


def with_sample(words, slot, lane, k, delta):
    start, valid, samples = unpack_words(words)
    samples[slot, lane, k] += delta
    return pack(start, valid, samples)


# code

def test_columns():
    assert COLUMNS[:5].tolist() == [3, 5, 6, 7, 9]
    assert COLUMNS[119] == 127
    assert COLUMNS[120:127].tolist() == [1, 2, 4, 8, 16, 32, 64]
    assert COLUMNS[127] == 0
    assert len(set(COLUMNS.tolist())) == 128


def test_encoded_codeword_is_clean():
    rng = np.random.default_rng(3)
    for _ in range(20):
        assert decode(encode(rng.integers(0, 2, 120))) == ("none", None)


def test_every_single_error_corrected():
    rng = np.random.default_rng(4)
    for _ in range(4):
        codeword = encode(rng.integers(0, 2, 120))
        for position in range(128):
            received = codeword.copy()
            received[position] ^= 1
            outcome, found = decode(received)
            assert (outcome, found) == ("corrected", position)


def test_every_double_error_flagged():
    codeword = encode(np.random.default_rng(5).integers(0, 2, 120))
    for p, q in itertools.combinations(range(128), 2):
        received = codeword.copy()
        received[[p, q]] ^= 1
        assert decode(received) == ("uncorrectable", None)


# arithmetic

def test_slicer_thresholds():
    assert slice_level([-256, -129, -128, -1, 0, 127, 128, 255]).tolist() == [0, 0, 1, 1, 2, 2, 3, 3]


def test_output_rounds_half_up():
    traffic = clean_traffic(400)
    words = traffic.render(np.zeros((LANES, LANES)))
    start, valid, samples = unpack_words(words)
    slot = FIRST + 5
    samples[slot, :, 0] = (0, 1, 0, 0)
    words = pack(start, valid, samples)
    for tap, expected in ((128, 1), (127, 0), (-128, 0), (-129, -1)):
        taps = np.zeros((LANES, 3, 3), dtype=int)
        taps[0, 0, 0] = tap
        result = simulate(words, [FIRST] * LANES, control=0x00F, initial_taps=taps)
        assert result.y[slot, 0, 0] == expected


# DR1: the taps converge to the negative of the coupling

def test_dr1_taps_converge_and_errors_fall():
    coupling = np.zeros((LANES, LANES))
    coupling[0, 1] = 0.125
    adapted = run_channel(coupling, noise=5.0, step=6, slots=4000)
    fixed = run_channel(coupling, noise=5.0, step=6, slots=4000, lms=False)
    late = adapted.taps_used[2000:3800, 0, 0, 0]
    assert abs(late.mean() + 128) < 16
    assert late.max() < -96
    assert bad_codewords(adapted, 0, 2000, 4000) * 4 < bad_codewords(fixed, 0, 2000, 4000)
    assert bad_codewords(adapted, 0, 2000, 4000) < bad_codewords(adapted, 0, 0, 2000)


# DR2: previous-word samples are zero at group cycle 0

def test_dr2_fir_ignores_previous_group():
    traffic = clean_traffic(400)
    words = traffic.render(np.zeros((LANES, LANES)))
    _, _, samples = unpack_words(words)
    taps = np.zeros((LANES, 3, 3), dtype=int)
    taps[0, 0, 1] = 1024
    result = simulate(words, [FIRST] * LANES, control=0x00F, initial_taps=taps)
    origin = FIRST + GROUP_CYCLES
    assert result.y[origin, 0, 0] == 4 * samples[origin, 0, 0]
    assert result.y[origin, 0, 1] == np.clip(4 * (samples[origin, 0, 1] + samples[origin, 1, 0]), -256, 255)
    inside = origin + 1
    assert result.y[inside, 0, 0] == np.clip(4 * (samples[inside, 0, 0] + samples[origin, 1, 3]), -256, 255)


@pytest.mark.parametrize("cycle", [0, 1])
def test_dr2_gradient_ignores_previous_group(cycle):
    traffic = clean_traffic(600)
    word = FIRST + GROUP_CYCLES + cycle
    words = with_sample(traffic.render(np.zeros((LANES, LANES))), word, 0, 0, 1)
    _, _, samples = unpack_words(words)
    result = simulate(words, [FIRST] * LANES, control=Control(0xF, True, 0).register)

    assert not result.taps_used[:word + LATENCY].any()
    expected = np.zeros((3, 3), dtype=int)
    for a in range(3):
        j = aggressor_lane(0, a)
        expected[a, 0] = -samples[word, j, 0]
        if cycle:
            expected[a, 1] = -samples[word - 1, j, 3]
            expected[a, 2] = -samples[word - 1, j, 2]
    assert (result.taps_used[word + LATENCY, 0] == expected).all()
    assert not result.taps_used[word + LATENCY, 1:].any()


# DR6: the step shift rounds toward zero

@pytest.mark.xfail(strict=True, reason="listed miss: the 74-word LMS loop delay makes step 4 unstable, and with no "
                   "coupling the taps swing by 300 to 500 LSB; steps 6 and 7 are the usable range")
def test_dr6_no_coupling_step4_taps_stay_near_zero():
    result = run_channel(np.zeros((LANES, LANES)), noise=1.0, step=4, slots=4000)
    largest = int(np.abs(result.taps_used).max())
    assert largest <= 8


def test_dr6_no_coupling_step7_taps_stay_near_zero():
    result = run_channel(np.zeros((LANES, LANES)), noise=1.0, step=7, slots=4000)
    largest = int(np.abs(result.taps_used).max())
    assert largest <= 16
    assert abs(result.taps.mean()) < 2


# zero forcing and lane control

def test_invalid_and_idle_lane_samples_are_unused():
    case = gen_cases.join()
    start, valid, samples = unpack_words(case.words)
    reference = case.simulate()
    noisy = samples.copy()
    rng = np.random.default_rng(6)
    noisy[~valid] = rng.integers(-64, 64, size=noisy[~valid].shape)
    noisy[:case.run_start[2], 2] = rng.integers(-64, 64, size=noisy[:case.run_start[2], 2].shape)
    changed = simulate(pack(start, valid, noisy), case.run_start, case.run_stop, case.control, case.initial_taps, case.taps)
    assert (changed.expected_words == reference.expected_words).all()
    assert (changed.taps == reference.taps).all()


def test_output_valid_only_in_data_cycles():
    result = gen_cases.workload().simulate()
    cycle = result.group_cycle
    assert not result.out_valid[(cycle >= 60) | (cycle < 0)].any()
    assert result.out_valid[(cycle >= 0) & (cycle < 60) & (np.arange(len(cycle))[:, None] < 5500)].all()
    assert not result.out_data[~result.out_valid].any()


def test_extra_taps_at_zero_change_nothing():
    words = clean_traffic(800).render(coupling_matrix(0.1), noise=2.0)
    taps2 = np.random.default_rng(7).integers(-300, 300, size=(LANES, 3, 2))
    taps4 = np.zeros((LANES, 3, 4), dtype=int)
    taps4[:, :, :2] = taps2
    short = simulate(words, [FIRST] * LANES, control=0x00F, initial_taps=taps2, taps=2)
    long = simulate(words, [FIRST] * LANES, control=0x00F, initial_taps=taps4, taps=4)
    assert (short.expected_words == long.expected_words).all()


def test_alignment_refuses_off_grid_join():
    traffic = clean_traffic(1000)
    traffic.start[FIRST + 3 * GROUP_CYCLES + 7, 2] = True
    traffic.drop(2, FIRST + 3 * GROUP_CYCLES + 8, 1000)
    words = traffic.render(np.zeros((LANES, LANES)))
    start, stop = gen_cases.run_slots(words, 0xF)
    assert stop == [None, None, FIRST + 3 * GROUP_CYCLES + 7, None]
    traffic.drop(2, 0, FIRST + 5 * GROUP_CYCLES + 9)
    traffic.valid[FIRST + 5 * GROUP_CYCLES + 9, 2] = True
    traffic.start[FIRST + 5 * GROUP_CYCLES + 9, 2] = True
    with pytest.raises(ValueError):
        gen_cases.run_slots(traffic.render(np.zeros((LANES, LANES))), 0xF)


# generated cases

@pytest.fixture(scope="module")
def cases():
    return {build.__name__: build() for build in gen_cases.BUILDERS}


@pytest.fixture(scope="module")
def results(cases):
    return {name: case.simulate() for name, case in cases.items()}


def test_cases_start_after_seek(cases):
    for case in cases.values():
        _, valid, _ = unpack_words(case.words)
        assert 1000 <= case.words.shape[0] <= 6000
        assert not valid[:FIRST].any()
        assert all(s is None or s >= FIRST for s in case.run_start)
        assert not valid[-gen_cases.TAIL:].any()


def test_workload_converges(results):
    result = results["workload"]
    early = sum(bad_codewords(result, lane, 0, 1000) for lane in range(LANES))
    late = sum(bad_codewords(result, lane, 3000, 6000) for lane in range(LANES))
    assert late * 4 < early
    neighbour = result.taps[1, 0, 0], result.taps[1, 2, 0], result.taps[2, 2, 0], result.taps[2, 0, 0]
    assert all(-150 < tap < -90 for tap in neighbour)


def test_nocoupling_taps_near_zero(results):
    assert np.abs(results["nocoupling"].taps_used).max() <= 16


def test_errors_case_outcomes(cases, results):
    case, result = cases["errors"], results["errors"]
    group = [FIRST + GROUP_CYCLES * q for q in range(40)]
    outcome = result.codeword_outcome
    assert outcome[(0, group[2])] == ["corrected", "none", "none", "none"]
    assert outcome[(3, group[3])] == ["none", "none", "corrected", "none"]
    assert outcome[(0, group[5])] == ["none", "none", "uncorrectable", "none"]
    assert outcome[(1, group[7])] == ["none", "uncorrectable", "corrected", "none"]
    assert result.running[group[10], 1] and not result.out_valid[group[10], 1]
    assert case.run_stop[2] is not None and case.run_stop[3] is not None
    assert not result.out_valid[case.run_stop[3]:, 3].any()


def test_group_left_part_way_is_not_decoded(cases, results):
    case, result = cases["errors"], results["errors"]
    stray = case.run_stop[3]
    origin = stray - (stray - FIRST) % GROUP_CYCLES
    assert (3, origin) not in result.codeword_outcome
    level = slice_level(result.y[origin:stray, 3])
    received = np.zeros(stray - origin, dtype=np.int64)
    for k in range(4):
        received |= np.array(LEVEL_BITS)[level[:, k], 0] << (2 * k + 1)
        received |= np.array(LEVEL_BITS)[level[:, k], 1] << (2 * k)
    assert result.out_valid[origin:stray, 3].all()
    assert (result.out_data[origin:stray, 3] == received).all()


def test_idle_lane_freezes_its_taps(results):
    result = results["lane1_idle"]
    for lane in (0, 2, 3):
        a = [a for a in range(3) if aggressor_lane(lane, a) == 1][0]
        held = result.taps_used[700 + LATENCY:2250 + LATENCY, lane, a]
        assert (held == held[0]).all()
        assert held[0].any()
    assert result.out_valid[2300:2400, 1].any()


def test_late_lane_joins_next_group(cases, results):
    case, result = cases["late"], results["late"]
    assert case.run_start == [FIRST, FIRST, FIRST, FIRST + GROUP_CYCLES]
    assert not result.out_valid[:FIRST + GROUP_CYCLES, 3].any()
    assert result.out_valid[FIRST + GROUP_CYCLES, 3]
    on_time = gen_cases.run_slots(case.words, 0xF)
    assert on_time[0] == [FIRST] * LANES


@pytest.mark.parametrize("behind", [5, 6, 10])
def test_lateness_with_unsure_outcome_refused(cases, behind):
    with pytest.raises(ValueError):
        gen_cases.run_slots(cases["late"].words, 0xF, (0, 0, 0, behind))


def test_saturate_reaches_both_rails(results):
    result = results["saturate"]
    assert (result.taps_used == 2047).any() and (result.taps_used == -2048).any()
    assert (result.y == 255).any() and (result.y == -256).any()


def test_case_files_are_current(tmp_path):
    for build in gen_cases.BUILDERS:
        case = build()
        gen_cases.write_case(case, tmp_path / case.name)
        for name in ("stimulus", "expected", "setup", "final"):
            assert filecmp.cmp(tmp_path / case.name / f"{name}.hex", gen_cases.CASES / case.name / f"{name}.hex",
                               shallow=False), f"{case.name}/{name}.hex differs: run model/gen_cases.py"
