import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import gen_cases  # noqa: E402
import rxeq_lane_model as lane_model  # noqa: E402
import rxeq_top_model as top_model  # noqa: E402
from channel import Channel  # noqa: E402
from rxeq_lane_model import (CONTROL, FEEDBACK_LEVEL, LIVE_VALUES, STEP_DC, STEP_DFE, STEP_FFE, STEP_LEVEL,  # noqa: E402
                             TR_POST_TARGET, LaneModel, accumulator_limits, candidate, ffe_sum, prefix_maps,
                             sign, slicer_thresholds, symbol_sign)

CASES_DIRECTORY = os.path.join(os.path.dirname(__file__), "cases")


# hand-worked arithmetic

def test_ffe_sum():
    # (16*5 + (-3)*(-3) + 4*(-2)) >>> 2 = 81 >>> 2 = 20
    assert ffe_sum(5, -3 * -3, -2) == 20
    # (-80 - 9 + 4) >>> 2 = -85 >>> 2 = -22, rounded toward minus infinity
    assert ffe_sum(-5, -3 * 3, 1) == -22


def test_slicer_decision():
    # level 32, h1 10, previous index 3 (L = +3): thresholds -34, 30, 94
    thresholds = slicer_thresholds(10, 32, 0)
    assert [row[3] for row in thresholds] == [-34, 30, 94]
    assert candidate(31, thresholds, 0, 3) == 2
    assert candidate(29, thresholds, 0, 3) == 1
    assert candidate(94, thresholds, 0, 3) == 3
    # mode B, previous index 0 (L = -3): centre threshold -30
    thresholds = slicer_thresholds(10, 32, 1)
    assert candidate(-30, thresholds, 1, 0) == 2
    assert candidate(-31, thresholds, 1, 0) == 0


def test_prefix_composition():
    first = (0, 1, 1, 2)
    second = (3, 2, 1, 0)
    maps = prefix_maps([first, second])
    assert maps[0] == first
    assert maps[1] == (3, 2, 2, 1)


def test_accumulator_saturation():
    lane = LaneModel()
    low, high = accumulator_limits("c_pre")
    assert (low, high) == (-4096, 4095)
    lane.accumulator["c_pre"] = low + 8
    lane.accumulator["level"] = 0
    gradients = {"valid": True, "startup": False, "c_pre": 3, "h1": 0, "level": -5, "dc": 0}
    lane.apply_update(gradients)
    assert lane.accumulator["c_pre"] == low
    assert lane.value("c_pre") == -16
    assert lane.accumulator["level"] == 0


def test_write_wins_over_update():
    lane = LaneModel()
    lane.config[STEP_DFE] = 64
    lane.gradients = {"valid": True, "startup": False, "c_pre": 0, "h1": 4, "level": 0, "dc": 2}
    lane.write(lane_model.H1, 5)
    lane.clock([0] * 32)
    assert lane.accumulator["h1"] == 5 << 8
    assert lane.accumulator["dc"] == -16


def test_register_map_defaults():
    lane = LaneModel()
    assert lane.read(lane_model.ID) == 0x0201
    assert lane.read(CONTROL) == 0x0005
    assert lane.read(lane_model.STATUS) == 1
    assert lane.read(lane_model.THRESHOLD_HIGH) == 64
    assert lane.read(0x09) is None
    lane.write(CONTROL, 0x000F)
    lane.apply_writes()
    assert lane.read(CONTROL) == 0x0007
    assert lane.read(lane_model.STATUS) & 3 == 3


def test_post_cursor_registers():
    # C_POST reads 0 and ignores writes, the post-cursor presets are stored and load nothing
    lane = LaneModel()
    lane.write(lane_model.C_POST, 0x000A)
    lane.write(0x11, 0x00FD)
    lane.write(0x19, 0x0003)
    lane.write(CONTROL, 0x000D)
    lane.apply_writes()
    assert lane.is_mapped(lane_model.C_POST)
    assert lane.read(lane_model.C_POST) == 0
    assert lane.read(0x11) == 0x001D
    assert lane.read(0x19) == 0x0003
    assert lane.accumulator == LaneModel().accumulator


# the register pipeline against a word-by-word restatement of the timing rules

def restated_lane(words, mode, steps, startup_len):
    feedback = FEEDBACK_LEVEL[mode]
    count = len(words)
    padded = words + [[0] * 32] * 8
    accumulator = {"c_pre": 0, "h1": 0, "level": 32 << 8, "dc": 0}
    after_edge = {}
    updates = {}
    applied = 0
    tracking_after = {}
    phase, integrator = 0, 0
    pd = {}
    phase_after = {}
    decisions = {}
    select = 0

    def values(edge):
        return {name: value >> 8 for name, value in after_edge[edge].items()}

    for edge in range(count + 8):
        if edge - 10 in updates:
            startup, gradients = updates[edge - 10]
            for name in LIVE_VALUES:
                if (name == "level" and startup) or not gradients[name]:
                    continue
                direction = -1 if name in ("c_pre", "dc") else 1
                low, high = accumulator_limits(name)
                accumulator[name] = min(high, max(low, accumulator[name] + direction * steps[name]
                                                  * sign(gradients[name])))
            if applied < startup_len:
                applied += 1
        if edge - 9 in pd:
            phase = (phase + 8 * pd[edge - 9] + (integrator >> 4)) & 0xFFFF
            integrator = max(-8192, min(8191, integrator + pd[edge - 9]))
        after_edge[edge] = dict(accumulator)
        tracking_after[edge] = applied >= startup_len
        phase_after[edge] = phase

        n = edge - 7
        if n < 0 or n >= count:
            continue
        coefficients = values(n + 1)
        dc = values(n + 2)["dc"]
        x = padded[n]
        right = x[1:] + [padded[n + 1][0]]
        y = [ffe_sum(x[k], coefficients["c_pre"] * right[k], dc) for k in range(32)]
        sliced = values(n + 2)
        thresholds = slicer_thresholds(sliced["h1"], sliced["level"], mode)
        word = []
        for k in range(32):
            select = candidate(y[k], thresholds, mode, select)
            word.append(select)
        decisions[n] = word

        d = (decisions[n - 1][30:] if n else [0, 0]) + word
        now = values(n + 7)
        startup = not tracking_after[n + 7]
        e = []
        for k in range(0, 32, 4):
            target = 80 * symbol_sign(d[k + 2]) if startup else now["level"] * feedback[d[k + 2]]
            e.append(sign(y[k] - now["h1"] * feedback[d[k + 1]] - target))
        updates[n] = (startup, {
            "c_pre": sum(e[j] * symbol_sign(d[4 * j + 3]) for j in range(8)),
            "h1": sum(e[j] * symbol_sign(d[4 * j + 1]) for j in range(8)),
            "level": sum(e[j] * symbol_sign(d[4 * j + 2]) for j in range(8)),
            "dc": sum(e),
        })
        total = 0
        for k in range(0, 32, 4):
            e0 = sign(y[k] - now["level"] * feedback[d[k + 2]] - 8 * feedback[d[k + 1]])
            e1 = sign(y[k + 1] - now["level"] * feedback[d[k + 3]] - 8 * feedback[d[k + 2]])
            total += (symbol_sign(d[k + 2]) * e1 - symbol_sign(d[k + 3]) * e0) // 2
        pd[n] = total
    return [(sum(v << (2 * k) for k, v in enumerate(decisions[n])), phase_after[n + 7] >> 9) for n in range(count)]


@pytest.mark.parametrize("mode", [0, 1])
def test_pipeline_matches_restatement(mode):
    # large steps move every value at almost every edge, so a value read one edge early or late shows up
    steps = {"c_pre": 128, "h1": 160, "level": 64, "dc": 48}
    channel = Channel(mode, gen_cases.CURSORS, 1.5, 0.1, 400, seed=7)
    words = [channel.word(n, 0)[0] for n in range(400)]
    lane = LaneModel(mode=mode)
    for address, name in ((STEP_FFE, "c_pre"), (STEP_DFE, "h1"), (STEP_LEVEL, "level"), (STEP_DC, "dc")):
        lane.config[address] = steps[name]
    lane.config[lane_model.STARTUP_LEN] = 40
    results = lane_model.run_words(lane, words)
    expected = restated_lane(words, mode, steps, 40)
    assert [(data, code) for data, code, _ in results] == expected


# closed-loop timing recovery

def settle(post_target, words=2500):
    writes = gen_cases.CONVERGED_A[:5] + [(0x15, 33), (lane_model.STARTUP_LEN, 1), (TR_POST_TARGET, post_target),
                                          (CONTROL, 0x000D)]
    case = dict(name="settle", mode=0, words=words, skew=0.0, noise=0.7, seed=21, writes=writes)
    lane, channel, _, expected = gen_cases.run_case(case)
    codes = np.array([entry >> 64 for entry in expected])
    errors = [gen_cases.symbol_errors(channel, i, gen_cases.decisions_of(entry)) for i, entry in enumerate(expected)]
    return lane, codes, errors


def signed_code(code):
    return code - 128 if code >= 64 else code


def test_timing_recovery_settles_at_post_cursor_target():
    lane, codes, errors = settle(8)
    last = np.array([signed_code(c) for c in codes[-500:]])
    assert last.max() - last.min() <= 8
    assert abs(lane.value("h1") - 8) <= 2
    assert sum(errors[-500:]) == 0

    # a larger target moves the settle point earlier and the adapted h1 follows it, so the loop tracks the
    # target and does not run to h1 = 0
    lane_high, codes_high, _ = settle(12)
    last_high = np.array([signed_code(c) for c in codes_high[-500:]])
    assert abs(lane_high.value("h1") - 12) <= 2
    assert last_high.mean() < last.mean() - 4


# scan timing with settle and dwell

def test_margin_scan_timing():
    lane = LaneModel()
    lane.config[lane_model.MARGIN_PHASE_RANGE] = 0x0302
    lane.config[lane_model.MARGIN_OFFSET_RANGE] = 0x0505
    lane.config[lane_model.MARGIN_SETTLE] = 3
    lane.config[lane_model.MARGIN_DWELL] = 4
    points = {}
    reports = []
    for edge in range(-20, 30):
        # the words compared at edges 7 to 10 (captured at -1 to 2) carry four errors each
        margin = 0xF0FFFFFF if -1 <= edge <= 2 else 0xFFFFFFFF
        output = lane.clock([8] * 32, margin)
        points[edge] = (output.margin_phase, output.margin_offset)
        reports += [(edge, r.phase, r.offset, r.errors, r.dwell) for r in output.reports]
        if edge == 0:
            lane.write(lane_model.MARGIN_CONTROL, 1)

    # start executed at edge 1, first codes at edge 3, next point at S + settle + dwell + 1 = 11
    assert points[2] == (0, 0)
    assert points[3] == (2, 5)
    assert points[10] == (2, 5)
    assert points[11] == (3, 5)
    # at offset 5 the bound is (5 - 16) * 8 = -88, every decision is above it, and a 0 bit is an error
    assert reports == [(10, 2, 5, 16, 4), (18, 3, 5, 0, 4)]
    assert lane.read(lane_model.STATUS) >> 4 & 7 == 2
    assert lane.read(lane_model.MARGIN_LAST_ERRORS) == 0


# top-level transactions

def test_eye_map_saturating_add():
    top = top_model.TopModel()
    top.dwell_report(6, lane_model.Report(5, 19, 65000, 1024))
    top.dwell_report(6, lane_model.Report(5, 19, 1000, 1024))
    top.dwell_report(6, lane_model.Report(5, 20, 7, 1024))
    assert top.engines[6].entry(5, 19) == 65535
    # word {5, 2} holds offsets 16 to 23, so offset 19 is field 3 (bits 63:48) and offset 20 field 4 (bits 79:64)
    response = top.request(0x3616_0000)
    assert response == [0x3616_0000, 0, 0xFFFF_0000, 0x0000_0007, 0]
    assert top.request(0x4600_0000) == [0x4600_0000]
    assert top.engines[6].entry(5, 19) == 0


def test_top_lane_access():
    top = top_model.TopModel()
    assert top.request(0x2300_0000) == [0x2300_0201]
    assert top.request(0x1330_0011) == [0x1330_0000]
    assert top.request(0x2330_0000) == [0x2330_0011]
    assert top.request(0x2309_0000) == [0x2B09_0000]
    assert top.request(0x7312_0000) == [0x7B12_0000]


# generated vectors are up to date

@pytest.mark.parametrize("case", gen_cases.CASES, ids=[case["name"] for case in gen_cases.CASES])
def test_vectors_reproduce(case):
    _, _, stimulus, expected = gen_cases.run_case(case)
    for suffix, entries, digits in ((".stim", stimulus, 56), (".exp", expected, 18)):
        with open(os.path.join(CASES_DIRECTORY, case["name"] + suffix)) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == gen_cases.HEADER.strip()
        assert lines[1:] == ["%0*x" % (digits, entry) for entry in entries]
