"""Bit-true reference model of the processing of one cell in dmc_slice."""
import functools
import pathlib
import re

from gen_cos_table import cos_table

# Cell layout
CHANNELS = 768
LANES = 8
BEATS = CHANNELS // LANES
BEATS_PER_TRANSMITTER = 4
TRANSMITTERS = 24
PAIRS = 16
HYPOTHESES = 8

# Slice configuration space
CONFIG_WORDS = 256
SLOT_ADDR = 0x00
PAIR_ADDR = 0x20
HYP_BASE_ADDR = 0x40
HYP_STEP_ADDR = 0x41
DOP_SCALE_ADDR = 0x42
SLOT_MASK = 0x7FFF
PAIR_MASK = 0x3FF



def package_width():
    """TWIDDLE_WIDTH as the slice package sets it."""
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "dmc_pkg.sv"
    match = re.search(r"TWIDDLE_WIDTH\s*=\s*(\d+)", package.read_text())
    return int(match.group(1))


DEFAULT_WIDTH = package_width()
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def signed(value, bits):
    """Reads the low `bits` bits of value as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed16(value):
    return signed(value, 16)


def sat16(value):
    return max(-32768, min(32767, value))


# Twiddles

@functools.lru_cache(maxsize=None)
def quarter_table(width=DEFAULT_WIDTH):
    if not 10 <= width <= 14:
        raise ValueError(f"TWIDDLE_WIDTH {width} outside 10 to 14")
    limit = (1 << (width - 1)) - 1
    return tuple(min((value + (1 << (15 - width))) >> (16 - width), limit) for value in cos_table())


def cos_sin(phase, width=DEFAULT_WIDTH):
    table = quarter_table(width)
    index = ((phase + 32) >> 6) % 1024
    quadrant = index >> 8
    r = index & 255
    if quadrant == 0:
        return table[r], table[256 - r]
    if quadrant == 1:
        return -table[256 - r], table[r]
    if quadrant == 2:
        return -table[r], -table[256 - r]
    return table[256 - r], -table[r]


# Configuration fields

def slot_phase(config, tx):
    return config[SLOT_ADDR + tx] & SLOT_MASK


def pair_elements(config, pair):
    a = config[PAIR_ADDR + 2 * pair] & PAIR_MASK
    b = config[PAIR_ADDR + 2 * pair + 1] & PAIR_MASK
    if a >= CHANNELS or b >= CHANNELS:
        raise ValueError(f"pair {pair} names element {max(a, b)}, above {CHANNELS - 1}")
    return a, b


def transmitter(element):
    return element // 32


def orient(config, a, b):
    """Returns (late, early, delta); on equal firing times B is the late element."""
    phase_a = slot_phase(config, transmitter(a))
    phase_b = slot_phase(config, transmitter(b))
    if phase_a > phase_b:
        return a, b, phase_a - phase_b
    return b, a, phase_b - phase_a


def hypothesis_phases(config, doppler):
    base = config[HYP_BASE_ADDR]
    step = config[HYP_STEP_ADDR]
    scale = config[DOP_SCALE_ADDR]
    return [(base + doppler * scale + h * step) % 65536 for h in range(HYPOTHESES)]


def scaled_phase(phase, slots):
    """Phase per slot times a Q5.10 slot count, as theta and the twiddles use it."""
    return ((signed16(phase) * slots) >> 10) % 65536


# Arithmetic steps

def pair_product(late, early):
    lr, li = late
    er, ei = early
    return (lr * er + li * ei) >> 16, (li * er - lr * ei) >> 16


def rotate_product(product, twiddle, width=DEFAULT_WIDTH):
    pr, pi = product
    c, s = twiddle
    return (pr * c + pi * s) >> (width - 1), (pi * c - pr * s) >> (width - 1)


def rotate_sample(sample, twiddle, width=DEFAULT_WIDTH):
    """Returns (yr, yi, saturated)."""
    xr, xi = sample
    c, s = twiddle
    half = 1 << (width - 2)
    yr = (xr * c + xi * s + half) >> (width - 1)
    yi = (xi * c - xr * s + half) >> (width - 1)
    return sat16(yr), sat16(yi), (yr, yi) != (sat16(yr), sat16(yi))


def select(scores):
    winner = 0
    for h in range(1, len(scores)):
        if scores[h] > scores[winner]:
            winner = h
    return winner


def cordic(x, y):
    """Angle of (x, y) as an unsigned 16-bit phase."""
    x = signed(x, 27)
    y = signed(y, 27)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = signed(x, 27)
        y = signed(y, 27)
    return z % 65536


def refine(phi_w, residual, separation):
    if separation == 0:
        return phi_w
    numerator = residual * 16384
    quotient = abs(numerator) // separation
    if numerator < 0:
        quotient = -quotient
    return (phi_w + quotient) % 65536


def pack_record(cell_tag, winner, phi_w, velocity):
    return (cell_tag & 0xFFFF) << 48 | (winner & 7) << 32 | (phi_w & 0xFFFF) << 16 | velocity & 0xFFFF


def unpack_record(record):
    return {
        "cell_tag": record >> 48 & 0xFFFF,
        "range": record >> 55 & 0x1FF,
        "doppler": record >> 48 & 0x7F,
        "zero": record >> 35 & 0x1FFF,
        "winner": record >> 32 & 7,
        "phi_w": record >> 16 & 0xFFFF,
        "velocity": record & 0xFFFF,
    }


# Beat packing

def split_beat(beat):
    samples = []
    for lane in range(LANES):
        word = beat >> (32 * lane) & 0xFFFFFFFF
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def join_beat(samples):
    beat = 0
    for lane, (i, q) in enumerate(samples):
        beat |= ((q & 0xFFFF) << 16 | i & 0xFFFF) << (32 * lane)
    return beat


def beats_to_channels(beats):
    channels = []
    for beat in beats:
        channels.extend(split_beat(beat))
    return channels


def channels_to_beats(channels):
    return [join_beat(channels[LANES * b:LANES * (b + 1)]) for b in range(len(channels) // LANES)]


# One cell

def process_cell(config, cell_tag, beats, width=DEFAULT_WIDTH):
    """Returns (out_beats, record, details) for one cell of 96 beats."""
    if len(config) != CONFIG_WORDS:
        raise ValueError(f"configuration has {len(config)} words, not {CONFIG_WORDS}")
    if len(beats) != BEATS:
        raise ValueError(f"cell has {len(beats)} beats, not {BEATS}")
    channels = beats_to_channels(beats)
    doppler = cell_tag & 0x7F

    # Pair products
    pairs = []
    for p in range(PAIRS):
        a, b = pair_elements(config, p)
        late, early, delta = orient(config, a, b)
        product = pair_product(channels[late], channels[early])
        pairs.append({"a": a, "b": b, "late": late, "early": early, "delta": delta, "product": product})

    # Hypothesis scores
    phi = hypothesis_phases(config, doppler)
    theta = [[scaled_phase(phi[h], pair["delta"]) for pair in pairs] for h in range(HYPOTHESES)]
    score_real = []
    score_imag = []
    for h in range(HYPOTHESES):
        total_real = 0
        total_imag = 0
        for pair, phase in zip(pairs, theta[h]):
            sr, si = rotate_product(pair["product"], cos_sin(phase, width), width)
            # Each term is within +-2**16, so 16 of them never wrap the 24-bit sums.
            total_real = signed(total_real + sr, 24)
            total_imag = signed(total_imag + si, 24)
        score_real.append(total_real)
        score_imag.append(total_imag)

    # Selection
    winner = select(score_real)
    phi_w = phi[winner]

    # Rotation in beat order
    twiddles = []
    for tx in range(TRANSMITTERS):
        phase = scaled_phase(phi_w, slot_phase(config, tx))
        twiddles.append((phase,) + cos_sin(phase, width))
    out_channels = []
    saturated = 0
    for channel, sample in enumerate(channels):
        _, c, s = twiddles[channel // LANES // BEATS_PER_TRANSMITTER]
        yr, yi, clipped = rotate_sample(sample, (c, s), width)
        out_channels.append((yr, yi))
        saturated += clipped

    # Residual and refined velocity
    residual = signed16(cordic(score_real[winner], score_imag[winner]))
    separation = sum(pair["delta"] for pair in pairs)
    velocity = refine(phi_w, residual, separation)
    record = pack_record(cell_tag, winner, phi_w, velocity)

    details = {
        "doppler": doppler,
        "slot_phase": [slot_phase(config, tx) for tx in range(TRANSMITTERS)],
        "pairs": pairs,
        "phi": phi,
        "theta": theta,
        "score_real": score_real,
        "score_imag": score_imag,
        "winner": winner,
        "phi_w": phi_w,
        "twiddles": twiddles,
        "saturated": saturated,
        "residual": residual,
        "separation": separation,
        "velocity": velocity,
    }
    return channels_to_beats(out_channels), record, details
