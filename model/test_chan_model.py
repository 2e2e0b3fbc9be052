import filecmp
import math
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chan_model as model
import gen_cases
import size_queue

ROOT = Path(__file__).resolve().parent.parent
SQRT2 = math.sqrt(2.0)
MAGNITUDE_BOUND = 16384 * SQRT2


# ERROR BOUNDS
def twiddle_error(size):
    wr, wi = model.twiddle_table(size)
    exact = np.exp(-2j * np.pi * np.arange(size // 2) / size)
    quantized = (wr + 1j * wi) / 16384
    return np.abs(quantized - exact).max(), np.abs(quantized).max()


def transform_error_bound():
    """Worst-case error per bin, in output LSBs, against the exact DFT / 2048.

    Floors cost at most 3/4 LSB per component in stage 1 and 1/2 LSB in later stages;
    a product with a non-trivial twiddle adds its floor (under 1 LSB per component),
    the twiddle's quantization times the largest exact difference, and its gain on the
    incoming error. W = 1 and W = -j are exact.
    """
    error, gain = twiddle_error(model.FFT_SIZE)
    difference = 0.75 * SQRT2
    bound = max(0.75 * SQRT2, gain * difference + MAGNITUDE_BOUND * error + SQRT2)
    size = model.HALF_SIZE
    while size >= 2:
        difference = bound + 0.5 * SQRT2
        if size >= 8:
            error, gain = twiddle_error(size)
            product = gain * difference + MAGNITUDE_BOUND * error + SQRT2
        else:
            product = difference
        bound = max(bound + 0.5 * SQRT2, product)
        size //= 2
    return bound


def lane_error_bound():
    """Worst-case error of z_4..z_7, in LSBs, against the float IDFT of the weighted bins.

    Each stage floors (1/2 LSB per component); k(t) floors five terms (under 5 LSB per
    component) and its gain 0.70703125 differs from 1/sqrt(2) by 7.6e-5 of |t|.
    """
    gain_error = abs(1 / SQRT2 - 0.70703125)
    largest_sum = SQRT2 * (MAGNITUDE_BOUND + 2)
    bound = 0.5 * SQRT2 + SQRT2 * (5 + gain_error * largest_sum)
    return bound + 2 * 0.5 * SQRT2


def float_bins(old, new):
    signal = np.concatenate([old[0] + 1j * old[1], new[0] + 1j * new[1]], axis=-1)
    return np.fft.fft(signal, axis=-1) / 2048


def random_blocks(rng, count, amplitude):
    return (rng.integers(-amplitude, amplitude, (count, 2, model.HALF_SIZE)),
            rng.integers(-amplitude, amplitude, (count, 2, model.HALF_SIZE)))


def largest_bin_error(old, new, order=None):
    stream_re, stream_im = model.transform_stream(old[:, 0], old[:, 1], new[:, 0], new[:, 1])
    if order is None:
        order = model.BIN_POSITION
    bins = stream_re[..., order] + 1j * stream_im[..., order]
    reference = float_bins(old.transpose(1, 0, 2), new.transpose(1, 0, 2))
    error = np.abs(bins - reference)
    return error.max(), np.sqrt((error ** 2).sum() / (np.abs(reference) ** 2).sum())


# TRANSFORM
def test_transform_error_bound_value():
    bound = transform_error_bound()
    assert 20 < bound < 30


def test_transform_matches_float_dft():
    rng = np.random.default_rng(7)
    bound = transform_error_bound()
    for amplitude in (32768, 4096, 300):
        old, new = random_blocks(rng, 24, amplitude)
        largest, relative = largest_bin_error(old, new)
        reference_rms = np.sqrt(np.mean(np.abs(float_bins(old.transpose(1, 0, 2), new.transpose(1, 0, 2))) ** 2))
        assert largest <= bound
        assert relative <= bound / reference_rms


def test_dft_check_rejects_bit_reversed_order():
    rng = np.random.default_rng(8)
    old, new = random_blocks(rng, 2, 32768)
    rev10 = np.array([model.reverse_bits(p, 10) for p in range(model.FFT_SIZE)])
    wrong_order = np.argsort(rev10)
    largest, _ = largest_bin_error(old, new, wrong_order)
    assert largest > transform_error_bound()


def tone(bin_index, amplitude, count=model.FFT_SIZE):
    n = np.arange(count)
    signal = amplitude * np.exp(2j * np.pi * bin_index * n / model.FFT_SIZE)
    return np.round(signal.real).astype(np.int64), np.round(signal.imag).astype(np.int64)


def test_tone_at_bin_1_lands_in_bin_1():
    re, im = tone(1, 16000)
    stream_re, stream_im = model.transform_stream(re[:512], im[:512], re[512:], im[512:])
    bins_re, bins_im = model.stream_to_bins(stream_re, stream_im)
    magnitude = np.hypot(bins_re, bins_im)
    assert int(np.argmax(magnitude)) == 1
    assert abs(magnitude[1] - 16000 * 1024 / 2048) <= transform_error_bound()
    assert np.delete(magnitude, 1).max() <= transform_error_bound()
    assert model.position_bin(1) == 1
    assert model.position_bin(2) == 512
    assert int(np.argmax(np.hypot(stream_re, stream_im))) == 1


def test_position_map():
    assert sorted(model.POSITION_BIN.tolist()) == list(range(model.FFT_SIZE))
    assert model.position_bin(0) == 0
    assert model.position_bin(3) == 513
    assert model.position_bin(1023) == 1023
    assert [model.position_bin(p) for p in (4, 6, 512)] == [256, 768, 2]


def worst_case_blocks():
    """Full-scale inputs that drive each stage to its largest magnitudes."""
    n = np.arange(model.FFT_SIZE)
    blocks = []
    for level in (model.WORD_MIN, model.WORD_MAX):
        blocks.append((np.full(model.FFT_SIZE, level), np.full(model.FFT_SIZE, level)))
    sign = np.where(n % 2 == 0, model.WORD_MIN, model.WORD_MAX)
    blocks.append((sign, sign))
    blocks.append((sign, -1 - sign))
    for bin_index in (1, 3, 128, 255, 511, 512, 700, 1023):
        angle = 2 * np.pi * bin_index * n / model.FFT_SIZE
        re = np.where(np.cos(angle) >= 0, model.WORD_MAX, model.WORD_MIN)
        im = np.where(np.sin(angle) >= 0, model.WORD_MAX, model.WORD_MIN)
        blocks.append((re, im))
        blocks.append((np.where(np.cos(angle) >= 0, model.WORD_MIN, model.WORD_MAX), im))
    re = np.array([block[0] for block in blocks])
    im = np.array([block[1] for block in blocks])
    return re, im


def test_no_overflow_at_full_scale_and_worst_case():
    re, im = worst_case_blocks()
    stream_re, stream_im = model.transform_stream(re[:, :512], im[:, :512], re[:, 512:], im[:, 512:])
    assert np.abs(stream_re).max() <= MAGNITUDE_BOUND + transform_error_bound()
    assert np.hypot(stream_re, stream_im).max() <= MAGNITUDE_BOUND + transform_error_bound()
    rng = np.random.default_rng(9)
    old, new = random_blocks(rng, 64, 32768)
    stream_re, stream_im = model.transform_stream(old[:, 0], old[:, 1], new[:, 0], new[:, 1])
    assert np.hypot(stream_re, stream_im).max() <= MAGNITUDE_BOUND + transform_error_bound()


def test_broken_scale_trips_the_overflow_check():
    re, im = worst_case_blocks()
    with pytest.raises(model.WordOverflow):
        model.transform_stream(re[:, :512], im[:, :512], re[:, 512:], im[:, 512:], first_shift=1)
    with pytest.raises(model.WordOverflow):
        model.transform_stream(re[:, :512], im[:, :512], re[:, 512:], im[:, 512:], stage_shift=0)
    y = np.full((1, 8), 20000)
    with pytest.raises(model.WordOverflow):
        model.lane_inverse(y, y, stage_shift=0)


def test_twiddles_use_python_round():
    assert model.twiddle(8, 1) == (11585, -11585)
    assert model.twiddle(4, 1) == (0, -16384)
    assert model.twiddle(1024, 0) == (16384, 0)
    wr, wi = model.twiddle_table(1024)
    assert wr[171] == round(16384 * math.cos(2 * math.pi * 171 / 1024))
    assert wi[171] == round(-16384 * math.sin(2 * math.pi * 171 / 1024))


# BANKS AND CROSSBAR
def test_position_bank_matches_bin_bank():
    for position in range(model.FFT_SIZE):
        bin_index = model.position_bin(position)
        assert model.position_bank(position) == model.bin_bank(bin_index)
    assert {model.position_bank(p) for p in range(256)} == {0, 1}
    assert model.bin_address(3, 1023) == 0xFF
    assert model.bin_address(2, 8) == 1


def test_crossbar_rotation():
    for phase in range(8):
        lanes = [model.bank_lane(bank, phase) for bank in range(8)]
        assert sorted(lanes) == list(range(8))
        for lane in range(8):
            assert model.bank_lane(model.lane_bank(lane, phase), phase) == lane


@pytest.mark.parametrize("base", [0, 5, 8, 1019, 1020, 1023])
def test_lane_reads_gather_the_window(base):
    for lane in range(7):
        for start in range(8):
            reads = model.lane_reads(lane, start, base, 3)
            assert sorted(read[1] for read in reads) == list(range(8))
            assert sorted(read[3] for read in reads) == sorted((base + i) % 1024 for i in range(8))
            for clock, bank, address, bin_index in reads:
                assert model.bin_bank(bin_index) == bank
                assert address == model.bin_address(3, bin_index)
    for clock in range(8):
        banks = [model.lane_bank(lane, clock % 8) for lane in range(8)]
        assert len(set(banks)) == 8


# LANES
def random_spectrum_values(rng, shape):
    radius = MAGNITUDE_BOUND * np.sqrt(rng.random(shape))
    angle = rng.uniform(0, 2 * np.pi, shape)
    return np.floor(radius * np.cos(angle)).astype(np.int64), np.floor(radius * np.sin(angle)).astype(np.int64)


def test_lane_matches_float_idft():
    rng = np.random.default_rng(11)
    bound = lane_error_bound()
    coefficient_sets = [np.array([0x7FFF] * 8), np.array([-32768, 0x7FFF, 0, -32768, 0x7FFF, 0, 1, -1]),
                        rng.integers(-32768, 32768, 8), np.array(gen_cases.hann_coefficients())]
    for coef in coefficient_sets:
        x_re, x_im = random_spectrum_values(rng, (4000, 8))
        base = rng.integers(0, 1024, 4000)
        parity = rng.integers(0, 2, 4000)
        z_re, z_im = model.lane_window(x_re, x_im, coef, base, parity)
        y_re, y_im = model.lane_weight(x_re, x_im, coef)
        reference = np.fft.ifft(y_re + 1j * y_im, axis=-1)[:, 4:]
        sign = np.where((base & 1) & (parity & 1), -1, 1)[:, None]
        error = np.abs(z_re + 1j * z_im - sign * reference)
        assert error.max() <= bound
        assert error.mean() < 3


def test_lane_error_check_rejects_dropped_negation():
    rng = np.random.default_rng(12)
    x_re, x_im = random_spectrum_values(rng, (200, 8))
    coef = np.array([0x7FFF] * 8)
    z_re, z_im = model.lane_window(x_re, x_im, coef, np.ones(200, dtype=int), np.ones(200, dtype=int))
    y_re, y_im = model.lane_weight(x_re, x_im, coef)
    reference = np.fft.ifft(y_re + 1j * y_im, axis=-1)[:, 4:]
    assert np.abs(z_re + 1j * z_im - reference).max() > lane_error_bound()


def test_lane_weighting_saturates():
    y_re, y_im = model.lane_weight(np.array([-32768, 32767, -32768]), np.array([-32768, 0, 100]),
                                   np.array([-32768, -32768, 32767]))
    assert y_re.tolist() == [32767, -32767, -32767]
    assert y_im.tolist() == [32767, 0, 99]


def test_lane_negation_saturates():
    z_re = np.array([[-32768, 5, 0, 32767]])
    z_im = np.array([[1, -1, -32768, -32767]])
    odd_re, odd_im = model.lane_negate(z_re, z_im, np.array([3]), np.array([1]))
    assert odd_re.tolist() == [[32767, -5, 0, -32767]]
    assert odd_im.tolist() == [[-1, 1, 32767, 32767]]
    for base, parity in ((2, 1), (3, 0), (4, 0)):
        same_re, same_im = model.lane_negate(z_re, z_im, np.array([base]), np.array([parity]))
        assert same_re.tolist() == z_re.tolist()
        assert same_im.tolist() == z_im.tolist()


def test_k_scale():
    assert model.k_scale(256) == 181
    assert model.k_scale(-256) == -181
    assert model.k_scale(-1) == -5
    assert model.k_scale(65534) == 46331


def test_lane_single_bin_rotates():
    x_re = np.zeros((1, 8), dtype=np.int64)
    x_im = np.zeros((1, 8), dtype=np.int64)
    x_re[0, 1] = 16384
    z_re, z_im = model.lane_window(x_re, x_im, [0x7FFF] * 8, np.array([0]), np.array([0]))
    reference = np.fft.ifft(model.lane_weight(x_re, x_im, [0x7FFF] * 8)[0])[0, 4:]
    assert np.abs(z_re[0] + 1j * z_im[0] - reference).max() <= lane_error_bound()
    assert window_word_order(z_re[0], z_im[0])


def window_word_order(z_re, z_im):
    text = model.window_hex(z_re, z_im)
    return len(text) == 32 and int(text[:4], 16) == int(z_re[0]) & 0xFFFF and int(text[28:], 16) == int(z_im[3]) & 0xFFFF


# TRACKER
def test_step_rule_boundaries():
    assert model.step_rule(10, 0, 2048) == (11, -2048)
    assert model.step_rule(10, 0, 2047) == (10, 2047)
    assert model.step_rule(10, 0, -2048) == (10, -2048)
    assert model.step_rule(10, 0, -2049) == (9, 2047)
    assert model.step_rule(1023, 2000, 48) == (0, -2048)
    assert model.step_rule(0, -2048, -1) == (1023, 2047)


def test_step_rule_saturation_in_the_base():
    assert model.sat13(4096) == 4095
    assert model.sat13(-4097) == -4096
    assert model.step_rule_base(5, 4095, 127) == (6, -1)
    assert model.step_rule_base(5, -4096, -128) == (4, 0)
    assert model.step_rule_base(5, 2047, 2032) == (6, -17)
    assert model.step_rule_base(5, -2048, -2048) == (4, 0)


# ECO REVISION: HYSTERESIS MARGIN AND OVERRUN FLAG
@pytest.mark.parametrize("margin", range(16))
def test_step_rule_edges_for_every_margin(margin):
    threshold = 2048 + 128 * margin
    assert model.step_threshold(margin) == threshold
    assert model.step_rule(10, 0, threshold - 1, margin) == (10, threshold - 1)
    assert model.step_rule(10, 0, threshold, margin) == (11, threshold - 4096)
    assert model.step_rule(10, 0, -threshold, margin) == (10, -threshold)
    assert model.step_rule(10, 0, -threshold - 1, margin) == (9, 4095 - threshold)
    assert model.step_rule(1023, threshold - 1, 1, margin) == (0, threshold - 4096)
    assert model.step_rule(0, -threshold, -1, margin) == (1023, 4095 - threshold)


REPORT_ADDENDS = [16 * arg for arg in range(-128, 128)]
SLEW_ADDENDS = list(range(-128, 128))


def follows_the_sum(rule, center, offset, addend, margin):
    """center x 4096 + offset moves by exactly the addend, modulo 1,024 bins."""
    new_center, new_offset = rule(center, offset, addend, margin)
    moved = (new_center * 4096 + new_offset) - (center * 4096 + offset) - addend
    return moved % (1024 * 4096) == 0


def clipped_rule(center, offset, addend, margin):
    """The first form of the ECO rule, which clipped the sum with sat13; kept to show that the checks catch it."""
    threshold = model.step_threshold(margin)
    total = model.sat13(offset + addend)
    if total >= threshold:
        return (center + 1) % 1024, total - 4096
    if total < -threshold:
        return (center - 1) % 1024, total + 4096
    return center, total


@pytest.mark.parametrize("margin", range(16))
def test_sum_range_and_offset_after_a_step(margin):
    threshold = model.step_threshold(margin)
    sums = []
    for offset in range(-threshold, threshold):
        for addend in (REPORT_ADDENDS[0], REPORT_ADDENDS[-1], -128, -1, 0, 1, 127):
            sums.append(offset + addend)
            center, result = model.step_rule(7, offset, addend, margin)
            assert -threshold <= result <= threshold - 1
            if center == 8:
                assert threshold - 4096 <= result <= 5999 - 4096
            if center == 6:
                assert -6016 + 4096 <= result <= 4095 - threshold
            if center != 7:
                assert -2048 <= result <= 2047
            assert follows_the_sum(model.step_rule, 7, offset, addend, margin)
    assert min(sums) == -threshold - 2048 and max(sums) == threshold - 1 + 2032
    if margin == 15:
        assert (min(sums), max(sums)) == (-6016, 5999)


def test_any_stored_offset_returns_to_the_band_of_a_smaller_margin_in_one_update():
    for old_margin in (15, 8):
        old_threshold = model.step_threshold(old_margin)
        for margin in range(old_margin):
            threshold = model.step_threshold(margin)
            for offset in range(-old_threshold, old_threshold, 7):
                for addend in (-2048, -128, 0, 127, 2032):
                    _, result = model.step_rule(3, offset, addend, margin)
                    assert -threshold <= result <= threshold - 1


def test_review_case_of_the_clipped_sum():
    assert model.step_rule(40, 3967, 16 * 127, 15) == (41, 1903)
    assert clipped_rule(40, 3967, 16 * 127, 15) == (41, -1)
    assert model.step_rule(40, -3968, -2048, 15) == (39, -1920)
    assert clipped_rule(40, -3968, -2048, 15) == (39, 0)


@pytest.mark.parametrize("margin", (1, 15))
def test_directed_sums_at_the_band_edges(margin):
    threshold = model.step_threshold(margin)
    for offset in (threshold - 1, -threshold):
        for arg in (127, -128):
            total = offset + 16 * arg
            expected = (11, total - 4096) if total >= threshold else (9, total + 4096) if total < -threshold else (10, total)
            assert model.step_rule(10, offset, 16 * arg, margin) == expected
            assert follows_the_sum(model.step_rule, 10, offset, 16 * arg, margin)


def test_follows_the_sum_check_fails_on_the_clipped_rule():
    rng = np.random.default_rng(5)
    misses = 0
    for _ in range(2000):
        margin = int(rng.integers(0, 16))
        threshold = model.step_threshold(margin)
        offset = int(rng.integers(-threshold, threshold))
        addend = 16 * int(rng.integers(-128, 128))
        assert follows_the_sum(model.step_rule, 5, offset, addend, margin)
        misses += not follows_the_sum(clipped_rule, 5, offset, addend, margin)
    assert misses > 0


def test_margin_zero_is_the_base_rule():
    # The base keeps every offset in -2048 to 2047. A report adds -2048 to 2032 and the sweep -128 to 127,
    # so the base sum lies in -4096 to 4079 and sat13 never acts.
    for offset in range(-2048, 2048):
        for addend in REPORT_ADDENDS + SLEW_ADDENDS:
            assert -4096 <= offset + addend <= 4079
            assert model.step_rule(3, offset, addend, 0) == model.step_rule_base(3, offset, addend)


def test_margin_field_takes_four_bits_and_rejects_larger_values():
    assert model.hyst_field(0xFFFFFFFF) == 15
    assert model.hyst_field(16) == 0
    assert model.hyst_field(0x25) == 5
    with pytest.raises(ValueError):
        model.step_threshold(16)
    with pytest.raises(ValueError):
        model.step_threshold(-1)


def compare_on_bits(total, margin):
    """The E3 compare as the RTL forms it: bits of the 14-bit sum against {1, margin, 0000000}."""
    bits = total & 0x3FFF
    sign = bits >> 13
    upper = (bits >> 12) & 1
    half = (bits >> 11) & 1
    middle = (bits >> 7) & 0xF
    step_up = not sign and (upper or (half and middle >= margin))
    step_down = sign and (not upper or (not half and (middle ^ 0xF) >= margin))
    return step_up, step_down


def offset_on_bits(total, step):
    """offset_next as the RTL forms it: sum[11:0] sign-extended after a step, sum[12:0] without."""
    bits = total & 0x3FFF
    return model.sign_extend(bits & 0xFFF, 12) if step else model.sign_extend(bits & 0x1FFF, 13)


def test_bitwise_compare_matches_the_step_rule():
    for margin in range(16):
        threshold = model.step_threshold(margin)
        for total in range(-8192, 8192):
            step_up, step_down = compare_on_bits(total, margin)
            assert step_up == (total >= threshold)
            assert step_down == (total < -threshold)
        for offset in range(-threshold, threshold):
            for addend in (-2048, -128, 127, 2032):
                step_up, step_down = compare_on_bits(offset + addend, margin)
                _, result = model.step_rule(0, offset, addend, margin)
                assert offset_on_bits(offset + addend, step_up or step_down) == result


def test_bitwise_compare_check_fails_on_a_wrong_lower_side():
    def wrong(total, margin):
        step_up, step_down = compare_on_bits(total, margin)
        return step_up, step_down or total == -model.step_threshold(margin)
    assert any(wrong(total, 3) != compare_on_bits(total, 3) for total in range(-8192, 8192))


def test_dithering_moves_less_with_a_margin():
    def moves(margin):
        word = model.apply_report(0, model.OP_OPEN, 512)
        word = model.apply_report(word, model.OP_UPDATE, 126, margin)
        count = 0
        for step in range(12):
            center = word & 0x3FF
            word = model.apply_report(word, model.OP_UPDATE, 0x04 if step % 2 == 0 else 0xFC, margin)
            count += (word & 0x3FF) != center
        return count
    assert moves(0) == 12
    assert moves(1) == 0
    assert moves(2) == 0


def test_tracker_margin_applies_to_reports_and_sweep():
    tracker = model.Tracker(margin=4)
    tracker.report(model.OP_OPEN, 9, 100)
    tracker.report(model.OP_UPDATE, 9, (10 << 8) | 127)
    assert model.unpack_entry(tracker.entries[9]) == (1, 10, 2032, 100)
    jobs = tracker.sweep_window(3)
    assert model.unpack_entry(tracker.entries[9]) == (1, 10, 2042, 100)
    assert [(job.burst_id, job.base) for job in jobs] == [(9, 96)]
    base_tracker = model.Tracker()
    base_tracker.report(model.OP_OPEN, 9, 100)
    base_tracker.report(model.OP_UPDATE, 9, (10 << 8) | 127)
    base_tracker.sweep_window(3)
    assert model.unpack_entry(base_tracker.entries[9]) == (1, 10, 2042, 100)
    base_tracker.entries[9] = model.pack_entry(1, 10, 2040, 100)
    assert [(job.base) for job in base_tracker.sweep_window(4)] == [97]


def test_margin_write_timing_against_an_update():
    for waited in (False, True):
        for accept in range(10, 14):
            e3 = model.report_e3_edge(accept, waited)
            for write in range(accept - 3, accept + 6):
                margin = model.margin_at_e3(e3, write, 15, 0)
                new_expected = write <= accept + 1 or (waited and write == accept + 2)
                assert (margin == 0) == new_expected


def test_overrun_flag():
    assert model.overrun_next(False, False, False) is False
    assert model.overrun_next(False, True, False) is True
    assert model.overrun_next(True, False, False) is True
    assert model.overrun_next(True, False, True) is False
    assert model.overrun_next(True, True, True) is True
    assert model.overrun_next(False, True, True) is True
    flag = False
    for condition, clear in [(False, False), (True, False), (False, False), (False, True), (False, False)]:
        flag = model.overrun_next(flag, condition, clear)
    assert flag is False


def test_report_operations():
    word = model.apply_report(0, model.OP_OPEN, 0x1F002)
    assert model.unpack_entry(word) == (1, 0, 0, 2)
    assert model.base_bin(2) == 1022
    word = model.apply_report(word, model.OP_UPDATE, (0x85 << 8) | 0x7D)
    assert model.unpack_entry(word) == (1, -123, 2000, 2)
    word = model.apply_report(word, model.OP_UPDATE, 0x0003)
    assert model.unpack_entry(word) == (1, 0, -2048, 3)
    word = model.apply_report(word, model.OP_UPDATE, 0x0080)
    assert model.unpack_entry(word) == (1, 0, 0, 2)
    assert model.apply_report(word, model.OP_NONE, 0xFFFF) == word
    assert model.apply_report(word, model.OP_CLOSE, 0) == 0
    closed = model.apply_report(0, model.OP_UPDATE, (2 << 8) | 0x10)
    assert model.unpack_entry(closed) == (0, 2, 256, 0)
    assert model.sweep_visit(closed) == (closed, False)
    assert model.report_fields(model.report_data(1, 777, 0xABCD)) == (1, 777, 0xABCD)


def test_sweep_adds_slew_and_steps():
    word = model.pack_entry(1, 100, 2000, 1023)
    word, has_job = model.sweep_visit(word)
    assert has_job
    assert model.unpack_entry(word) == (1, 100, -1996, 0)
    tracker = model.Tracker()
    tracker.report(model.OP_OPEN, 6, 7)
    tracker.report(model.OP_UPDATE, 6, (0x80 << 8))
    jobs = tracker.sweep_window(5)
    assert [(job.burst_id, job.base, job.parity, job.block) for job in jobs] == [(6, 3, 1, 5)]
    assert model.unpack_entry(tracker.entries[6]) == (1, -128, -128, 7)
    assert tracker.sweep_window(6, discarded=True) == []
    assert model.unpack_entry(tracker.entries[6]) == (1, -128, -256, 7)


def test_sweep_order():
    for window in (0, 1, 511, 512, 700):
        order = model.sweep_order(window)
        assert sorted(order) == list(range(1024))
        assert all(burst_id & 1 == step & 1 for step, burst_id in enumerate(order))
        assert order[0] == 2 * (window % 512)
    assert model.sweep_order(0)[2:6] == [634, 635, 244, 245]
    assert model.sweep_order(3)[2] == 2 * 320


# SWEEP
def test_bit_positions_follow_the_sweep_order():
    assert (model.SWEEP_STRIDE * model.SWEEP_INVERSE) % model.HALF_SIZE == 1
    assert sorted(model.bit_position(address) for address in range(512)) == list(range(512))
    for position in range(512):
        assert model.bit_position(model.position_address(position)) == position
    for rotation in (0, 1, 17, 255, 511):
        start = model.start_position(rotation)
        keys = []
        for step, burst_id in enumerate(model.sweep_order(rotation)):
            assert model.step_of_id(burst_id, rotation) == step
            position = model.bit_position(burst_id >> 1)
            phase = 0 if position >= start else 1
            keys.append(((phase << 9) | position, burst_id & 1))
        # The plan keys {phase, position} in step order, TRK0 first on a tie
        assert keys == sorted(keys)
    assert model.start_position(1) == 21 and model.start_position(25) == (25 * 21) % 512


def sweep_window_issues(ids, lanes=6, depth=1024, margin=0, window=2):
    """Issue clocks of one window's sweep, relative to its start, with a queue that never holds the sweep."""
    feed = model.full_feed_positions(window + 3)
    result = model.Dispatch(lanes, depth=depth, margin=margin, tracker=open_tracker(ids)).run(feed, window + 2)
    sweep = result.sweep
    begin, end = sweep.begins[window], sweep.ends[window]
    clocks = []
    for clock in sorted(sweep.issues):
        if begin < clock < end:
            clocks += [clock - begin] * sweep.issues[clock]
    return clocks, sweep.misses.get(window, 0)


def test_sweep_issues_one_entry_a_clock_within_groups():
    ids = size_queue.placements(6)["consecutive steps"]
    clocks, misses = sweep_window_issues(ids)
    assert len(clocks) == 768 and misses <= 1
    # The first plan is made 1 clock after the sweep starts and issues in the next
    assert clocks[0] == 2
    assert sum(later - earlier - 1 for earlier, later in zip(clocks, clocks[1:])) <= 1


def test_a_group_change_costs_a_clock_in_a_memory_alone():
    ids = size_queue.placements(2)["TRK0 only, each group's last bit closed"]
    assert all(burst_id & 1 == 0 for burst_id in ids)
    clocks, misses = sweep_window_issues(ids, lanes=2)
    gaps = [later - earlier for earlier, later in zip(clocks, clocks[1:])]
    assert len(clocks) == 256 and max(gaps) <= 3
    # 16 groups (17 pieces with the first group split by the window's first position), each left by a search clock
    assert 15 <= sum(gap - 1 for gap in gaps) <= 17 and 15 <= misses <= 17


def test_the_other_memory_covers_a_group_change():
    ids = size_queue.placements(6)["both memories, each group's last bit closed"]
    clocks, misses = sweep_window_issues(ids)
    assert len(clocks) == 768 and misses <= 3


class LookaheadSweep(model.Sweep):
    """A search that finds the first open bit of the next group in the clock in which its own group has none."""

    def _search(self, memory):
        found, key, skip, pointer, finish = super()._search(memory)
        if skip and pointer >> 9 == self.pointer[memory] >> 9:
            saved = self.pointer[memory]
            self.pointer[memory] = pointer
            found, key, skip, pointer, finish = super()._search(memory)
            self.pointer[memory] = saved
        return found, key, skip, pointer, finish


def test_group_change_check_fails_on_a_search_without_the_lost_clock():
    class Lookahead(model.Dispatch):
        sweep_class = LookaheadSweep

    ids = size_queue.placements(2)["TRK0 only, each group's last bit closed"]
    feed = model.full_feed_positions(5)
    result = Lookahead(2, depth=1024, margin=0, tracker=open_tracker(ids)).run(feed, 4)
    assert result.sweep.misses.get(2, 0) <= 2
    assert result.starts[1:].tolist() == [256] * 3


# DISPATCH
def test_dispatch_start_rule_and_lane_spacing():
    tracker = model.Tracker()
    for burst_id in range(1024):
        tracker.report(model.OP_OPEN, burst_id, burst_id)
    feed = model.full_feed_positions(5)
    result = model.Dispatch(6, tracker=tracker, log_starts=True).run(feed, 4)
    assert result.starts.tolist() == [0, 768, 768, 768]
    for window in (1, 2, 3):
        opened = (window + 1) * 1024
        clocks = sorted({clock - opened for clock, _, job in result.start_log if job.window == window})
        assert clocks == list(range(0, 1017, 8))
        for clock, lane, job in result.start_log:
            if job.window == window:
                assert job.base == (job.burst_id - 4) % 1024
                assert job.parity == window & 1
                assert job.block == window


def test_lone_burst_over_2048_blocks():
    windows = 2048
    feed = model.full_feed_positions(windows + 1)
    tracker = model.Tracker()
    tracker.report(model.OP_OPEN, 777, 300)
    tracker.report(model.OP_UPDATE, 777, (97 << 8))
    result = model.Dispatch(6, tracker=tracker, log_starts=True).run(feed, windows)
    assert result.starts[1:].tolist() == [1] * (windows - 1)
    bases = [job.base for _, _, job in result.start_log]
    assert bases[0] != bases[-1]
    # Its one job starts in the window's first clocks, after the search reaches its group
    opened = {window: int(feed[(window + 1) * 1024]) for window in range(windows)}
    assert max(clock - opened[job.window] for clock, _, job in result.start_log) <= 8


def test_eight_adjacent_ids_give_eight_windows():
    feed = model.full_feed_positions(520)
    tracker = model.Tracker()
    for burst_id in range(1016, 1024):
        tracker.report(model.OP_OPEN, burst_id, 0)
    result = model.Dispatch(6, tracker=tracker).run(feed, 519)
    assert result.starts[1:].tolist() == [8] * 518


# DISPATCH WITH THE OUTPUT SIDE
def open_tracker(ids):
    tracker = model.Tracker()
    for burst_id in ids:
        tracker.report(model.OP_OPEN, int(burst_id), int(burst_id))
    return tracker


def replay_lane_output(log_text, lanes, result_clocks=model.RESULT_CLOCKS):
    """Replay the starts and out_ready levels of a tb_lane_output log through LaneOutput.

    Returns (clocks, mismatching clocks, starts, beats, peak owed); a clock mismatches when lane_ready,
    res_valid, res_ready or out_valid of the RTL differs from the model's. When the model refuses a step
    (a start with 5 results owed), that clock and every later one count as mismatching.
    """
    def mask(text):
        return [bit == "1" for bit in reversed(text)]

    output = model.LaneOutput(lanes, result_clocks=result_clocks)
    last_start = [-model.LANE_CLOCKS] * lanes
    clocks = mismatches = starts = beats = 0
    for line in log_text.splitlines():
        if not line.startswith("C "):
            continue
        fields = line.split()
        clock = int(fields[1])
        ready, start, valid, granted = (mask(field) for field in fields[2:6])
        out_valid, out_ready = fields[6] == "1", fields[7] == "1"
        model_ready = [clock > 0 and last_start[lane] + model.LANE_CLOCKS <= clock and not output.full(lane)
                       for lane in range(lanes)]
        model_valid = [output.res_valid(lane, clock) for lane in range(lanes)]
        model_granted = [output.res_ready == lane for lane in range(lanes)]
        if (model_ready, model_valid, model_granted, bool(output.words)) != (ready, valid, granted, out_valid):
            mismatches += 1
        started = [(lane, clock) for lane in range(lanes) if start[lane]]
        for lane, _ in started:
            last_start[lane] = clock
        clocks += 1
        starts += len(started)
        beats += out_valid and out_ready
        try:
            output.step(clock, started, out_ready)
        except AssertionError:
            rows = sum(1 for other in log_text.splitlines() if other.startswith("C "))
            return rows, mismatches + rows - clocks + 1, starts, beats, output.peak_owed
    return clocks, mismatches, starts, beats, output.peak_owed


@pytest.fixture(scope="module")
def lane_output_logs(tmp_path_factory):
    """Logs of the RTL bench model/rtl_check/tb_lane_output.sv (Verilator), seeds 1 to 3."""
    build = tmp_path_factory.mktemp("lane_output")
    rtl = ROOT / "rtl"
    sources = [rtl / name for name in ("chan_clk_gate.sv", "chan_lane_weight.sv", "chan_lane_ifft.sv",
                                       "chan_lane.sv", "chan_out.sv")]
    sources += [ROOT / "tests" / "unit" / "lanes" / "clock_gate_cell.sv",
                ROOT / "model" / "rtl_check" / "tb_lane_output.sv"]
    binary = verilator_build(build / "obj", "tb_lane_output", sources)
    logs = []
    for seed in (1, 2, 3):
        ran = subprocess.run([str(binary), f"+seed={seed}"], capture_output=True,
                             text=True, timeout=300)
        assert ran.returncode == 0 and "BENCH END" in ran.stdout, ran.stdout[-2000:] + ran.stderr[-2000:]
        logs.append(ran.stdout)
    return logs


def verilator_build(build, top, sources, defines=()):
    verilator = shutil.which("verilator")
    assert verilator is not None, "verilator is not on PATH, so the RTL comparison cannot run"
    command = [verilator, "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               *defines, "--top-module", top, "--Mdir", str(build), "-o", top]
    built = subprocess.run(command + [str(source) for source in sources], capture_output=True, text=True,
                           timeout=600)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    return build / top


def eco3_sources(folder):
    """chan_dispatch.sv and chan_lane.sv of the third revision: rtl/ with their sections of eco/eco3/1_dispatch.patch
    (the patches of eco/ change neither file)."""
    text = (ROOT / "eco" / "eco3" / "1_dispatch.patch").read_text()
    sections = ["--- a/" + part for part in text.split("--- a/")[1:]]
    chosen = "".join(part for part in sections if part.startswith(("--- a/rtl/chan_dispatch.sv",
                                                                    "--- a/rtl/chan_lane.sv")))
    assert chosen.count("--- a/") == 2
    (folder / "rtl").mkdir(parents=True)
    for name in ("chan_dispatch.sv", "chan_lane.sv"):
        shutil.copy(ROOT / "rtl" / name, folder / "rtl" / name)
    patched = subprocess.run(["patch", "-p1", "-d", str(folder)], input=chosen, capture_output=True, text=True)
    assert patched.returncode == 0, patched.stdout + patched.stderr
    return folder / "rtl" / "chan_dispatch.sv", folder / "rtl" / "chan_lane.sv"


@pytest.fixture(scope="module")
def dispatch_benches(tmp_path_factory):
    """model/rtl_check/tb_dispatch.sv built with the ECO revision's RTL and with the third revision's, with the
    assertions of chan_dispatch on (--assert), so that a failing one ends a run without "BENCH END". A revision whose
    sources do not build maps to the reason."""
    build = tmp_path_factory.mktemp("dispatch")
    rtl = ROOT / "rtl"
    common = [rtl / name for name in ("chan_clk_gate.sv", "chan_lane_weight.sv", "chan_lane_ifft.sv", "chan_out.sv")]
    common += [ROOT / "tests" / "unit" / "lanes" / "clock_gate_cell.sv"]
    bench = ROOT / "model" / "rtl_check" / "tb_dispatch.sv"
    binaries = {model.RULE_ECO: verilator_build(build / "eco", "tb_dispatch",
                                                common + [rtl / "chan_lane.sv", rtl / "chan_dispatch.sv", bench],
                                                ["--assert"])}
    try:
        dispatch3, lane3 = eco3_sources(build / "eco3_src")
        binaries[model.RULE_ECO3] = verilator_build(build / "eco3", "tb_dispatch", common + [lane3, dispatch3, bench],
                                                    ["-DECO3", "--assert"])
    except AssertionError as error:
        binaries[model.RULE_ECO3] = f"the third revision's chan_dispatch does not build: {error}"
    return binaries, build


def bench_binary(binaries, rule):
    binary = binaries[rule]
    assert not isinstance(binary, str), binary
    return binary


def model_run(tracker, rule, out_ready, windows, reports=None, dispatch=model.Dispatch, observer=None, lanes=6):
    """Dispatch at a full feed with the RTL's sizing, 6 lanes unless given, starts logged and the per-clock trace
    on."""
    feed = model.full_feed_positions(windows + 1)
    run = dispatch(lanes, tracker=tracker, log_starts=True, rule=rule, out_ready=out_ready,
                   check_idle=(rule == model.RULE_ECO3), reports=reports, trace=True)
    run.observer = observer
    return run.run(feed, windows)


def model_starts(result):
    return sorted((clock, lane, job.burst_id) for clock, lane, job in result.start_log)


def rtl_dispatch_log(binary, folder, result, out_ready, windows):
    """(starts, per-clock (queue_count, preload_room, open_parity), overrun clocks) of the dispatch bench given the
    model run's E3 jobs and report updates, up to the run's last clock."""
    feed = model.full_feed_positions(windows + 1)
    _, dead_clock = size_queue.window_clocks(feed, windows)
    clocks = dead_clock[-1]
    words = [0] * clocks
    for clock, burst_id, center, block, lost in result.arrivals:
        if clock < clocks:
            valid = burst_id is not None
            words[clock] = (valid << 25) | ((lost > 0) << 24) | ((burst_id or 0) << 14) | ((center or 0) << 4) \
                | (block or 0)
    updates = ["000000"] * clocks
    for clock, burst_id, is_open, center in result.updates:
        if clock < clocks:
            updates[clock] = f"{(1 << 21) | (is_open << 20) | (burst_id << 10) | center:06x}"
    (folder / "jobs.hex").write_text("".join(f"{word:07x}\n" for word in words))
    levels = [clock >= len(out_ready) or bool(out_ready[clock]) for clock in range(clocks)]
    (folder / "ready.hex").write_text("".join("1\n" if level else "0\n" for level in levels))
    (folder / "upd.hex").write_text("\n".join(updates) + "\n")
    ran = subprocess.run([str(binary), f"+jobs={folder / 'jobs.hex'}", f"+ready={folder / 'ready.hex'}",
                          f"+upd={folder / 'upd.hex'}", f"+clocks={clocks}"], capture_output=True, text=True,
                         timeout=300)
    assert ran.returncode == 0 and "BENCH END" in ran.stdout, ran.stdout[-2000:] + ran.stderr[-2000:]
    lines = [line.split() for line in ran.stdout.splitlines()]
    starts = sorted(tuple(int(word) for word in fields[1:]) for fields in lines if fields and fields[0] == "S")
    trace = {int(fields[1]): tuple(int(word) for word in fields[2:]) for fields in lines if fields and fields[0] == "Q"}
    overrun = sorted(int(fields[1]) for fields in lines if fields and fields[0] == "O")
    return starts, trace, overrun


def check_dispatch_against_rtl(binary, folder, result, out_ready, windows, name):
    starts, trace, overrun = rtl_dispatch_log(binary, folder, result, out_ready, windows)
    assert len(starts) > 0, name
    assert model_starts(result) == starts, name
    model_trace = {clock: (count, room, parity) for clock, count, room, parity in result.trace if clock in trace}
    assert model_trace == trace, name
    assert sorted(clock for clock in result.overrun if clock < max(trace)) == overrun, name


def dispatch_comparison_cases():
    """(name, tracker maker, out_ready, windows): the bench's patterns and four of size_queue's."""
    cases = []
    for pattern in size_queue.read_bench_patterns():
        windows = pattern.windows + 2
        open_clock, dead_clock = size_queue.window_clocks(model.full_feed_positions(windows + 1), windows)
        cases.append((pattern.name, pattern.tracker, pattern.out_ready(open_clock, dead_clock[-1] + 1), windows))
    feed = model.full_feed_positions(6)
    patterns = dict(size_queue.pressure_patterns(feed, 4))
    rng = np.random.default_rng(1)
    light = size_queue.id_mask(rng.choice(model.BURSTS, 512, replace=False))
    contiguous = size_queue.id_mask(range(768))
    for mask, name in ((light, "low 64 clocks up to the close"), (contiguous, "low 128 clocks up to the close"),
                       (contiguous, "bursts: high 50 % of 256 clocks"), (contiguous, "always high")):
        cases.append((name, lambda mask=mask: size_queue.open_tracker(mask), patterns[name], 5))
    return cases


@pytest.mark.parametrize("rule", model.RULES)
def test_dispatch_matches_the_rtl_job_by_job(dispatch_benches, rule):
    binaries, build = dispatch_benches
    binary = bench_binary(binaries, rule)
    for name, tracker, out_ready, windows in dispatch_comparison_cases():
        result = model_run(tracker(), rule, out_ready, windows)
        check_dispatch_against_rtl(binary, build, result, out_ready, windows, (name, rule))


def close_reports(tracker, windows, seed, share):
    """Close reports ({offer clock: (op, id, arg)}) of share of the open ids, drawn at random, at distinct random even
    clocks from 64 clocks before window 1 opens to the last dead clock."""
    rng = np.random.default_rng(seed)
    feed = model.full_feed_positions(windows + 1)
    open_clock, dead_clock = size_queue.window_clocks(feed, windows)
    ids = [burst_id for burst_id in range(model.BURSTS) if tracker.entries[burst_id] >> 31]
    chosen = rng.choice(ids, max(1, int(len(ids) * share)), replace=False)
    clocks = 2 * rng.choice(np.arange((open_clock[1] - 64) // 2, dead_clock[-1] // 2), len(chosen), replace=False)
    return {int(clock): (model.OP_CLOSE, int(burst_id), 0) for clock, burst_id in zip(clocks, chosen)}


class EarlierEco3Dispatch(model.Dispatch):
    """The earlier form of the 'eco3' rule: a move in any clock with no live entry of the open window, also while
    the queue holds cancelled entries of it."""

    def _may_move(self, current_waiting, head_valid):
        return not head_valid


def aimed_closes(tracker, out_ready, windows, count=4, run=8):
    """Close reports aimed at clocks in which a rule that moves while the head is cancelled would move.

    A run finds the first clock c, 16 clocks or more after the last aimed close, with a stuck job, a free lane
    and a queue head of the open window. The first up to run queued jobs of the open window, k = 0, 1, ..., get
    a close of their id offered in clock c - 5 - 2k, and accepted there while the port hold does not hold, so that
    its E3 falls in clock c - 1 - 2k, or one clock later when it meets the sweep on its memory, each after the job
    was queued. Until clock c these jobs stay at queue
    position k or more, and from c on they are cancelled heads one after the other. The next run takes the closes
    so far, up to count such clocks."""
    feed = model.full_feed_positions(windows + 1)
    reports = {}
    for _ in range(count):
        after = max(reports, default=0) + 16
        found = {}

        def observe(clock, current, queue, next_job, full, free_clock):
            free = [lane for lane in range(6) if next_job[lane] is None and not full[lane]]
            stuck = [lane for lane in range(6) if next_job[lane] is not None and full[lane]]
            if found or clock < after or not (free and stuck and queue) or queue[0].closed \
                    or queue[0].window > current:
                return
            closed = {burst_id for _, burst_id, _ in reports.values()}
            for k, job in enumerate(queue[:run]):
                accept = clock - 5 - 2 * k
                if job.window > current or job.closed or job.arrival >= accept + 4 or job.burst_id in closed \
                        or accept <= max(reports, default=-2) + 1:
                    break
                found[accept] = (model.OP_CLOSE, job.burst_id, 0)

        dispatch = model.Dispatch(6, tracker=tracker(), rule=model.RULE_ECO3, out_ready=out_ready, reports=reports)
        dispatch.observer = observe
        dispatch.run(feed, windows)
        if not found:
            break
        reports.update(found)
    return reports


def last_job_closes(tracker, out_ready, windows, count=3, leads=(4, 5, 3, 6)):
    """Close reports aimed at the last queued job of the open window in clocks with a stuck job and a free lane.

    A run finds the first clock c, after the clock of the last close found, that starts with a stuck job, a free
    lane and one valid queued job of the open window, which c would load. A close of that job's id is offered in
    clock c - lead for each lead in turn, and kept when the run with it counts more held moves than the run
    without it: the close reaches E3 in clock c and cancels the job, so that the queue holds only cancelled entries
    of the open window and 'eco3' holds its moves (in c, and in c + 1 while the read pointer passes the entry). Up
    to count closes; each clock c is tried once."""
    feed = model.full_feed_positions(windows + 1)
    reports = {}
    after = 0
    while count:
        found = []

        def observe(clock, current, queue, next_job, full, free_clock):
            free = [lane for lane in range(6) if next_job[lane] is None and not full[lane]]
            stuck = [lane for lane in range(6) if next_job[lane] is not None and full[lane]]
            valid = [job for job in queue if job.window <= current and not job.closed]
            if not found and clock >= after and free and stuck and len(valid) == 1:
                found.append((clock, valid[0].burst_id))

        dispatch = model.Dispatch(6, tracker=tracker(), rule=model.RULE_ECO3, out_ready=out_ready, reports=reports)
        dispatch.observer = observe
        held = dispatch.run(feed, windows).held_moves
        if not found:
            break
        clock, burst_id = found[0]
        for lead in (lead for lead in leads if clock - lead not in reports):
            trial = dict(reports)
            trial[clock - lead] = (model.OP_CLOSE, burst_id, 0)
            dispatch = model.Dispatch(6, tracker=tracker(), rule=model.RULE_ECO3, out_ready=out_ready, reports=trial)
            if dispatch.run(feed, windows).held_moves > held:
                reports = trial
                count -= 1
                break
        after = clock + 1
    return reports


def dispatch_close_cases():
    """(name, tracker maker, out_ready, windows, reports): patterns with stuck jobs and close reports, random,
    aimed at the clocks in which the rules differ (aimed_closes), and aimed at the last queued job of the open
    window while a lane is full (last_job_closes)."""
    cases = []
    for name, tracker, out_ready, windows in dispatch_comparison_cases():
        if name in ("held8", "held10", "tail_low", "low 64 clocks up to the close",
                    "bursts: high 50 % of 256 clocks"):
            for seed, share in ((1, 0.25), (2, 0.5)):
                cases.append((f"{name}, closes seed {seed}", tracker, out_ready, windows,
                              close_reports(tracker(), windows, seed, share)))
        aimed = aimed_closes(tracker, out_ready, windows)
        if aimed:
            cases.append((f"{name}, aimed closes", tracker, out_ready, windows, aimed))
        last = last_job_closes(tracker, out_ready, windows) if name in ("held8", "held10") else None
        if last:
            cases.append((f"{name}, closes of the last queued job", tracker, out_ready, windows, last))
    feed = model.full_feed_positions(size_queue.PRESSURE_WINDOWS + 2)
    held = dict(size_queue.held_patterns(feed))
    for ids_name, ids in size_queue.HELD_SETS.items():
        for name in ("low through windows 1 to 3", "low through windows 1 to 4"):
            tracker = lambda mask=size_queue.id_mask(ids): size_queue.open_tracker(mask)
            aimed = aimed_closes(tracker, held[name], 6)
            if aimed:
                cases.append((f"{ids_name}, {name}, aimed closes", tracker, held[name], 6, aimed))
            last = last_job_closes(tracker, held[name], 6)
            if last:
                cases.append((f"{ids_name}, {name}, closes of the last queued job", tracker, held[name], 6, last))
    assert any(name.endswith("aimed closes") for name, *_ in cases)
    assert any(name.endswith("closes of the last queued job") for name, *_ in cases)
    return cases


@pytest.mark.parametrize("rule", model.RULES)
def test_dispatch_with_close_reports_matches_the_rtl(dispatch_benches, rule):
    """Close reports cancel queued jobs; while the queue holds cancelled entries of the open window and no live one,
    'eco3' moves no stuck job, and the closes of the last queued job reach such clocks (held moves)."""
    binaries, build = dispatch_benches
    binary = bench_binary(binaries, rule)
    held = closed = 0
    for name, tracker, out_ready, windows, reports in dispatch_close_cases():
        result = model_run(tracker(), rule, out_ready, windows, reports)
        check_dispatch_against_rtl(binary, build, result, out_ready, windows, (name, rule))
        closed += result.closed
        held += result.held_moves
    assert closed > 0, closed
    if rule == model.RULE_ECO3:
        assert held > 0, held


def test_close_comparison_fails_on_the_earlier_eco3_rule(dispatch_benches):
    """The earlier form of the 'eco3' rule gives the same starts without closes but differs from the RTL with them."""
    binaries, build = dispatch_benches
    binary = bench_binary(binaries, model.RULE_ECO3)
    differ = 0
    for name, tracker, out_ready, windows, reports in dispatch_close_cases():
        result = model_run(tracker(), model.RULE_ECO3, out_ready, windows, reports)
        starts, _, _ = rtl_dispatch_log(binary, build, result, out_ready, windows)
        earlier = model_run(tracker(), model.RULE_ECO3, out_ready, windows, reports, dispatch=EarlierEco3Dispatch)
        differ += model_starts(earlier) != starts
    assert differ > 0
    name, tracker, out_ready, windows = dispatch_comparison_cases()[0]
    assert model_starts(model_run(tracker(), model.RULE_ECO3, out_ready, windows, dispatch=EarlierEco3Dispatch)) == \
        model_starts(model_run(tracker(), model.RULE_ECO3, out_ready, windows))


@pytest.mark.parametrize("rule", model.RULES)
def test_dispatch_comparison_fails_on_the_other_rule(dispatch_benches, rule):
    binaries, build = dispatch_benches
    binary = bench_binary(binaries, rule)
    other = model.RULE_ECO3 if rule == model.RULE_ECO else model.RULE_ECO
    name, tracker, out_ready, windows = [case for case in dispatch_comparison_cases() if case[0] == "held8"][0]
    result = model_run(tracker(), rule, out_ready, windows)
    starts, _, _ = rtl_dispatch_log(binary, build, result, out_ready, windows)
    assert model_starts(result) == starts, name
    assert model_starts(model_run(tracker(), other, out_ready, windows)) != starts, name


def test_dispatch_comparison_fails_on_a_wrong_queue_count(dispatch_benches):
    binaries, build = dispatch_benches
    binary = bench_binary(binaries, model.RULE_ECO)
    name, tracker, out_ready, windows = dispatch_comparison_cases()[-1]
    result = model_run(tracker(), model.RULE_ECO, out_ready, windows)
    result.trace = [(clock, count + (clock % 1024 == 500), room, parity) for clock, count, room, parity in result.trace]
    with pytest.raises(AssertionError):
        check_dispatch_against_rtl(binary, build, result, out_ready, windows, name)


# CLOSES UNDER OVERLOAD: the load rules (live entries A and B, a second load in a clock whose close cancels the job of
# a next-job register, the read pointer past cancelled entries). Inputs A and B of the mend of chan_dispatch and
# closes aimed at waiting jobs, at 2 to 7 lanes, full feed, out_ready high.
def window_misses(result, lanes):
    """Windows that break the load rules' promise, as (window, starts, jobs left, late drops): a window whose
    dispatch kept more than 128 x N_LANES jobs that no close cancelled (E3 jobs, less those refused by the full queue
    and those cancelled), or that dropped a job at its flush, gives 128 x N_LANES starts."""
    rated = 128 * lanes
    misses = []
    for window in range(1, len(result.starts)):
        left = int(result.jobs[window] - result.full_drops[window] - result.cancelled[window])
        starts = int(result.starts[window])
        if starts != rated and (left > rated or result.late_drops[window] > 0):
            misses.append((window, starts, left, int(result.late_drops[window])))
    return misses


def input_a_reports(window, seed, windows, position=974):
    """Input A: closes of the 1,024 open ids in random order, offered one a clock from position p of the window on,
    so that they are accepted at the highest rate (one every other clock while rpt_ready is high)."""
    feed = model.full_feed_positions(windows + 1)
    first = int(feed[(window + 1) * model.FFT_SIZE + position])
    order = np.random.default_rng(seed).permutation(model.BURSTS)
    return {first + k: (model.OP_CLOSE, int(burst_id), 0) for k, burst_id in enumerate(order)}


AIMED_DEPTH = 8


def aimed_target(view, clock, targeted, first=None):
    """(job, kind) of a waiting job of the current window for a close accepted in this clock (E3 in 4 or 5 clocks),
    or None; each id once. view is the dispatch state at the start of the clock before. In order:
    - 'register': in a clock in which two lanes or more start 2 clocks from now and k <= 2 next-job registers were
      empty at the start of the clock before, the (k + 1)th queued job that is not cancelled. The k empty
      registers are loaded in the clock before, this clock and the next, and the job is loaded 3 clocks from now
      into the lowest of the starting lanes, one more of them a clock. In the clock of the close's E3 it is in that
      lane's register while another of them is empty (with 3 starting lanes or more for an E3 in 4 or 5 clocks,
      with 2 for an E3 in 4): the close empties a register and B goes to the other lane (a second load).
    - 'behind': the job right behind first, the queued job of the last 'deep' close, when it is still queued. The
      two are cancelled before the read pointer reaches them, and the pointer passes both in one clock.
    - 'deep': the first queued job at queue position AIMED_DEPTH or more that is not cancelled."""
    _, current, queue, next_job, full, free_clock = view
    queued = [job for job in queue if job.window <= current and not job.closed and job.burst_id not in targeted]
    starting = [lane for lane in range(len(next_job)) if not full[lane] and free_clock[lane] == clock + 2]
    empty = next_job.count(None)
    if len(queued) > empty and len(starting) >= 2 and empty <= 2:
        return queued[empty], "register"
    behind = [queue[index + 1] for index, job in enumerate(queue[:-1]) if first is not None and job is first]
    if behind and any(job is behind[0] for job in queued):
        return behind[0], "behind"
    deep = [job for job in queued if queue.index(job) >= AIMED_DEPTH]
    return (deep[0], "deep") if deep else None


def aimed_dispatch(first, last, count, base=model.Dispatch):
    """A Dispatch class whose sweep offers up to count closes aimed at waiting jobs (aimed_target), one in each
    clock from first to last with rpt_ready high and no report waiting, so that each is accepted at once and the
    closes come at the highest rate. The targets are read from the dispatch state at the start of the clock before."""
    state = {"first": None}
    targeted = set()

    class AimedSweep(base.sweep_class):
        def clock(self, clock, spec, queue_count, preload_room, open_parity):
            if (first <= clock < last and len(targeted) < count and self.rpt_ready and not self.offered
                    and "view" in state):
                target = aimed_target(state["view"], clock, targeted, state["first"])
                if target is not None:
                    job, kind = target
                    targeted.add(job.burst_id)
                    if kind != "register":
                        state["first"] = job if kind == "deep" else None
                    self.offered.append((clock, (model.OP_CLOSE, job.burst_id, 0)))
            return super().clock(clock, spec, queue_count, preload_room, open_parity)

    class AimedDispatch(base):
        sweep_class = AimedSweep

        def run(self, *arguments, **options):
            outer = self.observer

            def observe(*view):
                state["view"] = view
                if outer is not None:
                    outer(*view)

            self.observer = observe
            return super().run(*arguments, **options)

    return AimedDispatch


def input_b_dispatch(lanes, first, seed, ids, ahead=120, behind=60, base=model.Dispatch):
    """A Dispatch class for input B: from clock first on, at the highest report rate, in turn a close of an open id
    that the sweep has not reached in its window's order (ahead visits or more after the last id swept at E3) and
    an open of a closed id that it has passed (behind visits or more before it), keeping 128 x N_LANES + 2 to the
    starting number of ids open (ids: the ids open at the start)."""
    rng = np.random.default_rng(seed)
    is_open = np.zeros(model.BURSTS, dtype=bool)
    is_open[list(ids)] = True
    top = int(is_open.sum())
    low = 128 * lanes + 2
    steps = {}
    swept = {"window": None, "step": 0, "close": True}

    def order(window, rotation):
        if window not in steps:
            steps[window] = np.array([model.step_of_id(burst_id, rotation) for burst_id in range(model.BURSTS)])
        return steps[window]

    class InputBSweep(base.sweep_class):
        def clock(self, clock, spec, queue_count, preload_room, open_parity):
            if clock >= first and self.sweep_on and self.rpt_ready and not self.offered:
                window_steps = order(self.window, (self.rotation_start + self.window) % model.HALF_SIZE)
                step = swept["step"] if swept["window"] == self.window else 0
                count = int(is_open.sum())
                close = (swept["close"] or count >= top) and count > low
                if close:
                    candidates = np.nonzero(is_open & (window_steps >= step + ahead))[0]
                else:
                    candidates = np.nonzero(~is_open & (window_steps <= step - behind))[0]
                if len(candidates):
                    burst_id = int(rng.choice(candidates))
                    op = model.OP_CLOSE if close else model.OP_OPEN
                    self.offered.append((clock, (op, burst_id, burst_id)))
                    is_open[burst_id] = not close
                    swept["close"] = not close
            job, lost, update, visits = super().clock(clock, spec, queue_count, preload_room, open_parity)
            if visits:
                rotation = (self.rotation_start + self.e3_window) % model.HALF_SIZE
                swept["window"] = self.e3_window
                swept["step"] = max(model.step_of_id(burst_id, rotation) for burst_id in visits)
            return job, lost, update, visits

    class InputBDispatch(base):
        sweep_class = InputBSweep

    return InputBDispatch


def all_open():
    return size_queue.open_tracker(np.ones(model.BURSTS, dtype=bool))


INPUT_A_WINDOW = 6
INPUT_A_SEEDS = range(1, 21)
AIMED_WINDOW = 3
AIMED_POSITIONS = (900, 930)
AIMED_COUNT = 12
INPUT_B_SEEDS = (1, 2)


def input_a_cases(lanes=7):
    """(name, tracker maker, windows, reports, dispatch) of input A: 1,024 open ids, five blocks, then closes in
    random order from position 974 of window 6."""
    windows = INPUT_A_WINDOW + 2
    return [(f"input A, {lanes} lanes, seed {seed}", all_open, windows,
             input_a_reports(INPUT_A_WINDOW, seed, windows), model.Dispatch) for seed in INPUT_A_SEEDS]


def aimed_cases(lanes):
    """(name, tracker maker, windows, reports, dispatch): 1,024 open ids and 12 closes at the highest rate aimed at
    waiting jobs of window 3 from its position 900 or 930 on, up to its last start."""
    windows = AIMED_WINDOW + 2
    feed = model.full_feed_positions(windows + 1)
    opened = int(feed[(AIMED_WINDOW + 1) * model.FFT_SIZE])
    return [(f"aimed closes, {lanes} lanes, from position {position}", all_open, windows, None,
             aimed_dispatch(opened + position, opened + model.LAST_START_COUNT, AIMED_COUNT))
            for position in AIMED_POSITIONS]


def input_b_cases(lanes, windows=12):
    """(name, tracker maker, windows, reports, dispatch) of input B: 128 x N_LANES + 132 ids open (at most 1,024, 900
    at 6 lanes), and from block 1 on closes ahead of the sweep and opens behind it in turn."""
    cases = []
    for seed in INPUT_B_SEEDS:
        ids = np.random.default_rng(seed).choice(model.BURSTS, min(128 * lanes + 132, model.BURSTS), replace=False)
        feed = model.full_feed_positions(windows + 1)
        tracker = lambda ids=ids: size_queue.open_tracker(size_queue.id_mask(ids))
        cases.append((f"input B, {lanes} lanes, seed {seed}", tracker, windows, None,
                      input_b_dispatch(lanes, int(feed[2 * model.FFT_SIZE]), seed, ids)))
    return cases


def overload_run(lanes, rule, case):
    name, tracker, windows, reports, dispatch = case
    return model_run(tracker(), rule, None, windows, reports, dispatch=dispatch, lanes=lanes)


@pytest.mark.parametrize("rule", model.RULES)
def test_input_a_gives_128_a_lane_in_every_block(rule):
    """Input A at 7 lanes, 20 seeds: every window that keeps more than 896 jobs or drops one at its flush gives 896
    starts, and window 6, whose last starts meet the closes, gives 896 in every seed."""
    cancelled = 0
    for case in input_a_cases():
        result = overload_run(7, rule, case)
        misses = window_misses(result, 7)
        assert misses == [], (case[0], misses)
        assert result.starts[INPUT_A_WINDOW] == 896, case[0]
        cancelled += int(result.cancelled[INPUT_A_WINDOW])
    assert cancelled > 0


@pytest.mark.parametrize("lanes", size_queue.LANE_COUNTS)
@pytest.mark.parametrize("rule", model.RULES)
def test_aimed_closes_in_the_last_starts_give_128_a_lane(lanes, rule):
    """Closes at the highest rate aimed at queued and next-job jobs in window 3's last starts: every window that keeps
    more than 128 x N_LANES jobs gives 128 x N_LANES starts, and no window drops a job at its flush with fewer. The
    closes cancel jobs of window 3, some of them in next-job registers (a second load), and the pointer passes two or
    more cancelled entries in one clock, in one of the two runs at least."""
    second_loads = most_passed = kept_more = 0
    for case in aimed_cases(lanes):
        result = overload_run(lanes, rule, case)
        misses = window_misses(result, lanes)
        assert misses == [], (case[0], misses)
        assert result.cancelled[AIMED_WINDOW] >= AIMED_COUNT // 2, case[0]
        kept = result.jobs - result.full_drops - result.cancelled
        kept_more += kept[AIMED_WINDOW] > 128 * lanes
        second_loads += result.second_loads
        most_passed = max(most_passed, result.most_passed)
    assert kept_more > 0 and second_loads > 0 and most_passed >= 2, (kept_more, second_loads, most_passed)


@pytest.mark.parametrize("lanes", size_queue.LANE_COUNTS)
def test_input_b_gives_128_a_lane_in_every_block(lanes):
    """Input B over 11 blocks at each lane count with both rules, and over 39 blocks at 6 lanes: every window that
    keeps more than 128 x N_LANES jobs gives 128 x N_LANES starts. In the model its closes cancel 0 or 1 waiting
    job a run, and the rules before the mend give the same starts on it."""
    closes = 0
    for rule in model.RULES:
        cases = input_b_cases(lanes) + (input_b_cases(6, windows=40) if lanes == 6 else [])
        for case in cases:
            result = overload_run(lanes, rule, case)
            misses = window_misses(result, lanes)
            assert misses == [], (case[0], misses)
            kept = result.jobs - result.full_drops - result.cancelled
            assert (kept[2:] > 128 * lanes).all(), (case[0], kept.tolist())
            closes += sum(1 for report in result.sweep.accepted.values() if report[0] == model.OP_CLOSE)
    assert closes > 0


@pytest.mark.parametrize("lanes", (5, 6, 7))
def test_closes_past_the_sweep_margin_leave_the_last_rounds_short_with_every_kept_job_started(lanes):
    """Closes aimed at waiting jobs at the highest rate from position 960 of window 3 up to its last start, with no
    bound on their number: window 3 gives fewer than 128 x N_LANES starts although more than 128 x N_LANES of its
    jobs (E3 jobs and jobs lost at E3) are not cancelled, and every job that dispatch kept starts: no job waits at
    its flush. The sweep yields at most one job a clock and ends at position 1000, and the closes remove one job
    every other clock, so the queue runs out before the last start."""
    windows = AIMED_WINDOW + 2
    feed = model.full_feed_positions(windows + 1)
    opened = int(feed[(AIMED_WINDOW + 1) * model.FFT_SIZE])
    dispatch = aimed_dispatch(opened + 960, opened + model.LAST_START_COUNT, model.BURSTS)
    result = overload_run(lanes, model.RULE_ECO, ("unbounded aimed closes", all_open, windows, None, dispatch))
    window = AIMED_WINDOW
    swept = int(result.jobs[window] + result.lost[window] - result.cancelled[window])
    kept = int(result.jobs[window] - result.full_drops[window] - result.cancelled[window])
    assert swept > 128 * lanes and result.starts[window] < 128 * lanes, (swept, int(result.starts[window]))
    assert result.late_drops[window] == 0 and result.starts[window] >= kept, (kept, int(result.starts[window]))
    assert window_misses(result, lanes) == []


@pytest.fixture(scope="module")
def lane_dispatch_benches(tmp_path_factory):
    """model/rtl_check/tb_dispatch.sv at 2 to 7 lanes, with the ECO revision's RTL and with the third revision's
    ({(rule, lanes): binary or the reason that it does not build}), assertions on."""
    build = tmp_path_factory.mktemp("lane_dispatch")
    rtl = ROOT / "rtl"
    common = [rtl / name for name in ("chan_clk_gate.sv", "chan_lane_weight.sv", "chan_lane_ifft.sv", "chan_out.sv")]
    common += [ROOT / "tests" / "unit" / "lanes" / "clock_gate_cell.sv"]
    bench = ROOT / "model" / "rtl_check" / "tb_dispatch.sv"
    try:
        eco3 = eco3_sources(build / "eco3_src")
    except AssertionError as error:
        eco3 = f"the third revision's chan_dispatch does not build: {error}"
    binaries = {}
    for lanes in size_queue.LANE_COUNTS:
        binaries[(model.RULE_ECO, lanes)] = verilator_build(
            build / f"eco_n{lanes}", "tb_dispatch", common + [rtl / "chan_lane.sv", rtl / "chan_dispatch.sv", bench],
            ["--assert", f"-GN_LANES={lanes}"])
        if isinstance(eco3, str):
            binaries[(model.RULE_ECO3, lanes)] = eco3
        else:
            dispatch3, lane3 = eco3
            binaries[(model.RULE_ECO3, lanes)] = verilator_build(
                build / f"eco3_n{lanes}", "tb_dispatch", common + [lane3, dispatch3, bench],
                ["-DECO3", "--assert", f"-GN_LANES={lanes}"])
    return binaries, build


def dispatch_mismatches(result, starts, trace, overrun):
    """Clocks in which the model and the dispatch bench differ, as (clock, kind, model's, RTL's): lane starts
    (lane, id), (queue_count, preload_room, open_parity) and dsp_overrun."""
    mismatches = []
    model_by_clock, rtl_by_clock = {}, {}
    for clock, lane, burst_id in model_starts(result):
        model_by_clock.setdefault(clock, []).append((lane, burst_id))
    for clock, lane, burst_id in starts:
        rtl_by_clock.setdefault(clock, []).append((lane, burst_id))
    for clock in sorted(set(model_by_clock) | set(rtl_by_clock)):
        if model_by_clock.get(clock) != rtl_by_clock.get(clock):
            mismatches.append((clock, "starts", model_by_clock.get(clock), rtl_by_clock.get(clock)))
    for clock, count, room, parity in result.trace:
        if clock in trace and trace[clock] != (count, room, parity):
            mismatches.append((clock, "queue", (count, room, parity), trace[clock]))
    last = max(trace)
    model_overrun = {clock for clock in result.overrun if clock <= last}
    for clock in sorted(model_overrun ^ {clock for clock in overrun if clock <= last}):
        mismatches.append((clock, "overrun", clock in model_overrun, clock in overrun))
    return sorted(mismatches, key=lambda item: item[0])


def overload_cases(lanes):
    return (input_a_cases()[:8] if lanes == 7 else []) + aimed_cases(lanes) + input_b_cases(lanes)


@pytest.mark.parametrize("rule", model.RULES)
def test_overload_closes_match_the_rtl_job_by_job(lane_dispatch_benches, rule):
    """Inputs A (7 lanes, seeds 1 to 8), B and the aimed closes at 2 to 7 lanes: chan_dispatch, given the model's E3
    jobs and report updates, starts the model's jobs in the model's lanes and clocks, and queue_count, preload_room,
    open_parity and dsp_overrun follow the model in every clock."""
    binaries, build = lane_dispatch_benches
    ready = np.zeros(0, dtype=bool)
    failures = []
    cancelled = 0
    for lanes in size_queue.LANE_COUNTS:
        binary = bench_binary(binaries, (rule, lanes))
        for case in overload_cases(lanes):
            result = overload_run(lanes, rule, case)
            starts, trace, overrun = rtl_dispatch_log(binary, build, result, ready, case[2])
            assert len(starts) > 0 and len(trace) > 0, case[0]
            mismatches = dispatch_mismatches(result, starts, trace, overrun)
            if mismatches:
                failures.append((case[0], len(mismatches), mismatches[:4]))
            cancelled += int(result.cancelled.sum())
    assert failures == [], failures
    assert cancelled > 0


# THE SWEEP AGAINST THE RTL (model/rtl_check/tb_sweep.sv: chan_tracker, chan_dispatch, lanes and chan_out)
SWEEP_BENCH_SOURCES = ("chan_clk_gate.sv", "chan_lane_weight.sv", "chan_lane_ifft.sv", "chan_lane.sv", "chan_out.sv",
                       "chan_sram_512x32.sv", "chan_tracker_update.sv", "chan_tracker.sv", "chan_dispatch.sv")
# (lanes, Q, M) of the builds; Q = 12 and M = 0 at 6 lanes lose jobs at E3 and make late windows
SWEEP_BUILDS = ((2, model.QUEUE_DEPTH, model.SWEEP_MARGIN), (6, model.QUEUE_DEPTH, model.SWEEP_MARGIN),
                (7, model.QUEUE_DEPTH, model.SWEEP_MARGIN), (6, 12, 0))


@pytest.fixture(scope="module")
def sweep_benches(tmp_path_factory):
    build = tmp_path_factory.mktemp("sweep")
    sources = [ROOT / "rtl" / name for name in SWEEP_BENCH_SOURCES]
    sources += [ROOT / "tests" / "unit" / "lanes" / "clock_gate_cell.sv",
                ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
                ROOT / "model" / "rtl_check" / "tb_sweep.sv"]
    binaries = {}
    for lanes, depth, margin in SWEEP_BUILDS:
        binaries[(lanes, depth, margin)] = verilator_build(
            build / f"n{lanes}_q{depth}_m{margin}", "tb_sweep", sources,
            ["--assert", f"-GN_LANES={lanes}", f"-GQUEUE_DEPTH={depth}", f"-GSWEEP_MARGIN={margin}",
             f"-GSWEEP_LEAD={model.SWEEP_LEAD}"])
    return binaries, build


class SweepCase:
    """Opens of ids (centers k mod 1024) offered in clocks 0, 2, 4, ..., the feed from a later clock, reports and
    indirect reads during the feed, and out_ready, in the clocks of tb_sweep.sv (clock 0 is the first after the
    tracker's clear). Each report is offered from its clock on and accepted in the first clock with rpt_ready high,
    in the model and in the bench alike."""

    def __init__(self, name, lanes, ids, windows, feed=None, reports=None, reads=None, out_ready=None, depth=None,
                 margin=None):
        self.name = name
        self.lanes = lanes
        self.windows = windows
        self.depth = model.QUEUE_DEPTH if depth is None else depth
        self.margin = model.SWEEP_MARGIN if margin is None else margin
        self.reports = {2 * k: (model.OP_OPEN, int(burst_id), k % 1024) for k, burst_id in enumerate(ids)}
        start = 2 * len(ids) + 20
        positions = model.full_feed_positions(windows + 1) if feed is None else np.asarray(feed)[:(windows + 1) * 1024]
        self.position_clock = positions - positions[0] + start
        self.reports.update(reports or {})
        self.reads = dict(reads or {})
        self.out_ready = out_ready

    def model(self, depth=None, dispatch=model.Dispatch):
        run = dispatch(self.lanes, depth=self.depth if depth is None else depth, margin=self.margin,
                       log_starts=True, reports=self.reports,
                       reads={clock + 2: burst_id for clock, burst_id in self.reads.items()},
                       out_ready=self.out_ready, trace=True)
        return run.run(self.position_clock, self.windows)

    def rtl(self, binary, folder):
        end = int(self.position_clock[self.windows * 1024 + model.LAST_START_COUNT])
        spec = ["0000"] * end
        for position, clock in enumerate(self.position_clock.tolist()):
            if clock < end:
                spectrum = position // 1024
                spec[clock] = f"{(1 << 12) | ((spectrum & 1) << 11) | ((spectrum == 0) << 10) | position % 1024:04x}"
        rpt = ["00000000"] * end
        for clock, (op, burst_id, arg) in self.reports.items():
            if clock < end:
                rpt[clock] = f"{(1 << 28) | model.report_data(op, burst_id, arg):08x}"
        read = ["000"] * end
        for clock, burst_id in self.reads.items():
            if clock < end:
                read[clock] = f"{(1 << 10) | burst_id:03x}"
        ready = ["1" if self.out_ready is None or clock >= len(self.out_ready) or self.out_ready[clock] else "0"
                 for clock in range(end)]
        for name, words in (("spec", spec), ("rpt", rpt), ("read", read), ("ready", ready)):
            (folder / f"{name}.hex").write_text("\n".join(words) + "\n")
        ran = subprocess.run([str(binary)] + [f"+{name}={folder / (name + '.hex')}"
                                              for name in ("spec", "rpt", "read", "ready")] + [f"+clocks={end}"],
                             capture_output=True, text=True, timeout=300)
        assert ran.returncode == 0 and "BENCH END" in ran.stdout, ran.stdout[-2000:] + ran.stderr[-2000:]
        logs = {}
        for line in ran.stdout.splitlines():
            fields = line.split()
            if fields and fields[0] in "SJUOQDAR":
                logs.setdefault(fields[0], []).append(tuple(int(word, 16) if fields[0] == "D" and index == 2 else
                                                            int(word) for index, word in enumerate(fields[1:], 1)))
        return logs, end


def sweep_logs_of_model(result, end):
    starts = sorted((clock, lane, job.burst_id, job.block, job.base) for clock, lane, job in result.start_log)
    jobs = sorted((clock, burst_id or 0, center or 0, block or 0, int(lost > 0))
                  for clock, burst_id, center, block, lost in result.arrivals if clock < end)
    updates = sorted((clock, burst_id, is_open, center) for clock, burst_id, is_open, center in result.updates
                     if clock < end)
    overrun = sorted((clock,) for clock in result.overrun if clock < end)
    trace = sorted(entry for entry in result.trace if entry[0] < end)
    accepted = sorted((clock,) + report for clock, report in result.sweep.accepted.items() if clock < end)
    ready_low = sorted((clock,) for clock in result.sweep.ready_low if clock < end)
    return {"S": starts, "J": jobs, "U": updates, "O": overrun, "Q": trace, "A": accepted, "R": ready_low}


# Lane starts, E3 jobs, report updates, dsp_overrun, per-clock queue_count, preload_room and open_parity, report
# acceptances and clocks with rpt_ready low
SWEEP_LOG_KINDS = "SJUOQAR"


def compare_sweep(case, binary, folder, depth=None, dispatch=model.Dispatch):
    logs, end = case.rtl(binary, folder)
    result = case.model(depth, dispatch)
    expected = sweep_logs_of_model(result, end)
    differences = [kind for kind in SWEEP_LOG_KINDS if sorted(logs.get(kind, [])) != expected[kind]]
    return differences, logs, result


def sweep_cases():
    rng = np.random.default_rng(3)
    cases = [
        SweepCase("2 lanes, random 256", 2, size_queue.placements(2)["random"], 6),
        SweepCase("2 lanes, TRK0 only with each group's last bit closed", 2,
                  size_queue.placements(2)["TRK0 only, each group's last bit closed"], 6),
        SweepCase("6 lanes, consecutive steps", 6, size_queue.placements(6)["consecutive steps"], 6),
        SweepCase("6 lanes, random 960 (overload)", 6, size_queue.overload_ids(6, 960), 5),
        SweepCase("7 lanes, both memories with each group's last bit closed, group 0 empty", 7,
                  size_queue.placements(7)["both memories, each group's last bit closed, group 0 empty"], 6),
        SweepCase("7 lanes, sparse tail", 7, size_queue.placements(7)["sparse tail: one id in each of TRK0's last groups"],
                  6),
        SweepCase("6 lanes, random 768, gap feed", 6, size_queue.placements(6)["random"], 5,
                  feed=model.gap_feed_positions(7, np.random.default_rng(5))),
        SweepCase("6 lanes, random 500, out_ready low 200 clocks a block", 6, size_queue.overload_ids(6, 500),
                  5, out_ready=(np.arange(7 * 1024 + 2000) % 1024) >= 200),
        SweepCase("6 lanes, Q = 12, M = 0, consecutive steps", 6, size_queue.placements(6)["consecutive steps"], 5,
                  depth=12, margin=0),
    ]
    # Reports during the feed: updates (new slews), closes, opens, reopens and updates of closed ids, with indirect
    # reads between them
    ids = [int(burst_id) for burst_id in rng.choice(model.BURSTS, 700, replace=False)]
    base = 2 * len(ids) + 20 + 600
    reports, reads = {}, {}
    clock = base
    while clock < base + 4 * 1024:
        kind = rng.integers(0, 5)
        burst_id = int(rng.choice(ids)) if kind < 3 else int(rng.integers(0, model.BURSTS))
        if kind == 0 or kind == 3:
            reports[clock] = (model.OP_UPDATE, burst_id, int(rng.integers(0, 1 << 16)))
        elif kind == 1:
            reports[clock] = (model.OP_CLOSE, burst_id, 0)
        else:
            reports[clock] = (model.OP_OPEN, burst_id, int(rng.integers(0, 1024)))
        if rng.random() < 0.05:
            reads[clock + 2] = int(rng.integers(0, model.BURSTS))
            clock += 12
        clock += int(rng.integers(2, 9))
    cases.append(SweepCase("6 lanes, random 700 with reports and indirect reads", 6, ids, 6, reports=reports,
                           reads=reads))
    cases.append(held_port_case())
    cases.append(open_after_end_case())
    cases.append(trk0_reports_case())
    return cases


def trk0_reports_case(windows=5):
    """The 6-lane placement with 496 of its 768 ids in TRK0, and 511 no-change updates of TRK0's ids a window offered
    every other clock from the first step (size_queue.trk0_reports). The port hold holds on the positions left and
    on the short queue, and blocks 1 to 4 get all 768 starts (TRK0_CASE_STARTS)."""
    ids = size_queue.placements(6)["TRK0 less each group's last bit, the rest at TRK1's first bits"]
    case = SweepCase("6 lanes, 496 of 768 ids in TRK0, TRK0 reports every other clock", 6, ids, windows)
    case.reports.update(size_queue.trk0_reports(ids, case.position_clock, windows, 511, -model.SWEEP_LEAD, 2))
    return case


def held_port_case(windows=6):
    """900 ids, the 512 even ones among them, and a report offered every other clock from the first window's sweep
    on: no-change updates of open even ids, and in one clock in 4 a close of an open id or an open of a closed one,
    in turn, of either memory. The updates take every other TRK0 slot, so TRK0's port hold holds near each sweep's end,
    rpt_ready stays low and the reports wait; the opens and closes fall on both sides of the pointers."""
    rng = np.random.default_rng(7)
    odd = [int(burst_id) for burst_id in rng.choice(np.arange(1, model.BURSTS, 2), 388, replace=False)]
    ids = list(range(0, model.BURSTS, 2)) + odd
    is_open = np.zeros(model.BURSTS, dtype=bool)
    is_open[ids] = True
    start = 2 * len(ids) + 20
    reports = {}
    close_next = True
    for clock in range(start + 300, start + (windows + 1) * 1024, 2):
        if rng.random() < 0.25:
            burst_id = int(rng.choice(np.nonzero(is_open == close_next)[0]))
            if close_next:
                reports[clock] = (model.OP_CLOSE, burst_id, 0)
            else:
                reports[clock] = (model.OP_OPEN, burst_id, int(rng.integers(0, 1024)))
            is_open[burst_id] = not close_next
            close_next = not close_next
        else:
            reports[clock] = (model.OP_UPDATE, int(rng.choice(np.nonzero(is_open[0::2])[0] * 2)), 0)
    return SweepCase("6 lanes, 900 ids (512 even), reports every other clock (even-id updates, opens and closes)", 6,
                     ids, windows, reports=reports)


def open_after_end_case(windows=6):
    """The 512 even ids and 100 odd ones at TRK1's bits 130 to 229, so that TRK1's search ends hundreds of clocks
    before TRK0's in windows 1 to 5 (first positions 21 to 105). Two clocks after TRK1's search ends in window w, an
    odd id at bit w is opened, which TRK1's pointer in group 0 of phase 1 finds; two clocks after TRK0's search ends
    it is closed. A memory that planned after its search had ended would plan it once TRK0's steps pass it."""
    odd = [(model.position_address(position) << 1) | 1 for position in range(130, 230)]
    case = SweepCase("6 lanes, 512 even ids and 100 odd ones, an odd id opened after TRK1's search ends", 6,
                     list(range(0, model.BURSTS, 2)) + odd, windows)
    ends = case.model().sweep.search_ends
    for window in range(1, windows):
        burst_id = (model.position_address(window) << 1) | 1
        case.reports[ends[(window, 1)] + 2] = (model.OP_OPEN, burst_id, 5)
        case.reports[ends[(window, 0)] + 2] = (model.OP_CLOSE, burst_id, 0)
    return case


# Lane starts of blocks 1 to 4 in trk0_reports_case, on the RTL
TRK0_CASE_STARTS = 768


def test_sweep_matches_the_rtl_job_by_job(sweep_benches, tmp_path):
    binaries, _ = sweep_benches
    lost = late = updates = holds = waited = after_end = 0
    writes = {}
    for case in sweep_cases():
        differences, logs, result = compare_sweep(case, binaries[(case.lanes, case.depth, case.margin)], tmp_path)
        assert differences == [], (case.name, differences)
        assert len(logs["S"]) > 0, case.name
        if case.name == trk0_reports_case().name:
            starts = [sum(1 for start in logs["S"] if start[3] == block) for block in range(1, case.windows)]
            assert starts == [TRK0_CASE_STARTS] * (case.windows - 1), (case.name, starts)
        lost += int(result.lost.sum())
        late += len(result.sweep.late_windows)
        updates += len(result.updates)
        holds += sum(result.sweep.port_holds.values())
        waited += sum(wait > 0 for wait in result.sweep.waits)
        after_end += result.sweep.found_after_end
        for (op, side, _), count in result.sweep.writes.items():
            writes[(op, side)] = writes.get((op, side), 0) + count
    # The overload and the short queue lose jobs at E3; the reports reach dispatch
    assert lost > 0 and updates > 700
    # The port hold keeps rpt_ready low and reports wait; opens and closes fall ahead of the pointer, behind it and
    # after a memory's search has ended; a memory whose search has ended finds an open bit and makes no plan
    assert holds > 0 and waited > 0 and after_end > 0
    for op in (model.OP_OPEN, model.OP_CLOSE):
        assert writes.get((op, "ahead"), 0) > 0 and writes.get((op, "behind"), 0) > 0, writes
    assert writes.get((model.OP_OPEN, "ended"), 0) > 0, writes


class NoPortHoldSweep(model.Sweep):
    """The sweep before the port hold: rpt_ready is low only after an acceptance or a read's request."""

    def _port_hold(self, entries_left, positions_left, sweep_going, queue_short):
        return False


class NoQueueShortSweep(model.Sweep):
    """The port hold on the positions left alone, without the term of the short queue."""

    def _queue_short(self, queue_count, next_window):
        return False


class HeldWhileRefusedSweep(model.Sweep):
    """The port hold applies whenever the sweep is on, also while back-pressure refuses every plan."""

    def _sweep_going(self, room, may_hold):
        return self.sweep_on


class HeldWithNoneLeftSweep(model.Sweep):
    """The port hold applies to a memory with no entries left as well."""

    def _port_hold(self, entries_left, positions_left, sweep_going, queue_short):
        return sweep_going and (entries_left + self.margin + (positions_left >> 3) >= positions_left or queue_short)


class EveryWriteSweep(model.Sweep):
    """The count of entries left takes every open and close in the sweep, wherever its bit lies."""

    @staticmethod
    def _ahead(write_key, pointer_next):
        return True


class PlanAfterEndSweep(model.Sweep):
    """A memory whose search has ended still plans an open bit that its pointer finds."""

    def _search_ended(self, memory):
        return False


def sweep_dispatch(sweep_class):
    return type(f"{sweep_class.__name__}Dispatch", (model.Dispatch,), {"sweep_class": sweep_class})


@pytest.mark.parametrize("sweep_class, case_name", [
    (NoPortHoldSweep, "900 ids (512 even)"),
    (EveryWriteSweep, "900 ids (512 even)"),
    (PlanAfterEndSweep, "opened after TRK1's search ends"),
    (NoQueueShortSweep, "consecutive steps"),
    (HeldWhileRefusedSweep, "Q = 12, M = 0"),
    (HeldWithNoneLeftSweep, "sparse tail"),
])
def test_sweep_comparison_fails_on_a_model_without_a_rule_of_the_entries_left_or_the_port_hold(
        sweep_benches, tmp_path, sweep_class, case_name):
    binaries, _ = sweep_benches
    case = [case for case in sweep_cases() if case_name in case.name][0]
    binary = binaries[(case.lanes, case.depth, case.margin)]
    assert compare_sweep(case, binary, tmp_path)[0] == []
    differences, _, _ = compare_sweep(case, binary, tmp_path, dispatch=sweep_dispatch(sweep_class))
    assert differences != [], sweep_class.__name__


def test_sweep_comparison_fails_on_a_wrong_model(sweep_benches, tmp_path):
    binaries, _ = sweep_benches
    case = [case for case in sweep_cases() if case.depth == 12][0]
    differences, _, _ = compare_sweep(case, binaries[(case.lanes, case.depth, case.margin)], tmp_path, depth=11)
    assert "S" in differences and "J" in differences


def test_sweep_stimulus_reads_without_a_report_beside_them():
    case = [case for case in sweep_cases() if case.reads][0]
    for clock in case.reads:
        for near in (clock + 1, clock + 2):
            assert near not in case.reports
    for early, late in zip(sorted(case.reports), sorted(case.reports)[1:]):
        assert late - early >= 2


def test_lane_output_matches_the_rtl_in_every_clock(lane_output_logs):
    for log_text in lane_output_logs:
        clocks, mismatches, starts, beats, peak = replay_lane_output(log_text, 6)
        assert clocks == 6000 and mismatches == 0
        assert starts > 2000 and beats > 2000
        assert peak == model.RESULT_ENTRIES


def test_lane_output_comparison_fails_on_a_wrong_result_latency(lane_output_logs):
    for result_clocks in (model.RESULT_CLOCKS - 1, model.RESULT_CLOCKS + 1):
        clocks, mismatches, _, _, _ = replay_lane_output(lane_output_logs[0], 6, result_clocks)
        assert mismatches > 100


def test_both_rules_serve_alike_with_out_ready_high():
    rng = np.random.default_rng(5)
    settings = [
        (range(768), model.full_feed_positions(7), 0),
        (rng.choice(1024, 768, replace=False), model.gap_feed_positions(7, np.random.default_rng(3)), 17),
        (range(1024), model.full_feed_positions(7), 300),
        ([1023], model.full_feed_positions(7), 255),
    ]
    for ids, feed, rotation in settings:
        results = [model.Dispatch(6, tracker=open_tracker(ids), log_starts=True, rule=rule, check_idle=True)
                   .run(feed, 6, rotation) for rule in model.RULES]
        reference, result = results
        assert reference.starts[1:].sum() > 0
        assert result.starts.tolist() == reference.starts.tolist()
        assert result.full_drops.tolist() == reference.full_drops.tolist()
        assert result.late_drops.tolist() == reference.late_drops.tolist()
        assert result.lost.tolist() == reference.lost.tolist()
        assert sorted((clock, lane) for clock, lane, _ in result.start_log) == \
            sorted((clock, lane) for clock, lane, _ in reference.start_log)
        assert result.peak_owed < model.RESULT_ENTRIES and result.moves == 0 and result.idle_drops == []


def test_unknown_rule_is_refused():
    with pytest.raises(ValueError):
        model.Dispatch(6, rule="eco2")


@pytest.fixture(scope="module")
def pressure_tables():
    """size_queue's back-pressure tables for 768 contiguous ids and 512 random ids (seed 1), and its held patterns
    for 8 and 16 ids."""
    feed = model.full_feed_positions(size_queue.PRESSURE_WINDOWS + 2)
    patterns = size_queue.pressure_patterns(feed)
    held = size_queue.held_patterns(feed)
    rng = np.random.default_rng(1)
    masks = {"contiguous 768": size_queue.id_mask(range(768)),
             "random 512": size_queue.id_mask(rng.choice(model.BURSTS, 512, replace=False))}
    tables = {name: size_queue.pressure_table(mask, feed, patterns) for name, mask in masks.items()}
    for name, ids in size_queue.HELD_SETS.items():
        tables[name] = size_queue.pressure_table(size_queue.id_mask(ids), feed, held)
    return tables, patterns


def test_out_ready_high_gives_768_windows_per_block_with_both_rules(pressure_tables):
    tables, _ = pressure_tables
    size_queue.check_always_high(tables["contiguous 768"]["always high"], 768)
    size_queue.check_always_high(tables["random 512"]["always high"], 512)
    assert tables["contiguous 768"]["always high"][model.RULE_ECO3].starts.tolist() == [768] * 9
    with pytest.raises(AssertionError):
        size_queue.check_always_high(tables["contiguous 768"]["low 64 clocks up to the close"], 768)


def stall_to_close(patterns):
    return [name for name, _ in patterns if name.endswith("up to the close")]


def test_eco3_drops_fewer_jobs_where_full_lanes_held_them(pressure_tables):
    tables, patterns = pressure_tables
    for name in ("contiguous 768", "random 512"):
        for pattern in stall_to_close(patterns):
            rows = tables[name][pattern]
            assert rows[model.RULE_ECO3].late <= rows[model.RULE_ECO].late, (name, pattern)
    held = tables["8 ids, every 128th"]
    for name in ("low through windows 1 to 3", "low through windows 1 to 4"):
        eco, eco3 = held[name][model.RULE_ECO], held[name][model.RULE_ECO3]
        assert eco3.moves > 0 and eco.moves == 0, name
    eco, eco3 = held["low through windows 1 to 4"][model.RULE_ECO], held["low through windows 1 to 4"][model.RULE_ECO3]
    assert eco3.drops == 0 < eco.drops and eco.idle_drops > 0


def test_eco3_never_drops_a_job_while_a_free_lane_stands_idle(pressure_tables):
    tables, _ = pressure_tables
    eco_flagged = 0
    for table in tables.values():
        for rows in table.values():
            assert rows[model.RULE_ECO3].idle_drops == 0
            eco_flagged += rows[model.RULE_ECO].idle_drops
    assert eco_flagged > 0


def test_idle_lane_check_fails_on_the_eco_rule():
    windows = size_queue.PRESSURE_WINDOWS + 1
    feed = model.full_feed_positions(windows + 1)
    ids = size_queue.HELD_SETS["8 ids, every 128th"]
    ready = dict(size_queue.held_patterns(feed))["low through windows 1 to 3"]
    with pytest.raises(model.IdleLaneError):
        model.Dispatch(6, tracker=open_tracker(ids), rule=model.RULE_ECO, out_ready=ready, check_idle=True).run(
            feed, windows)
    eco = model.Dispatch(6, tracker=open_tracker(ids), rule=model.RULE_ECO, out_ready=ready,
                         check_idle=False).run(feed, windows)
    # The eco rule loads a valid head whenever a register is empty, so it breaks the check only with a stuck job.
    assert eco.idle_clocks and {waiting for _, _, waiting in eco.idle_clocks} == {"stuck"}
    result = model.Dispatch(6, tracker=open_tracker(ids), rule=model.RULE_ECO3, out_ready=ready).run(feed, windows)
    assert result.idle_clocks == [] and result.idle_drops == [] and result.moves > 0


def test_eco3_fills_every_free_lane_that_a_job_waits_for(pressure_tables):
    tables, _ = pressure_tables
    eco_clocks = 0
    for table in tables.values():
        for rows in table.values():
            assert rows[model.RULE_ECO3].idle_clocks == 0
            eco_clocks += rows[model.RULE_ECO].idle_clocks
    assert eco_clocks > 0


def test_eco3_moves_stuck_jobs_after_a_stall_over_the_flush():
    pattern = size_queue.BenchPattern("held 0 128 8 4  0 1023 0 0")
    drops = {}
    for rule in model.RULES:
        dropped, result = size_queue.predict_bench_pattern(pattern, rule, check_idle=(rule == model.RULE_ECO3))
        drops[rule] = sum(dropped)
        assert (result.moves > 0) == (rule == model.RULE_ECO3)
    assert drops[model.RULE_ECO3] == 0 < drops[model.RULE_ECO]


def test_eco3_never_drops_more_jobs_than_eco(pressure_tables):
    tables, _ = pressure_tables
    for table in tables.values():
        for name, rows in table.items():
            assert rows[model.RULE_ECO3].drops <= rows[model.RULE_ECO].drops, name


# SIZING: EVERY PLACEMENT OF THE IDS
# Requirements: "6 lanes serve 768 bursts per 1,024-clock block", and 128 x N_LANES for N_LANES 2 to 7, for any set
# of ids. size_queue.placements gives the placements whose group changes cost the sweep the most clocks.
def test_rtl_sizing_serves_every_placement_at_every_rotation_at_6_and_7_lanes():
    failures = size_queue.sizing_failures((6, 7))
    assert failures == [], [(lanes, name, summary.missed, summary.lost) for lanes, name, summary in failures]


def test_rtl_sizing_serves_every_placement_at_2_to_5_lanes():
    failures = size_queue.sizing_failures((2, 3, 4, 5), windows=66)
    assert failures == [], [(lanes, name, summary.missed, summary.lost) for lanes, name, summary in failures]


def test_sizing_check_fails_below_the_least_queue():
    ids = size_queue.placements(7)["consecutive steps"]
    assert size_queue.placement_run(ids, 7, depth=23)[0].served()
    summary, _ = size_queue.placement_run(ids, 7, depth=22)
    assert not summary.served() and summary.lost > 0
    assert size_queue.sizing_failures((7,), depth=22, windows=6, names=("consecutive steps",)) != []


def test_lead_bound_is_the_least_lead_with_no_clock_lost():
    for lanes in size_queue.LANE_COUNTS:
        ids = size_queue.placements(lanes)["consecutive steps"]
        lead = size_queue.lead_bound(lanes)
        summary, _ = size_queue.placement_run(ids, lanes, lead=lead)
        assert summary.served() and summary.start_delay == 0, lanes
        summary, _ = size_queue.placement_run(ids, lanes, lead=lead - 1)
        assert summary.missed > 0, lanes
    # Worst case of the first N jobs: 2 clocks to the first plan and N clocks lost to group changes and the wrap
    assert all(size_queue.lead_bound(lanes, lanes + 2) <= model.SWEEP_LEAD for lanes in size_queue.LANE_COUNTS)
    assert size_queue.lead_bound(7, 9) == model.SWEEP_LEAD
    assert size_queue.preload_lead(7) == 20


@pytest.mark.parametrize("lanes", size_queue.LANE_COUNTS)
def test_depth_bound_serves_and_is_within_two_of_the_least(lanes):
    ids = size_queue.placements(lanes)["consecutive steps"]
    cases = [(ids, 0)]
    for lead, margin in ((16, 0), (24, 10), (32, 5)):
        bound = size_queue.depth_bound(lanes, lead, margin)
        least = size_queue.least_depth(lanes, cases, lead, margin, processes=1)
        assert least <= bound <= least + 2, (lead, margin, least, bound)


def test_rtl_queue_meets_the_bound_at_every_lane_count():
    assert [size_queue.depth_bound(lanes) for lanes in size_queue.LANE_COUNTS] == [6, 9, 12, 16, 20, 24]
    assert max(size_queue.depth_bound(lanes) for lanes in size_queue.LANE_COUNTS) == model.QUEUE_DEPTH


@pytest.mark.parametrize("lanes", (2, 6, 7))
def test_overload_serves_128_a_lane_and_flags_the_rest(lanes):
    for count in (size_queue.rated(lanes) + 1, size_queue.rated(lanes) + 64, model.BURSTS):
        starts, lost, refused, late, overrun, blocks = size_queue.overload_run(lanes, count)
        assert starts == [size_queue.rated(lanes)] * blocks, count
        assert lost + refused + late == (count - size_queue.rated(lanes)) * blocks, count
        assert overrun > 0, count


def test_reports_that_take_the_sweep_slots_lose_jobs_only_past_the_margin():
    """Slots of both memories taken whatever rpt_ready is, as an indirect read takes its slot."""
    ids = size_queue.placements(6)["consecutive steps"]
    assert size_queue.stall_run(ids, 6, 200).served()
    assert not size_queue.stall_run(ids, 6, 300).served()


def test_trk0_reports_at_the_highest_rate_wait_for_the_port_hold():
    """7 lanes, 896 ids with 512 even ones, and 511 no-change updates of even ids a window, every other clock from
    the first step: the port hold keeps the reports off the sweep's last slots, and off its slots in the clocks after
    the flush while fewer than 8 jobs are queued, and every block is served. The same reports without the port hold miss
    jobs."""
    ids = size_queue.trk0_heavy_sets(7)["random, 512 even"]
    summary = size_queue.stall_run(ids, 7, 511, -model.SWEEP_LEAD, 2, kind="reports")
    assert summary.served() and summary.port_holds > 0 and summary.report_wait > 0
    unheld = size_queue.stall_run(ids, 7, 511, -model.SWEEP_LEAD, 2, kind="reports",
                                  dispatch=sweep_dispatch(NoPortHoldSweep))
    assert not unheld.served()


@pytest.mark.parametrize("lanes", [2, 3, 4, 5, 6, 7])
def test_sets_with_most_ids_in_trk0_are_served_under_trk0_reports_at_the_highest_rate(lanes):
    missed = {name: size_queue.stall_run(ids, lanes, 511, -model.SWEEP_LEAD, 2, kind="reports").missed
              for name, ids in size_queue.trk0_heavy_sets(lanes).items()}
    assert not any(missed.values()), missed


@pytest.mark.parametrize("lanes", [5, 6])
def test_trk0_reports_at_5_and_6_lanes_need_the_hold_on_a_short_queue(lanes):
    """Without queue_short the port hold holds only on the positions left: the placement with 496 TRK0 ids misses jobs
    at 5 and 6 lanes under TRK0 reports at the highest rate, where the hold of the RTL serves every block."""
    ids = size_queue.placements(lanes)["TRK0 less each group's last bit, the rest at TRK1's first bits"]
    held = size_queue.stall_run(ids, lanes, 511, -model.SWEEP_LEAD, 2, kind="reports")
    assert held.served()
    unheld = size_queue.stall_run(ids, lanes, 511, -model.SWEEP_LEAD, 2, kind="reports",
                                  dispatch=sweep_dispatch(NoQueueShortSweep))
    assert unheld.missed > 0, unheld.missed


def step_ids(first, count, window):
    """Ids of the sweep steps first to first + count - 1 (modulo 1,024) in window."""
    rotation = model.sweep_rotation(window)
    return [model.sweep_id((first + k) % model.FFT_SIZE, rotation) for k in range(count)]


@pytest.mark.parametrize("first, count", ((256, 768), (0, 768), (262, 762), (263, 761), (128, 768)))
def test_consecutive_steps_at_either_end_of_the_order_are_served(first, count):
    summary, result = size_queue.placement_run(step_ids(first, count, size_queue.WORST_WINDOW), 6)
    assert result.starts[1:size_queue.SHORT_WINDOWS - 1].tolist() == [count] * (size_queue.SHORT_WINDOWS - 2)
    assert summary.served()


def test_dense_runs_of_the_top_level_bench_are_served():
    """The sets of tests/top/dense at 6 lanes: ids on consecutive sweep steps of window 1."""
    for count, first in ((307, 717), (768, 466), (768, 256)):
        summary, result = size_queue.placement_run(step_ids(first, count, 1), 6, windows=12)
        assert result.starts[1:11].tolist() == [count] * 10, (count, first)
        assert summary.served()


def test_random_sets_of_768_are_served():
    rng = np.random.default_rng(12345)
    for _ in range(24):
        ids = rng.choice(model.BURSTS, 768, replace=False)
        rotation = int(rng.integers(0, model.HALF_SIZE))
        summary, _ = size_queue.placement_run(ids, 6, rotation_start=rotation)
        assert summary.served(), rotation


# THE BENCH'S PATTERNS
def test_bench_patterns_file_reads_and_aligns_with_the_windows():
    patterns = size_queue.read_bench_patterns()
    assert patterns
    for pattern in patterns:
        windows = pattern.windows + 2
        feed = model.full_feed_positions(windows + 1)
        open_clock, dead_clock = size_queue.window_clocks(feed, windows)
        ready = pattern.out_ready(open_clock, dead_clock[-1] + 1)
        lows = sum(pattern.low(k) for k in range(1024))
        assert 0 < lows <= 1024
        assert ready[:open_clock[1]].all() and ready[open_clock[pattern.windows + 1]:].all()
        for window in range(1, pattern.windows + 1):
            levels = ready[open_clock[window]:open_clock[window] + 1024]
            assert (~levels).sum() == lows
            assert [not level for level in levels] == [pattern.low(k) for k in range(1024)]
        assert len(pattern.tracker().entries) == 1024
        assert sum(entry >> 31 for entry in pattern.tracker().entries) == pattern.count


def test_bench_expectations_are_the_model_eco3_drops():
    for pattern in size_queue.read_bench_patterns():
        assert pattern.expect is not None, pattern.name
        dropped, _ = size_queue.predict_bench_pattern(pattern, model.RULE_ECO3, check_idle=True)
        assert dropped == pattern.expect, pattern.name


def test_bench_pattern_parser_refuses_a_bad_line():
    size_queue.BenchPattern("p 0 7 20 2  100 1023 0 0")
    assert size_queue.BenchPattern("p 0 7 20 2  100 1023 0 0  expect=1,0").expect == [1, 0]
    for line in ("p 0 7 20 2  100 1023 0", "p 0 7 20 2  900 100 0 0", "p 0 512 3 2  0 10 0 0",
                 "p 0 7 20 2  0 10 0 0  0 10 0 0  0 10 0 0  0 10 0 0  0 10 0 0",
                 "p 0 7 20 2  100 1023 0 0  expect=1", "p 0 7 20 2  100 1023 0 0  other=1"):
        with pytest.raises(ValueError):
            size_queue.BenchPattern(line)


def test_bench_predictions_and_log_comparison(tmp_path):
    patterns = size_queue.read_bench_patterns()
    lines = []
    for pattern in patterns:
        for rule, revision in ((model.RULE_ECO, "0x02"), (model.RULE_ECO3, "0x03")):
            dropped, result = size_queue.predict_bench_pattern(pattern, rule, check_idle=(rule == model.RULE_ECO3))
            assert len(dropped) == pattern.windows and min(dropped) >= 0
            counted = slice(1, pattern.windows + 1)
            assert sum(dropped) == (result.late_drops[counted].sum() + result.full_drops[counted].sum()
                                    + result.lost[counted].sum())
            lines.append(f"DISPATCH pattern={pattern.name} windows={pattern.windows} dropped={sum(dropped)} "
                         f"dropped_window={','.join(map(str, dropped))} idle_drops=0 revision={revision}")
    log = tmp_path / "bench.log"
    log.write_text("\n".join(lines) + "\n")
    assert size_queue.compare_bench_log(log, patterns) == 0
    first = lines[0].split()
    field = next(index for index, word in enumerate(first) if word.startswith("dropped_window="))
    values = [int(value) for value in first[field].split("=")[1].split(",")]
    values[0] += 1
    first[field] = "dropped_window=" + ",".join(map(str, values))
    log.write_text("\n".join([" ".join(first)] + lines[1:]) + "\n")
    assert size_queue.compare_bench_log(log, patterns) == 1
    with pytest.raises(ValueError):
        size_queue.bench_revision_rule("0x04")


# CASE FILES
def test_gen_cases_reproduces_committed_files(tmp_path):
    gen_cases.write_cases(tmp_path)
    for name in gen_cases.CASES:
        committed = ROOT / "tests" / "cases" / name
        generated = tmp_path / name
        names = sorted(path.name for path in generated.iterdir())
        assert sorted(path.name for path in committed.iterdir()) == names
        match, mismatch, errors = filecmp.cmpfiles(committed, generated, names, shallow=False)
        assert mismatch == [] and errors == []


def test_case_files_follow_the_format():
    total = 0
    for name, spectra in (("tones", 12), ("tone_bin1", 4), ("fullscale", 4)):
        folder = ROOT / "tests" / "cases" / name
        for path in folder.iterdir():
            total += path.stat().st_size
            assert path.read_text().splitlines()[0] == gen_cases.HEADER
        lines = (folder / "samples.hex").read_text().splitlines()[1:]
        assert len(lines) == (spectra + 1) * 512 and all(len(line) == 8 for line in lines)
        assert len((folder / "coef.hex").read_text().splitlines()) == 9
        for spectrum in range(1, spectra + 1):
            windows = (folder / f"windows_{spectrum}.hex").read_text().splitlines()[1:]
            assert len(windows) == 1024 and all(len(line) == 32 for line in windows)
            bins = (folder / f"spectrum_{spectrum}.hex").read_text().splitlines()[1:]
            assert len(bins) == 1024 and all(len(line) == 8 for line in bins)
    assert total < 2_000_000


def test_case_files_match_the_model():
    folder = ROOT / "tests" / "cases" / "tone_bin1"
    words = np.array([int(line, 16) for line in (folder / "samples.hex").read_text().splitlines()[1:]])
    re, im = model.unpack_word(words)
    assert abs(int(re[1]) - round(16000 * math.cos(2 * math.pi / 1024))) == 0
    spectrum = np.array([int(line, 16) for line in (folder / "spectrum_2.hex").read_text().splitlines()[1:]])
    bins_re, bins_im = model.unpack_word(spectrum)
    magnitude = np.hypot(bins_re, bins_im)
    assert int(np.argmax(magnitude)) == 1
    assert bins_re[1] < -7900
    windows = (folder / "windows_3.hex").read_text().splitlines()[1:]
    x_re, x_im = model.gather_window(*model.unpack_word(np.array(
        [int(line, 16) for line in (folder / "spectrum_3.hex").read_text().splitlines()[1:]])), np.array([1021]))
    z_re, z_im = model.lane_window(x_re, x_im, [0x7FFF] * 8, np.array([1021]), np.array([1]))
    assert windows[1021] == model.window_hex(z_re[0], z_im[0])


# REPORTS AT E3 IN A CLOCK OF DISPATCH: a close or an open of a job in a preload register, of a job that the flush
# moves, of a job that the clock loads from the queue, of a job that a lane starts in the clock, and of a stuck job
# that the clock moves (Specification, Dispatch, and Work-conserving dispatch)
class ReportHitDispatch(model.Dispatch):
    """model.Dispatch that counts, in result.report_hits, the reports at E3 that meet a waiting job in the clock of a
    dispatch step, as (op, where): op 'close' or 'rebase' (an open or update of an open entry), where 'preload' (a
    preload register, outside the flush), 'flush' (a job that the flush of the clock moves from its preload register),
    'load' (a job that the clock loads from the queue), 'start' (a job that a lane starts in the clock), 'moved' (a
    stuck job that the clock moves) and 'moved, stuck left' (the same, with another job stuck at the start of the
    clock). result.load_clocks lists (clock, id, base) of the first live entry in each clock that loads it, and
    result.move_clocks (clock, id) of the lowest stuck job in each clock in which the 'eco3' rule moves it while
    another job is stuck."""

    def __init__(self, *args, **options):
        super().__init__(*args, **options)
        outer = self

        class ClockedSweep(type(self).sweep_class):
            def clock(self, clock, *rest):
                outer.now = clock
                outer.snapshot = None
                return super().clock(clock, *rest)

        self.sweep_class = ClockedSweep
        self.now = None
        self.snapshot = None

    def run(self, position_clock, windows, rotation_start=0):
        positions = np.asarray(position_clock)
        self.flushes = {int(positions[(m + 1) * model.FFT_SIZE + model.LAST_START_COUNT]) + 1 for m in range(windows)}
        self.hits = {}
        self.load_clocks = []
        self.move_clocks = []
        user = self.observer

        def observe(clock, current, queue, next_job, full, free_clock):
            self.snapshot = (next_job, full)
            live = [job for job in queue if job.window <= current and not job.closed]
            if live and None in next_job:
                self.load_clocks.append((clock, live[0].burst_id, live[0].base))
            free = [lane for lane in range(self.lanes) if next_job[lane] is None and not full[lane]]
            stuck = [lane for lane in range(self.lanes) if next_job[lane] is not None and full[lane]]
            if not (queue and queue[0].window <= current) and free and len(stuck) >= 2:
                self.move_clocks.append((clock, next_job[stuck[0]].burst_id))
            if user is not None:
                user(clock, current, queue, next_job, full, free_clock)

        self.observer = observe
        result = super().run(position_clock, windows, rotation_start)
        result.report_hits = self.hits
        result.load_clocks = self.load_clocks
        result.move_clocks = self.move_clocks
        return result

    def _count(self, op, where):
        self.hits[(op, where)] = self.hits.get((op, where), 0) + 1

    def _meet(self, op, burst_id, next_job, preload):
        """Count the kinds of waiting job that the report of this clock meets, before it acts."""
        for job in preload:
            if job is not None and job.burst_id == burst_id:
                self._count(op, "preload")
        if self.now in self.flushes:
            if any(job is not None and job.burst_id == burst_id for job in next_job):
                self._count(op, "flush")
            return
        if self.snapshot is None:
            return
        held, full = self.snapshot
        for lane, job in enumerate(next_job):
            if job is None or job.burst_id != burst_id or held[lane] is job:
                continue
            if any(old is job for old in held):
                self._count(op, "moved")
                if sum(1 for old, is_full in zip(held, full) if old is not None and is_full) >= 2:
                    self._count(op, "moved, stuck left")
            else:
                self._count(op, "load")
        for job in held:
            if job is not None and job.burst_id == burst_id and not job.closed \
                    and all(job is not now for now in next_job):
                self._count(op, "start")

    def _close(self, burst_id, queue, next_job, preload, result):
        self._meet("close", burst_id, next_job, preload)
        model.Dispatch._close(burst_id, queue, next_job, preload, result)

    def _rebase(self, burst_id, base, queue, next_job, preload):
        self._meet("rebase", burst_id, next_job, preload)
        model.Dispatch._rebase(burst_id, base, queue, next_job, preload)


def aim_reports(run_with, targets, wanted, count, busy=(), leads=(3, 4, 5)):
    """Reports aimed at dispatch steps, one at a time. run_with(reports) runs the model; targets(result, after) gives
    the next (clock, op, id, arg) at or after clock after, or None. A report is offered lead clocks before its target
    for each lead in turn, at least 2 clocks from the offers in busy and those kept, and kept when the run with it
    shows wanted(result) more often than the run before it. Up to count reports; the next search starts 24 clocks
    after the last target tried."""
    reports = {}
    result = run_with(reports)
    after = 0
    while count:
        target = targets(result, after)
        if target is None:
            break
        clock, op, burst_id, arg = target
        for lead in leads:
            offer = clock - lead
            if any(abs(offer - other) < 2 for other in list(reports) + list(busy)):
                continue
            trial = dict(reports)
            trial[offer] = (op, burst_id, arg)
            tried = run_with(trial)
            if wanted(tried) > wanted(result):
                reports, result = trial, tried
                count -= 1
                break
        after = clock + 24
    return reports


def preloaded_arrivals(result):
    """(E3 clock, id, center) of the jobs that went to a preload register."""
    trace = {clock: (count, room, parity) for clock, count, room, parity in result.trace}
    jobs = []
    for clock, burst_id, center, block, lost in result.arrivals:
        if burst_id is None or clock not in trace:
            continue
        _, room, parity = trace[clock]
        if (block & 1) != parity and room > 0:
            jobs.append((clock, burst_id, center))
    return jobs


REPORT_HIT_KINDS = (("rebase", "flush"), ("close", "flush"), ("rebase", "preload"), ("close", "preload"),
                    ("rebase", "load"), ("close", "start"), ("rebase", "start"))


def report_hit_case(windows=9, per_kind=2):
    """6 lanes and 600 random ids, with close and open reports aimed at E3 in the clocks of REPORT_HIT_KINDS: 3
    clocks after a job enters a preload register, in the flush clock that moves it, in a clock that loads a queued
    job, and in a clock in which a lane starts a job. Kind k is aimed in the window that ends with flush k + 1, so
    that the reports of one kind do not move the steps that another kind aims at. An open takes a center 37 bins
    above the job's, so that its base changes."""
    ids = size_queue.overload_ids(6, 600)
    case = SweepCase("6 lanes, random 600, reports aimed at dispatch steps", 6, ids, windows)
    flushes = sorted(int(case.position_clock[(m + 1) * model.FFT_SIZE + model.LAST_START_COUNT]) + 1
                     for m in range(windows))
    opens = dict(case.reports)
    aimed = {}

    def run_with(reports):
        case.reports = dict(opens)
        case.reports.update(aimed)
        case.reports.update(reports)
        return case.model(dispatch=ReportHitDispatch)

    def aimed_op(op, burst_id, center):
        if op == "close":
            return model.OP_CLOSE, burst_id, 0
        return model.OP_OPEN, burst_id, (center + 37) % model.FFT_SIZE

    def finder(op, where, low, high):
        def targets(result, after):
            found = []
            if where in ("preload", "flush"):
                for clock, burst_id, center in preloaded_arrivals(result):
                    flush = min((f for f in flushes if f > clock), default=None)
                    target = clock + 3 if where == "preload" else flush
                    if flush is not None and target <= flush:
                        found.append((target,) + aimed_op(op, burst_id, center))
            elif where == "load":
                for clock, burst_id, base in result.load_clocks:
                    found.append((clock,) + aimed_op(op, burst_id, (base + 4) % model.FFT_SIZE))
            else:
                for clock, _, job in result.start_log:
                    found.append((clock,) + aimed_op(op, job.burst_id, (job.base + 4) % model.FFT_SIZE))
            found = sorted(target for target in found if max(after, low) <= target[0] <= high)
            return found[0] if found else None
        return targets

    for kind, (op, where) in enumerate(REPORT_HIT_KINDS):
        low, high = flushes[kind] + 1, flushes[kind + 1]
        aimed.update(aim_reports(run_with, finder(op, where, low, high),
                                 lambda result, key=(op, where): result.report_hits.get(key, 0), per_kind,
                                 busy=list(aimed)))
    case.reports = dict(opens)
    case.reports.update(aimed)
    return case, aimed


@pytest.fixture(scope="module")
def report_hits():
    return report_hit_case()


def test_reports_on_preloaded_loaded_and_started_jobs_match_the_rtl(sweep_benches, tmp_path, report_hits):
    """A close takes a job out of its preload register, and an open gives it the new base, also in the flush clock
    that moves it; a job loaded in the clock of an open's E3 starts with the new base; a lane starts a job whose close
    or open reaches E3 in the clock of the start, with the old base."""
    case, aimed = report_hits
    binaries, _ = sweep_benches
    differences, logs, result = compare_sweep(case, binaries[(case.lanes, case.depth, case.margin)], tmp_path,
                                              dispatch=ReportHitDispatch)
    assert differences == [], differences
    for kind in REPORT_HIT_KINDS:
        assert result.report_hits.get(kind, 0) >= 1, (kind, result.report_hits)


class PreloadBlindDispatch(ReportHitDispatch):
    """A wrong copy: reports do not reach the preload registers."""

    def _close(self, burst_id, queue, next_job, preload, result):
        model.Dispatch._close(burst_id, queue, next_job, [None] * len(preload), result)

    def _rebase(self, burst_id, base, queue, next_job, preload):
        model.Dispatch._rebase(burst_id, base, queue, next_job, [None] * len(preload))


class LoadKeepsBaseDispatch(ReportHitDispatch):
    """A wrong copy: a job loaded in the clock of an open's E3 keeps the queued base."""

    def _rebase(self, burst_id, base, queue, next_job, preload):
        held = self.snapshot[0] if self.snapshot is not None and self.now not in self.flushes else next_job
        kept = [job if job is None or any(job is old for old in held) else None for job in next_job]
        model.Dispatch._rebase(burst_id, base, queue, kept, preload)


class CancelledStartDispatch(ReportHitDispatch):
    """A wrong copy: a lane does not start a job that the close at E3 in the same clock cancels."""

    def _close(self, burst_id, queue, next_job, preload, result):
        result.start_log = [entry for entry in result.start_log
                            if not (entry[0] == self.now and entry[2].burst_id == burst_id)]
        model.Dispatch._close(burst_id, queue, next_job, preload, result)


@pytest.mark.parametrize("dispatch", [PreloadBlindDispatch, LoadKeepsBaseDispatch, CancelledStartDispatch])
def test_report_hit_comparison_fails_on_a_wrong_rule(sweep_benches, tmp_path, report_hits, dispatch):
    case, _ = report_hits
    binaries, _ = sweep_benches
    differences, _, _ = compare_sweep(case, binaries[(case.lanes, case.depth, case.margin)], tmp_path,
                                      dispatch=dispatch)
    assert "S" in differences, dispatch.__name__


def move_close_cases(per_case=3):
    """(name, tracker maker, out_ready, windows, reports) for the third revision: the held patterns of
    dispatch_comparison_cases, with closes aimed at E3 in clocks in which the 'eco3' rule moves the lowest stuck job
    while another job is stuck (result.move_clocks), each of that job's id."""
    cases = []
    for name, tracker, out_ready, windows in dispatch_comparison_cases():
        if name not in ("held8", "held10", "tail_low"):
            continue

        def run_with(reports, tracker=tracker, out_ready=out_ready, windows=windows):
            return model_run(tracker(), model.RULE_ECO3, out_ready, windows, reports, dispatch=ReportHitDispatch)

        def targets(result, after):
            for clock, burst_id in result.move_clocks:
                if clock >= after:
                    return clock, model.OP_CLOSE, burst_id, 0
            return None

        reports = aim_reports(run_with, targets,
                              lambda result: result.report_hits.get(("close", "moved, stuck left"), 0), per_case)
        if reports:
            cases.append((f"{name}, closes of the stuck job that a move takes", tracker, out_ready, windows, reports))
    return cases


@pytest.fixture(scope="module")
def move_closes():
    return move_close_cases()


def test_move_of_a_cancelled_stuck_job_matches_the_rtl(dispatch_benches, move_closes):
    """Third revision: in a clock whose close cancels the lowest stuck job, the move still takes that job, the free
    lane's register stays empty, and the next stuck job moves in the next clock at the earliest."""
    binaries, build = dispatch_benches
    binary = bench_binary(binaries, model.RULE_ECO3)
    hits = 0
    for name, tracker, out_ready, windows, reports in move_closes:
        result = model_run(tracker(), model.RULE_ECO3, out_ready, windows, reports, dispatch=ReportHitDispatch)
        check_dispatch_against_rtl(binary, build, result, out_ready, windows, name)
        hits += result.report_hits.get(("close", "moved, stuck left"), 0)
    assert hits >= 1, hits


def test_move_close_comparison_fails_on_a_move_past_the_cancelled_job(dispatch_benches, move_closes):
    """The third revision's chan_dispatch with tests/cases/dispatch/eco3_move_skips_cancelled.patch, whose move
    passes over a stuck job that the close of the clock cancels, differs from the model on these cases."""
    binaries, build = dispatch_benches
    bench_binary(binaries, model.RULE_ECO3)
    dispatch3, lane3 = eco3_sources(build / "eco3_skip_src")
    patch = (ROOT / "tests" / "cases" / "dispatch" / "eco3_move_skips_cancelled.patch").read_text()
    patched = subprocess.run(["patch", "-p1", "-d", str(build / "eco3_skip_src")], input=patch, capture_output=True,
                             text=True)
    assert patched.returncode == 0, patched.stdout + patched.stderr
    rtl = ROOT / "rtl"
    sources = [rtl / name for name in ("chan_clk_gate.sv", "chan_lane_weight.sv", "chan_lane_ifft.sv", "chan_out.sv")]
    sources += [ROOT / "tests" / "unit" / "lanes" / "clock_gate_cell.sv", lane3, dispatch3,
                ROOT / "model" / "rtl_check" / "tb_dispatch.sv"]
    binary = verilator_build(build / "eco3_skip", "tb_dispatch", sources, ["-DECO3", "--assert"])
    differ = 0
    for name, tracker, out_ready, windows, reports in move_closes:
        result = model_run(tracker(), model.RULE_ECO3, out_ready, windows, reports, dispatch=ReportHitDispatch)
        starts, _, _ = rtl_dispatch_log(binary, build, result, out_ready, windows)
        differ += model_starts(result) != starts
    assert differ >= 1, differ
