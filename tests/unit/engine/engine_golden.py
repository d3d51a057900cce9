#!/usr/bin/env python3
"""Stimulus and expected unload beats for the engine unit testbench."""

import argparse
import math
import random
from collections import Counter
from pathlib import Path

PART_BITS = 20
THRESHOLD_TWIDDLE = 92672
THRESHOLD_MIDDLE = 65520
PASSES = ("F1", "F2", "M", "I2", "I3")


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude(value):
    return value if value >= 0 else -value - 1


def rotate(sample, quarter_turns):
    real, imag = sample
    for _ in range(quarter_turns % 4):
        real, imag = -imag, real
    return real, imag


def radix4(inputs, inverse):
    # forward outputs use (-i)**(j*k), inverse outputs i**(j*k)
    sign = 1 if inverse else -1
    outputs = []
    for k in range(4):
        terms = [rotate(inputs[j], sign * j * k) for j in range(4)]
        outputs.append((sum(t[0] for t in terms), sum(t[1] for t in terms)))
    return outputs


def twiddle_product(sample, twiddle, conjugate):
    a, b = sample
    wr, wi = twiddle
    half = 1 << 14
    if conjugate:
        return (a * wr + b * wi + half) >> 15, (b * wr - a * wi + half) >> 15
    return (a * wr - b * wi + half) >> 15, (a * wi + b * wr + half) >> 15


def positions(stage, butterfly):
    if stage == 1:
        return [butterfly + 16 * j for j in range(4)]
    if stage == 2:
        return [16 * (butterfly >> 2) + (butterfly & 3) + 4 * j for j in range(4)]
    return [4 * butterfly + j for j in range(4)]


def twiddle_power(stage, butterfly, output):
    return butterfly * output if stage == 1 else 4 * (butterfly & 3) * output


class Tables:
    def __init__(self, twiddles, coefficients, set_exponents, set_odd):
        self.twiddles = twiddles
        self.coefficients = coefficients
        self.set_exponents = set_exponents
        self.set_odd = set_odd

    def twiddle_words(self):
        words = [0] * 16
        for (stage, butterfly, output), (real, imag) in self.twiddles.items():
            field = (real & 0xFFFF) | (imag & 0xFFFF) << 16
            words[8 * (stage - 1) + (butterfly >> 1)] |= field << (96 * (butterfly & 1) + 32 * (output - 1))
        return words

    def coefficient_words(self):
        words = [0] * 64
        for set_index, values in enumerate(self.coefficients):
            for bin_index, value in enumerate(values):
                middle = bin_index & 15
                bit = 64 * (middle & 3) + 16 * (bin_index >> 4)
                words[4 * set_index + (middle >> 2)] |= (value & 0xFFFF) << bit
        return words

    def set_config(self):
        config = 0
        for set_index in range(16):
            field = (self.set_exponents[set_index] & 15) | int(self.set_odd[set_index]) << 4
            config |= field << (5 * set_index)
        return config


def run_pass(name, data, set_index, tables, wrong):
    result = list(data)
    for butterfly in range(16):
        if name == "M":
            places = positions(3, butterfly)
            bins = radix4([data[p] for p in places], inverse=False)
            middle = (butterfly >> 2) + 4 * (butterfly & 3)
            for j in range(4):
                coefficient = tables.coefficients[set_index][middle + 16 * j]
                half = 0 if wrong else 1 << 14
                real, imag = ((part * coefficient + half) >> 15 for part in bins[j])
                bins[j] = (-imag, real) if tables.set_odd[set_index] else (real, imag)
            outputs = radix4(bins, inverse=True)
        elif name in ("F1", "F2"):
            stage = 1 if name == "F1" else 2
            places = positions(stage, butterfly)
            outputs = radix4([data[p] for p in places], inverse=False)
            for k in (1, 2, 3):
                outputs[k] = twiddle_product(outputs[k], tables.twiddles[(stage, butterfly, k)], conjugate=False)
        else:
            stage = 2 if name == "I2" else 1
            places = positions(stage, butterfly)
            inputs = [data[p] for p in places]
            for k in (1, 2, 3):
                inputs[k] = twiddle_product(inputs[k], tables.twiddles[(stage, butterfly, k)], conjugate=True)
            outputs = radix4(inputs, inverse=True)
        for place, value in zip(places, outputs):
            result[place] = value
    return result


def transform(samples, exponent, set_index, tables, shifts, wrong=False):
    data = [(real << 2, imag << 2) for real, imag in samples]
    accumulator = exponent
    for name in PASSES:
        maximum = max(max(magnitude(real), magnitude(imag)) for real, imag in data)
        threshold = THRESHOLD_MIDDLE if name == "M" else THRESHOLD_TWIDDLE
        shift = next((s for s in range(3) if maximum < threshold << s), 3)
        shifts[(name, shift)] += 1
        accumulator += shift
        if name == "M":
            accumulator += tables.set_exponents[set_index]
        data = [(real >> shift, imag >> shift) for real, imag in data]
        data = run_pass(name, data, set_index, tables, wrong)
        data = [(wrap(real, PART_BITS), wrap(imag, PART_BITS)) for real, imag in data]
    output = [tuple(min((part + 8) >> 4, 32767) for part in sample) for sample in data]
    return output, max(-128, min(127, accumulator - 4))


# stimulus

def standard_twiddles():
    twiddles = {}
    for stage in (1, 2):
        for butterfly in range(16):
            for output in (1, 2, 3):
                angle = 2 * math.pi * twiddle_power(stage, butterfly, output) / 64
                twiddles[(stage, butterfly, output)] = (round(32767 * math.cos(angle)), round(-32767 * math.sin(angle)))
    return twiddles


def random_twiddles(generator):
    return {(stage, butterfly, output): (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
            for stage in (1, 2) for butterfly in range(16) for output in (1, 2, 3)}


def make_tables(generator, random_table):
    coefficients = []
    for set_index in range(16):
        if set_index == 0:
            values = [32767] * 64
        elif set_index == 1:
            # (1, 1, 0, -1) on the four bins of every middle butterfly
            values = [(32767, 32767, 0, -32768)[bin_index >> 4] for bin_index in range(64)]
        else:
            values = [generator.randint(-32768, 32767) for _ in range(64)]
        coefficients.append(values)
    set_exponents = [generator.randint(-8, 7) for _ in range(16)]
    set_exponents[2], set_exponents[3] = -8, 7
    set_odd = [set_index % 2 == 1 for set_index in range(16)]
    twiddles = random_twiddles(generator) if random_table else standard_twiddles()
    return Tables(twiddles, coefficients, set_exponents, set_odd)


def make_pencil(kind, generator):
    if kind == "random":
        return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64)]
    if kind == "small":
        return [(generator.randint(-2000, 2000), generator.randint(-2000, 2000)) for _ in range(64)]
    if kind == "positive":
        return [(32767, 32767)] * 64
    if kind == "negative":
        return [(-32768, -32768)] * 64
    if kind == "tone":
        k = generator.randint(0, 63)
        return [(round(32767 * math.cos(2 * math.pi * k * n / 64)), round(32767 * math.sin(2 * math.pi * k * n / 64)))
                for n in range(64)]
    if kind == "spike":
        samples = [(0, 0)] * 64
        samples[generator.randint(0, 63)] = (-32768, 32767)
        return samples
    return [(0, 0)] * 64


KINDS = ("random", "positive", "small", "tone", "negative", "spike", "zero")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pencils", type=int, default=28)
    parser.add_argument("--random-tables", action="store_true", help="twiddles with any Q1.15 value, beyond magnitude 1")
    parser.add_argument("--wrong", action="store_true", help="truncate instead of rounding in the lanes")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    tables = make_tables(generator, arguments.random_tables)
    shifts = Counter()
    headers, data, exponents, expected = [], [], [], []
    for pencil in range(arguments.pencils):
        samples = make_pencil(KINDS[pencil % len(KINDS)], generator)
        exponent = (127, -128)[pencil] if pencil < 2 else generator.randint(-128, 127)
        set_index = pencil % 16
        from_corner_turn = generator.random() < 0.5
        output, output_exponent = transform(samples, exponent, set_index, tables, shifts, arguments.wrong)
        headers.append(int(from_corner_turn) << 12 | set_index << 8 | exponent & 0xFF)
        exponents.append(output_exponent & 0xFF)
        for beat in range(16):
            data.append(pack(samples[4 * beat:4 * beat + 4]))
            expected.append(pack(output[4 * beat:4 * beat + 4]))

    arguments.out.mkdir(parents=True, exist_ok=True)
    write(arguments.out / "twiddle.hex", tables.twiddle_words(), 64)
    write(arguments.out / "coefficient.hex", tables.coefficient_words(), 64)
    write(arguments.out / "set_config.hex", [tables.set_config()], 20)
    write(arguments.out / "pencil_header.hex", headers, 4)
    write(arguments.out / "pencil_data.hex", data, 32)
    write(arguments.out / "expected_exponent.hex", exponents, 2)
    write(arguments.out / "expected_data.hex", expected, 32)
    (arguments.out / "pencils").write_text(f"{arguments.pencils}\n")
    print("shifts by pass:", " ".join(f"{name}:{shift}x{count}" for (name, shift), count in sorted(shifts.items())))


def pack(samples):
    word = 0
    for position, (real, imag) in enumerate(samples):
        word |= ((real & 0xFFFF) | (imag & 0xFFFF) << 16) << (32 * position)
    return word


def write(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


if __name__ == "__main__":
    main()
