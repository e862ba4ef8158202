import os
import pathlib
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import coef_table  # noqa: E402
import gen_cases  # noqa: E402
import qam_signal  # noqa: E402
import ske_model  # noqa: E402
import sweep  # noqa: E402


# DELAY REALIZATION
@pytest.mark.parametrize("delay, phase_code, whole, phase, i_delay", [
    (0, 0, 0, 0, 1),
    (31, 0, 0, 0, 1),
    (32, 1, 0, 1, 1),
    (-32, 0, 0, 0, 1),
    (-33, -1, -1, 255, 2),
    (-4096, -64, -1, 192, 2),
    (-16384, -256, -1, 0, 2),
    (-32768, -512, -2, 0, 3),
    (16352, 256, 1, 0, 0),
    (32735, 511, 1, 255, 0),
    (32767, 511, 1, 255, 0),
])
def test_delay_realization(delay, phase_code, whole, phase, i_delay):
    assert [int(x) for x in ske_model.realize_delay(delay)] == [phase_code, whole, phase, i_delay]


def test_coef_word():
    assert ske_model.coef_word((1, -1, 127, -128), 3, True) == 0x7_80_7F_FF_01
    assert ske_model.coef_word((0, 0, 0, 0), 2, False) == 0x2_00_00_00_00
    word = ske_model.coef_word_for_delay(-16384)
    assert word >> 32 == 0b110
    assert word & 0xFFFFFFFF == 0xE9006900


# DATAPATH
def test_hand_window():
    assert tuple(ske_model.TAPS[0]) == (0, 105, 0, -23)
    acc_a, acc_b = ske_model.tone_terms([1, 2, 3, 4], [10, 0, 0, 0], [0])
    assert (acc_a[0], acc_b[0]) == (-296, -16)
    assert ske_model.score(-296, -16) == 74
    assert ske_model.score(-296, -16, enable=False) == 0
    assert ske_model.corrected_score(74, 0) == 74


def test_rounding_and_saturation():
    single = [[1, 0, 0, 0]]
    assert ske_model.filter_q([32, -32, -33, 31, 95, 96], single).tolist() == [[1, 0, -1, 0, 1, 2]]
    # no table entry reaches the limits, so taps are made up here
    wide = [[127, 127, 127, 127], [-128, -128, -128, -128]]
    assert ske_model.filter_q([127] * 4, wide).tolist() == [[252, 504, 511, 511], [-254, -508, -512, -512]]


def test_window_zero_history():
    i_samples, q_samples = qam_signal.qam16_window(0.1, 5, beats=64)
    delays = ske_model.coarse_grid(32, -16384, 1024)
    alone = ske_model.tone_terms(i_samples, q_samples, delays)
    padded = ske_model.tone_terms(np.concatenate([[0, 0], i_samples]), np.concatenate([[0, 0], q_samples]), delays)
    assert alone == padded


# TABLE
def test_table_bounds():
    taps, corr = coef_table.table()
    phases = np.arange(coef_table.PHASES)
    assert taps.min() >= -128 and taps.max() <= 127
    assert np.max(np.abs(coef_table.phase_error(taps, phases))) < 0.004
    gain = coef_table.quarter_gain(taps)
    assert np.all(np.abs(gain - 1) < 0.01)
    curvature = coef_table.log_curvature(taps)
    assert np.max(np.abs(curvature.real - coef_table.CURVATURE)) < 0.01
    assert np.all(corr == np.floor(2**15 * 2 / (1 + gain**2) + 0.5))
    assert corr.min() > 0 and corr.max() < 2**16


def test_rom_matches_generator():
    assert coef_table.ROM_PATH.read_text() == coef_table.rom_text()


# FIT
def fit_of(scores, enables=None, fine_step=768):
    count = len(scores)
    delays = [g * 1000 for g in range(count)]
    return ske_model.fit(scores, delays, enables or [True] * count, fine_step)


def test_fit():
    assert fit_of([0, 90, 100, 80, 0]) == {"winner": 2, "offset8": -42, "flag": False, "skew": 1874}
    assert fit_of([0, 80, 100, 90, 0])["offset8"] == 42
    assert fit_of([100, 90, 0])["flag"]
    assert fit_of([0, 90, 100])["flag"]
    assert fit_of([0, 100, 100, 100, 0]) == {"winner": 1, "offset8": 128, "flag": False, "skew": 1384}
    assert fit_of([0, 50, 100, 100, 0])["winner"] == 2
    assert fit_of([0, 0, 100, 100, 0], [True, True, True, True, True])["offset8"] == 128
    masked = fit_of([0, 990, 1000, 0, 0], [True, True, True, False, True])
    assert masked["flag"] and masked["offset8"] == 0 and masked["skew"] == 2000
    assert fit_of([0, 7, 7, 7, 0])["winner"] == 1


# REGISTERS
def test_id_word():
    assert ske_model.id_word() == 0x534B2802
    assert ske_model.id_word(ske_model.hypotheses(2)) == 0x534B1002


# SEARCH
def test_defaults():
    assert ske_model.default_settings(32) == {"coarse_start": -16384, "coarse_step": 1024,
                                              "fine_step": 768, "hyp_enable": 0xFFFFFFFF}
    for count in (16, 24, 32, 40):
        settings = ske_model.default_settings(count)
        assert (count // 2 - 1) * settings["fine_step"] >= 2 * settings["coarse_step"]
        assert settings["fine_step"] % 64 == 0


def test_skew_sign():
    i_samples, q_samples = qam_signal.qam16_window(0.25, 3)
    result = ske_model.search(i_samples, q_samples)
    assert abs(result["skew"] / 2**14 + 0.25) < 1 / 32


def test_sweep_quick():
    assert sweep.main(["--quick", "--jobs", "2"]) == 0


def test_cases_match_generator(tmp_path):
    gen_cases.build(tmp_path)
    committed = ROOT / "tests" / "cases"
    for path in sorted(tmp_path.glob("*.hex")):
        assert path.read_text() == (committed / path.name).read_text(), path.name
