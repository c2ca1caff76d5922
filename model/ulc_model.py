# ============================================================================
# ulc_model.py : bit-exact transaction model of the combiner
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

ANTENNAS     = 32
LAYERS       = 8
ROWS         = 4
ROW_ANTENNAS = 8
BEATS        = 8
BANKS        = 4
SLOTS        = 2
ENTRIES      = 128
SC_PER_PRB   = 12
SC_PER_GROUP = 48
NPRB_MAX     = 168
NPRB_RESET   = 137

# Register addresses
REG_ID          = 0x00
REG_CTRL        = 0x01
REG_NPRB        = 0x02
REG_STATUS      = 0x03
REG_SOS_EARLY   = 0x04
REG_SOS_MISSING = 0x05
REG_OPTIONS     = 0x06
REG_GAIN0       = 0x08

GAIN_RESET    = 0x000E_4000
COUNT_MAX     = 0xFFFF
ID_BASE       = 0x554C_0000

# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(value, bits):
    real, imag = value
    mask = (1 << bits) - 1
    return ((imag & mask) << bits) | (real & mask)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def pack_factor(value):
    return pack_complex(value, 12)


def unpack_factor(word):
    return unpack_complex(word, 12)


def pack_sample(value):
    return pack_complex(value, 16)


def unpack_sample(word):
    return unpack_complex(word, 16)


def pack_layer(value):
    return pack_complex(value, 16)


def pack_psum(value):
    return pack_complex(value, 40)


def pack_beat(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= pack_sample(sample) << (32 * j)
    return word


def unpack_beat(word):
    return [unpack_sample(word >> (32 * j)) for j in range(4)]


def factor_address(bank, slot, entry):
    return (bank << 8) | (slot << 7) | entry


def split_factor_address(address):
    return (address >> 8) & 3, (address >> 7) & 1, address & 0x7F


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def sat12(value):
    return max(-2048, min(2047, value))


# Symmetric, so that the negation of every layer sample fits 16 bits, unless
# OPTIONS.FULL_RANGE asks for the two's-complement range
def sat16(value, full_range=0):
    return max(-32768 if full_range else -32767, min(32767, value))


def round12(value):
    return sat12((value + 1024) >> 11)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cround12(value):
    return (round12(value[0]), round12(value[1]))


def apply_gain(total, gain, shift, full_range=0):
    product = gain * total
    if shift == 0:
        return sat16(product, full_range)
    return sat16((product + (1 << (shift - 1))) >> shift, full_range)


# ----------------------------------------------------------------------------
# Factor store
# ----------------------------------------------------------------------------


class FactorStore:

    def __init__(self):
        self.banks = [[0] * (SLOTS * ENTRIES) for _ in range(BANKS)]

    def write(self, address, data):
        bank, slot, entry = split_factor_address(address)
        self.banks[bank][slot * ENTRIES + entry] = data & ((1 << 192) - 1)

    def read(self, bank, slot, entry):
        return self.banks[bank][slot * ENTRIES + entry]


def h_entry(group, layer):
    return 3 * group + (layer & 1)


def vp_entry(group):
    return 3 * group + 2


def field24(word, index):
    return unpack_factor(word >> (24 * index))


def group_factors(store, slot, group):
    """Return H[l][h], V[l][v], P[l][p] of one group as (re, im) pairs."""
    horizontal = []
    for layer in range(LAYERS):
        word = store.read(layer >> 1, slot, h_entry(group, layer))
        horizontal.append([field24(word, h) for h in range(8)])

    vertical = [None] * LAYERS
    polar = [None] * LAYERS
    for bank in range(BANKS):
        word = store.read(bank, slot, vp_entry(group))
        for odd in range(2):
            layer = 2 * bank + odd
            base = 4 * odd
            vertical[layer] = [field24(word, base + 0), field24(word, base + 1)]
            polar[layer] = [field24(word, base + 2), field24(word, base + 3)]
    return horizontal, vertical, polar


def h_word(factors):
    word = 0
    for h, value in enumerate(factors):
        word |= pack_factor(value) << (24 * h)
    return word


def vp_word(vertical_even, polar_even, vertical_odd, polar_odd):
    fields = list(vertical_even) + list(polar_even) + list(vertical_odd) + list(polar_odd)
    return h_word(fields)


# ----------------------------------------------------------------------------
# Expansion
# ----------------------------------------------------------------------------


def antenna_index(row, h):
    return ROW_ANTENNAS * row + h


def expand_weights(horizontal, vertical, polar):
    """Outer product of the factors: weights[a][l] with a = 8r + h, r = 2v + p."""
    weights = [[None] * LAYERS for _ in range(ANTENNAS)]
    for layer in range(LAYERS):
        for v in range(2):
            for p in range(2):
                column = cround12(cmul(vertical[layer][v], polar[layer][p]))
                row = 2 * v + p
                for h in range(8):
                    weight = cround12(cmul(horizontal[layer][h], column))
                    weights[antenna_index(row, h)][layer] = weight
    return weights


def expand_group(store, slot, group):
    """Weights (32 antennas x 8 layers) of one group, read from the store."""
    return expand_weights(*group_factors(store, slot, group))


def lane_buffer_entries(weights, row, half, lanes=4):
    """Weight-buffer image of one row: {(lane, address): 24-bit word}."""
    entries = {}
    for layer in range(LAYERS):
        for h in range(ROW_ANTENNAS):
            mac = 8 * layer + h
            address = 16 * half + mac // lanes
            entries[(mac % lanes, address)] = pack_factor(weights[antenna_index(row, h)][layer])
    return entries


# ----------------------------------------------------------------------------
# Combining
# ----------------------------------------------------------------------------


def row_partial_sums(samples, weights, row):
    """Sum over the 8 antennas of one row per layer (psum_data, 40 bits)."""
    sums = []
    for layer in range(LAYERS):
        real = 0
        imag = 0
        for h in range(ROW_ANTENNAS):
            a = antenna_index(row, h)
            product = cmul(samples[a], weights[a][layer])
            real += product[0]
            imag += product[1]
        sums.append((real, imag))
    return sums


def four_way_sum(samples, weights):
    totals = [(0, 0)] * LAYERS
    for row in range(ROWS):
        partial = row_partial_sums(samples, weights, row)
        totals = [(t[0] + s[0], t[1] + s[1]) for t, s in zip(totals, partial)]
    return totals


def combine_subcarrier(samples, weights, gains, full_range=0):
    """Layer outputs (I, Q) of one subcarrier; gains[l] = (G, S)."""
    outputs = []
    for layer, total in enumerate(four_way_sum(samples, weights)):
        gain, shift = gains[layer]
        outputs.append((apply_gain(total[0], gain, shift, full_range),
                        apply_gain(total[1], gain, shift, full_range)))
    return outputs


# ----------------------------------------------------------------------------
# Symbol structure
# ----------------------------------------------------------------------------


def group_count(nprb):
    return (nprb + 3) // 4


def group_size(nprb, group):
    if group < group_count(nprb) - 1:
        return SC_PER_GROUP
    return SC_PER_PRB * (nprb - 4 * (group_count(nprb) - 1))


def group_sizes(nprb):
    return [group_size(nprb, g) for g in range(group_count(nprb))]


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------


@dataclass
class LayerOutput:
    sos: bool
    layers: list
    symbol_index: int
    group: int
    group_index: int
    half: int
    slot: int

    def words(self):
        """(lay_sos, lay_layer, lay_data) for layers 0..7."""
        return [(int(self.sos and layer == 0), layer, pack_layer(value))
                for layer, value in enumerate(self.layers)]


@dataclass
class WeightHalf:
    weights: list = None
    group: int = -1
    slot: int = -1


class UlcModel:

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.store = FactorStore()
        self.buffer = [WeightHalf(), WeightHalf()]
        self.reset()

    # Core reset keeps the factor store and the weight buffers
    def reset(self):
        self.enable = 0
        self.slot = 0
        self.nprb = NPRB_RESET
        self.gains = [(GAIN_RESET & 0xFFFF, GAIN_RESET >> 16)] * LAYERS
        self.full_range = 0
        self.sos_early = 0
        self.sos_missing = 0
        self.framed = False
        self.active_slot = 0
        self.prefetch_slot = 0
        self.current_half = 0
        self._clear_position()

    def _clear_position(self):
        self.beats = []
        self.beat_sos = False
        self.symbol_index = 0
        self.group = 0
        self.group_index = 0
        self.group_length = 0
        self.group_is_last = False

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write_register(self, address, data):
        if address == REG_CTRL:
            enable = data & 1
            if enable != self.enable:
                self.framed = False
                self.beats = []
            self.enable = enable
            self.slot = (data >> 1) & 1
        elif address == REG_NPRB:
            nprb = data & 0xFF
            if 1 <= nprb <= NPRB_MAX:
                self.nprb = nprb
        elif address == REG_SOS_EARLY:
            self.sos_early = 0
        elif address == REG_SOS_MISSING:
            self.sos_missing = 0
        elif REG_GAIN0 <= address < REG_GAIN0 + LAYERS:
            self.gains[address - REG_GAIN0] = (data & 0xFFFF, (data >> 16) & 0x3F)
        elif address == REG_OPTIONS:
            self.full_range = data & 1

    def read_register(self, address):
        if address == REG_ID:
            return ID_BASE + self.lanes
        if address == REG_CTRL:
            return self.enable | (self.slot << 1)
        if address == REG_NPRB:
            return self.nprb
        if address == REG_STATUS:
            return self.active_slot | (int(self.framed) << 1) | (self.prefetch_slot << 2)
        if address == REG_SOS_EARLY:
            return self.sos_early
        if address == REG_SOS_MISSING:
            return self.sos_missing
        if address == REG_OPTIONS:
            return self.full_range
        if REG_GAIN0 <= address < REG_GAIN0 + LAYERS:
            gain, shift = self.gains[address - REG_GAIN0]
            return gain | (shift << 16)
        return 0

    # ------------------------------------------------------------------------
    # Factor port
    # ------------------------------------------------------------------------

    def write_factor(self, address, data):
        self.store.write(address, data)

    # ------------------------------------------------------------------------
    # Expansion into the half that the running group does not read
    # ------------------------------------------------------------------------

    def _expand(self, group, slot):
        half = self.current_half ^ 1
        self.buffer[half] = WeightHalf(expand_group(self.store, slot, group), group, slot)

    def _expand_group0(self):
        self.prefetch_slot = self.slot
        self._expand(0, self.slot)

    def _take_sos(self):
        self._clear_position()
        self.beat_sos = True
        self._expand_group0()

    # ------------------------------------------------------------------------
    # Sample port
    # ------------------------------------------------------------------------

    def beat(self, samples, sos=False):
        """Accept one beat (4 antennas as (I, Q)); returns a LayerOutput after beat 7."""
        if not self.enable:
            raise RuntimeError("no beat is accepted while CTRL.ENABLE is 0")

        at_symbol_start = not self.beats and self.symbol_index == 0
        if not self.framed:
            if not sos:
                return None
            self.framed = True
            self._take_sos()
        elif sos and at_symbol_start:
            self.beat_sos = True
            if self.slot != self.prefetch_slot:
                self._expand_group0()
        elif sos:
            self.sos_early = min(COUNT_MAX, self.sos_early + 1)
            self._take_sos()
        elif at_symbol_start:
            self.sos_missing = min(COUNT_MAX, self.sos_missing + 1)
            self.beat_sos = False

        self.beats.append(list(samples))
        if len(self.beats) < BEATS:
            return None
        return self._start()

    def subcarrier(self, samples, sos=False):
        """Accept the 8 beats of one subcarrier (32 antennas); sos rides on beat 0."""
        output = None
        for b in range(BEATS):
            output = self.beat(samples[4 * b:4 * b + 4], sos and b == 0)
        return output

    def partial(self, samples, sos=False):
        """Accept fewer than 8 beats of a subcarrier that is then cut off."""
        assert len(samples) % 4 == 0 and len(samples) < 4 * BEATS
        for b in range(len(samples) // 4):
            self.beat(samples[4 * b:4 * b + 4], sos and b == 0)

    # ------------------------------------------------------------------------
    # Subcarrier start (the edge that accepts beat 7)
    # ------------------------------------------------------------------------

    def _start(self):
        if self.group_index == 0:
            self.current_half ^= 1
            if self.group == 0:
                self.active_slot = self.prefetch_slot
            self.group_length = group_size(self.nprb, self.group)
            self.group_is_last = self.group >= group_count(self.nprb) - 1
            if self.group_is_last:
                self._expand_group0()
            else:
                self._expand(self.group + 1, self.active_slot)

        half = self.current_half
        samples = [sample for beat in self.beats for sample in beat]
        weights = self.buffer[half]
        output = LayerOutput(
            sos=self.beat_sos,
            layers=combine_subcarrier(samples, weights.weights, self.gains, self.full_range),
            symbol_index=self.symbol_index,
            group=weights.group,
            group_index=self.group_index,
            half=half,
            slot=weights.slot,
        )

        # Advance position
        self.beats = []
        self.beat_sos = False
        self.symbol_index += 1
        self.group_index += 1
        if self.group_index == self.group_length:
            self.group_index = 0
            self.group += 1
            if self.group_is_last:
                self.group = 0
                self.symbol_index = 0
        return output
