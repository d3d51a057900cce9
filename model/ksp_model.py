import math
from dataclasses import dataclass, field

PART_BITS = 20
PART_LIMIT = 1 << (PART_BITS - 1)
THRESHOLD_TWIDDLE = 92672
THRESHOLD_MIDDLE = 65520
PASSES = ("F1", "F2", "M", "I2", "I3")
POINTS = 64
BEATS = 16
ROWS = 64


# integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return max(-128, min(127, value))


def magnitude(value):
    return value if value >= 0 else -value - 1


def block_shift(maximum, threshold):
    for shift in range(3):
        if maximum < threshold << shift:
            return shift
    return 3


def q15_product(value, factor):
    return (value * factor + (1 << 14)) >> 15


# tables and set registers

def twiddle_power(stage, butterfly, output):
    if stage == 1:
        return butterfly * output
    return 4 * (butterfly & 3) * output


def round_half_away(value):
    return int(value + 0.5) if value >= 0 else -int(-value + 0.5)


def standard_twiddle(power):
    angle = 2 * math.pi * power / POINTS
    return (round_half_away(32767 * math.cos(angle)),
            round_half_away(-32767 * math.sin(angle)))


def twiddle_words(twiddle=standard_twiddle):
    words = [0] * 16
    for stage in (1, 2):
        for butterfly in range(16):
            for output in (1, 2, 3):
                real, imaginary = twiddle(twiddle_power(stage, butterfly, output))
                field_value = (real & 0xFFFF) | (imaginary & 0xFFFF) << 16
                bit = 96 * (butterfly & 1) + 32 * (output - 1)
                words[8 * (stage - 1) + (butterfly >> 1)] |= field_value << bit
    return words


def coefficient_words(sets):
    words = [0] * 64
    for set_index, coefficients in sets.items():
        for bin_index, value in enumerate(coefficients):
            quarter = 16 * set_index + (bin_index & 15)
            bit = 64 * (quarter & 3) + 16 * (bin_index >> 4)
            words[quarter >> 2] |= (value & 0xFFFF) << bit
    return words


def set_register(exponent, odd):
    return (exponent & 0xF) | (int(odd) << 4)


class Tables:
    def __init__(self, twiddle, coefficient, set_registers):
        self.twiddle_words = list(twiddle)
        self.coefficient_words = list(coefficient)
        self.set_registers = list(set_registers)

    def twiddle(self, stage, butterfly, output):
        word = self.twiddle_words[8 * (stage - 1) + (butterfly >> 1)]
        field_value = word >> (96 * (butterfly & 1) + 32 * (output - 1))
        return signed(field_value, 16), signed(field_value >> 16, 16)

    def coefficient(self, set_index, bin_index):
        quarter = 16 * set_index + (bin_index & 15)
        word = self.coefficient_words[quarter >> 2]
        return signed(word >> (64 * (quarter & 3) + 16 * (bin_index >> 4)), 16)

    def set_exponent(self, set_index):
        return signed(self.set_registers[set_index], 4)

    def set_odd(self, set_index):
        return bool(self.set_registers[set_index] >> 4 & 1)


# butterflies

def forward_butterfly(inputs):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = inputs
    return [
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
    ]


def inverse_butterfly(inputs):
    # the adjoint swaps outputs 1 and 3 of the forward butterfly
    outputs = forward_butterfly(inputs)
    return [outputs[0], outputs[3], outputs[2], outputs[1]]


def twiddle_multiply(sample, twiddle, conjugate=False):
    a, b = sample
    real, imaginary = twiddle
    if conjugate:
        return ((a * real + b * imaginary + (1 << 14)) >> 15,
                (b * real - a * imaginary + (1 << 14)) >> 15)
    return ((a * real - b * imaginary + (1 << 14)) >> 15,
            (a * imaginary + b * real + (1 << 14)) >> 15)


def butterfly_positions(stage, butterfly):
    if stage == 1:
        return [butterfly + 16 * j for j in range(4)]
    if stage == 2:
        return [16 * (butterfly >> 2) + (butterfly & 3) + 4 * j for j in range(4)]
    return [4 * butterfly + j for j in range(4)]


def middle_bin(butterfly, j):
    return (butterfly >> 2) + 4 * (butterfly & 3) + 16 * j


# passes

def forward_pass(data, stage, tables):
    result = list(data)
    for butterfly in range(16):
        positions = butterfly_positions(stage, butterfly)
        outputs = forward_butterfly([data[p] for p in positions])
        for output in (1, 2, 3):
            outputs[output] = twiddle_multiply(outputs[output], tables.twiddle(stage, butterfly, output))
        for position, value in zip(positions, outputs):
            result[position] = value
    return result


def inverse_pass(data, stage, tables):
    result = list(data)
    for butterfly in range(16):
        positions = butterfly_positions(stage, butterfly)
        inputs = [data[p] for p in positions]
        for output in (1, 2, 3):
            inputs[output] = twiddle_multiply(inputs[output], tables.twiddle(stage, butterfly, output), conjugate=True)
        for position, value in zip(positions, inverse_butterfly(inputs)):
            result[position] = value
    return result


def middle_pass(data, set_index, tables):
    odd = tables.set_odd(set_index)
    result = list(data)
    for butterfly in range(16):
        positions = butterfly_positions(3, butterfly)
        bins = forward_butterfly([data[p] for p in positions])
        for j in range(4):
            coefficient = tables.coefficient(set_index, middle_bin(butterfly, j))
            real, imaginary = (q15_product(part, coefficient) for part in bins[j])
            bins[j] = (-imaginary, real) if odd else (real, imaginary)
        for position, value in zip(positions, inverse_butterfly(bins)):
            result[position] = value
    return result


def run_pass(name, data, set_index, tables):
    if name == "F1":
        return forward_pass(data, 1, tables)
    if name == "F2":
        return forward_pass(data, 2, tables)
    if name == "M":
        return middle_pass(data, set_index, tables)
    if name == "I2":
        return inverse_pass(data, 2, tables)
    return inverse_pass(data, 1, tables)


# pencil

@dataclass
class PencilTrace:
    shifts: list = field(default_factory=list)
    maxima: list = field(default_factory=list)
    overflow: bool = False
    accumulator: int = 0


def buffer_maximum(data):
    return max(max(magnitude(real), magnitude(imaginary)) for real, imaginary in data)


def unload_round(value):
    return min((value + 8) >> 4, 32767)


def transform_pencil(samples, exponent, set_index, tables):
    """Return the 64 output samples, the output exponent and a trace of one pencil."""
    trace = PencilTrace()
    data = [(real << 2, imaginary << 2) for real, imaginary in samples]
    maximum = buffer_maximum(data)
    trace.maxima.append(maximum)
    accumulator = exponent

    for name in PASSES:
        threshold = THRESHOLD_MIDDLE if name == "M" else THRESHOLD_TWIDDLE
        shift = block_shift(maximum, threshold)
        accumulator += shift
        if name == "M":
            accumulator += tables.set_exponent(set_index)
        shifted = [(real >> shift, imaginary >> shift) for real, imaginary in data]
        exact = run_pass(name, shifted, set_index, tables)

        # out-of-range tables wrap rather than saturate
        trace.overflow |= any(not -PART_LIMIT <= part < PART_LIMIT for sample in exact for part in sample)
        data = [(signed(real, PART_BITS), signed(imaginary, PART_BITS)) for real, imaginary in exact]
        maximum = buffer_maximum(data)
        trace.shifts.append(shift)
        trace.maxima.append(maximum)

    trace.accumulator = accumulator
    output = [(unload_round(real), unload_round(imaginary)) for real, imaginary in data]
    return output, sat8(accumulator - 4), trace


# plane

@dataclass
class Pencil:
    exponent: int
    index: int
    tag: int
    xset: int
    yset: int
    samples: list
    malformed: bool = False


@dataclass
class PlaneResult:
    row_exponents: list
    exponent_maximum: int
    columns: list
    column_exponents: list
    traces: list


def align(sample, shift):
    return sample[0] >> shift, sample[1] >> shift


def transform_plane(rows, tables):
    traces = []
    row_outputs = []
    row_exponents = []
    for row in rows:
        output, exponent, trace = transform_pencil(row.samples, row.exponent, row.xset, tables)
        row_outputs.append(output)
        row_exponents.append(exponent)
        traces.append(trace)

    # corner-turn alignment
    exponent_maximum = max(row_exponents)
    shifts = [min(exponent_maximum - exponent, 15) for exponent in row_exponents]
    yset = rows[0].yset
    columns = []
    column_exponents = []
    for column in range(POINTS):
        samples = [align(row_outputs[row][column], shifts[row]) for row in range(ROWS)]
        output, exponent, trace = transform_pencil(samples, exponent_maximum, yset, tables)
        columns.append(output)
        column_exponents.append(exponent)
        traces.append(trace)
    return PlaneResult(row_exponents, exponent_maximum, columns, column_exponents, traces)


# NoC packets

def pack_beat(samples):
    data = 0
    for position, (real, imaginary) in enumerate(samples):
        data |= ((real & 0xFFFF) | (imaginary & 0xFFFF) << 16) << (32 * position)
    return data


def unpack_beat(data):
    return [(signed(data >> (32 * position), 16), signed(data >> (32 * position + 16), 16))
            for position in range(4)]


def pack_header(exponent, index, tag, xset, yset):
    return (exponent & 0xFF) | (index & 63) << 8 | (tag & 0xFF) << 16 | (xset & 15) << 24 | (yset & 15) << 28


def unpack_header(data):
    return {
        "exponent": signed(data, 8),
        "index": data >> 8 & 63,
        "tag": data >> 16 & 0xFF,
        "xset": data >> 24 & 15,
        "yset": data >> 28 & 15,
    }


def packet_beats(pencil):
    beats = [(1, 0, pack_header(pencil.exponent, pencil.index, pencil.tag, pencil.xset, pencil.yset))]
    for beat in range(BEATS):
        beats.append((0, int(beat == BEATS - 1), pack_beat(pencil.samples[4 * beat:4 * beat + 4])))
    return beats


def ingress_pencils(beats, resync=False):
    """Split an ingress stream into pencils, repairing packets of the wrong length.

    Returns the pencils and the number of repairs. With resync, as after a core
    reset, every beat before the first header of row 0 is dropped uncounted.
    """
    pencils = []
    repairs = 0
    position = 0
    count = len(beats)
    if resync:
        while position < count and not (beats[position][0] and beats[position][2] >> 8 & 63 == 0):
            position += 1

    while position < count:
        first, last, header = beats[position]
        position += 1

        # no first where a header is due: drop up to the next first
        if not first:
            repairs += 1
            while position < count and not beats[position][0]:
                position += 1
            continue

        pencil = Pencil(samples=[(0, 0)] * POINTS, **unpack_header(header))
        beat = 0
        while not last and beat < BEATS:
            if position == count:
                return pencils, repairs
            if beats[position][0]:
                break
            _, last, data = beats[position]
            position += 1
            pencil.samples[4 * beat:4 * beat + 4] = unpack_beat(data)
            beat += 1

        # short packets keep zeros, long ones lose their tail up to a last or a first
        pencil.malformed = beat < BEATS or not last
        if beat == BEATS and not last:
            while position < count and not beats[position][0]:
                position += 1
                if beats[position - 1][1]:
                    break
        repairs += pencil.malformed
        pencils.append(pencil)
    return pencils, repairs


def egress_beats(result, plane_header):
    beats = []
    for column in range(POINTS):
        header = pack_header(result.column_exponents[column], column, plane_header.tag,
                             plane_header.xset, plane_header.yset)
        beats.append((1, 0, header))
        samples = result.columns[column]
        for beat in range(BEATS):
            beats.append((0, int(beat == BEATS - 1), pack_beat(samples[4 * beat:4 * beat + 4])))
    return beats


@dataclass
class StreamResult:
    egress: list
    pencils: list
    planes: list
    malformed: int


def run_stream(ingress, tables, resync=False, plane_tables=None):
    """Egress of a stream. plane_tables maps a plane number to the tables from that plane on."""
    pencils, repairs = ingress_pencils(ingress, resync)
    plane_tables = plane_tables or {}
    egress = []
    planes = []
    for start in range(0, len(pencils) - ROWS + 1, ROWS):
        tables = plane_tables.get(start // ROWS, tables)
        rows = pencils[start:start + ROWS]
        result = transform_plane(rows, tables)
        planes.append(result)
        egress += egress_beats(result, rows[0])
    return StreamResult(egress, pencils, planes, repairs)
