import itertools
import pathlib
import random
import subprocess
import sys

import pytest

import lut_model as model

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent
CASES = MODEL_DIRECTORY.parent / "tests" / "cases"

# The design value's cases at the top, other ROWS in folders of their own
CASE_FOLDERS = {10: CASES, 8: CASES / "rows8"}
CASE_NAMES = ["r1_b1_n1", "r1_b1", "r1_b4", "r1_pos_b1", "rand_b2"]


def constant_job(rows, planes, ksteps, blocks, activation, signs):
    act_beats = [model.pack_act([activation] * 8)] * (blocks * model.act_beats_per_block(rows, ksteps))
    index = model.index_from_signs(signs)
    indices = [[[index] * rows for _ in range(model.COLUMNS)] for _ in range(model.TILES)]
    idx_beats = [model.pack_idx(indices, rows)] * (blocks * model.idx_beats_per_block(ksteps, planes))
    return model.run_job(act_beats, idx_beats, rows, planes, ksteps, blocks)


def random_signs(generator, rows, planes, ksteps):
    return model.sign_grid(rows, planes, ksteps, lambda: tuple(generator.randrange(2) for _ in range(4)))


def dot_reference(activations, signs, rows, planes, ksteps):
    """Direct dot product of one block, indexed [tile][slot][column]."""
    outputs = [[[0] * model.COLUMNS for _ in range(model.SLOTS)] for _ in range(model.TILES)]
    for tile, slot, column in itertools.product(range(model.TILES), range(model.SLOTS), range(model.COLUMNS)):
        total = 0
        for kstep, plane, row in itertools.product(range(ksteps), range(planes), range(rows)):
            sigmas = signs[kstep][plane][slot][tile][column][row]
            base = 4 * (rows * kstep + row)
            for position in range(4):
                weight = -1 if sigmas[position] else 1
                total += (1 << plane) * weight * activations[base + position]
        outputs[tile][slot][column] = model.wrap(total, model.ACC_BITS)
    return outputs


# TABLES AND PE

def test_table_hand_computed():
    assert model.table_entries([1, 2, 3, 4]) == [10, 6, 4, 0, 2, -2, -4, -8]


def test_table_range_and_packing():
    assert model.table_entries([-128] * 4)[0] == -512
    assert max(model.table_entries([127, -128, -128, -128])) == 511
    entries = model.table_entries([-128, 127, -5, 77])
    assert model.unpack_table(model.pack_table(entries)) == entries
    assert model.pack_table(entries) >> 80 == 0


def test_pe_value_matches_negation():
    generator = random.Random(7)
    for _ in range(200):
        entries = model.table_entries([generator.randint(-128, 127) for _ in range(4)])
        for index in range(16):
            expected = entries[index & 7] * (-1 if index & 8 else 1)
            assert model.pe_value(entries, index) == expected


def test_pe_value_reaches_plus_512():
    entries = model.table_entries([-128] * 4)
    assert model.pe_value(entries, 8) == 512


# INDEX ENCODING

def test_index_encoding_round_trip():
    for signs in itertools.product((0, 1), repeat=4):
        index = model.index_from_signs(signs)
        assert 0 <= index < 16
        assert model.signs_from_index(index) == signs
    assert sorted(model.index_from_signs(signs) for signs in itertools.product((0, 1), repeat=4)) == list(range(16))


def test_index_encoding_gives_dot_product():
    generator = random.Random(11)
    for _ in range(100):
        chunk = [generator.randint(-128, 127) for _ in range(4)]
        entries = model.table_entries(chunk)
        for signs in itertools.product((0, 1), repeat=4):
            expected = sum((-1 if sigma else 1) * value for sigma, value in zip(signs, chunk))
            assert model.pe_value(entries, model.index_from_signs(signs)) == expected


def test_extreme_indices():
    assert model.index_from_signs((1, 1, 1, 1)) == 8
    assert model.index_from_signs((0, 0, 0, 0)) == 0


# BEAT PACKING

@pytest.mark.parametrize("rows", [4, 8, 10])
def test_idx_round_trip_and_bit_position(rows):
    generator = random.Random(rows)
    indices = [[[generator.randrange(16) for _ in range(rows)] for _ in range(4)] for _ in range(8)]
    word = model.pack_idx(indices, rows)
    assert word >> model.idx_bits(rows) == 0
    assert model.unpack_idx(word, rows) == indices

    single = [[[0] * rows for _ in range(4)] for _ in range(8)]
    single[5][2][rows - 1] = 0xF
    assert model.pack_idx(single, rows) == 0xF << (16 * rows * 5 + 4 * rows * 2 + 4 * (rows - 1))


def test_act_and_res_round_trip():
    values = [-128, 127, 0, -1, 5, -77, 100, 3]
    word = model.pack_act(values)
    assert word & 0xFF == 0x80 and word >> 56 == 0x03
    assert model.unpack_act(word) == values

    sums = [-(1 << 23), (1 << 23) - 1, -1, 12345]
    word = model.pack_res(sums)
    assert word >> 96 == 0
    assert word >> 72 == 12345
    assert model.unpack_res(word) == sums


def test_block_chunks_layout():
    rows, ksteps = 4, 2
    activations = list(range(-16, 16))
    chunks = model.block_chunks(model.act_beats_from_values(activations), rows, ksteps)
    assert chunks[0][0] == [-16, -15, -14, -13]
    assert chunks[0][1] == [-12, -11, -10, -9]
    assert chunks[1][0] == [0, 1, 2, 3]
    assert chunks[1][3] == [12, 13, 14, 15]


# HAND-COMPUTED JOB

def test_small_job_hand_computed():
    rows, planes, ksteps = 4, 2, 1
    act_beats = model.act_beats_from_values(list(range(1, 17)))
    zero = [[[0] * rows for _ in range(4)] for _ in range(8)]
    idx_beats = []
    for plane in range(planes):
        for slot in range(8):
            indices = [[list(column) for column in tile] for tile in zero]
            if plane == 1 and slot == 0:
                indices[0][0] = [8] * rows
            if plane == 0 and slot == 5:
                indices[3][2][0] = 7
            idx_beats.append(model.pack_idx(indices, rows))

    results = model.run_job(act_beats, idx_beats, rows, planes, ksteps, 1)
    assert len(results) == 64
    sums = [model.unpack_res(beat) for beat in results]

    # Entry 0 sums of the four rows: 10 + 26 + 42 + 58 = 136.
    assert sums[0] == [136 - 2 * 136, 408, 408, 408]
    assert sums[8 * 3 + 5] == [408, 408, (-8 + 26 + 42 + 58) + 2 * 136, 408]
    assert all(beat == [408] * 4 for number, beat in enumerate(sums) if number not in (0, 29))


# R1 EXTREME PATTERNS

@pytest.mark.parametrize("rows, expected", [(8, 4096), (10, 5120)])
def test_negative_extreme_column_sum(rows, expected):
    entries = model.table_entries([-128] * 4)
    values = [model.pe_value(entries, 8)] * rows
    assert model.column_sum(values) == expected
    assert model.column_sum(values, bits=13) != expected
    assert model.column_sum(values, bits=13) == expected - 8192

    results = constant_job(rows, 1, 1, 1, -128, (1, 1, 1, 1))
    assert all(model.unpack_res(beat) == [expected] * 4 for beat in results)


@pytest.mark.parametrize("rows, planes, ksteps", [(8, 1, 2), (8, 4, 2), (10, 1, 2), (10, 4, 2)])
def test_negative_extreme_job(rows, planes, ksteps):
    results = constant_job(rows, planes, ksteps, 2, -128, (1, 1, 1, 1))
    expected = 512 * rows * ksteps * ((1 << planes) - 1)
    assert len(results) == 128
    assert all(model.unpack_res(beat) == [expected] * 4 for beat in results)


def test_positive_extreme_wraps_13_bits_at_10_rows():
    entries = model.table_entries([127] * 4)
    assert model.pe_value(entries, 0) == 508
    assert max(model.pe_value(entries, index) for index in range(16)) == 508
    values = [508] * 10
    assert model.column_sum(values) == 5080
    assert model.column_sum(values, bits=13) == 5080 - 8192

    results = constant_job(10, 1, 1, 1, 127, (0, 0, 0, 0))
    assert all(model.unpack_res(beat) == [5080] * 4 for beat in results)


def test_accumulator_wraps_at_24_bits():
    rows, planes, ksteps = 10, 4, 110
    results = constant_job(rows, planes, ksteps, 1, -128, (1, 1, 1, 1))
    total = 5120 * 15 * ksteps
    assert total > (1 << 23) - 1
    assert model.unpack_res(results[0]) == [total - (1 << 24)] * 4


# RANDOM JOB AGAINST DOT PRODUCT

@pytest.mark.parametrize("rows", [8, 10])
def test_random_job_against_dot_product(rows):
    generator = random.Random(1000 + rows)
    planes, ksteps, blocks = 2, 3, 2
    act_beats = []
    idx_beats = []
    expected = []
    for _ in range(blocks):
        activations = [generator.randint(-128, 127) for _ in range(4 * rows * ksteps)]
        signs = random_signs(generator, rows, planes, ksteps)
        act_beats += model.act_beats_from_values(activations)
        idx_beats += model.idx_beats_from_signs(signs, rows, planes, ksteps)
        reference = dot_reference(activations, signs, rows, planes, ksteps)
        expected += [reference[tile][slot] for tile in range(8) for slot in range(8)]

    results = model.run_job(act_beats, idx_beats, rows, planes, ksteps, blocks)
    assert [model.unpack_res(beat) for beat in results] == expected


def test_activations_restart_every_block():
    rows, planes, ksteps = 8, 1, 1
    first = model.act_beats_from_values([1] * 32)
    second = model.act_beats_from_values([-1] * 32)
    indices = [[[0] * rows for _ in range(4)] for _ in range(8)]
    idx_beats = [model.pack_idx(indices, rows)] * 16
    results = model.run_job(first + second, idx_beats, rows, planes, ksteps, 2)
    assert model.unpack_res(results[0]) == [32] * 4
    assert model.unpack_res(results[64]) == [-32] * 4


@pytest.mark.parametrize("planes, ksteps", [(1, 1), (2, 1), (1, 3), (3, 2)])
def test_results_ignore_stale_accumulators(planes, ksteps):
    rows, blocks = 8, 2
    generator = random.Random(planes * 10 + ksteps)
    act_beats = [generator.getrandbits(64) for _ in range(blocks * model.act_beats_per_block(rows, ksteps))]
    idx_beats = [generator.getrandbits(model.idx_bits(rows)) for _ in range(blocks * model.idx_beats_per_block(ksteps, planes))]
    stale = [[[generator.randrange(-(1 << 23), 1 << 23) for _ in range(8)] for _ in range(4)] for _ in range(8)]
    clean = model.run_job(act_beats, idx_beats, rows, planes, ksteps, blocks)
    assert model.run_job(act_beats, idx_beats, rows, planes, ksteps, blocks, acc=stale) == clean


def test_job_checks():
    with pytest.raises(ValueError):
        model.check_job(9, 1, 1, 1)
    with pytest.raises(ValueError):
        model.check_job(8, 5, 1, 1)
    with pytest.raises(ValueError):
        model.check_job(8, 1, 0, 1)
    with pytest.raises(ValueError):
        model.run_job([0] * 3, [0] * 8, 8, 1, 1, 1)


# THROUGHPUT

@pytest.mark.parametrize("rows, ksteps, planes, stall", [
    (8, 8, 1, 4), (8, 9, 1, 0), (8, 4, 2, 4), (8, 2, 4, 4), (8, 1, 1, 60),
    (10, 8, 1, 6), (10, 9, 1, 0), (10, 10, 1, 0), (10, 3, 3, 0), (10, 1, 1, 62),
])
def test_stall_formula(rows, ksteps, planes, stall):
    assert model.drain_stall(rows, ksteps, planes) == stall
    assert model.drain_stall(rows, ksteps, planes) == max(0, rows + 60 - 8 * ksteps * planes)


@pytest.mark.parametrize("rows", [4, 6, 8, 10])
@pytest.mark.parametrize("ksteps, planes", [(1, 1), (2, 1), (8, 1), (4, 2), (2, 4), (9, 1), (5, 2), (10, 1), (3, 4)])
def test_schedule_matches_stall(rows, ksteps, planes):
    blocks = 5
    fires, pops = model.schedule(rows, planes, ksteps, blocks)
    per_block = 8 * ksteps * planes
    first_finals = [fires[block * per_block + per_block - 8] for block in range(blocks)]
    periods = {later - earlier for earlier, later in zip(first_finals, first_finals[1:])}
    assert periods == {model.block_period(rows, ksteps, planes)}
    pop_periods = {later[0] - earlier[0] for earlier, later in zip(pops, pops[1:])}
    assert pop_periods == periods
    assert all(block[-1] - block[0] == 63 for block in pops)


def test_schedule_four_rows_is_pop_bound():
    fires, pops = model.schedule(4, 1, 1, 6)
    starts = [block[0] for block in pops]
    assert [later - earlier for earlier, later in zip(starts, starts[1:])][1:] == [64] * 4


def test_throughput_threshold():
    for rows in (8, 10):
        assert model.steady_throughput_pct(rows, 9, 1) == 100
        assert model.steady_throughput_pct(rows, 16, 1) == 100
        assert model.steady_throughput_pct(rows, 32, 2) == 100
    assert model.steady_throughput_pct(10, 8, 1) == 100 * 64 // 70
    assert model.steady_throughput_pct(8, 8, 1) == 100 * 64 // 68


# VECTOR FILES

def read_memh(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


@pytest.mark.parametrize("rows", CASE_FOLDERS)
def test_committed_cases_are_current(rows, tmp_path):
    folder = CASE_FOLDERS[rows]
    subprocess.run([sys.executable, str(MODEL_DIRECTORY / "gen_cases.py"), str(rows), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(path.name for path in tmp_path.glob("*.memh"))
    assert generated == sorted(path.name for path in folder.glob("*.memh"))
    for name in generated:
        assert (tmp_path / name).read_text() == (folder / name).read_text(), name


@pytest.mark.parametrize("rows", CASE_FOLDERS)
@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_agree_with_model(rows, name):
    folder = CASE_FOLDERS[rows]
    planes, ksteps, blocks, written_rows = read_memh(folder / f"{name}_cfg.memh")
    assert written_rows == rows
    act_beats = read_memh(folder / f"{name}_act.memh")
    idx_beats = read_memh(folder / f"{name}_idx.memh")
    results = read_memh(folder / f"{name}_res.memh")
    assert len(act_beats) == blocks * ksteps * rows // 2
    assert len(idx_beats) == blocks * 8 * ksteps * planes
    assert len(results) == 64 * blocks
    assert model.run_job(act_beats, idx_beats, rows, planes, ksteps, blocks) == results

    if name.startswith("r1"):
        column = 512 * rows if name != "r1_pos_b1" else 508 * rows
        expected = column * ksteps * ((1 << planes) - 1)
        assert all(model.unpack_res(beat) == [expected] * 4 for beat in results)
