import filecmp
import math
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


# DISPATCH
def test_dispatch_models_agree():
    rng = np.random.default_rng(13)
    random_ids = rng.choice(1024, 768, replace=False)
    settings = [
        (6, size_queue.id_mask(range(768)), 40, 30, 4, 0),
        (6, size_queue.id_mask(random_ids), 24, 16, 3, 17),
        (6, np.ones(1024, dtype=bool), 40, 20, 5, 100),
        (2, size_queue.id_mask(range(768)), 30, 12, 4, 300),
        (7, size_queue.id_mask(random_ids), 20, 64, 8, 509),
        (6, size_queue.id_mask([1023]), 9, 4, 4, 255),
    ]
    feeds = [model.full_feed_positions(7), model.gap_feed_positions(7, np.random.default_rng(3))]
    columns = list(zip(*settings))
    for feed in feeds:
        starts, refused, peak = model.dispatch_counts(np.array(columns[1]), columns[0], columns[2], columns[3],
                                                      columns[4], columns[5], feed, 6)
        for run, (lanes, mask, lead, depth, delay, rotation) in enumerate(settings):
            tracker = model.Tracker()
            for burst_id in np.nonzero(mask)[0]:
                tracker.report(model.OP_OPEN, int(burst_id), int(burst_id))
            scalar = model.Dispatch(lanes, lead, depth, delay, tracker).run(feed, 6, rotation)
            assert scalar.starts.tolist() == starts[run].tolist()
            assert scalar.full_drops.tolist() == refused[run].tolist()
            assert scalar.max_occupancy == peak[run]
        assert refused.sum() > 0
        assert starts[:, 1:].min() < 768


def test_dispatch_start_rule_and_lane_spacing():
    tracker = model.Tracker()
    for burst_id in range(1024):
        tracker.report(model.OP_OPEN, burst_id, burst_id)
    feed = model.full_feed_positions(5)
    result = model.Dispatch(6, size_queue.SWEEP_LEAD, size_queue.QUEUE_DEPTH, 4, tracker, log_starts=True).run(feed, 4)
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


def test_chosen_sizing_meets_every_case():
    failures = size_queue.sizing_failures(size_queue.SWEEP_LEAD, size_queue.QUEUE_DEPTH)
    assert failures == []
    failures = size_queue.sizing_failures(size_queue.SWEEP_LEAD, size_queue.QUEUE_DEPTH, lane_counts=(6,),
                                          delays=(2, 8), gap_seeds=())
    assert failures == []


def test_sizing_check_fails_below_the_chosen_sizing():
    short_queue = size_queue.sizing_failures(size_queue.SWEEP_LEAD, size_queue.QUEUE_DEPTH - 1, lane_counts=(6,),
                                             delays=(2,), gap_seeds=())
    assert short_queue != []
    short_lead = size_queue.sizing_failures(size_queue.SWEEP_LEAD - 1, size_queue.QUEUE_DEPTH, lane_counts=(6,),
                                            delays=(8,), gap_seeds=())
    assert short_lead != []


def test_lone_burst_over_2048_blocks():
    windows = 2048
    feed = model.full_feed_positions(windows + 1)
    tracker = model.Tracker()
    tracker.report(model.OP_OPEN, 777, 300)
    tracker.report(model.OP_UPDATE, 777, (97 << 8))
    dispatch = model.Dispatch(6, size_queue.SWEEP_LEAD, size_queue.QUEUE_DEPTH, 8, tracker, log_starts=True)
    result = dispatch.run(feed, windows)
    assert result.starts[1:].tolist() == [1] * (windows - 1)
    bases = [job.base for _, _, job in result.start_log]
    assert bases[0] != bases[-1]
    tracker.report(model.OP_OPEN, 777, 300)
    short = model.Dispatch(6, 16, size_queue.QUEUE_DEPTH, 8, tracker).run(feed[: 514 * 1024], 513)
    assert short.starts[1:].min() == 0


def test_eight_adjacent_ids_give_eight_windows():
    feed = model.full_feed_positions(520)
    tracker = model.Tracker()
    for burst_id in range(1016, 1024):
        tracker.report(model.OP_OPEN, burst_id, 0)
    result = model.Dispatch(6, size_queue.SWEEP_LEAD, size_queue.QUEUE_DEPTH, 8, tracker).run(feed, 519)
    assert result.starts[1:].tolist() == [8] * 518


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
