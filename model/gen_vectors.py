#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : directed-run vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

import ulc_model as m

CASE        = "directed_nprb5"
SEED        = 1
NPRB        = 5
SYMBOLS     = 2
SLOT        = 1
GROUPS_HELD = 3

# G and S per layer: six in the useful range, one that saturates, one that gives zero
GAIN_SHIFTS = [29, 30, 28, 31, 30, 29, 0, 63]


class Source:
    """Deterministic values; getrandbits keeps the stream stable across Python versions."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, count):
        return self.random.getrandbits(count)

    def signed(self, bits):
        # One value in sixteen is a full-scale corner
        if self.bits(4) == 0:
            low = -(1 << (bits - 1))
            return [low, low + 1, -low - 1][self.bits(8) % 3]
        return m.to_signed(self.bits(bits), bits)

    def complex(self, bits):
        return (self.signed(bits), self.signed(bits))


def factor_words(source):
    words = []
    for slot in range(m.SLOTS):
        for entry in range(3 * GROUPS_HELD):
            for bank in range(m.BANKS):
                factors = [source.complex(12) for _ in range(8)]
                words.append((m.factor_address(bank, slot, entry), m.h_word(factors)))
    return words


def register_writes(source):
    writes = []
    for layer, shift in enumerate(GAIN_SHIFTS):
        gain = 1 if shift == 0 else 0x8000 | source.bits(15)
        writes.append((m.REG_GAIN0 + layer, gain | (shift << 16)))
    writes.append((m.REG_NPRB, NPRB))
    writes.append((m.REG_CTRL, 1 | (SLOT << 1)))
    return writes


def header(name, layout, seed):
    return [
        "// gen_vectors.py: python3 model/gen_vectors.py --seed %d" % seed,
        "// %s: %s" % (name, layout),
    ]


def generate(seed=SEED):
    """Return {file name: text} for the directed run."""
    source = Source(seed)
    model = m.UlcModel()

    factors = factor_words(source)
    for address, data in factors:
        model.write_factor(address, data)

    registers = register_writes(source)
    for address, data in registers:
        model.write_register(address, data)

    # Stimulus and responses
    beats = []
    layers = []
    psums = []
    weight_sets = []
    for symbol in range(SYMBOLS):
        for index in range(m.SC_PER_PRB * NPRB):
            samples = [source.complex(16) for _ in range(m.ANTENNAS)]
            sos = index == 0
            for b in range(m.BEATS):
                beats.append((int(sos and b == 0), m.pack_beat(samples[4 * b:4 * b + 4])))
            output = model.subcarrier(samples, sos)
            layers.extend(output.words())

            weights = m.expand_group(model.store, output.slot, output.group)
            if output.group_index == 0:
                weight_sets.append((symbol, output.group, output.slot, weights))
            for row in range(m.ROWS):
                psums.extend(m.row_partial_sums(samples, weights, row))

    files = {}
    prefix = CASE + "_"

    lines = header(prefix + "config.hex",
                   "32-bit counts: factor words, register writes, sample beats, "
                   "layer outputs, weight sets", seed)
    for count in (len(factors), len(registers), len(beats), len(layers), len(weight_sets)):
        lines.append("%08x" % count)
    files[prefix + "config.hex"] = lines

    lines = header(prefix + "factors.hex",
                   "208 bits per write in order: [201:192] fac_addr, [191:0] fac_data", seed)
    for address, data in factors:
        lines.append("%052x" % ((address << 192) | data))
    files[prefix + "factors.hex"] = lines

    lines = header(prefix + "registers.hex",
                   "40 bits per write in order: [39:32] reg_addr, [31:0] reg_wdata", seed)
    for address, data in registers:
        lines.append("%010x" % ((address << 32) | data))
    files[prefix + "registers.hex"] = lines

    lines = header(prefix + "samples.hex",
                   "132 bits per beat in order: [128] samp_sos, [127:0] samp_data", seed)
    for sos, data in beats:
        lines.append("%033x" % ((sos << 128) | data))
    files[prefix + "samples.hex"] = lines

    lines = header(prefix + "layers.hex",
                   "36 bits per layer sample in order: [35] lay_sos, [34:32] lay_layer, "
                   "[31:0] lay_data", seed)
    for sos, layer, data in layers:
        lines.append("%09x" % ((sos << 35) | (layer << 32) | data))
    files[prefix + "layers.hex"] = lines

    lines = header(prefix + "weights.hex",
                   "24 bits {Q, I} per weight, line (set*8 + layer)*32 + antenna, sets in "
                   "order of use: " + ", ".join("symbol %d group %d slot %d" % item[:3]
                                                for item in weight_sets), seed)
    for item in weight_sets:
        weights = item[3]
        for layer in range(m.LAYERS):
            for antenna in range(m.ANTENNAS):
                lines.append("%06x" % m.pack_factor(weights[antenna][layer]))
    files[prefix + "weights.hex"] = lines

    lines = header(prefix + "psums.hex",
                   "80 bits {Q[39:0], I[39:0]} per row sum, line (subcarrier*4 + row)*8 + layer",
                   seed)
    for value in psums:
        lines.append("%020x" % m.pack_psum(value))
    files[prefix + "psums.hex"] = lines

    return {name: "\n".join(text) + "\n" for name, text in files.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the directed-run vectors.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in generate(arguments.seed).items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
