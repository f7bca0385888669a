"""Checks of the reference model against values worked out by hand."""
import math
import sys

import dmc_model as model

STAGGER = [1024 * (8 * (tx % 3) + tx // 3) for tx in range(24)]


def config_with(slots, pairs, hyp_base=0, hyp_step=0, dop_scale=0):
    config = [0] * 256
    config[:24] = slots
    for p, (a, b) in enumerate(pairs):
        config[0x20 + 2 * p] = a
        config[0x21 + 2 * p] = b
    config[0x40:0x43] = [hyp_base, hyp_step, dop_scale]
    return config


def tone(slots, velocity, amplitude=8000):
    """Channels of a noiseless target; receiver rx adds its own phase of 1000*rx."""
    channels = []
    for channel in range(768):
        tx, rx = divmod(channel, 32)
        angle = 2 * math.pi * (velocity * slots[tx] / 1024 + 1000 * rx) / 65536
        channels.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return channels


def beats_of(channels):
    beats = [0] * 96
    for channel, (i, q) in enumerate(channels):
        beats[channel // 8] |= ((q & 0xFFFF) << 16 | i & 0xFFFF) << (32 * (channel % 8))
    return beats


def phase_distance(a, b):
    return abs((a - b + 32768) % 65536 - 32768)


# Same receiver under 16 transmitter pairs with different separations
OVERLAPPED = [(32 * a + 5, 32 * b + 5) for a, b in
              [(0, 3), (4, 1), (2, 9), (12, 5), (7, 22), (13, 10), (3, 8), (20, 15),
               (6, 18), (21, 0), (1, 11), (14, 4), (9, 23), (17, 2), (5, 19), (16, 7)]]


def test_cos_sin_quarter_points():
    for width in (10, 12, 14):
        one = 2 ** (width - 1) - 1
        assert model.cos_sin(0, width) == (one, 0)
        assert model.cos_sin(16384, width) == (0, one)
        assert model.cos_sin(32768, width) == (-one, 0)
        assert model.cos_sin(49152, width) == (0, -one)
        assert model.cos_sin(65535, width) == (one, 0)


def test_cos_sin_against_math():
    # The index is rounded to 1/1024 turn, worth up to 6.3 LSB at 2047.
    for width in (10, 12, 14):
        one = 2 ** (width - 1) - 1
        for phase in range(0, 65536, 37):
            c, s = model.cos_sin(phase, width)
            angle = 2 * math.pi * phase / 65536
            assert abs(c - one * math.cos(angle)) < 8 * one / 2047 + 1
            assert abs(s - one * math.sin(angle)) < 8 * one / 2047 + 1


def test_beat_layout():
    channels = [(0, 0)] * 768
    channels[9] = (-2, 5)
    channels[767] = (0x1234, -32768)
    beats = beats_of(channels)
    assert model.beats_to_channels(beats)[9] == (-2, 5)
    assert model.beats_to_channels(beats)[767] == (0x1234, -32768)
    assert beats[1] >> 32 & 0xFFFFFFFF == 0x0005FFFE
    assert beats[95] >> 224 == 0x80001234


def test_pure_tone_winner_and_velocity():
    config = config_with(STAGGER, OVERLAPPED, hyp_base=60000, hyp_step=2731, dop_scale=21)
    for width in (10, 12, 14):
        for truth in (0, 5, 7):
            doppler = 37
            phi = (60000 + doppler * 21 + truth * 2731) % 65536
            velocity = phi - 65536 if phi >= 32768 else phi
            out, record, details = model.process_cell(config, 3 << 7 | doppler, beats_of(tone(STAGGER, velocity)), width)
            assert details["winner"] == truth
            assert record >> 32 & 7 == truth
            assert record >> 16 & 0xFFFF == phi
            assert phase_distance(record & 0xFFFF, phi) <= 4
            # Rotation removes the ramp, so each receiver keeps its own phase under every transmitter.
            for channel, (i, q) in enumerate(model.beats_to_channels(out)):
                expected = 1000 * (channel % 32)
                measured = math.atan2(q, i) * 65536 / (2 * math.pi)
                assert phase_distance(round(measured) % 65536, expected % 65536) < 80


def test_orientation_by_firing_time():
    # Element 32 (transmitter 1, slot 8) fires after element 0 (transmitter 0, slot 0).
    pairs = [(32, 0), (0, 32), (1, 2)] + [(0, 0)] * 13
    channels = [(0, 0)] * 768
    channels[0] = (0, 1000)
    channels[32] = (1000, 0)
    _, _, details = model.process_cell(config_with(STAGGER, pairs), 0, beats_of(channels))
    for p in (0, 1):
        pair = details["pairs"][p]
        assert (pair["late"], pair["early"], pair["delta"]) == (32, 0, 8192)
        # (1000) * conj(1000j) = -1e6 j, and -1e6 / 65536 floors to -16.
        assert pair["product"] == (0, -16)
    assert details["pairs"][2]["late"] == 2
    assert details["separation"] == 2 * 8192


def test_rotation_saturates():
    slots = [1024] * 24
    channels = [(32767, 32767), (-32768, -32768), (32767, -32768), (1000, 0)] * 192
    out, record, details = model.process_cell(config_with(slots, [(0, 0)] * 16, hyp_base=8192), 0, beats_of(channels))
    assert details["twiddles"][0][0] == 8192
    got = model.beats_to_channels(out)[:4]
    # 45 degrees takes full scale to 1.414 of full scale on the real axis.
    assert got[0] == (32767, 0)
    assert got[1] == (-32768, 0)
    assert got[2] == (-1, -32768)
    assert got[3] == (707, -707)
    assert details["saturated"] == 3 * 192


def test_identity_rotation():
    channels = [(1000, -1000), (32767, -32768), (-1, 1), (0, 0)] * 192
    out, record, details = model.process_cell([0] * 256, 0x1234, beats_of(channels), 12)
    got = model.beats_to_channels(out)[:4]
    assert got == [(1000, -1000), (32751, -32752), (-1, 1), (0, 0)]
    assert record == 0x1234 << 48


def test_tie_goes_to_lowest_index():
    # Element 96 fires one slot after element 0. A half-turn step makes the odd
    # hypotheses equal, and the product, a half turn, sits on them.
    config = config_with(STAGGER, [(0, 96)] * 16, hyp_base=1000, hyp_step=32768)
    channels = [(0, 0)] * 768
    channels[0] = (8000, 0)
    channels[96] = (-8000, 0)
    _, _, details = model.process_cell(config, 0, beats_of(channels))
    scores = details["score_real"]
    assert scores[1] == scores[3] == scores[5] == scores[7] > scores[0]
    assert details["winner"] == 1

    _, _, details = model.process_cell([0] * 256, 0, beats_of(tone(STAGGER, 100)))
    assert len(set(details["score_real"])) == 1
    assert details["winner"] == 0


def test_cordic_angles():
    # Floor shifts leave short vectors coarse: up to 30 units at magnitude 1000
    # and within 4 from 10000 up.
    points = [(1000, 1000, 8192), (-1000, 0, 32768), (0, 1000, 16384), (1000, -1000, 57344),
              (-1000, -1000, 40960)]
    for x, y, angle in points:
        assert phase_distance(model.cordic(x, y), angle) <= 30, (x, y)
        assert phase_distance(model.cordic(20 * x, 20 * y), angle) <= 4, (x, y)
    assert phase_distance(model.cordic(8388607, 0), 0) <= 4
    assert phase_distance(model.cordic(-8388608, 8388607), 24576) <= 4
    for n in range(1, 200):
        x = round(100000 * math.cos(n))
        y = round(100000 * math.sin(n * 1.7))
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        assert phase_distance(model.cordic(x, y), round(expected) % 65536) <= 4


def test_cordic_traced_by_hand():
    # (0, 0) never leaves Y = 0, so every step adds. (-5, 0) is turned to (5, 0)
    # at 32768, and floor shifts then walk Y back to 0 by step 3.
    assert model.cordic(0, 0) == sum(model.CORDIC_ANGLES) == 18181
    assert model.cordic(-5, 0) == 32768 + 8192 - 4836 - 2555 - 1297 + 651 + 326 + 163 + 81 + 41 + 20 + 10 + 5 + 3 + 1


def test_refine_truncates_toward_zero():
    # -100 * 16384 / 3000 = -546.13, which floors to -547 but truncates to -546.
    assert model.refine(1000, -100, 3000) == 1000 - 546
    assert model.refine(1000, 100, 3000) == 1000 + 546
    assert model.refine(10, -200, 3000) == 65536 + 10 - 1092
    assert model.refine(65000, 200, 3000) == 65000 + 1092 - 65536
    assert model.refine(1234, 5000, 0) == 1234


def test_record_fields():
    assert model.pack_record(0xABCD, 5, 0x1234, 0xFEDC) == 0xABCD00051234FEDC
    fields = model.unpack_record(0xABCD00051234FEDC)
    assert fields["range"] == 0xABCD >> 7
    assert fields["doppler"] == 0xABCD & 0x7F


def main():
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
