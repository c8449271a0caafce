"""Unit tests of the reference model and of the case generator's checks."""

import math
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import srs_model as srs  # noqa: E402


# lookup and log

def test_lut_matches_cos_sin():
    for idx in range(1024):
        cosine, sine = srs.lut(idx)
        angle = 2 * math.pi * idx / 1024
        assert abs(cosine - 16384 * math.cos(angle)) <= 0.5 + 1e-9
        assert abs(sine - 16384 * math.sin(angle)) <= 0.5 + 1e-9


def test_lut_uses_the_given_table():
    table = list(srs.STANDARD_TABLE)
    table[5] ^= 1
    assert srs.lut(5, table) != srs.lut(5)
    assert srs.lut(256 + 5, table)[1] == srs.lut(256 + 5)[1]


def test_standard_table_words():
    assert srs.STANDARD_TABLE[0] == 16384 << 16
    assert srs.STANDARD_TABLE[128] == (11585 << 16) | 11585


def test_l2_values():
    assert srs.l2(0) == 0
    assert srs.l2(1) == 0
    assert srs.l2(2) == 16
    assert srs.l2(3) == 24
    assert srs.l2(17) == 65
    assert srs.l2((1 << 42) - 1) == 16 * 41 + 15


def test_l2_against_float_log():
    rng = np.random.default_rng(7)
    for value in rng.integers(1, 1 << 62, 2000, dtype=np.int64):
        value = int(value)
        exponent = value.bit_length() - 1
        expected = 16 * exponent + math.floor(16 * value / 2 ** exponent) - 16
        assert srs.l2(value) == expected
        assert abs(srs.l2(value) / 16 - math.log2(value)) < 1 / 16 + 0.09


def test_snr_formula_sign_and_scale():
    # 1000x more power per signal tap than per noise tap is 30 dB
    snr = srs.snr_value(8 * 1000 * 64, 64 * 64, 64, 8, 1)
    assert abs(snr / 16 - 30.0) < 0.5
    assert srs.snr_value(64, 64 * 100, 64, 1, 1) < 0


# IFFT

def _random_products(rng, scale):
    magnitude = rng.uniform(0, scale, 256)
    phase = rng.uniform(0, 2 * math.pi, 256)
    return (np.round(magnitude * np.cos(phase)).astype(np.int64),
            np.round(magnitude * np.sin(phase)).astype(np.int64))


@pytest.mark.parametrize("scale", [1e3, 1e6, 3.79e8])
def test_ifft_against_numpy(scale):
    rng = np.random.default_rng(int(scale) % 1000)
    for _ in range(40):
        x_re, x_im = _random_products(rng, scale)
        tap_re, tap_im = srs.ifft256(x_re, x_im)
        reference = np.fft.ifft(x_re + 1j * x_im) * 256 / 2 ** 18
        error = np.abs(np.array(tap_re) + 1j * np.array(tap_im) - reference)
        # three rounded twiddle stages and the output shift, plus the
        # 1/32768 relative error of the rounded twiddle constants
        assert error.max() < 1.3 + 1e-5 * np.abs(reference).max() + 1e-5 * scale * 256 / 2 ** 18


def test_ifft_single_tone_lands_on_its_tap():
    for tap in (0, 1, 37, 128, 255):
        k = np.arange(256)
        x = 2 ** 20 * np.exp(-2j * math.pi * k * tap / 256)
        tap_re, tap_im = srs.ifft256(np.round(x.real), np.round(x.imag))
        power = np.array(tap_re) ** 2 + np.array(tap_im) ** 2
        assert int(np.argmax(power)) == tap


def test_ifft_array_is_bit_reversed():
    rng = np.random.default_rng(3)
    x_re, x_im = _random_products(rng, 1e7)
    array_re, _ = srs.ifft256_array(x_re, x_im)
    tap_re, _ = srs.ifft256(x_re, x_im)
    for position in range(256):
        assert array_re[position] == tap_re[srs.bitrev8(position)]


def test_ifft_widths_hold_at_full_scale():
    # full-scale corner samples matched to a short sequence give the largest product
    worst = 0
    for phase in (-3, -1, 1, 3):
        for sample in ((-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)):
            cosine, sine = srs.lut((-128 * phase) % 1024)
            y_re, y_im = srs.conj_multiply(sample[0], sample[1], cosine, sine)
            assert srs.signed_fits(y_re, 30) and srs.signed_fits(y_im, 30)
            tap_re, tap_im = srs.ifft256([y_re] * 256, [y_im] * 256)
            worst = max(worst, srs.tap_power(tap_re[0], tap_im[0]))
    assert worst > 0.99 * 2 ** 29


def test_ifft_width_check_fails_on_overrange_input():
    with pytest.raises(srs.WidthError):
        srs.ifft256([1 << 29] * 256, [0] * 256)
    x_re = [(1 << 29) - 1] * 256
    x_im = [(1 << 29) - 1] * 256
    with pytest.raises(srs.WidthError):
        srs.ifft256(x_re, x_im)


# sequences

@pytest.mark.parametrize("nzc,q", [(47, 1), (47, 46), (211, 17), (809, 400), (1627, 1), (1627, 1626), (2039, 1000)])
def test_zc_recurrence_matches_closed_form(nzc, q):
    qq, rq = srs.zc_fields(nzc, q)
    for segment, indices in enumerate(srs.zc_conj_indices(nzc, qq, rq, 8)):
        for k, idx in enumerate(indices):
            m = 256 * segment + k
            phi = (q * (m % nzc) * (m % nzc + 1)) % (2 * nzc)
            assert idx == round(512 * phi / nzc) % 1024


def test_zc_closed_form_detects_a_wrong_root():
    qq, rq = srs.zc_fields(211, 17)
    indices = srs.zc_conj_indices(211, qq, rq, 1)[0]
    assert any(idx != srs.zc_closed_form_index(211, 18, k) for k, idx in enumerate(indices))


def test_zc_indices_are_the_conjugate_sequence():
    nzc, q = 139, 5
    qq, rq = srs.zc_fields(nzc, q)
    indices = srs.zc_conj_indices(nzc, qq, rq, 1)[0]
    for m in range(139):
        sequence = np.exp(-1j * math.pi * q * m * (m + 1) / nzc)
        cosine, sine = srs.lut(indices[m])
        assert abs(complex(cosine, sine) / 16384 - np.conj(sequence)) < 0.01


def test_short_indices_conjugate_phase():
    codes = [srs.short_code(p) for p in (-3, -1, 1, 3)] * 6
    indices = srs.short_indices(codes, 24)
    for k in range(24):
        cosine, sine = srs.lut(indices[k])
        phase = srs.short_phase(codes[k])
        assert abs(complex(cosine, sine) / 16384 - np.exp(-1j * phase * math.pi / 4)) < 1e-3
    assert indices[24:] == [0] * 232


def test_row_register_round_trip():
    model = srs.SrsModel()
    codes = [(3 * k + 1) % 4 for k in range(24)]
    low, high = srs.row_register_words(codes)
    model.register_write(srs.REG_ROW + 2 * 5, low)
    model.register_write(srs.REG_ROW + 2 * 5 + 1, high)
    assert model.rows[5] == codes
    assert model.register_read(srs.REG_ROW + 2 * 5 + 1) == high


# windows

def test_schedule_wrapped_window_keeps_its_engine():
    starts = [250, 0, 10, 20]
    assignment = srs.schedule_windows(starts, 32, 4, engines=3)
    assert assignment[0] == 0
    assert srs.window_span(250, 32, 4) == (0, 255)


def test_schedule_loses_the_fifth_overlapping_window():
    starts = [100, 104, 108, 112, 116]
    assert srs.schedule_windows(starts, 32, 0, engines=4) == [0, 1, 2, 3, None]
    assert srs.schedule_windows(starts, 32, 0, engines=5) == [0, 1, 2, 3, 4]


# The specification's Scheduling table: evenly spaced full groups, engines needed at the
# worst readout start, and the most and fewest needed at a window start.
SCHEDULING_TABLE = (
    (8, range(32, 33), 2, 1, 1),
    (8, range(33, 34), 3, 3, 3),
    (8, range(34, 64), 4, 3, 3),
    (12, range(32, 43), 4, 3, 3),
    (12, range(43, 44), 5, 5, 4),
    (12, range(44, 64), 6, 5, 5),
)


def _even_starts(count):
    return [math.floor(256 * j / count + 0.5) % 256 for j in range(count)]


def _engines_needed(starts, length, n0):
    for engines in range(1, len(starts) + 1):
        if None not in srs.schedule_windows(starts, length, n0, engines):
            return engines
    return None


def test_scheduling_table_matches_the_model():
    for count, lengths, worst, at_start_most, at_start_fewest in SCHEDULING_TABLE:
        starts = _even_starts(count)
        for length in lengths:
            needed = [_engines_needed(starts, length, n0) for n0 in range(256)]
            at_start = [needed[start] for start in starts]
            assert (max(needed), max(at_start), min(at_start)) == \
                (worst, at_start_most, at_start_fewest), (count, length)


def test_six_engines_lose_no_window_of_any_full_group():
    for count, lengths, *_ in SCHEDULING_TABLE:
        starts = _even_starts(count)
        for length in lengths:
            for n0 in range(256):
                assert None not in srs.schedule_windows(starts, length, n0, 6), \
                    (count, length, n0)


def test_four_engines_lose_comb4_windows_from_43_taps():
    starts = _even_starts(12)
    for length in range(32, 64):
        served = [n0 for n0 in range(256)
                  if None not in srs.schedule_windows(starts, length, n0, 4)]
        if length <= 42:
            assert len(served) == 256, length
        elif length == 43:
            # only the readout starts on a window start after a 22-tap gap
            assert len(served) == 8 and set(served) <= set(starts)
        else:
            assert served == [], length


def test_engine_peak_tie_takes_the_lowest_offset():
    powers = [0] * 256
    tap_re = [0] * 256
    tap_im = [0] * 256
    for n, value in ((13, 1 << 10), (11, 1 << 10)):
        tap_re[n] = value
        powers[n] = srs.tap_power(value, 0)
    mask = srs.signal_mask([10], 8)
    result = srs.engine_window(0, 10, 32, 8, mask, tap_re, tap_im, powers)
    assert result.peak_offset == 1
    assert result.noise_count == 24


# physical checks of the case generator, each seen to fail on a bad input

import gen_cases as gen  # noqa: E402


@pytest.fixture(scope="module")
def workload():
    case = gen.CASES["workload"]()
    return case, case.run_model()


@pytest.fixture(scope="module")
def comb2():
    case = gen.CASES["comb2"]()
    return case, case.run_model()


def test_workload_timing_advance_matches_injected_delay(workload):
    case, model = workload
    assert gen.check_timing_advance(case, model) == 48


def test_timing_advance_check_fails_on_a_wrong_result(workload):
    case, model = workload
    user = 5
    word = model.results[user][0]
    model.results[user][0] = word ^ (3 << 9)
    try:
        with pytest.raises(gen.CheckFailure):
            gen.check_timing_advance(case, model)
    finally:
        model.results[user][0] = word


def test_workload_snr_matches_injected_snr(workload):
    case, model = workload
    assert len(gen.check_snr(case, model)) == 48


def test_snr_check_fails_without_noise_exclusion(workload):
    case, _ = workload
    model = case.run_model(noise_exclusion=False)
    with pytest.raises(gen.CheckFailure):
        gen.check_snr(case, model)


@pytest.mark.xfail(strict=True, reason="the sidelobes of the partial last segment "
                   "(96 of 256 subcarriers) are summed as noise")
def test_comb2_snr_matches_injected_snr(comb2):
    case, model = comb2
    gen.check_snr(case, model)


def test_comb2_snr_check_fails_without_noise_exclusion(comb2):
    case, _ = comb2
    model = case.run_model(noise_exclusion=False)
    with pytest.raises(gen.CheckFailure, match="SNR 6"):
        gen.check_snr(case, model, tolerance_db=20)


def test_equal_antennas_agree_at_a_half_tap_delay(comb2):
    case, model = comb2
    pairs = gen.equal_antenna_coefficients(model, case.half_tap_user)
    assert gen.check_equal_antennas(pairs) > 0


def test_equal_antenna_check_fails_without_rotation(comb2):
    case, model = comb2
    pairs = gen.equal_antenna_coefficients(model, case.half_tap_user, rotate=False)
    with pytest.raises(gen.CheckFailure):
        gen.check_equal_antennas(pairs)


def test_comb2_reaches_full_scale(comb2):
    _, model = comb2
    assert gen.check_full_scale(model) > 0.75 * 2 ** 29


def test_full_scale_check_fails_below_full_scale(workload):
    _, model = workload
    with pytest.raises(gen.CheckFailure):
        gen.check_full_scale(model)


def test_comb2_has_a_wrapped_window(comb2):
    _, model = comb2
    record = model.transform_log[0]
    starts = [(record["n0"] - window_start) % 256 for window_start in (254, 222)]
    assert 0 < starts[0] < 40 and starts[1] >= 40


def test_lost_case_loses_windows_and_others_do_not():
    case = gen.CASES["lost"]()
    with pytest.raises(gen.CheckFailure):
        gen.check_no_lost(case.run_model(), 4)
    assert case.run_model(engines=6).status & srs.STATUS_LOST == 0
    small = gen.CASES["small"]()
    gen.check_no_lost(small.run_model(engines=3), 3)


def test_rotation_case_reaches_every_row_and_the_check_sees_a_gap():
    case = gen.CASES["rotation"]()
    model = case.run_model()
    assert "128 rotation rows" in gen.check_rotation(case, model)
    gen.check_no_lost(case.run_model(engines=3), 3)
    model.transform_log = [record for record in model.transform_log
                           if record["occupied"] != 130]
    with pytest.raises(gen.CheckFailure, match="not reached"):
        gen.check_rotation(case, model)


def test_rotation_check_fails_on_a_moved_peak():
    case = gen.CASES["rotation"]()
    model = case.run_model()
    window = model.transform_log[3]["windows"][2]
    window.peak_offset = (window.peak_offset + 1) % gen.ROTATION_LSIG
    with pytest.raises(gen.CheckFailure, match="planted"):
        gen.check_rotation(case, model)


def test_chain_ties_decide_the_timing_advance_and_the_check_sees_a_lost_step():
    case = gen.CASES["chain"]()
    model = case.run_model()
    assert "3 peak log steps" in gen.check_chain(case, model)
    gen.check_no_lost(case.run_model(engines=3), 3)
    for record in model.transform_log:
        if record["antenna"] == 1:
            window = record["windows"][gen.CHAIN_TIES[0]]
            window.peak_power = window.peak_power * 15 // 16
    with pytest.raises(gen.CheckFailure, match="peak logs"):
        gen.check_chain(case, model)


def test_short_rows_give_their_peak_and_a_corrupted_row_does_not():
    case = gen.CASES["short"]()
    model = case.run_model()
    assert gen.check_timing_advance(case, model) == 7
    assert len(gen.check_power(case, model)) == 7
    corrupted = [word for word in case.commands]
    low, high = srs.row_register_words([srs.short_code(-p) for p in gen.NR_PHASES_12])
    for position, word in enumerate(corrupted):
        if word >> 60 == 1 and (word >> 48) & 0xFFF == srs.REG_ROW + 2 * gen.ROW_NR_12:
            corrupted[position] = (word & ~0xFFFFFFFF) | low
    case.commands = corrupted
    with pytest.raises(gen.CheckFailure, match="user 0 power"):
        gen.check_power(case, case.run_model())


def test_case_files_match_the_generator(tmp_path):
    for name in gen.CASES:
        case = gen.CASES[name]()
        case.write_files(case.run_model(), str(tmp_path))
        for suffix in ("cmd", "res", "chan"):
            with open(tmp_path / f"{name}.{suffix}.hex") as fresh, \
                    open(os.path.join(gen.CASE_DIR, f"{name}.{suffix}.hex")) as committed:
                assert fresh.read() == committed.read()


def test_six_engine_case_files_match_the_generator(tmp_path):
    cases, engines, folder = gen.VARIANTS["six"]
    assert engines == 6
    for name in cases:
        case = cases[name]()
        case.write_files(case.run_model(engines), str(tmp_path))
        for suffix in ("cmd", "res", "chan"):
            with open(tmp_path / f"{name}.{suffix}.hex") as fresh, \
                    open(os.path.join(folder, f"{name}.{suffix}.hex")) as committed:
                assert fresh.read() == committed.read()


def test_six_engine_lost_case_loses_windows_with_six_engines():
    case = gen.SIX_CASES["lost"]()
    assert "windows lost with 6 engines" in gen.check_lost(case.run_model(6), 6)
    with pytest.raises(gen.CheckFailure):
        gen.check_lost(case.run_model(8), 8)
    windows = case.groups[0].starts()
    assert max(sum(1 for start in windows if 0 <= (n - start) % 256 < 32)
               for n in range(256)) >= 7


def test_long_case_needs_six_engines_at_its_readout_start():
    case = gen.SIX_CASES["long"]()
    plan = case.groups[0]
    assert len(plan.users) == 12 and plan.n_cs_max == 12 and 32 + plan.wlen == 63
    needed = [gen.engines_needed(plan.starts(), 63, n0) for n0 in range(256)]
    assert needed[case.readout_start] == max(needed) == 6
    assert "no window lost with 6" in gen.check_long(case, 6)
    with pytest.raises(gen.CheckFailure, match="lost with 5 engines"):
        gen.check_long(case, 5)


def test_burst_check_fails_with_fewer_engines():
    case = gen.SIX_CASES["burst"]()
    assert "one window lost" in gen.check_burst(case, case.run_model(6), 6)
    with pytest.raises(gen.CheckFailure):
        gen.check_burst(case, case.run_model(5), 5)


# sequencer rules

def _small_plan(first_user=0, msc=48):
    return gen.GroupPlan(first_user, [gen.User(0, delay=1.0, snr_db=20.0),
                                      gen.User(6, delay=2.0, snr_db=20.0)], msc, 12, q=3)


def _case_with(plans, slot=0):
    case = gen.Case("unit", 11)
    case.load_tables()
    for plan in plans:
        case.configure(slot, plan)
    case.control()
    return case


def test_tlast_errors_only_set_the_flag():
    words = {}
    for tlast in (None, {(0, 1): (3, 255), (0, 4): ()}):
        plan = _small_plan()
        case = _case_with([plan])
        case.send_group(plan, symbol_start=True, tlast_at=tlast)
        model = case.run_model()
        words[tlast is None] = (model.result_order, model.status)
    assert words[True][0] == words[False][0]
    assert words[True][1] == 0 and words[False][1] == srs.STATUS_FRAMING


def test_out_of_order_transform_discards_the_rest_of_its_group():
    plan = _small_plan()
    case = _case_with([plan])
    case.send_group(plan, symbol_start=True, expect_result=False,
                    transforms=[(0, 0), (0, 1), (0, 3), (0, 2), (0, 4), (0, 5), (0, 6), (0, 7)])
    model = case.run_model()
    assert [(r["segment"], r["antenna"]) for r in model.transform_log] == [(0, 0), (0, 1)]
    assert model.result_order == []
    assert model.status == srs.STATUS_FRAMING
    assert len(model.channel) == 2 and model.channel_entries() == {}


def test_abandoned_group_gives_no_result_and_the_next_group_does():
    plan = _small_plan(msc=300)
    case = _case_with([plan])
    case.send_group(plan, symbol_start=True, expect_result=False,
                    transforms=[(0, a) for a in range(8)] + [(1, 0)])
    case.send_group(plan)
    model = case.run_model()
    assert len(model.result_order) == 2
    assert all(srs.decode_result(word)["transforms"] == 16 for _, word in model.result_order)
    assert model.status == srs.STATUS_FRAMING


def test_transform_after_a_complete_group_is_discarded():
    plan = _small_plan()
    case = _case_with([plan])
    case.send_group(plan, symbol_start=True)
    case.send_group(plan, transforms=[(0, 5)], expect_result=False)
    model = case.run_model()
    assert len(model.transform_log) == 8
    assert model.status == srs.STATUS_FRAMING


def test_group_without_last_reads_twelve_words_and_flags_config():
    model = srs.SrsModel()
    for user in range(14):
        word = srs.config_word(user * 16, False, 48, 0, 8, 47, 21, 37)
        model.register_write(srs.REG_CONFIG + 2 * user, word & 0xFFFFFFFF)
        model.register_write(srs.REG_CONFIG + 2 * user + 1, word >> 32)
    model.register_write(srs.REG_SINE, 0)
    group = model._open_group(srs.tuser_word(0, 0, 0))
    assert group.count == 12
    assert model.status == srs.STATUS_CONFIG
    model.register_write(srs.REG_STATUS, srs.STATUS_CONFIG)
    assert model.status == 0


def test_group_past_user_63_wraps_and_flags_config():
    model = srs.SrsModel()
    for user in (62, 63, 0):
        word = srs.config_word(user, user == 0, 48, 0, 8, 47, 21, 37)
        model.register_write(srs.REG_CONFIG + 2 * user, word & 0xFFFFFFFF)
        model.register_write(srs.REG_CONFIG + 2 * user + 1, word >> 32)
    group = model._open_group(srs.tuser_word(0, 0, 62))
    assert group.users() == [62, 63, 0]
    assert model.status == srs.STATUS_CONFIG


def test_symbol_start_selects_the_next_slot():
    model = srs.SrsModel()
    for slot in (0, 1):
        word = srs.config_word(10 + slot, True, 48, 0, 8, 47, 21, 37)
        model.register_write(srs.REG_CONFIG + 2 * (64 * slot + 4), word & 0xFFFFFFFF)
        model.register_write(srs.REG_CONFIG + 2 * (64 * slot + 4) + 1, word >> 32)
    model.register_write(srs.REG_CTRL, 1)
    assert model._open_group(srs.tuser_word(0, 0, 4)).starts == [10]
    assert model._open_group(srs.tuser_word(0, 0, 4, True)).starts == [11]
    model.register_write(srs.REG_CTRL, 0)
    assert model._open_group(srs.tuser_word(0, 0, 4)).starts == [11]
    assert model.register_read(srs.REG_INFO) & 1 == 1


def test_config_write_takes_the_high_half_with_the_held_low_half():
    model = srs.SrsModel()
    model.register_write(srs.REG_CONFIG + 2 * 70, 0x12345678)
    model.register_write(srs.REG_CONFIG + 2 * 70 + 1, 0x9ABCDEF0)
    assert model.config[70] == 0x9ABCDEF012345678
    assert model.register_read(srs.REG_CONFIG + 2 * 70) == 0x12345678
    assert model.register_read(srs.REG_CTRL) == 0
    model.register_write(srs.REG_CTRL, 0xFFFFFFFF)
    assert model.register_read(srs.REG_CTRL) == 0xFF01


def test_lost_window_initialises_with_zero_transforms():
    accumulator = srs.UserAccumulator()
    accumulator.start(srs.WindowResult(0, lost=True))
    assert accumulator.words() == (0, 1 << 54)
    window = srs.WindowResult(0)
    window.signal, window.noise, window.noise_count = 1000, 40, 20
    window.peak_power, window.peak_offset = 600, 3
    accumulator.add(window)
    word = srs.result_word(5, accumulator, 8)
    fields = srs.decode_result(word)
    assert fields["transforms"] == 1 and fields["lost"] == 1 and fields["ta"] == 3


def test_window_starts_are_read_for_every_transform():
    plan = _small_plan()
    case = _case_with([plan])
    case.send_group(plan, symbol_start=True, transforms=[(0, a) for a in range(4)],
                    expect_result=False)
    moved = srs.config_word(40, True)
    case.write(srs.REG_CONFIG + 2, moved & 0xFFFFFFFF)
    case.write(srs.REG_CONFIG + 3, moved >> 32)
    case.send_group(plan, transforms=[(0, a) for a in range(4, 8)], expect_result=False)
    model = case.run_model()
    offsets = [record["windows"][1].peak_offset for record in model.transform_log]
    assert len(model.result_order) == 2
    assert offsets[:4] == [4] * 4 and offsets[4] != 4


def test_channel_coefficients_match_the_injected_channel(workload, comb2):
    for case, model in (workload, comb2):
        checked, _, worst = gen.check_channel(case, model)
        assert checked > 300 and worst < 1


def test_channel_check_fails_on_swapped_antennas(workload):
    case, model = workload
    entries = dict(model.channel_entries())
    value = entries[3 * 8 + 1]
    low = value & 0xFFFFFFFF
    high = (value >> 32) & 0xFFFFFFFF
    entries[3 * 8 + 1] = (value & ~((1 << 64) - 1)) | (low << 32) | high
    with pytest.raises(gen.CheckFailure, match="user 3 segment 1 antenna 0"):
        gen.check_channel(case, model, entries)
