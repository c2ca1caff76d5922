# ============================================================================
# test_ulc_model.py : hand-worked and structural checks of the model
# ============================================================================

import os
import random

import numpy as np
import pytest

import gen_vectors
import ulc_model as m

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def random_complex(rng, bits):
    low = -(1 << (bits - 1))
    return (rng.randrange(low, -low), rng.randrange(low, -low))


def random_samples(rng):
    return [random_complex(rng, 16) for _ in range(m.ANTENNAS)]


def fill_store(model, rng, groups):
    for slot in range(m.SLOTS):
        for entry in range(3 * groups):
            for bank in range(m.BANKS):
                model.write_factor(m.factor_address(bank, slot, entry), rng.getrandbits(192))


def expected_layers(model, samples, slot, group):
    weights = m.expand_group(model.store, slot, group)
    return m.combine_subcarrier(samples, weights, model.gains, model.full_range)


def framed_model(rng, nprb, groups, slot=0):
    model = m.UlcModel()
    fill_store(model, rng, groups)
    model.write_register(m.REG_NPRB, nprb)
    model.write_register(m.REG_CTRL, 1 | (slot << 1))
    return model


def run_subcarrier(model, rng, sos=False):
    samples = random_samples(rng)
    return samples, model.subcarrier(samples, sos)


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_round12_ties_round_up():
    assert m.round12(1024) == 1
    assert m.round12(1023) == 0
    assert m.round12(-1024) == 0
    assert m.round12(-1025) == -1
    assert m.round12(3072) == 2
    assert m.round12(-3072) == -1
    assert m.round12(2048) == 1
    assert m.round12(-2048) == -1
    assert m.round12(0) == 0


def test_sat12_limits():
    assert m.sat12(2047) == 2047
    assert m.sat12(2048) == 2047
    assert m.sat12(-2048) == -2048
    assert m.sat12(-2049) == -2048
    assert m.round12(2047 * 2048 + 1023) == 2047
    assert m.round12(2047 * 2048 + 1024) == 2047
    assert m.round12(-2048 * 2048 - 1025) == -2048


def test_minus_one_squared_saturates():
    minus_one = (-2048, 0)
    assert m.cround12(m.cmul(minus_one, minus_one)) == (2047, 0)

    # j * j = -1 stays in range
    j = (0, -2048)
    assert m.cround12(m.cmul(j, j)) == (-2048, 0)

    # H = V = P = -1: c saturates to 2047, w = round12(-2048 * 2047) = -2047
    horizontal = [[minus_one] * 8 for _ in range(m.LAYERS)]
    pair = [[minus_one] * 2 for _ in range(m.LAYERS)]
    weights = m.expand_weights(horizontal, pair, pair)
    assert all(weights[a][l] == (-2047, 0) for a in range(32) for l in range(8))


def test_sat16_limits():
    assert m.sat16(32767) == 32767
    assert m.sat16(32768) == 32767
    assert m.sat16(1 << 40) == 32767
    assert m.sat16(-32767) == -32767
    assert m.sat16(-32768) == -32767
    assert m.sat16(-32769) == -32767
    assert m.sat16(-(1 << 40)) == -32767
    assert m.sat16(-5) == -5


def test_sat16_symmetric():
    for value in range(-70000, 70000, 7):
        result = m.sat16(value)
        assert -result == m.sat16(-value)
        assert result != -32768


def test_gain_shift_zero():
    assert m.apply_gain(5, 1, 0) == 5
    assert m.apply_gain(-5, 3, 0) == -15
    assert m.apply_gain(40000, 1, 0) == 32767
    assert m.apply_gain(-40000, 1, 0) == -32767
    assert m.apply_gain(32767, 1, 0) == 32767
    assert m.apply_gain(32768, 1, 0) == 32767
    assert m.apply_gain(-32767, 1, 0) == -32767
    assert m.apply_gain(-32768, 1, 0) == -32767
    assert m.apply_gain(-32769, 1, 0) == -32767
    assert m.apply_gain(-16384, 2, 0) == -32767
    assert m.apply_gain(12345, 0, 0) == 0
    assert m.apply_gain(-(1 << 32), 0, 0) == 0

    # Largest G: every sum but zero saturates
    assert m.apply_gain(1, 0xFFFF, 0) == 32767
    assert m.apply_gain(-1, 0xFFFF, 0) == -32767
    assert m.apply_gain(-(1 << 32), 0xFFFF, 0) == -32767
    assert m.apply_gain(0, 0xFFFF, 0) == 0


def test_gain_shift_one():
    assert m.apply_gain(1, 1, 1) == 1
    assert m.apply_gain(-1, 1, 1) == 0
    assert m.apply_gain(3, 1, 1) == 2
    assert m.apply_gain(-3, 1, 1) == -1
    assert m.apply_gain(2, 1, 1) == 1
    assert m.apply_gain(-2, 1, 1) == -1
    assert m.apply_gain(65534, 1, 1) == 32767
    assert m.apply_gain(65535, 1, 1) == 32767
    assert m.apply_gain(-65534, 1, 1) == -32767
    assert m.apply_gain(-65535, 1, 1) == -32767

    # Rounded to exactly -32768, the tie included, and below it
    assert m.apply_gain(-65536, 1, 1) == -32767
    assert m.apply_gain(-65537, 1, 1) == -32767
    assert m.apply_gain(-65538, 1, 1) == -32767


def test_gain_shift_fourteen():
    for value in (-32767, -5, 0, 7, 32767):
        assert m.apply_gain(value, 0x4000, 14) == value
    assert m.apply_gain(32768, 0x4000, 14) == 32767
    assert m.apply_gain(-32768, 0x4000, 14) == -32767
    assert m.apply_gain(-32769, 0x4000, 14) == -32767
    assert m.apply_gain(3, 0x6000, 14) == 5
    assert m.apply_gain(-3, 0x6000, 14) == -4
    assert m.apply_gain(1, 0x2000, 14) == 1
    assert m.apply_gain(-1, 0x2000, 14) == 0
    assert m.apply_gain(-(1 << 33), 0xFFFF, 14) == -32767
    assert m.apply_gain((1 << 33) - 1, 0xFFFF, 14) == 32767


def test_gain_shift_thirty_two():
    # S = 32 is the largest shift at which a sum of 32 MACs reaches the limits
    def rounded(total):
        return (0xFFFF * total + (1 << 31)) >> 32

    for total, exact in ((-2147483649, -32768), (-2147549185, -32768), (-2147549186, -32769),
                         (2147483647, 32767), (2147483648, 32768)):
        assert rounded(total) == exact
        assert m.apply_gain(total, 0xFFFF, 32) == max(-32767, min(32767, exact))
    largest = 32 * 134184960
    assert m.apply_gain(largest, 0xFFFF, 33) == 32760
    assert m.apply_gain(-largest, 0xFFFF, 33) == -32760


def test_specification_examples():
    rows = [(8192, 5, 14, 3), (8192, -5, 14, -2), (16384, 40000, 14, 32767), (16384, -32767, 14, -32767),
            (16384, -32768, 14, -32767), (8192, -65535, 14, -32767), (16384, -40000, 14, -32767),
            (3, 100, 0, 300)]
    for gain, total, shift, result in rows:
        assert m.apply_gain(total, gain, shift) == result
        assert m.apply_gain(total, gain, shift, 0) == result

    # Full range
    rows = [(16384, 40000, 14, 32767), (16384, -32767, 14, -32767), (16384, -32768, 14, -32768),
            (16384, -40000, 14, -32768)]
    for gain, total, shift, result in rows:
        assert m.apply_gain(total, gain, shift, 1) == result


def test_gain_shift_sixty_three():
    assert m.apply_gain((1 << 33) - 1, 0xFFFF, 63) == 0
    assert m.apply_gain(-(1 << 33), 0xFFFF, 63) == 0
    assert m.apply_gain(-1, 1, 63) == 0


def test_sat16_full_range():
    assert m.sat16(-32768, 1) == -32768
    assert m.sat16(-32769, 1) == -32768
    assert m.sat16(-(1 << 40), 1) == -32768
    assert m.sat16(-32767, 1) == -32767
    assert m.sat16(32767, 1) == 32767
    assert m.sat16(32768, 1) == 32767
    assert m.sat16(1 << 40, 1) == 32767
    for value in range(-70000, 70000, 7):
        if value <= -32768:
            assert (m.sat16(value, 0), m.sat16(value, 1)) == (-32767, -32768)
        else:
            assert m.sat16(value, 1) == m.sat16(value, 0)


def test_gain_full_range():
    # Rounded to exactly -32768, the tie included, and below it
    for total, gain, shift in ((-32768, 1, 0), (-1, 0xFFFF, 0), (-65536, 1, 1), (-65537, 1, 1),
                               (-32768, 0x4000, 14), (-65537, 8192, 14), (-40000, 16384, 14),
                               (-(1 << 33), 0xFFFF, 14), (-2147483649, 0xFFFF, 32)):
        assert m.apply_gain(total, gain, shift, 0) == -32767
        assert m.apply_gain(total, gain, shift, 1) == -32768

    # Every other result as with the symmetric range
    for total, gain, shift, result in ((-65535, 1, 1, -32767), (-65535, 8192, 14, -32767),
                                       (-32767, 0x4000, 14, -32767), (40000, 16384, 14, 32767),
                                       (-5, 8192, 14, -2), (12345, 0, 0, 0), (-(1 << 33), 0xFFFF, 63, 0),
                                       (-2147483648, 0xFFFF, 32, -32767)):
        assert m.apply_gain(total, gain, shift, 0) == result
        assert m.apply_gain(total, gain, shift, 1) == result


def test_workload_layer4_full_range():
    # Layer 4 of subcarrier 1 in the bench's workload run: Q rounds to -43532
    h_word = 0xF11223F4A0D8DE31CA0D3E9D7FF7FF7457FF9554AB953E8E
    vp_word = 0x801B3B3E824EEC97E01D2D0D
    beats = [0x8B8F7FFF9387E89939EC5154362FC089, 0xFB8980017FFF7728800157297AC38001,
             0xC26BB8702C99E9418000370880000E30, 0xB34DC46BA154B43221EE495486364024,
             0x8D507CF7C8AA8000DE7FF66A432566AC, 0x878E930D59F2DF2F7475E7E244DB0255,
             0x3642096037B197D7275A5D1874BBB93A, 0x8E3B2447E8E5E954CEB713796C0CBC44]
    samples = [sample for beat in beats for sample in m.unpack_beat(beat)]
    horizontal = [[m.field24(h_word, h) for h in range(8)]] * m.LAYERS
    vertical = [[m.field24(vp_word, 0), m.field24(vp_word, 1)]] * m.LAYERS
    polar = [[m.field24(vp_word, 2), m.field24(vp_word, 3)]] * m.LAYERS
    total = m.four_way_sum(samples, m.expand_weights(horizontal, vertical, polar))[4]
    assert total == (-64555589, -95440953)
    for full_range, word in ((0, 0x8001_8CFC), (1, 0x8000_8CFC)):
        layer = tuple(m.apply_gain(part, 0x7791, 26, full_range) for part in total)
        assert m.pack_layer(layer) == word


# ----------------------------------------------------------------------------
# Factor layout and expansion
# ----------------------------------------------------------------------------

def test_factor_word_layout():
    store = m.FactorStore()
    group = 2
    slot = 1
    rng = random.Random(7)

    # Fields written at the bit positions of the address map
    raw = {}
    for bank in range(m.BANKS):
        for k in range(3):
            word = rng.getrandbits(192)
            raw[(bank, k)] = word
            store.write(m.factor_address(bank, slot, 3 * group + k), word)
    horizontal, vertical, polar = m.group_factors(store, slot, group)

    def field(word, low):
        return m.unpack_factor(word >> low)

    for layer in range(m.LAYERS):
        bank = layer >> 1
        odd = layer & 1
        for h in range(8):
            assert horizontal[layer][h] == field(raw[(bank, odd)], 24 * h)
        vp = raw[(bank, 2)]
        assert vertical[layer][0] == field(vp, 96 * odd + 0)
        assert vertical[layer][1] == field(vp, 96 * odd + 24)
        assert polar[layer][0] == field(vp, 96 * odd + 48)
        assert polar[layer][1] == field(vp, 96 * odd + 72)

    assert m.factor_address(3, 1, 125) == 0b11_1_1111101
    assert m.unpack_factor(0x801_7FF) == (2047, -2047)


def numpy_round12(values):
    return np.clip((values + 1024) >> 11, -2048, 2047)


def numpy_expand(horizontal, vertical, polar):
    hn = np.array(horizontal, dtype=np.int64)
    vn = np.array(vertical, dtype=np.int64)
    pn = np.array(polar, dtype=np.int64)

    # c[l, v, p] and w[l, v, p, h] by broadcasting
    c_re = numpy_round12(vn[:, :, None, 0] * pn[:, None, :, 0] - vn[:, :, None, 1] * pn[:, None, :, 1])
    c_im = numpy_round12(vn[:, :, None, 0] * pn[:, None, :, 1] + vn[:, :, None, 1] * pn[:, None, :, 0])
    h_re = hn[:, None, None, :, 0]
    h_im = hn[:, None, None, :, 1]
    w_re = numpy_round12(h_re * c_re[..., None] - h_im * c_im[..., None])
    w_im = numpy_round12(h_re * c_im[..., None] + h_im * c_re[..., None])

    weights = [[None] * 8 for _ in range(32)]
    for layer in range(8):
        for v in range(2):
            for p in range(2):
                for h in range(8):
                    antenna = 8 * (2 * v + p) + h
                    weights[antenna][layer] = (int(w_re[layer, v, p, h]), int(w_im[layer, v, p, h]))
    return weights


def test_expansion_matches_direct_formula():
    rng = random.Random(3)
    for trial in range(20):
        horizontal = [[random_complex(rng, 12) for _ in range(8)] for _ in range(8)]
        vertical = [[random_complex(rng, 12) for _ in range(2)] for _ in range(8)]
        polar = [[random_complex(rng, 12) for _ in range(2)] for _ in range(8)]
        if trial == 0:
            vertical[0][1] = (-2048, 0)
            polar[0][0] = (-2048, 0)
        assert m.expand_weights(horizontal, vertical, polar) == numpy_expand(horizontal, vertical, polar)


def test_expansion_hand_case():
    half = (1024, 0)
    quarter_j = (0, 1024)
    horizontal = [[half] * 8 for _ in range(8)]
    vertical = [[half, quarter_j] for _ in range(8)]
    polar = [[half, quarter_j] for _ in range(8)]
    weights = m.expand_weights(horizontal, vertical, polar)
    assert weights[0][0] == (256, 0)
    assert weights[8][0] == (0, 256)
    assert weights[16][0] == (0, 256)
    assert weights[24][0] == (-256, 0)


def test_combine_matches_direct_sum():
    rng = random.Random(11)
    for _ in range(5):
        samples = random_samples(rng)
        weights = [[random_complex(rng, 12) for _ in range(8)] for _ in range(32)]
        gains = [(rng.getrandbits(16), rng.randrange(0, 64)) for _ in range(8)]
        gains[0] = (0x4000, 14)
        x = np.array([complex(*s) for s in samples], dtype=object)
        w = np.array([[complex(*v) for v in row] for row in weights], dtype=object)
        direct = (x[:, None] * w).sum(axis=0)
        for full_range in (0, 1):
            outputs = m.combine_subcarrier(samples, weights, gains, full_range)
            for layer in range(8):
                gain, shift = gains[layer]
                total = (int(direct[layer].real), int(direct[layer].imag))
                assert m.four_way_sum(samples, weights)[layer] == total
                for part in range(2):
                    scaled = gain * total[part]
                    if shift:
                        scaled = (2 * scaled + (1 << shift)) // (1 << (shift + 1))
                    assert outputs[layer][part] == max(-32768 if full_range else -32767, min(32767, scaled))


def test_lane_buffer_mapping():
    weights = [[(a, l) for l in range(8)] for a in range(32)]
    for lanes in (4, 5):
        entries = m.lane_buffer_entries(weights, 1, 1, lanes)
        assert len(entries) == 64
        assert all(16 <= address < 16 + (64 + lanes - 1) // lanes for _, address in entries)
    entries = m.lane_buffer_entries(weights, 2, 0, 4)
    for layer in range(8):
        for h in range(8):
            assert entries[(h % 4, 2 * layer + h // 4)] == m.pack_factor((16 + h, layer))


# ----------------------------------------------------------------------------
# Symbol structure and half bit
# ----------------------------------------------------------------------------

def test_group_sizes():
    assert m.group_sizes(137) == [48] * 34 + [12]
    assert m.group_sizes(136) == [48] * 34
    assert m.group_sizes(5) == [48, 12]
    assert m.group_sizes(1) == [12]
    assert m.group_sizes(168) == [48] * 42
    assert m.group_sizes(7) == [48, 36]


@pytest.fixture(scope="module")
def long_run():
    rng = random.Random(137)
    model = framed_model(rng, 137, 35, slot=1)
    outputs = []
    for symbol in range(2):
        count = 1644 if symbol == 0 else 50
        for index in range(count):
            samples, output = run_subcarrier(model, rng, sos=index == 0)
            expected = expected_layers(model, samples, 1, output.group)
            outputs.append((symbol, output, expected))
    return model, outputs


def test_group_structure_137(long_run):
    model, long_run = long_run
    assert model.sos_early == 0 and model.sos_missing == 0
    first = [output for symbol, output, _ in long_run if symbol == 0]
    assert len(first) == 1644
    groups = sorted(set(output.group for output in first))
    assert groups == list(range(35))
    sizes = [sum(1 for output in first if output.group == g) for g in groups]
    assert sizes == [48] * 34 + [12]
    assert [o.group_index for o in first if o.group == 34] == list(range(12))
    assert [o.symbol_index for o in first] == list(range(1644))
    second = [output for symbol, output, _ in long_run if symbol == 1]
    assert second[0].sos and second[0].group == 0 and second[0].symbol_index == 0
    assert [o.group for o in second] == [0] * 48 + [1] * 2


def test_half_toggles_across_symbol(long_run):
    long_run = long_run[1]
    last_group = [o for symbol, o, _ in long_run if symbol == 0 and o.group == 34]
    next_group = [o for symbol, o, _ in long_run if symbol == 1 and o.group == 0]
    assert last_group[0].half != next_group[0].half

    # Every group start toggles, and each group keeps its half
    halves = []
    for symbol, output, _ in long_run:
        if output.group_index == 0:
            halves.append(output.half)
        else:
            assert output.half == halves[-1]
    assert all(a != b for a, b in zip(halves, halves[1:]))

    for symbol, output, expected in long_run:
        assert output.layers == expected, (symbol, output.group, output.group_index)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def test_unframed_beats_are_discarded():
    rng = random.Random(1)
    model = framed_model(rng, 5, 2)
    assert model.read_register(m.REG_STATUS) & 2 == 0
    assert model.subcarrier(random_samples(rng)) is None
    samples, output = run_subcarrier(model, rng, sos=True)
    assert output.sos and output.group == 0 and output.symbol_index == 0
    assert output.layers == expected_layers(model, samples, 0, 0)
    assert model.read_register(m.REG_STATUS) & 2 == 2
    assert model.sos_early == 0 and model.sos_missing == 0

    # Rewriting ENABLE = 1 keeps the framing, clearing it drops the partial subcarrier
    model.write_register(m.REG_CTRL, 1)
    assert model.read_register(m.REG_STATUS) & 2 == 2
    model.partial(random_samples(rng)[:12])
    model.write_register(m.REG_CTRL, 0)
    with pytest.raises(RuntimeError):
        model.beat(random_samples(rng)[:4])
    model.write_register(m.REG_CTRL, 1)
    assert model.subcarrier(random_samples(rng)) is None
    samples, output = run_subcarrier(model, rng, sos=True)
    assert output.symbol_index == 0 and output.layers == expected_layers(model, samples, 0, 0)
    assert model.sos_early == 0


def test_early_sos():
    rng = random.Random(2)
    model = framed_model(rng, 5, 2)
    run_subcarrier(model, rng, sos=True)
    for _ in range(49):
        run_subcarrier(model, rng)

    # samp_sos on beat 0 of subcarrier 50, with a new slot taken at once
    model.write_register(m.REG_CTRL, 3)
    samples, output = run_subcarrier(model, rng, sos=True)
    assert model.sos_early == 1
    assert output.sos and output.group == 0 and output.group_index == 0
    assert output.slot == 1 and output.symbol_index == 0
    assert output.layers == expected_layers(model, samples, 1, 0)
    assert model.read_register(m.REG_STATUS) & 5 == 5

    # samp_sos on beat 3: the three beats before it are dropped
    run_subcarrier(model, rng)
    model.partial(random_samples(rng)[:12])
    samples, output = run_subcarrier(model, rng, sos=True)
    assert model.sos_early == 2
    assert output.sos and output.symbol_index == 0 and output.group == 0
    assert output.layers == expected_layers(model, samples, 1, 0)

    # Subcarrier 1 carries samp_sos, then beat 2 of the new subcarrier 0 does too
    model.partial(random_samples(rng)[:8], sos=True)
    assert model.sos_early == 3
    samples, output = run_subcarrier(model, rng, sos=True)
    assert model.sos_early == 4
    assert output.symbol_index == 0
    assert output.layers == expected_layers(model, samples, 1, 0)

    # The restarted symbol keeps its group structure
    outputs = [run_subcarrier(model, rng)[1] for _ in range(59)]
    assert [o.group for o in outputs] == [0] * 47 + [1] * 12
    samples, output = run_subcarrier(model, rng, sos=True)
    assert model.sos_early == 4 and output.symbol_index == 0

    # Counter clears on write and saturates
    model.write_register(m.REG_SOS_EARLY, 0)
    assert model.read_register(m.REG_SOS_EARLY) == 0
    model.sos_early = 0xFFFF
    run_subcarrier(model, rng, sos=True)
    assert model.read_register(m.REG_SOS_EARLY) == 0xFFFF


def test_missing_sos():
    rng = random.Random(4)
    model = framed_model(rng, 1, 1)
    for index in range(12):
        run_subcarrier(model, rng, sos=index == 0)

    # Prefetch took slot 0 at the start of the only group, so a later slot change is not seen
    model.write_register(m.REG_CTRL, 3)
    samples, output = run_subcarrier(model, rng)
    assert model.sos_missing == 1 and model.sos_early == 0
    assert not output.sos and output.symbol_index == 0 and output.group == 0
    assert output.slot == 0
    assert output.layers == expected_layers(model, samples, 0, 0)
    assert output.words()[0][0] == 0

    # The next symbol's group 0 was prefetched with slot 1 at that start
    for _ in range(11):
        run_subcarrier(model, rng)
    samples, output = run_subcarrier(model, rng)
    assert model.sos_missing == 2
    assert output.slot == 1 and output.layers == expected_layers(model, samples, 1, 0)

    model.write_register(m.REG_SOS_MISSING, 0x1234)
    assert model.read_register(m.REG_SOS_MISSING) == 0


def test_slot_change():
    rng = random.Random(5)
    model = framed_model(rng, 5, 2)
    run_subcarrier(model, rng, sos=True)

    # Groups after 0 keep the active slot
    model.write_register(m.REG_CTRL, 3)
    for _ in range(47):
        run_subcarrier(model, rng)
    samples, output = run_subcarrier(model, rng)
    assert output.group == 1 and output.slot == 0
    assert output.layers == expected_layers(model, samples, 0, 1)
    assert model.read_register(m.REG_STATUS) == 0b110
    for _ in range(11):
        run_subcarrier(model, rng)

    # Matching slot at samp_sos: prefetched group 0 is used
    samples, output = run_subcarrier(model, rng, sos=True)
    assert output.slot == 1 and output.layers == expected_layers(model, samples, 1, 0)
    assert model.read_register(m.REG_STATUS) == 0b111
    for _ in range(48):
        run_subcarrier(model, rng)

    # Slot changed after the prefetch: samp_sos expands group 0 again
    model.write_register(m.REG_CTRL, 1)
    for _ in range(11):
        run_subcarrier(model, rng)
    assert model.read_register(m.REG_STATUS) == 0b111
    samples, output = run_subcarrier(model, rng, sos=True)
    assert output.sos and output.slot == 0
    assert output.layers == expected_layers(model, samples, 0, 0)
    assert model.read_register(m.REG_STATUS) == 0b010
    assert model.sos_early == 0 and model.sos_missing == 0


def test_slot_held_within_symbol():
    rng = random.Random(6)
    model = framed_model(rng, 9, 3)
    run_subcarrier(model, rng, sos=True)
    model.write_register(m.REG_CTRL, 3)
    outputs = []
    for _ in range(107):
        samples, output = run_subcarrier(model, rng)
        outputs.append(output)
        assert output.slot == 0
        assert output.layers == expected_layers(model, samples, 0, output.group)
    assert [o.group for o in outputs] == [0] * 47 + [1] * 48 + [2] * 12

    # The next symbol takes the new slot
    samples, output = run_subcarrier(model, rng, sos=True)
    assert output.slot == 1 and output.layers == expected_layers(model, samples, 1, 0)


# ----------------------------------------------------------------------------
# Registers and vectors
# ----------------------------------------------------------------------------

def test_register_map():
    model = m.UlcModel(lanes=5)
    assert model.read_register(m.REG_ID) == 0x554C_0005
    assert model.read_register(m.REG_NPRB) == 137
    assert model.read_register(m.REG_CTRL) == 0
    assert model.read_register(m.REG_STATUS) == 0
    assert model.read_register(m.REG_GAIN0 + 7) == 0x000E_4000
    for value in (0, 169, 0x100):
        model.write_register(m.REG_NPRB, value)
        assert model.read_register(m.REG_NPRB) == 137
    model.write_register(m.REG_NPRB, 0x1A8)
    assert model.read_register(m.REG_NPRB) == 168
    model.write_register(m.REG_GAIN0 + 3, 0xFFFF_FFFF)
    assert model.read_register(m.REG_GAIN0 + 3) == 0x003F_FFFF

    # OPTIONS holds FULL_RANGE in bit 0 alone, and the addresses after it stay unmapped
    assert model.read_register(m.REG_OPTIONS) == 0
    for value, result in ((0xFFFF_FFFF, 1), (0xFFFF_FFFE, 0), (5, 1)):
        model.write_register(m.REG_OPTIONS, value)
        assert model.read_register(m.REG_OPTIONS) == result
    for address in (0x07, 0x10, 0x80, 0xFF):
        model.write_register(address, 0xFFFF_FFFE)
        assert model.read_register(address) == 0
    assert model.read_register(m.REG_OPTIONS) == 1

    # CTRL writes leave it
    model.write_register(m.REG_CTRL, 0xFF)
    assert model.read_register(m.REG_CTRL) == 3
    model.write_register(m.REG_CTRL, 0xFFFF_FFFC)
    assert model.read_register(m.REG_OPTIONS) == 1
    model.reset()
    assert model.read_register(m.REG_CTRL) == 0
    assert model.read_register(m.REG_OPTIONS) == 0
    assert model.read_register(m.REG_GAIN0 + 3) == 0x000E_4000


def test_full_range_outputs():
    rng = random.Random(8)
    model = framed_model(rng, 5, 2)

    # G = 65535 and S = 0: every sum but zero saturates
    for layer in range(m.LAYERS):
        model.write_register(m.REG_GAIN0 + layer, 0xFFFF)
    lowest = {0: set(), 1: set()}
    for index in range(120):
        # FULL_RANGE from subcarrier 20, then a slot change that keeps it
        if index == 20:
            model.write_register(m.REG_OPTIONS, 1)
        if index == 50:
            model.write_register(m.REG_CTRL, 3)
            assert model.read_register(m.REG_OPTIONS) == 1
        samples, output = run_subcarrier(model, rng, sos=index % 60 == 0)
        full_range = int(index >= 20)
        assert output.slot == int(index >= 60)
        assert output.layers == expected_layers(model, samples, output.slot, output.group)
        for layer in output.layers:
            for value in layer:
                if value < 0:
                    lowest[full_range].add(value)
    assert lowest == {0: {-32767}, 1: {-32768}}


def test_vectors_current():
    for name, text in gen_vectors.generate().items():
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read() == text, name
    total = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
    assert total < 1 << 20


def read_hex(name):
    with open(os.path.join(CASES, gen_vectors.CASE + "_" + name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// gen_vectors.py: python3 model/gen_vectors.py")
    return [int(line, 16) for line in lines if not line.startswith("//")]


def signed_field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def test_vectors_decode():
    counts = read_hex("config.hex")
    factors = read_hex("factors.hex")
    registers = read_hex("registers.hex")
    beats = read_hex("samples.hex")
    layers = read_hex("layers.hex")
    assert counts == [len(factors), len(registers), len(beats), len(layers), 4]

    image = {}
    for item in factors:
        image[item >> 192] = item & ((1 << 192) - 1)
    settings = {item >> 32: item & 0xFFFF_FFFF for item in registers}
    nprb = settings[0x02]
    slot = (settings[0x01] >> 1) & 1
    gains = [(settings[0x08 + l] & 0xFFFF, (settings[0x08 + l] >> 16) & 0x3F) for l in range(8)]
    assert settings[0x01] & 1 and nprb == 5

    def factor(bank, entry, low):
        word = image[(bank << 8) | (slot << 7) | entry]
        return (signed_field(word, low, 12), signed_field(word, low + 12, 12))

    def weights_of(group):
        horizontal = [[factor(l // 2, 3 * group + l % 2, 24 * h) for h in range(8)] for l in range(8)]
        vertical = [[factor(l // 2, 3 * group + 2, 96 * (l % 2) + 24 * v) for v in range(2)] for l in range(8)]
        polar = [[factor(l // 2, 3 * group + 2, 96 * (l % 2) + 48 + 24 * p) for p in range(2)] for l in range(8)]
        return numpy_expand(horizontal, vertical, polar)

    groups = [weights_of(0), weights_of(1)]
    for index in range(len(beats) // 8):
        subcarrier = beats[8 * index:8 * index + 8]
        position = index % 60
        assert [word >> 128 for word in subcarrier] == [int(position == 0)] + [0] * 7
        samples = [(signed_field(word, 32 * j, 16), signed_field(word, 32 * j + 16, 16))
                   for word in subcarrier for j in range(4)]
        weights = groups[0 if position < 48 else 1]
        for layer in range(8):
            item = layers[8 * index + layer]
            assert (item >> 35, (item >> 32) & 7) == (int(position == 0 and layer == 0), layer)
            gain, shift = gains[layer]
            for part, low in ((0, 0), (1, 16)):
                if part == 0:
                    total = sum(x[0] * w[layer][0] - x[1] * w[layer][1] for x, w in zip(samples, weights))
                else:
                    total = sum(x[0] * w[layer][1] + x[1] * w[layer][0] for x, w in zip(samples, weights))
                scaled = gain * total
                if shift:
                    scaled = (2 * scaled + (1 << shift)) // (1 << (shift + 1))
                assert signed_field(item, low, 16) == max(-32767, min(32767, scaled))
