# ============================================================================
# test_model.py: checks of the detector model, schedule and vectors
# ============================================================================

import filecmp
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_minimum_case
import gen_minimum_tie_case
import gen_vectors
import schedule
from mlse_model import (Config, acs_step, complete_windows, decode_stream,
                        decode_symbols, engine_window, gray, levels, pack_groups,
                        pack_samples, traceback, window_samples, wrap_diff)

NOMINAL = (40, 12, 6, 36, 10, -4)


# ================================================================ arithmetic

def test_levels_hand_worked():
    level_a, level_b = levels(NOMINAL)
    assert level_a[3, 3, 3] == 44
    assert level_a[0, 0, 0] == -43
    assert level_a[2, 1, 0] == 3
    assert level_b[1, 3, 0] == 2


def test_levels_round_down_and_saturate():
    level_a, _ = levels((1, 2, 0, 0, 0, 0))
    assert level_a[0, 0, 0] == -2
    assert level_a[1, 0, 0] == -2
    assert level_a[3, 0, 0] == -1

    level_a, level_b = levels((127, 127, 127, -128, 0, 0))
    assert level_a[3, 3, 3] == 63
    assert level_a[0, 0, 0] == -64
    assert level_b[0, 0, 0] == 63
    assert level_b[3, 0, 0] == -64


def test_wrapped_difference():
    assert wrap_diff(510, 2) == -4
    assert wrap_diff(2, 510) == 4
    assert wrap_diff(0, 255) == -255
    assert wrap_diff(0, 256) == -256
    assert wrap_diff(300, 100) == 200


def test_gray_mapping():
    assert [gray(symbol) for symbol in range(4)] == [0b00, 0b01, 0b11, 0b10]


def test_config_word():
    assert Config(NOMINAL, 3).word() == 0x03FC0A24060C28


def test_sample_packing():
    group = [(0, 0)] * 12
    group[0] = (-1, 5)
    group[11] = (-64, 63)
    value = pack_samples(group)
    assert value & 0x7F == 0x7F
    assert (value >> 7) & 0x7F == 5
    assert (value >> 154) & 0x7F == 0x40
    assert (value >> 161) & 0x7F == 0x3F


def test_group_packing():
    decisions = [(0, 0), (1, 2), (2, 3), (3, 1)] + [(0, 0)] * 8
    assert pack_groups(decisions) == [0x0000_0000_6BD0]


# ================================================================ add-compare-select

def single_step(path_metric, within_a, within_b, bm_min, h_min):
    result = acs_step(np.array([path_metric]), np.array([within_a]), np.array([within_b]),
                      np.array([bm_min]), np.array([h_min]))
    metric, new_a, new_b, entry = result
    return list(metric[0]), list(new_a[0]), list(new_b[0]), int(entry[0])


def test_acs_tie_goes_to_lower_state():
    bm_min = np.full((4, 4, 4), 50)
    h_min = np.zeros((4, 4, 4), dtype=int)

    # state 0 resolves a' = 2 through its within bit, state 1 resolves (0, 1)
    bm_min[0, 0, :] = 1
    bm_min[2, 0, :] = 3
    bm_min[0, 1, :] = 3
    h_min[2, 0, :] = 3

    metric, new_a, new_b, entry = single_step([0, 0, 0, 0], [1, 0, 0, 0], [0, 0, 0, 0],
                                              bm_min, h_min)
    assert metric == [3, 3, 3, 3]
    assert new_a == [1, 1, 1, 1]
    assert new_b == [1, 1, 1, 1]
    assert entry == 0xCCCC


def test_acs_compare_across_wrap():
    bm_min = np.full((4, 4, 4), 100)
    h_min = np.zeros((4, 4, 4), dtype=int)
    bm_min[0, 1, :] = 0

    bm_min[0, 0, :] = 5
    metric, _, _, entry = single_step([510, 2, 100, 60], [0] * 4, [0] * 4, bm_min, h_min)
    assert metric == [2, 2, 2, 2]
    assert entry == 0x1111

    bm_min[0, 0, :] = 4
    metric, _, _, entry = single_step([510, 2, 100, 60], [0] * 4, [0] * 4, bm_min, h_min)
    assert metric == [2, 2, 2, 2]
    assert entry == 0x0000


def test_spread_assertion_fires():
    bm_min = np.zeros((4, 4, 4), dtype=int)
    bm_min[:, :, 1] = 200
    with pytest.raises(AssertionError):
        single_step([0, 0, 0, 0], [0] * 4, [0] * 4, bm_min, np.zeros((4, 4, 4), dtype=int))


# ================================================================ plain reference

def reference_window(samples, taps):
    level_a, level_b = levels(taps)
    metric, within_a, within_b = [0] * 4, [0] * 4, [0] * 4
    entries = []

    for sample_a, sample_b in samples:
        new_metric, new_a, new_b, entry = [0] * 4, [0] * 4, [0] * 4, 0
        for state in range(4):
            candidates = []
            for source in range(4):
                prev_a = 2 * within_a[source] + (source >> 1)
                prev_b = 2 * within_b[source] + (source & 1)
                best = None
                for h in range(4):
                    cur_a = 2 * (h >> 1) + (state >> 1)
                    cur_b = 2 * (h & 1) + (state & 1)
                    error_a = abs(sample_a - int(level_a[cur_a, prev_a, cur_b]))
                    error_b = abs(sample_b - int(level_b[cur_b, prev_b, cur_a]))
                    branch = min(error_a + error_b, 127)
                    if best is None or branch < best[0]:
                        best = (branch, h)
                candidates.append(((metric[source] + best[0]) % 512, best[1]))
            winner = next(s for s in range(4)
                          if all(wrap_diff(candidates[s][0], c[0]) <= 0 for c in candidates))
            new_metric[state] = candidates[winner][0]
            new_a[state] = candidates[winner][1] >> 1
            new_b[state] = candidates[winner][1] & 1
            entry |= (winner | new_a[state] << 2 | new_b[state] << 3) << (4 * state)
        metric, within_a, within_b = new_metric, new_a, new_b
        entries.append(entry)

    best = next(n for n in range(4) if all(wrap_diff(metric[n], m) <= 0 for m in metric))
    return entries, best


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_engine_matches_reference(seed):
    rng = random.Random(seed)
    if seed % 2:
        samples = [(rng.randint(-64, 63), rng.randint(-64, 63)) for _ in range(128)]
        taps = tuple(rng.randint(-128, 127) for _ in range(6))
    else:
        _, stream = gen_vectors.transmit(seed, 128, 0)
        samples, taps = stream, NOMINAL

    entries, best = engine_window(samples, taps)
    assert (entries, best) == reference_window(samples, taps)
    assert len(traceback(entries, best)) == 96


def test_traceback_follows_entries():
    # state n keeps predecessor n and within bits 1, 0 in every step
    entries = [0x7654] * 128
    decisions = traceback(entries, 2)
    assert decisions == [(2 * 1 + 1, 2 * 0 + 0)] * 96


# ================================================================ stream

def test_window_zero_samples():
    samples = np.arange(1, 2 * 1200 + 1).reshape(1200, 2) % 50 + 1
    window = window_samples(samples, 3, 3)
    assert not window[:16].any()
    assert window[16:].all()

    window = window_samples(samples, 2, 3)
    assert window[:112].all()
    assert not window[112:].any()

    window = window_samples(samples, 3, 0)
    assert window.all()
    assert not window_samples(samples, 0, 0)[:16].any()


def test_noise_free_stream_decodes(monkeypatch):
    monkeypatch.setattr(gen_vectors, "NOISE_SIGMA", 0.0)
    symbols, samples = gen_vectors.transmit(7, 12 * 200, 0)
    decisions = decode_symbols(samples, Config(NOMINAL, 0))
    assert len(decisions) == 96 * complete_windows(len(samples))
    assert decisions == symbols[:len(decisions)]
    assert len(decode_stream(samples, Config(NOMINAL, 0))) == len(decisions) // 12


# ================================================================ schedule

ENGINE_CASES = {
    "package":     {},
    "one engine":  {"ENGINES_PER_TILE": 1, "D_OUT": 148},
    "two engines": {"ENGINES_PER_TILE": 2, "D_OUT": 296},
}

TOP_LATENCY = schedule.Latency(sram_read=2, feed=(1, 2), ret=(1, 1), tb_lead=(0, 0), pack=(4, 4))


def failed_rules(overrides, latency=None):
    _, rules = schedule.prove(schedule.read_package(overrides=overrides), latency)
    return [rule.name for rule in rules if not rule.ok]


def test_package_constants_parsed():
    constants = schedule.read_package()
    assert constants["ENGINES"] == constants["TILES"] * constants["ENGINES_PER_TILE"]
    for name in ("S0", "TB_BASE", "D_OUT", "TILE_STEPS"):
        assert name in constants


def test_package_override_follows_derived_constants():
    constants = schedule.read_package(overrides={"ENGINES_PER_TILE": 1})
    assert constants["ENGINES"] == constants["TILES"]
    with pytest.raises(ValueError):
        schedule.read_package(overrides={"ENGINE_PER_TILE": 1})


@pytest.mark.parametrize("case", ENGINE_CASES)
@pytest.mark.parametrize("latency", [None, TOP_LATENCY], ids=["default", "top"])
def test_schedule_proofs_pass(case, latency):
    proof, rules = schedule.prove(schedule.read_package(overrides=ENGINE_CASES[case]), latency)
    failed = [rule.name for rule in rules if not rule.ok]
    assert not failed
    assert proof.throughput() == pytest.approx(0.75)
    assert proof.d_out_min <= proof.constants["D_OUT"] <= proof.d_out_max


def test_one_engine_rates():
    proof, _ = schedule.prove(schedule.read_package(overrides=ENGINE_CASES["one engine"]))
    assert proof.ct_written(3 * 10 + 2) == 20
    assert proof.output_step(10, 148) == 2 * (10 + 148)
    assert proof.tb_start(5, 0) == 8 + 16 * 5 + 128 + 20 + 2 * 5 - 1
    block = proof.throughput() * proof.tiles * proof.engines
    assert block == pytest.approx(6.0)
    assert block * proof.steps_per_cycle == pytest.approx(proof.group)


@pytest.mark.parametrize("case", ["one engine", "two engines"])
def test_d_out_range_is_exact(case):
    overrides = ENGINE_CASES[case]
    proof, _ = schedule.prove(schedule.read_package(overrides=overrides))
    for d_out in (proof.d_out_min, proof.d_out_max):
        assert not failed_rules({**overrides, "D_OUT": d_out})
    assert failed_rules({**overrides, "D_OUT": proof.d_out_min - 1}) == ["reorder read after write"]
    assert failed_rules({**overrides, "D_OUT": proof.d_out_max + 1}) == ["reorder overwrite after read"]


@pytest.mark.parametrize("case, name, value, rule", [
    ("one engine", "TB_BASE", 10, "survivor read after write"),
    ("one engine", "TB_BASE", 40, "survivor overwrite after last read"),
    ("one engine", "D_OUT", 140, "reorder read after write"),
    ("two engines", "S0", 6, "corner-turn read after write"),
    ("two engines", "TB_BASE", 40, "survivor overwrite after last read"),
])
def test_bad_constant_fails(case, name, value, rule):
    assert rule in failed_rules({**ENGINE_CASES[case], name: value})


def test_schedule_exit_code():
    script = [sys.executable, str(Path(schedule.__file__))]
    one_engine = ["--set", "ENGINES_PER_TILE=1"]
    good = subprocess.run(script, capture_output=True, text=True)
    good_one = subprocess.run(script + one_engine + ["--set", "D_OUT=148"],
                              capture_output=True, text=True)
    bad_one = subprocess.run(script + one_engine + ["--set", "D_OUT=140"],
                             capture_output=True, text=True)
    assert good.returncode == 0
    assert "SCHEDULE PASS" in good.stdout
    assert good_one.returncode == 0
    assert "SCHEDULE PASS" in good_one.stdout
    assert bad_one.returncode == 1
    assert "SCHEDULE FAIL" in bad_one.stdout


# ================================================================ vectors

def test_vectors_match_fresh_generation(tmp_path):
    gen_vectors.generate(tmp_path)
    committed = gen_vectors.CASES
    for case in gen_vectors.CASE_LIST:
        fresh = sorted(path.name for path in (tmp_path / case.name).iterdir())
        kept = sorted(path.name for path in (committed / case.name).iterdir())
        assert fresh == kept
        match, mismatch, errors = filecmp.cmpfiles(committed / case.name, tmp_path / case.name,
                                                   fresh, shallow=False)
        assert not mismatch and not errors


def test_minimum_case_matches_fresh_generation(tmp_path):
    gen_minimum_case.generate(tmp_path)
    committed = gen_minimum_case.FOLDER
    fresh = sorted(path.name for path in tmp_path.iterdir())
    assert fresh == sorted(path.name for path in committed.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, fresh, shallow=False)
    assert not mismatch and not errors


def test_minimum_tie_case_matches_fresh_generation(tmp_path):
    gen_minimum_tie_case.generate(tmp_path)
    committed = gen_minimum_tie_case.FOLDER
    fresh = sorted(path.name for path in tmp_path.iterdir())
    assert fresh == sorted(path.name for path in committed.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, fresh, shallow=False)
    assert not mismatch and not errors


# ========================================================= shared lane pair

def _lane_pair_runs(blocks, runs_per_block, run_windows, seed):
    generator = np.random.default_rng(seed)
    run_samples = 96 * run_windows
    stream = generator.integers(-40, 40, size=(blocks * runs_per_block * run_samples, 2))
    return [stream[start:start + run_samples] for start in range(0, len(stream), run_samples)]


def _block_decisions(runs, blocks, block, config):
    own = np.concatenate(runs[block::blocks])
    return decode_symbols(own, config)


@pytest.mark.parametrize("segment", [1, 2])
def test_lane_pair_shared_by_blocks_in_segment_runs(segment):
    blocks = 10
    runs = _lane_pair_runs(blocks, 3, segment, seed=55)
    config = Config(taps=NOMINAL, segment=segment)
    run_decisions = 96 * segment

    # Each block decides its runs exactly as if each run were a stream of its own.
    for block in range(blocks):
        decided = _block_decisions(runs, blocks, block, config)
        for index, run in enumerate(runs[block::blocks][:-1]):
            alone = decode_symbols(np.concatenate([run, np.zeros((16, 2), dtype=run.dtype)]), config)
            assert decided[index * run_decisions:(index + 1) * run_decisions] == alone[:run_decisions]


def test_lane_pair_without_segments_mixes_runs():
    blocks = 10
    runs = _lane_pair_runs(blocks, 3, 1, seed=55)
    joined = Config(taps=NOMINAL, segment=0)
    cut = Config(taps=NOMINAL, segment=1)

    # Without segments the windows at a joint see the other run's samples.
    differs = sum(_block_decisions(runs, blocks, block, joined) != _block_decisions(runs, blocks, block, cut)
                  for block in range(blocks))
    assert differs > 0
