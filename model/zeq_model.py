#!/usr/bin/env python3
# Zenith-EQ bit-exact model

import sys
from pathlib import Path

# Fraction bits of the stored quantities
FRAC_SAMPLE = 15
FRAC_TILE = 13
FRAC_SOLVE = 15
FRAC_BACK = 10
FRAC_WEIGHT = 8
BACK_ALIGN = FRAC_TILE + FRAC_WEIGHT - FRAC_SOLVE
BACK_ROUND = FRAC_TILE + FRAC_WEIGHT - FRAC_BACK

# Operation codes
OP_PILOT = 1
OP_INTERP = 2
OP_WEIGHTS = 3
OP_EQUALIZE = 4

# Register byte addresses
REG_NOISE_VAR = 0x008
REG_CHUNK_SIZE = 0x00C

# Sticky STATUS bits
STATUS_OPCODE_ERR = 1 << 8
STATUS_FRAME_ERR = 1 << 9
STATUS_NORM_ERR = 1 << 10
STATUS_CFG_ERR = 1 << 11


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj(x):
    return (x[0], -x[1])


def scale(x, y, shift):
    # Round and saturate a full-width complex product
    product = cmul(x, y)
    return (sat16(rnd(product[0], shift)), sat16(rnd(product[1], shift)))


def magnitude_bits(value):
    # Bit length of a two's-complement value without its sign
    return (value if value >= 0 else ~value).bit_length()


def isqrt(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) // 2 * 2)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def seed_entry(index):
    # Reciprocal square root of the index midpoint, 10 fraction bits
    return (isqrt((1 << 29) // (2 * index + 1)) + 1) >> 1


SEED = {index: seed_entry(index) for index in range(64, 256)}


def rsqrt(value):
    # Returns mantissa (Q1.15), exponent, normalized input and a zero flag
    if value == 0:
        return 32767, 0, 0, True
    exponent = (value.bit_length() - 1) // 2
    if 2 * exponent >= 14:
        mantissa_in = value >> (2 * exponent - 14)
    else:
        mantissa_in = value << (14 - 2 * exponent)
    seed = SEED[mantissa_in >> 8]
    seed_square = seed * seed
    product = mantissa_in * seed_square
    correction = 3 * (1 << 16) - (product >> 18)
    refined = seed * correction
    mantissa = min((refined + 2048) >> 12, 32767)
    return mantissa, exponent, mantissa_in, False


def sigma_code(noise_var):
    # Q3.13 code of sqrt(noise_var / 2^16), rounded to nearest
    value = noise_var << 10
    root = isqrt(value)
    if value - root * root > root:
        root += 1
    return root


class TracedRow(list):
    """Tile row that records every write in the owner's trace."""

    def __init__(self, values, row, trace):
        super().__init__(values)
        self.row = row
        self.trace = trace

    def __setitem__(self, col, value):
        super().__setitem__(col, value)
        self.trace.append((self.row, col, value))


class WeightSet:
    """Weights of one subcarrier, with the intermediate values kept."""

    def __init__(self, channel, noise_var, trace=None):
        self.trace = [] if trace is None else trace
        self.norm_error = False
        self.diagonal = []
        tile = [TracedRow([None] * 4, row, self.trace) for row in range(8)]
        sigma = sigma_code(noise_var)

        # Load H and the noise rows
        for row in range(4):
            for col in range(4):
                entry = channel[row][col]
                tile[row][col] = (rnd(entry[0], 2), rnd(entry[1], 2))
        for row in range(4):
            for col in range(4):
                tile[row + 4][col] = (sigma, 0) if row == col else (0, 0)

        # Householder column steps
        for j in range(4):
            self.column_step(tile, j)
        self.tile_after_qr = [list(row) for row in tile]

        # Reload H into rows 4 to 7
        for antenna in range(4):
            for col in range(4):
                tile[antenna + 4][col] = channel[antenna][col]

        # Triangular solves, one antenna column per lane
        self.weights = [[None] * 4 for _ in range(4)]
        for antenna in range(4):
            column = self.solve(tile, antenna)
            for layer in range(4):
                self.weights[layer][antenna] = column[layer]

    def column_step(self, tile, j):
        x_lead = tile[j][j]
        norm = sum(cmul(conj(tile[row][j]), tile[row][j])[0] for row in range(j, 8))
        lead = cmul(conj(x_lead), x_lead)[0]
        norm_mant, norm_exp, _, norm_zero = rsqrt(norm)
        lead_mant, lead_exp, lead_norm, lead_zero = rsqrt(lead)
        if norm_zero:
            self.norm_error = True

        # Reciprocal of the conjugate diagonal
        product = (lead_mant * norm_mant) >> 15
        if lead_zero:
            diag = (-norm_mant, 0)
        else:
            diag = (sat16(rnd(-(x_lead[0] * product), lead_exp)),
                    sat16(rnd(-(x_lead[1] * product), lead_exp)))
            diag = (max(diag[0], -32767), max(diag[1], -32767))
        self.diagonal.append((diag, norm_exp))
        if j == 3:
            return

        # Leading entry scale and tau
        gap = norm_exp - lead_exp
        lead_scale = (lead_mant + (norm_mant >> gap)) >> 1
        if lead_zero:
            ratio = 0
        else:
            ratio = min((lead_norm * product) >> (14 + gap), 32768)
        tau_root, _, _, _ = rsqrt((32768 + ratio) << 1)
        tau = (tau_root * tau_root) >> 15

        # Reflector
        for row in range(j, 8):
            if row != j:
                tile[row][j] = scale(tile[row][j], (norm_mant, 0), 2 + norm_exp)
            elif lead_zero:
                tile[row][j] = (1 << FRAC_TILE, 0)
            else:
                tile[row][j] = scale(tile[row][j], (lead_scale, 0), 1 + lead_exp)

        # Updates of the columns to the right
        for k in range(j + 1, 4):
            dot_re = 0
            dot_im = 0
            for row in range(j, 8):
                term = cmul(conj(tile[row][j]), tile[row][k])
                dot_re += term[0]
                dot_im += term[1]
            shift = max(0, max(magnitude_bits(dot_re), magnitude_bits(dot_im)) - 15)
            coeff = (rnd((dot_re >> shift) * tau, 15), rnd((dot_im >> shift) * tau, 15))
            for row in range(j, 8):
                term = cmul(tile[row][j], coeff)
                entry = tile[row][k]
                tile[row][k] = (sat16(entry[0] + rnd(-term[0], 26 - shift)),
                                sat16(entry[1] + rnd(-term[1], 26 - shift)))

    def solve(self, tile, antenna):
        row = antenna + 4
        diag = [conj(value[0]) for value in self.diagonal]
        diag_exp = [value[1] for value in self.diagonal]

        # Forward substitution for conj(z)
        z = [None] * 4
        z[0] = scale(tile[row][0], diag[0], 2 + diag_exp[0])
        self.trace.append((row, 0, z[0]))
        for l in range(1, 4):
            acc = [tile[row][l][0] << 13, tile[row][l][1] << 13]
            for k in range(l):
                term = cmul(z[k], tile[k][l])
                acc[0] -= term[0]
                acc[1] -= term[1]
            partial = (sat16(rnd(acc[0], 15)), sat16(rnd(acc[1], 15)))
            z[l] = scale(partial, diag[l], diag_exp[l])
            self.trace += [(row, l, partial), (row, l, z[l])]

        # Back substitution for the weight column
        w = [None] * 4
        w[3] = scale(conj(z[3]), diag[3], FRAC_SOLVE + 2 - FRAC_WEIGHT + diag_exp[3])
        self.trace.append((row, 3, w[3]))
        for l in range(2, -1, -1):
            lead = conj(z[l])
            acc = [lead[0] << BACK_ALIGN, lead[1] << BACK_ALIGN]
            for k in range(l + 1, 4):
                term = cmul(w[k], tile[l][k])
                acc[0] -= term[0]
                acc[1] -= term[1]
            partial = (sat16(rnd(acc[0], BACK_ROUND)), sat16(rnd(acc[1], BACK_ROUND)))
            w[l] = scale(partial, diag[l], FRAC_BACK + 2 - FRAC_WEIGHT + diag_exp[l])
            self.trace += [(row, l, partial), (row, l, w[l])]
        return w


def equalize(weights, sample):
    out = []
    for layer in range(4):
        acc_re = 0
        acc_im = 0
        for antenna in range(4):
            term = cmul(weights[layer][antenna], sample[antenna])
            acc_re += term[0]
            acc_im += term[1]
        out.append((sat16(rnd(acc_re, FRAC_WEIGHT)), sat16(rnd(acc_im, FRAC_WEIGHT))))
    return out


def interpolate(previous, following, offset, spacing):
    log_spacing = spacing.bit_length() - 1
    out = []
    for part in range(2):
        diff = following[part] - previous[part]
        out.append(sat16(previous[part] + ((offset * diff + spacing // 2) >> log_spacing)))
    return tuple(out)


# Word packing
def to_s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_word(word):
    return [(to_s16(word >> (32 * e)), to_s16(word >> (32 * e + 16))) for e in range(4)]


def pack_word(entries):
    word = 0
    for e, (re, im) in enumerate(entries):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * e)
    return word


def decode_op(word):
    return {
        "opcode": (word >> 60) & 0xF,
        "spacing": 4 if (word >> 52) & 1 else 2,
        "wbank": (word >> 50) & 1,
        "cbank": (word >> 49) & 1,
        "pbank": (word >> 48) & 1,
        "symbols": ((word >> 16) & 0xF) + 1,
        "tag": word & 0xFFFF,
    }


def encode_op(opcode, spacing=4, wbank=0, cbank=0, pbank=0, symbols=1, tag=0):
    if not 1 <= symbols <= 16:
        raise ValueError(f"an EQUALIZE covers 1 to 16 symbols, not {symbols}")
    word = (opcode & 0xF) << 60
    word |= (1 if spacing == 4 else 0) << 52
    word |= wbank << 50 | cbank << 49 | pbank << 48
    word |= (symbols - 1) << 16 | (tag & 0xFFFF)
    return word


class Slice:
    """Register and operation level model of the slice."""

    def __init__(self):
        self.noise_var = 0
        self.chunk_size = 64
        self.status = 0
        self.pilot_bank = [[0] * 256, [0] * 256]
        self.channel_bank = [[0] * 256, [0] * 256]
        self.weight_bank = [[0] * 256, [0] * 256]
        self.weight_sets = [[None] * 64, [None] * 64]
        self.pilot_beats = []
        self.sample_beats = []
        self.output = []
        self.eq_count = 0
        self.eq_tag = 0

    def write_register(self, addr, data):
        addr &= 0xFFC
        if addr == REG_NOISE_VAR:
            self.noise_var = data & 0xFFFF
        elif addr == REG_CHUNK_SIZE:
            if 1 <= data <= 64:
                self.chunk_size = data
            else:
                self.status |= STATUS_CFG_ERR

    def take(self, stream, count):
        beats = []
        for index in range(count):
            last, data = stream.pop(0)
            if last != (index == count - 1):
                self.status |= STATUS_FRAME_ERR
            beats.append(data)
        return beats

    def run_op(self, word):
        op = decode_op(word)
        size = self.chunk_size
        spacing = op["spacing"]
        if op["opcode"] == OP_PILOT:
            estimates = -(-size // spacing) + 1
            beats = self.take(self.pilot_beats, 4 * estimates)
            bank = self.pilot_bank[op["pbank"]]
            for index, data in enumerate(beats):
                bank[index] = data
        elif op["opcode"] == OP_INTERP:
            pilots = self.pilot_bank[op["pbank"]]
            bank = self.channel_bank[op["cbank"]]
            for k in range(size):
                m, offset = divmod(k, spacing)
                for col in range(4):
                    previous = unpack_word(pilots[4 * m + col])
                    following = unpack_word(pilots[4 * (m + 1) + col])
                    bank[4 * k + col] = pack_word(
                        [interpolate(previous[e], following[e], offset, spacing) for e in range(4)])
        elif op["opcode"] == OP_WEIGHTS:
            channels = self.channel_bank[op["cbank"]]
            bank = self.weight_bank[op["wbank"]]
            for k in range(size):
                columns = [unpack_word(channels[4 * k + col]) for col in range(4)]
                channel = [[columns[col][row] for col in range(4)] for row in range(4)]
                result = WeightSet(channel, self.noise_var)
                if result.norm_error:
                    self.status |= STATUS_NORM_ERR
                self.weight_sets[op["wbank"]][k] = result
                for layer in range(4):
                    bank[4 * k + layer] = pack_word(result.weights[layer])
        elif op["opcode"] == OP_EQUALIZE:
            bank = self.weight_bank[op["wbank"]]
            for _ in range(op["symbols"]):
                beats = self.take(self.sample_beats, size)
                for k, data in enumerate(beats):
                    weights = [unpack_word(bank[4 * k + layer]) for layer in range(4)]
                    x = equalize(weights, unpack_word(data))
                    self.output.append((1 if k == size - 1 else 0, pack_word(x)))
            self.eq_count += 1
            self.eq_tag = op["tag"]
        else:
            self.status |= STATUS_OPCODE_ERR


def run(config, ops, pilots, samples):
    model = Slice()
    model.pilot_beats = list(pilots)
    model.sample_beats = list(samples)
    for index, word in enumerate(ops):
        for op_index, addr, data in config:
            if op_index == index:
                model.write_register(addr, data)
        model.run_op(word)
    return model


# Case files
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(directory):
    directory = Path(directory)
    config = [((v >> 44) & 0xFFFF, (v >> 32) & 0xFFF, v & 0xFFFFFFFF)
              for v in read_hex(directory / "config.hex")]
    ops = read_hex(directory / "ops.hex")
    pilots = [(v >> 128, v & ((1 << 128) - 1)) for v in read_hex(directory / "pilots.hex")]
    samples = [(v >> 128, v & ((1 << 128) - 1)) for v in read_hex(directory / "samples.hex")]
    expect = [(v >> 128, v & ((1 << 128) - 1)) for v in read_hex(directory / "expect.hex")]
    counts = read_hex(directory / "counts.hex")
    return config, ops, pilots, samples, expect, counts


def main(argv):
    # Rerun every named case and compare with its expected beats
    failures = 0
    for name in argv[1:]:
        config, ops, pilots, samples, expect, counts = read_case(name)
        model = run(config, ops, pilots, samples)
        same = model.output == expect and model.status == counts[5]
        left = len(model.pilot_beats) + len(model.sample_beats)
        print(f"{name}: {len(model.output)} beats, status 0x{model.status:03x}, "
              f"{'matches' if same else 'DIFFERS from'} the case files"
              + (f", {left} stream beats left over" if left else ""))
        same = same and not left
        failures += 0 if same else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
