import filecmp
import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

import gen_vectors
import ksp_model as km

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
CASES_DIRECTORY = os.path.join(MODEL_DIRECTORY, "..", "tests", "cases")
FILES = ("ingress.hex", "egress.hex", "twiddle.hex", "coefficient.hex", "sets.hex", "case.hex")
PENCIL_ERROR_LIMIT = 1e-3
PLANE_ERROR_LIMIT = 5e-3


# floating-point reference

def operator(values, tables, set_index):
    coefficients = np.array([tables.coefficient(set_index, k) for k in range(km.POINTS)]) / 32768
    if tables.set_odd(set_index):
        coefficients = coefficients * 1j
    scale = 2.0 ** tables.set_exponent(set_index)
    return scale * np.fft.ifft(coefficients * np.fft.fft(values, axis=-1), axis=-1)


def as_complex(samples, exponent):
    return np.array([complex(real, imaginary) for real, imaginary in samples]) * 2.0 ** exponent


def relative_error(value, reference):
    return np.linalg.norm(value - reference) / np.linalg.norm(reference)


def plane_reference(rows, tables):
    values = np.array([operator(as_complex(row.samples, row.exponent), tables, row.xset) for row in rows])
    return operator(values.T, tables, rows[0].yset)


def plane_values(result):
    return np.array([as_complex(column, exponent)
                     for column, exponent in zip(result.columns, result.column_exponents)])


def check_plane(rows, tables, limit=PLANE_ERROR_LIMIT):
    result = km.transform_plane(rows, tables)
    error = relative_error(plane_values(result), plane_reference(rows, tables))
    assert error < limit, f"plane error {error:.2e} over {limit:.0e}"
    return result


def random_tables(rng, odd_sets=(1, 3)):
    sets = {index: gen_vectors.random_coefficients(rng) for index in range(4)}
    registers = [0] * 16
    for index in sets:
        registers[index] = km.set_register(rng.randint(-3, 3), index in odd_sets)
    return km.Tables(km.twiddle_words(), km.coefficient_words(sets), registers)


# arithmetic against numpy

def test_pencils_match_fft():
    rng = random.Random(1)
    tables = random_tables(rng)
    for trial in range(40):
        set_index = trial % 4
        exponent = rng.randint(-20, 20)
        samples = gen_vectors.random_samples(rng)
        output, output_exponent, _ = km.transform_pencil(samples, exponent, set_index, tables)
        reference = operator(as_complex(samples, exponent), tables, set_index)
        error = relative_error(as_complex(output, output_exponent), reference)
        assert error < PENCIL_ERROR_LIMIT, f"trial {trial}: error {error:.2e}"


def test_planes_match_fft():
    for name in ("workload", "small", "malformed", "fullscale"):
        case = gen_vectors.CASES[name]()
        pencils = km.ingress_pencils(case.ingress)
        check_plane(pencils[:km.ROWS], case.tables())


def test_derivative_keeps_a_real_field_real():
    case = gen_vectors.case_derivative()
    result = check_plane(case.rows, case.tables())
    values = plane_values(result)
    assert np.abs(values.imag).max() < 1e-2 * np.abs(values.real).max()

    # the x pass alone turns the sine into a real cosine
    tables = case.tables()
    row = case.rows[0]
    output, exponent, _ = km.transform_pencil(row.samples, row.exponent, row.xset, tables)
    first = as_complex(output, exponent)
    cosine = (3 / 32) * 30000 * np.cos(2 * math.pi * 3 * np.arange(km.POINTS) / km.POINTS)
    assert relative_error(first, cosine) < 5e-3

    # coefficients 3/32 and 5/32 are exact at the two bins of the wave
    rows, columns = np.meshgrid(range(km.POINTS), range(km.POINTS), indexing="ij")
    phase = 2 * math.pi * (3 * columns + 5 * rows) / km.POINTS
    expected = -(3 / 32) * (5 / 32) * 30000 * np.sin(phase)
    error = relative_error(values.real.T, expected)
    assert error < 5e-3, f"derivative error {error:.2e}"


# growth and saturation

def check_growth(traces):
    for trace in traces:
        assert not trace.overflow, "20-bit overflow"
        for position, name in enumerate(km.PASSES):
            shifted = trace.maxima[position] >> trace.shifts[position]
            bound = 8 * shifted + 4 if name == "M" else math.floor(4 * math.sqrt(2) * shifted) + 1
            assert trace.maxima[position + 1] <= bound, f"{name} grew past {bound}"
            assert trace.maxima[position + 1] < km.PART_LIMIT


def stream_traces(case):
    result = km.run_stream(case.ingress, case.tables())
    return [trace for plane in result.planes for trace in plane.traces]


def test_growth_bounds_fullscale():
    traces = stream_traces(gen_vectors.case_fullscale())
    check_growth(traces)
    for name in ("F2", "M", "I2"):
        position = km.PASSES.index(name)
        assert any(trace.shifts[position] == 3 for trace in traces), f"no shift of 3 before {name}"
    largest = max(trace.maxima[1 + km.PASSES.index("M")] for trace in traces)
    assert largest > 8 * 65000, "middle pass not driven near its bound"


def test_middle_thresholds_fullscale():
    traces = stream_traces(gen_vectors.case_fullscale())
    before_middle = {trace.maxima[km.PASSES.index("M")] for trace in traces}
    for boundary in (km.THRESHOLD_MIDDLE, 2 * km.THRESHOLD_MIDDLE, 4 * km.THRESHOLD_MIDDLE):
        assert {boundary - 1, boundary} <= before_middle, f"no pencil at the M threshold {boundary}"
    assert km.block_shift(km.THRESHOLD_MIDDLE - 1, km.THRESHOLD_MIDDLE) == 0
    assert km.block_shift(km.THRESHOLD_MIDDLE, km.THRESHOLD_MIDDLE) == 1


def test_growth_bounds_random():
    check_growth(stream_traces(gen_vectors.case_random()) + stream_traces(gen_vectors.case_workload()))


def test_exponents_saturate():
    case = gen_vectors.case_random()
    result = km.run_stream(case.ingress, case.tables())
    traces = [trace for plane in result.planes for trace in plane.traces]
    assert any(trace.accumulator - 4 > 127 for trace in traces)
    assert any(trace.accumulator - 4 < -128 for trace in traces)
    exponents = [exponent for plane in result.planes for exponent in plane.column_exponents]
    assert min(exponents) == -128 and max(exponents) == 127


def test_unload_clamps():
    assert km.unload_round(km.PART_LIMIT - 1) == 32767
    assert km.unload_round(-km.PART_LIMIT) == -32768
    assert km.unload_round(-9) == -1 and km.unload_round(-8) == 0 and km.unload_round(7) == 0


# table formats

def test_table_formats():
    rng = random.Random(7)
    sets = {index: gen_vectors.random_coefficients(rng) for index in (0, 6, 15)}
    words = km.coefficient_words(sets)
    for set_index, coefficients in sets.items():
        for butterfly in range(16):
            word = words[4 * set_index + (butterfly & 3)]
            quarter = butterfly >> 2
            for j in range(4):
                bin_index = (butterfly >> 2) + 4 * (butterfly & 3) + 16 * j
                field_value = km.signed(word >> (64 * quarter + 16 * j), 16)
                assert field_value == coefficients[bin_index]
    twiddles = km.twiddle_words()
    assert all(word >> 192 == 0 for word in twiddles)
    tables = km.Tables(twiddles, words, [0] * 16)
    for butterfly in range(16):
        angle = 2 * math.pi * butterfly * 3 / km.POINTS
        assert tables.twiddle(1, butterfly, 3) == (round(32767 * math.cos(angle)), round(-32767 * math.sin(angle)))


# packet repair

def packet(rng, index, data_beats):
    samples = gen_vectors.random_samples(rng)
    pencil = km.Pencil(rng.randint(-9, 9), index, rng.randint(0, 255), rng.randint(0, 15), rng.randint(0, 15), samples)
    beats = km.packet_beats(pencil)[:1 + data_beats]
    beats += [(0, rng.getrandbits(128)) for _ in range(1 + data_beats - len(beats))]
    beats = [(0, data) for _, data in beats]
    beats[-1] = (1, beats[-1][1])
    return pencil, beats


def check_repair(kept_beats, sent_beats):
    rng = random.Random(sent_beats)
    bad, bad_beats = packet(rng, 0, sent_beats)
    good, good_beats = packet(rng, 1, km.BEATS)
    pencils = km.ingress_pencils(bad_beats + good_beats)
    assert len(pencils) == 2
    repaired, following = pencils
    assert repaired.malformed == (sent_beats != km.BEATS)
    assert (repaired.exponent, repaired.tag, repaired.xset, repaired.yset) == (bad.exponent, bad.tag, bad.xset, bad.yset)
    assert repaired.samples[:4 * kept_beats] == bad.samples[:4 * kept_beats]
    assert repaired.samples[4 * kept_beats:] == [(0, 0)] * (km.POINTS - 4 * kept_beats)
    assert not following.malformed and following.samples == good.samples


def test_packet_repair():
    for sent_beats in range(0, 21):
        check_repair(min(sent_beats, km.BEATS), sent_beats)


def test_malformed_case():
    case = gen_vectors.case_malformed()
    result = km.run_stream(case.ingress, case.tables())
    assert result.malformed == 12
    assert len(result.pencils) == 2 * km.ROWS
    assert len(result.egress) == 2 * km.ROWS * (km.BEATS + 1)
    assert len(case.ingress) != len(result.egress)


# generated vectors

def read_case(directory):
    contents = {}
    for name in FILES:
        with open(os.path.join(directory, name)) as handle:
            contents[name] = handle.read().splitlines()
    return contents


def check_case_files(directory):
    contents = read_case(directory)
    widths = {"ingress.hex": 33, "egress.hex": 33, "twiddle.hex": 64, "coefficient.hex": 64,
              "sets.hex": 2, "case.hex": 8}
    for name, lines in contents.items():
        assert lines[0] == gen_vectors.GENERATED
        assert all(len(line) == widths[name] and int(line, 16) >= 0 for line in lines[1:]), name
    counts = [int(line, 16) for line in contents["case.hex"][1:]]
    assert counts[0] == len(contents["ingress.hex"]) - 1
    assert counts[1] == len(contents["egress.hex"]) - 1 == counts[2] * km.ROWS * (km.BEATS + 1)
    assert len(contents["twiddle.hex"]) == 17 and len(contents["coefficient.hex"]) == 65
    assert len(contents["sets.hex"]) == 17
    egress_last = [line[0] for line in contents["egress.hex"][1:]]
    assert egress_last == (["0"] * km.BEATS + ["1"]) * (counts[1] // (km.BEATS + 1))


def generate(directory, hash_seed):
    environment = dict(os.environ, PYTHONHASHSEED=str(hash_seed), PYTHONDONTWRITEBYTECODE="1")
    subprocess.run([sys.executable, os.path.join(MODEL_DIRECTORY, "gen_vectors.py"), "--output", str(directory)],
                   check=True, env=environment, stdout=subprocess.DEVNULL)


def compare_folders(first, second):
    for case in gen_vectors.CASES:
        for name in FILES:
            assert filecmp.cmp(os.path.join(first, case, name), os.path.join(second, case, name), shallow=False), \
                f"{case}/{name} differs"


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    first = tmp_path_factory.mktemp("first")
    second = tmp_path_factory.mktemp("second")
    generate(first, 1)
    generate(second, 2)
    return first, second


def test_vectors_deterministic(generated):
    compare_folders(*generated)


def test_committed_vectors_current(generated):
    compare_folders(generated[0], CASES_DIRECTORY)


def test_vector_files(generated):
    size = 0
    for case in gen_vectors.CASES:
        directory = os.path.join(generated[0], case)
        check_case_files(directory)
        size += sum(os.path.getsize(os.path.join(directory, name)) for name in FILES)
    assert size < 2_000_000
