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
        pencils, _ = km.ingress_pencils(case.ingress)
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
    result = case.run()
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


# middle-pass growth of 8

def growth_tables():
    case = gen_vectors.case_growth8()
    return case.tables(), case.rows[0].xset


def middle_input(butterfly, level):
    data = [(0, 0)] * km.POINTS
    for j, value in enumerate(((0, 0), (level, level), (0, 0), (level, -level))):
        data[4 * butterfly + j] = value
    return data


def test_middle_pass_grows_8():
    tables, set_index = growth_tables()
    for butterfly in (0, 6, 15):
        # unshifted, X = 80,000 would leave 20 bits
        output = km.middle_pass(middle_input(butterfly, 80000), set_index, tables)
        assert output[4 * butterfly][0] >= 8 * 80000 - 16
        assert km.buffer_maximum(output) >= km.PART_LIMIT

        # the M threshold shifts it by one, and the largest unshifted input stays in range
        data = middle_input(butterfly, 80000)
        shift = km.block_shift(km.buffer_maximum(data), km.THRESHOLD_MIDDLE)
        assert shift == 1
        output = km.middle_pass([km.align(sample, shift) for sample in data], set_index, tables)
        assert 8 * 40000 - 16 <= km.buffer_maximum(output) <= 8 * 40000 + 4
        level = km.THRESHOLD_MIDDLE - 1
        assert km.block_shift(level, km.THRESHOLD_MIDDLE) == 0
        output = km.middle_pass(middle_input(butterfly, level), set_index, tables)
        assert 8 * level - 16 <= km.buffer_maximum(output) < km.PART_LIMIT


def test_growth8_case():
    case = gen_vectors.case_growth8()
    traces = stream_traces(case)
    check_growth(traces)
    middle = km.PASSES.index("M")
    rows = traces[:km.ROWS]
    assert {trace.shifts[middle] for trace in rows} == {0, 1}
    for trace in rows:
        level = trace.maxima[middle]
        assert 79000 <= level <= 81000 or 64000 <= level < km.THRESHOLD_MIDDLE, level
        assert trace.maxima[middle + 1] >= 0.999 * 8 * (level >> trace.shifts[middle])
    assert max(trace.maxima[middle + 1] for trace in rows) > 520000


# unity set

def twiddle_error(tables):
    worst = 0.0
    for stage in (1, 2):
        for butterfly in range(16):
            for output in (1, 2, 3):
                real, imaginary = tables.twiddle(stage, butterfly, output)
                exact = np.exp(-2j * math.pi * km.twiddle_power(stage, butterfly, output) / km.POINTS)
                worst = max(worst, abs(complex(real, imaginary) / 32768 - exact))
    return worst


def unity_bound(trace, tables, ideal_norm):
    """Bound on the l2 error of a unity pass over a pencil, in output LSBs.

    Every pass has an l2 gain of exactly 2 (the four-point butterfly is twice a
    unitary matrix, and M's two butterflies around the factor 0.5 give 2). A
    rounding error made in pass p therefore reaches the last pass multiplied by
    2**(1 - s) for every later pass with block shift s. Per pass the roundings
    are at most 1/2 a part: sqrt(24) for the 48 twiddled outputs of F1 and F2,
    twice that for the twiddled inputs of I2 and I3, 2*sqrt(32) for the 128
    coefficient products of M, and below 2*sqrt(128) for a block shift before
    the pass. The unload adds 1/2 a part (sqrt(128) / 2), and the twiddle table
    itself, off by at most delta from the exact twiddles, adds delta times the
    signal in each of the four twiddled passes.
    """
    rounding = {"F1": math.sqrt(24), "F2": math.sqrt(24), "M": 2 * math.sqrt(32),
                "I2": 2 * math.sqrt(24), "I3": 2 * math.sqrt(24)}
    total = 0.0
    for position, name in enumerate(km.PASSES):
        error = rounding[name] + (2 * math.sqrt(128) if trace.shifts[position] else 0)
        for later in trace.shifts[position + 1:]:
            error *= 2.0 ** (1 - later)
        total += error
    return total / 16 + math.sqrt(128) / 2 + 4 * twiddle_error(tables) * ideal_norm * 1.001


def check_unity(samples, exponent, tables):
    output, output_exponent, trace = km.transform_pencil(samples, exponent, gen_vectors.UNITY_SET, tables)
    assert -128 < trace.accumulator - 4 < 127
    assert all(abs(part) < 32767 for sample in output for part in sample)
    ideal = as_complex(samples, exponent - output_exponent)
    error = np.linalg.norm(as_complex(output, 0) - ideal)
    bound = unity_bound(trace, tables, np.linalg.norm(ideal))
    assert error <= bound, f"unity error {error:.2f} LSB over the bound {bound:.2f}"
    return error, bound


def test_unity_set_returns_input():
    case = gen_vectors.case_unity()
    tables = case.tables()
    assert tables.set_exponent(gen_vectors.UNITY_SET) == 1 and not tables.set_odd(gen_vectors.UNITY_SET)
    assert all(tables.coefficient(gen_vectors.UNITY_SET, k) == 0x4000 for k in range(km.POINTS))
    rng = random.Random(12)
    worst = 0.0
    for trial in range(60):
        if trial % 3 == 0:
            samples = gen_vectors.random_samples(rng)
        elif trial % 3 == 1:
            samples = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(km.POINTS)]
        else:
            samples = gen_vectors.full_scale_samples([complex(rng.choice((1, -1)), rng.choice((1, -1)))
                                                      for _ in range(km.POINTS)])
            samples = [(max(part, -32767), max(imag, -32767)) for part, imag in samples]
        error, bound = check_unity(samples, rng.randint(-9, 9), tables)
        worst = max(worst, error / bound)
    assert worst > 0.02, "bound far from the errors seen"


def test_unity_plane_keeps_x_pass():
    case = gen_vectors.case_unity()
    tables = case.tables()
    result = check_plane(case.rows, tables)

    # the y pass alone returns every column of the x-pass result
    for column in range(0, km.POINTS, 9):
        samples = [km.align(result.columns[column][row], 0) for row in range(km.ROWS)]
        check_unity(samples, result.column_exponents[column], tables)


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
    beats += [(0, 0, rng.getrandbits(128)) for _ in range(1 + data_beats - len(beats))]
    beats = [(first, 0, data) for first, _, data in beats]
    beats[-1] = (beats[-1][0], 1, beats[-1][2])
    return pencil, beats


def check_repair(kept_beats, sent_beats):
    rng = random.Random(sent_beats)
    bad, bad_beats = packet(rng, 0, sent_beats)
    good, good_beats = packet(rng, 1, km.BEATS)
    pencils, repairs = km.ingress_pencils(bad_beats + good_beats)
    assert len(pencils) == 2 and repairs == int(sent_beats != km.BEATS)
    repaired, following = pencils
    assert repaired.malformed == (sent_beats != km.BEATS)
    assert (repaired.exponent, repaired.tag, repaired.xset, repaired.yset) == (bad.exponent, bad.tag, bad.xset, bad.yset)
    assert repaired.samples[:4 * kept_beats] == bad.samples[:4 * kept_beats]
    assert repaired.samples[4 * kept_beats:] == [(0, 0)] * (km.POINTS - 4 * kept_beats)
    assert not following.malformed and following.samples == good.samples


def test_packet_repair():
    for sent_beats in range(0, 21):
        check_repair(min(sent_beats, km.BEATS), sent_beats)


def test_first_flag_repairs():
    rng = random.Random(31)
    first, first_beats = packet(rng, 0, km.BEATS)
    second, second_beats = packet(rng, 1, km.BEATS)

    # first inside a packet ends it there, and that beat is the next header
    pencils, repairs = km.ingress_pencils(first_beats[:6] + second_beats)
    assert repairs == 1 and len(pencils) == 2
    assert pencils[0].samples[:20] == first.samples[:20] and pencils[0].samples[20:] == [(0, 0)] * 44
    assert pencils[1].samples == second.samples and not pencils[1].malformed

    # first on the 17th beat
    pencils, repairs = km.ingress_pencils(first_beats[:16] + second_beats)
    assert repairs == 1 and pencils[0].samples[60:] == [(0, 0)] * 4 and pencils[1].samples == second.samples

    # a header without first and its beats are dropped up to the next first
    stray = [(0, last, data) for _, last, data in first_beats]
    pencils, repairs = km.ingress_pencils(stray + second_beats)
    assert repairs == 1 and len(pencils) == 1 and pencils[0].samples == second.samples

    # a long packet loses its tail up to a first that comes before any last
    long = first_beats[:-1] + [(0, 0, first_beats[-1][2])] + [(0, 0, 5)] * 3
    pencils, repairs = km.ingress_pencils(long + second_beats)
    assert repairs == 1 and len(pencils) == 2 and pencils[1].samples == second.samples


def test_resync_after_core_reset():
    case = gen_vectors.case_reset_packet()
    tables = case.tables()
    whole = km.run_stream(case.ingress, tables)
    assert whole.malformed == 2 and len(whole.planes) == gen_vectors.RESET_PACKET_PLANES
    plane_beats = km.ROWS * (km.BEATS + 1)
    after = whole.egress[2 * plane_beats:]

    # a reset anywhere after row 0 of plane 1 resumes at row 0 of plane 2
    for cut in range(plane_beats + 1, 2 * plane_beats + 1, 37):
        result = km.run_stream(case.ingress[cut:], tables, resync=True)
        assert result.egress == after and result.malformed == 2
    assert km.run_stream(case.ingress[:2 * plane_beats], tables, resync=True).egress == whole.egress[:2 * plane_beats]


def test_hold_table_change():
    case = gen_vectors.case_hold_table()
    result = case.run()
    before = km.transform_plane(case.rows[:km.ROWS], case.tables())
    after = km.transform_plane(case.rows[km.ROWS:], case.next_tables())
    assert result.planes[0].columns == before.columns and result.planes[1].columns == after.columns
    assert km.transform_plane(case.rows[km.ROWS:], case.tables()).columns != after.columns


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
    egress_flags = [line[0] for line in contents["egress.hex"][1:]]
    assert egress_flags == (["2"] + ["0"] * (km.BEATS - 1) + ["1"]) * (counts[1] // (km.BEATS + 1))
    ingress_flags = [line[0] for line in contents["ingress.hex"][1:]]
    assert set(ingress_flags) <= {"0", "1", "2", "3"}


def generate(directory, hash_seed):
    environment = dict(os.environ, PYTHONHASHSEED=str(hash_seed), PYTHONDONTWRITEBYTECODE="1")
    subprocess.run([sys.executable, os.path.join(MODEL_DIRECTORY, "gen_vectors.py"), "--output", str(directory)],
                   check=True, env=environment, stdout=subprocess.DEVNULL)


def compare_folders(first, second):
    for case in gen_vectors.CASES:
        names = sorted(os.listdir(os.path.join(first, case)))
        assert names == sorted(os.listdir(os.path.join(second, case))), f"{case} has other files"
        for name in names:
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
        size += sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
    assert size < 2_000_000
