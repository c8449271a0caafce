"""Bit-exact reference model of sandbank_srs, one function per unit."""

import math

import numpy as np

FFT_SIZE = 256
CONFIG_WORDS = 128
USERS = 64
MAX_GROUP = 12
ROW_ENTRIES = 24
DEFAULT_ENGINES = 4

REG_CTRL = 0x000
REG_STATUS = 0x001
REG_INFO = 0x002
REG_CONFIG = 0x100
REG_SINE = 0x200
REG_ROW = 0x300

STATUS_FRAMING = 1
STATUS_LOST = 2
STATUS_CONFIG = 4


class WidthError(AssertionError):
    pass


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(name, bits, *arrays):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    for values in arrays:
        values = np.asarray(values)
        if values.size and (values.min() < low or values.max() > high):
            raise WidthError(f"{name}: value outside {bits}-bit signed range "
                             f"({int(values.min())} .. {int(values.max())})")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value):
    return math.floor(value + 0.5)


# Sine table and lookup

def standard_sine_table():
    table = []
    for i in range(256):
        sine = round_half_up(16384 * math.sin(2 * math.pi * i / 1024))
        cosine = round_half_up(16384 * math.cos(2 * math.pi * i / 1024))
        table.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return table


STANDARD_TABLE = standard_sine_table()


def lut(idx, table=STANDARD_TABLE):
    """Quarter-wave lookup: returns (cos, sin) of 2*pi*idx/1024 scaled by 16384."""
    idx &= 1023
    word = table[idx & 255]
    cosine = to_signed(word >> 16, 16)
    sine = to_signed(word, 16)
    quadrant = idx >> 8
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


# Zadoff-Chu generator

def zc_fields(nzc, q):
    """Configuration fields (QQ, RQ) of root q."""
    return (1024 * q) // nzc, (1024 * q) % nzc


def zc_group_state(qq, rq):
    return (0, 0, qq, rq)


def zc_index(state, nzc):
    q_int, r_frac, _, _ = state
    return (q_int + (1 if 2 * r_frac >= nzc else 0)) % 1024


def zc_update(state, nzc, qq, rq):
    q_int, r_frac, q_step, r_step = state
    r1 = r_frac + r_step
    carry1 = r1 >= nzc
    r_frac = r1 - nzc if carry1 else r1
    q_int = (q_int + q_step + carry1) % 1024
    r2 = r_step + rq
    carry2 = r2 >= nzc
    r_step = r2 - nzc if carry2 else r2
    q_step = (q_step + qq + carry2) % 1024
    return (q_int, r_frac, q_step, r_step)


def zc_transform_indices(state, nzc, qq, rq):
    """Indices of one transform's 256 beats, and the state after the 256th update."""
    indices = []
    for _ in range(FFT_SIZE):
        indices.append(zc_index(state, nzc))
        state = zc_update(state, nzc, qq, rq)
    return indices, state


def zc_conj_indices(nzc, qq, rq, segments):
    """Per segment, the 256 lookup indices of the conjugate ZC sequence."""
    state = zc_group_state(qq, rq)
    result = []
    for _ in range(segments):
        indices, state = zc_transform_indices(state, nzc, qq, rq)
        result.append(indices)
    return result


def zc_closed_form_index(nzc, q, m):
    phi = (q * (m % nzc) * (m % nzc + 1)) % (2 * nzc)
    return ((512 * phi * 2 + nzc) // (2 * nzc)) % 1024


# Short sequences

def short_code(phase):
    return (phase + 3) // 2


def short_phase(code):
    return 2 * code - 3


def short_indices(codes, msc):
    """Lookup indices of a short-sequence transform (codes: 24 row entries)."""
    indices = []
    for k in range(FFT_SIZE):
        if k < msc:
            indices.append((-128 * short_phase(codes[k])) % 1024)
        else:
            indices.append(0)
    return indices


def row_register_words(codes):
    """Register values (low, high) of a row holding 24 two-bit codes."""
    codes = list(codes) + [0] * (ROW_ENTRIES - len(codes))
    low = 0
    high = 0
    for entry, code in enumerate(codes):
        if entry < 16:
            low |= (code & 3) << (2 * entry)
        else:
            high |= (code & 3) << (2 * (entry - 16))
    return low, high


# Conjugate multiplier

def conj_multiply(x_re, x_im, cosine, sine):
    product_re = x_re * cosine - x_im * sine
    product_im = x_re * sine + x_im * cosine
    return (product_re + 1) >> 1, (product_im + 1) >> 1


def occupied_length(msc, segment):
    return max(0, min(FFT_SIZE, msc - FFT_SIZE * segment))


def segment_count(msc):
    return (msc + FFT_SIZE - 1) // FFT_SIZE


# IFFT

def bitrev8(value):
    return int(f"{value & 255:08b}"[::-1], 2)


BITREV8 = [bitrev8(p) for p in range(256)]
BR2 = (0, 2, 1, 3)
TWIDDLE_SHIFT = (24, 16, 16)
STAGE_WIDTHS = ((31, 32, 22), (23, 24, 22), (23, 24, 22), (23, 24, None))


def twiddle(m, block):
    return (round_half_up(16384 * math.cos(2 * math.pi * m / block)),
            round_half_up(16384 * math.sin(2 * math.pi * m / block)))


def twiddle_exponents(block):
    quarter = block // 4
    return [(n % quarter) * BR2[n // quarter] for n in range(block)]


def _twiddle_vectors(block):
    pairs = [twiddle(m, block) for m in twiddle_exponents(block)]
    return (np.array([p[0] for p in pairs], dtype=np.int64),
            np.array([p[1] for p in pairs], dtype=np.int64))


TWIDDLES = {256 >> (2 * p): _twiddle_vectors(256 >> (2 * p)) for p in range(3)}


def _butterfly(re, im, size):
    re_blocks = re.reshape(-1, size)
    im_blocks = im.reshape(-1, size)
    half = size // 2
    a_re = re_blocks[:, :half].copy()
    a_im = im_blocks[:, :half].copy()
    c_re = re_blocks[:, half:].copy()
    c_im = im_blocks[:, half:].copy()
    re_blocks[:, :half] = a_re + c_re
    im_blocks[:, :half] = a_im + c_im
    re_blocks[:, half:] = a_re - c_re
    im_blocks[:, half:] = a_im - c_im


def ifft256_array(x_re, x_im):
    """Radix-2^2 DIF inverse transform in array form; position p holds tap bitrev8(p)."""
    re = np.array(x_re, dtype=np.int64)
    im = np.array(x_im, dtype=np.int64)
    assert re.shape == (FFT_SIZE,) and im.shape == (FFT_SIZE,)
    check_width("ifft input", 30, re, im)
    stage = 0
    for pair in range(4):
        block = FFT_SIZE >> (2 * pair)
        first_width, second_width, twiddle_width = STAGE_WIDTHS[pair]

        # BF2I
        _butterfly(re, im, block)
        stage += 1
        check_width(f"stage {stage}", first_width, re, im)

        # multiply by j in the last quarter
        re_blocks = re.reshape(-1, block)
        im_blocks = im.reshape(-1, block)
        last = 3 * block // 4
        rotated = re_blocks[:, last:].copy()
        re_blocks[:, last:] = -im_blocks[:, last:]
        im_blocks[:, last:] = rotated
        check_width(f"stage {stage} trivial", first_width, re, im)

        # BF2II
        _butterfly(re, im, block // 2)
        stage += 1
        check_width(f"stage {stage}", second_width, re, im)

        if pair < 3:
            shift = TWIDDLE_SHIFT[pair]
            w_re, w_im = TWIDDLES[block]
            re_blocks = re.reshape(-1, block)
            im_blocks = im.reshape(-1, block)
            product_re = re_blocks * w_re - im_blocks * w_im
            product_im = re_blocks * w_im + im_blocks * w_re
            half = 1 << (shift - 1)
            re = ((product_re + half) >> shift).reshape(-1)
            im = ((product_im + half) >> shift).reshape(-1)
            check_width(f"twiddle {pair + 1}", twiddle_width, re, im)

    re = (re + 8) >> 4
    im = (im + 8) >> 4
    check_width("ifft output", 20, re, im)
    return [int(v) for v in re], [int(v) for v in im]


def ifft256(x_re, x_im):
    """Taps in natural order: tap n of the bit-exact IFFT."""
    array_re, array_im = ifft256_array(x_re, x_im)
    tap_re = [0] * FFT_SIZE
    tap_im = [0] * FFT_SIZE
    for position in range(FFT_SIZE):
        tap_re[BITREV8[position]] = array_re[position]
        tap_im[BITREV8[position]] = array_im[position]
    return tap_re, tap_im


def readout_order(n0):
    return [(n0 + i) % FFT_SIZE for i in range(FFT_SIZE)]


# Tap power and log

def tap_power(tap_re, tap_im):
    power = (tap_re * tap_re + tap_im * tap_im) >> 8
    if power >= 1 << 29:
        raise WidthError(f"tap power {power} does not fit 2^29")
    return power


def l2(value):
    value = max(value, 1)
    exponent = value.bit_length() - 1
    fraction = ((value << 4) >> exponent) - 16
    return 16 * exponent + fraction


# Windows and engines

def window_offset(n, start):
    return (n - start) % FFT_SIZE


def signal_mask(starts, lsig):
    mask = [False] * FFT_SIZE
    for start in starts:
        for k in range(lsig):
            mask[(start + k) % FFT_SIZE] = True
    return mask


def window_span(start, length, n0):
    """Readout positions (open, close) of a window."""
    offset = (n0 - start) % FFT_SIZE
    if offset == 0:
        return 0, length - 1
    if offset < length:
        return 0, FFT_SIZE - 1
    return FFT_SIZE - offset, FFT_SIZE - offset + length - 1


def schedule_windows(starts, length, n0, engines=DEFAULT_ENGINES):
    """Engine of each window, or None for a lost window."""
    spans = [window_span(start, length, n0) for start in starts]
    free_from = [0] * engines
    assignment = [None] * len(starts)
    opening = sorted(range(len(starts)), key=lambda j: (spans[j][0], j))
    for j in opening:
        open_at, close_at = spans[j]
        for engine in range(engines):
            if free_from[engine] <= open_at:
                assignment[j] = engine
                free_from[engine] = close_at + 1
                break
    return assignment


class WindowResult:
    def __init__(self, index, lost=False):
        self.index = index
        self.lost = lost
        self.signal = 0
        self.noise = 0
        self.noise_count = 0
        self.peak_power = 0
        self.peak_offset = 0
        self.peak_re = 0
        self.peak_im = 0

    def __repr__(self):
        return (f"WindowResult(j={self.index}, lost={self.lost}, S={self.signal}, "
                f"N={self.noise}, NC={self.noise_count}, P={self.peak_power}, "
                f"k={self.peak_offset}, x=({self.peak_re},{self.peak_im}))")


def engine_window(index, start, length, lsig, mask, tap_re, tap_im, powers,
                  noise_exclusion=True):
    """Measure one window; the readout order does not change the result."""
    result = WindowResult(index)
    best_power = -1
    if lsig == 0:
        best_power = 0
    for k in range(length):
        n = (start + k) % FFT_SIZE
        power = powers[n]
        if k < lsig:
            result.signal += power
            if power > best_power or (power == best_power and k < result.peak_offset):
                best_power = power
                result.peak_offset = k
                result.peak_re = tap_re[n]
                result.peak_im = tap_im[n]
        elif not mask[n] or not noise_exclusion:
            result.noise += power
            result.noise_count += 1
    result.peak_power = best_power
    assert result.signal < 1 << 36 and result.noise < 1 << 36
    assert result.noise_count < 64
    return result


def measure_windows(starts, length, lsig, n0, tap_re, tap_im,
                    engines=DEFAULT_ENGINES, noise_exclusion=True):
    """Window results of one transform, indexed by j (lost windows flagged)."""
    powers = [tap_power(tap_re[n], tap_im[n]) for n in range(FFT_SIZE)]
    mask = signal_mask(starts, lsig)
    assignment = schedule_windows(starts, length, n0, engines)
    results = []
    for j, start in enumerate(starts):
        if assignment[j] is None:
            results.append(WindowResult(j, lost=True))
        else:
            results.append(engine_window(j, start, length, lsig, mask, tap_re,
                                         tap_im, powers, noise_exclusion))
    return results


# Result writer

def rotate_coefficient(peak_re, peak_im, peak_offset, occupied):
    cosine, sine = lut((-2 * (occupied - 1) * peak_offset) % 1024)
    product_re = peak_re * cosine - peak_im * sine
    product_im = peak_re * sine + peak_im * cosine
    coef_re = (product_re + (1 << 17)) >> 18
    coef_im = (product_im + (1 << 17)) >> 18
    check_width("coefficient", 16, [coef_re, coef_im])
    return coef_re, coef_im


def pack_coefficient(coef):
    return ((coef[1] & 0xFFFF) << 16) | (coef[0] & 0xFFFF)


def unpack_coefficient(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


class UserAccumulator:
    def __init__(self):
        self.signal = 0
        self.noise = 0
        self.noise_count = 0
        self.peak_log = 0
        self.peak_offset = 0
        self.transforms = 0
        self.lost = 0

    def start(self, window):
        if window.lost:
            self.__init__()
            self.lost = 1
            return
        self.signal = window.signal
        self.noise = window.noise
        self.noise_count = window.noise_count
        self.peak_log = l2(window.peak_power)
        self.peak_offset = window.peak_offset
        self.transforms = 1
        self.lost = 0

    def add(self, window):
        if window.lost:
            self.lost = 1
            return
        self.signal += window.signal
        self.noise += window.noise
        self.noise_count += window.noise_count
        self.transforms += 1
        peak_log = l2(window.peak_power)
        if peak_log > self.peak_log:
            self.peak_log = peak_log
            self.peak_offset = window.peak_offset
        assert self.signal < 1 << 42 and self.noise < 1 << 42
        assert self.noise_count < 1 << 12 and self.transforms < 1 << 7

    def words(self):
        word0 = ((self.transforms << 57) | (self.peak_offset << 51)
                 | (self.peak_log << 42) | self.signal)
        word1 = (self.lost << 54) | (self.noise_count << 42) | self.noise
        return word0, word1


def snr_value(signal, noise, noise_count, lsig, transforms):
    difference = l2(signal) + l2(noise_count) - l2(noise) - l2(lsig * transforms)
    return (difference * 12330 + 2048) >> 12


def result_word(user, accumulator, lsig):
    snr = snr_value(accumulator.signal, accumulator.noise, accumulator.noise_count,
                    lsig, accumulator.transforms)
    word = user & 63
    word |= (accumulator.peak_offset & 63) << 8
    word |= (l2(accumulator.signal) & 0x3FF) << 16
    word |= (snr & 0xFFFF) << 32
    word |= (accumulator.transforms & 0x7F) << 48
    word |= (accumulator.lost & 1) << 55
    word |= (1 if accumulator.noise_count == 0 else 0) << 56
    return word


def decode_result(word):
    return {
        "user": word & 63,
        "ta": (word >> 8) & 63,
        "power": (word >> 16) & 0x3FF,
        "snr": to_signed(word >> 32, 16),
        "transforms": (word >> 48) & 0x7F,
        "lost": (word >> 55) & 1,
        "nonoise": (word >> 56) & 1,
    }


# Configuration words

def config_word(wstart, last=False, msc=0, wlen=0, lsig=0, nzc=0, qq=0, rq=0, reserved=0):
    assert 0 <= wstart < 256 and 0 <= msc < 2048 and 0 <= wlen < 32
    assert 0 <= lsig < 64 and 0 <= nzc < 2048 and 0 <= qq < 1024 and 0 <= rq < 2048
    return (wstart | (int(bool(last)) << 8) | (msc << 9) | (wlen << 20)
            | (lsig << 25) | (nzc << 31) | (qq << 42) | (rq << 52) | (reserved << 63))


def decode_config(word):
    return {
        "wstart": word & 0xFF,
        "last": (word >> 8) & 1,
        "msc": (word >> 9) & 0x7FF,
        "wlen": (word >> 20) & 0x1F,
        "lsig": (word >> 25) & 0x3F,
        "nzc": (word >> 31) & 0x7FF,
        "qq": (word >> 42) & 0x3FF,
        "rq": (word >> 52) & 0x7FF,
    }


def tuser_word(antenna, segment, group, symbol_start=False):
    return (antenna & 7) | ((segment & 7) << 3) | ((group & 63) << 6) | (int(symbol_start) << 12)


# Whole block

class Group:
    def __init__(self, slot, first_user, count, header, starts):
        self.slot = slot
        self.first_user = first_user
        self.count = count
        self.msc = header["msc"]
        self.segments = segment_count(self.msc)
        self.length = 32 + header["wlen"]
        self.lsig = header["lsig"]
        self.nzc = header["nzc"]
        self.qq = header["qq"]
        self.rq = header["rq"]
        self.starts = starts
        self.expected = (0, 0)
        self.segment_state = zc_group_state(self.qq, self.rq)

    def users(self):
        return [(self.first_user + j) % USERS for j in range(self.count)]


class SrsModel:
    """Functional model: feed register writes and beats in order, read results."""

    def __init__(self, engines=DEFAULT_ENGINES, noise_exclusion=True):
        self.engines = engines
        self.noise_exclusion = noise_exclusion
        self.config = [0] * CONFIG_WORDS
        self.config_hold = 0
        self.sine = [0] * 256
        self.rows = [[0] * ROW_ENTRIES for _ in range(8)]
        self.next_slot = 0
        self.readout_start = 0
        self.active_slot = 0
        self.status = 0
        self.group = None
        self.beats = []
        self.transform = None
        self.accumulators = [UserAccumulator() for _ in range(USERS)]
        self.held = {}
        self.channel = {}
        self.results = {}
        self.result_order = []
        self.transform_log = []

    # registers

    def register_write(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.next_slot = value & 1
            self.readout_start = (value >> 8) & 0xFF
        elif address == REG_STATUS:
            self.status &= ~value & 7
        elif REG_CONFIG <= address < REG_CONFIG + 0x100:
            word = (address >> 1) & 0x7F
            if address & 1:
                self.config[word] = (value << 32) | self.config_hold
            else:
                self.config_hold = value
        elif REG_SINE <= address < REG_SINE + 0x100:
            self.sine[address & 0xFF] = value
        elif REG_ROW <= address < REG_ROW + 0x10:
            row = self.rows[(address >> 1) & 7]
            if address & 1:
                for entry in range(16, 24):
                    row[entry] = (value >> (2 * (entry - 16))) & 3
            else:
                for entry in range(16):
                    row[entry] = (value >> (2 * entry)) & 3

    def register_read(self, address):
        if address == REG_CTRL:
            return self.next_slot | (self.readout_start << 8)
        if address == REG_STATUS:
            return self.status
        if address == REG_INFO:
            return self.active_slot | (self.engines << 8)
        if REG_CONFIG <= address < REG_CONFIG + 0x100:
            word = self.config[(address >> 1) & 0x7F]
            return (word >> 32) if address & 1 else word & 0xFFFFFFFF
        if REG_SINE <= address < REG_SINE + 0x100:
            return self.sine[address & 0xFF]
        if REG_ROW <= address < REG_ROW + 0x10:
            row = self.rows[(address >> 1) & 7]
            if address & 1:
                return sum(row[e] << (2 * (e - 16)) for e in range(16, 24))
            return sum(row[e] << (2 * e) for e in range(16))
        return 0

    # sequencer

    def _open_group(self, tuser):
        if tuser >> 12 & 1:
            self.active_slot = self.next_slot
        slot = self.active_slot
        first_user = (tuser >> 6) & 63
        starts = []
        count = 0
        for j in range(MAX_GROUP):
            word = self.config[slot * 64 + (first_user + j) % USERS]
            starts.append(word & 0xFF)
            count += 1
            if (word >> 8) & 1:
                break
        else:
            self.status |= STATUS_CONFIG
        if first_user + count - 1 > 63:
            self.status |= STATUS_CONFIG
        header = decode_config(self.config[slot * 64 + first_user])
        return Group(slot, first_user, count, header, starts)

    def _start_transform(self, tuser):
        antenna = tuser & 7
        segment = (tuser >> 3) & 7
        if segment == 0 and antenna == 0:
            if self.group is not None and self.group.expected is not None:
                self.status |= STATUS_FRAMING
            self.group = self._open_group(tuser)
        elif self.group is None or self.group.expected != (segment, antenna):
            self.status |= STATUS_FRAMING
            self.group = None
            return None
        group = self.group
        occupied = occupied_length(group.msc, segment)
        # window starts are read for every transform; the header only at group start
        starts = [self.config[group.slot * 64 + user] & 0xFF for user in group.users()]
        transform = {
            "starts": starts,
            "group": group,
            "segment": segment,
            "antenna": antenna,
            "occupied": occupied,
            "n0": self.readout_start,
            "state": group.segment_state,
            "y_re": [],
            "y_im": [],
        }
        return transform

    def beat(self, tdata, tuser, tlast=False):
        position = len(self.beats)
        if position == 0:
            self.transform = self._start_transform(tuser)
        if bool(tlast) != (position == 255):
            self.status |= STATUS_FRAMING
        self.beats.append(tdata)
        if self.transform is not None:
            self._multiply_beat(self.transform, position, tdata)
        if position == 255:
            transform = self.transform
            self.beats = []
            self.transform = None
            if transform is not None:
                self._finish_transform(transform)

    def _multiply_beat(self, transform, k, tdata):
        group = transform["group"]
        if group.nzc:
            state = transform["state"]
            idx = zc_index(state, group.nzc)
            transform["state"] = zc_update(state, group.nzc, group.qq, group.rq)
        elif k < group.msc and k < ROW_ENTRIES:
            idx = (-128 * short_phase(self.rows[group.qq & 7][k])) % 1024
        else:
            idx = 0
        if k >= transform["occupied"]:
            transform["y_re"].append(0)
            transform["y_im"].append(0)
            return
        if not group.nzc and k >= ROW_ENTRIES:
            raise ValueError("short sequence longer than a row")
        x_re = to_signed(tdata, 16)
        x_im = to_signed(tdata >> 16, 16)
        cosine, sine = lut(idx, self.sine)
        y_re, y_im = conj_multiply(x_re, x_im, cosine, sine)
        check_width("conjugate product", 30, [y_re, y_im])
        transform["y_re"].append(y_re)
        transform["y_im"].append(y_im)

    def _finish_transform(self, transform):
        group = transform["group"]
        segment = transform["segment"]
        antenna = transform["antenna"]
        if antenna == 7:
            group.segment_state = transform["state"]
        if (segment, antenna) == (group.segments - 1, 7):
            group.expected = None
        elif antenna == 7:
            group.expected = (segment + 1, 0)
        else:
            group.expected = (segment, antenna + 1)

        tap_re, tap_im = ifft256(transform["y_re"], transform["y_im"])
        windows = measure_windows(transform["starts"], group.length, group.lsig, transform["n0"],
                                  tap_re, tap_im, self.engines, self.noise_exclusion)
        if any(window.lost for window in windows):
            self.status |= STATUS_LOST
        self.transform_log.append({
            "slot": group.slot, "first_user": group.first_user, "segment": segment,
            "antenna": antenna, "occupied": transform["occupied"], "n0": transform["n0"],
            "windows": windows, "y_re": transform["y_re"], "y_im": transform["y_im"],
            "tap_re": tap_re, "tap_im": tap_im,
        })
        self._write_results(group, segment, antenna, transform["occupied"], windows)

    # result writer

    def _write_results(self, group, segment, antenna, occupied, windows):
        first = segment == 0 and antenna == 0
        last = segment == group.segments - 1 and antenna == 7
        for window in windows:
            user = (group.first_user + window.index) % USERS
            if window.lost:
                coef = (0, 0)
            else:
                coef = rotate_coefficient(window.peak_re, window.peak_im,
                                          window.peak_offset, occupied)
            accumulator = self.accumulators[user]
            if first:
                accumulator.start(window)
            else:
                accumulator.add(window)

            if antenna % 2 == 0:
                self.held[user] = coef
            else:
                entry = (user * 8 + segment) & 0x1FF
                columns = self.channel.setdefault(entry, [None] * 4)
                columns[antenna // 2] = ((pack_coefficient(coef) << 32)
                                         | pack_coefficient(self.held.get(user, (0, 0))))

            if last:
                word = result_word(user, accumulator, group.lsig)
                self.results.setdefault(user, []).append(word)
                self.result_order.append((user, word))

    # outputs

    def channel_entries(self):
        """Fully written channel entries: entry -> 256-bit value."""
        entries = {}
        for entry, columns in sorted(self.channel.items()):
            if None in columns:
                continue
            value = 0
            for column, word in enumerate(columns):
                value |= word << (64 * column)
            entries[entry] = value
        return entries

    def partial_entries(self):
        return sorted(entry for entry, columns in self.channel.items() if None in columns)


def run_commands(commands, engines=DEFAULT_ENGINES, noise_exclusion=True):
    """Run a list of 64-bit command words (case file format) through the model."""
    model = SrsModel(engines, noise_exclusion)
    for word in commands:
        op = word >> 60
        aux = (word >> 48) & 0xFFF
        data = word & ((1 << 48) - 1)
        if op == 1:
            model.register_write(aux, data & 0xFFFFFFFF)
        elif op == 2:
            model.beat(data & 0xFFFFFFFF, (data >> 32) & 0xFFFF, aux & 1)
        elif op == 3:
            continue
        elif op == 15:
            break
        else:
            raise ValueError(f"unknown command op {op}")
    return model


def read_hex(path):
    """Words of a case file, skipping comment lines."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Run a case command file through the model.")
    parser.add_argument("commands", help="NAME.cmd.hex")
    parser.add_argument("--engines", type=int, default=DEFAULT_ENGINES)
    parser.add_argument("--transforms", action="store_true", help="list every transform")
    args = parser.parse_args(argv)
    model = run_commands(read_hex(args.commands), args.engines)
    if args.transforms:
        for record in model.transform_log:
            print(f"slot {record['slot']} u0 {record['first_user']} s {record['segment']} "
                  f"a {record['antenna']} M {record['occupied']} n0 {record['n0']}")
            for window in record["windows"]:
                print(f"  {window}")
    for user, word in model.result_order:
        fields = decode_result(word)
        print(f"{word:016X} user {user:2d} ta {fields['ta']:2d} power {fields['power']:3d} "
              f"snr {fields['snr'] / 16:6.2f} T {fields['transforms']:2d} "
              f"lost {fields['lost']} nonoise {fields['nonoise']}")
    print(f"status {model.status:03b}, {len(model.channel_entries())} channel entries")


if __name__ == "__main__":
    import sys
    main(sys.argv[1:])
