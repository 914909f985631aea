import random

import bfp_model as bm
import hash_rows

MASK64 = (1 << 64) - 1

SEEDS = [0x4246503000000000, 0x4246503100000000, 0x4246503200000000]
RADIX_SEED = 0x4246505200000000
REVISION = 0x0102


def splitmix_rows(seed, count):
    state = seed
    values = []
    for _ in range(count):
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        values.append(z ^ (z >> 31))
    return values


def matrix_hash(key, rows):
    return sum((bin(key & row).count("1") & 1) << bit for bit, row in enumerate(rows))


def random_keys(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(64) for _ in range(count)]


def test_hashes_match_the_definition():
    filter_rows = [splitmix_rows(seed, 17) for seed in SEEDS]
    radix_rows = splitmix_rows(RADIX_SEED, 4)
    assert hash_rows.rows(SEEDS[0], 17) == filter_rows[0]
    for key in random_keys(200, 1) + [0, MASK64, 1 << 63]:
        for k in range(3):
            assert hash_rows.filter_index(key, k) == matrix_hash(key, filter_rows[k])
        assert hash_rows.partition(key) == matrix_hash(key, radix_rows)


def test_build_sets_the_decoded_bits():
    model = bm.TileModel()
    key = 0x0123456789ABCDEF
    model.push(bm.KIND_BUILD, key)
    for seed in SEEDS:
        index = matrix_hash(key, splitmix_rows(seed, 17))
        assert (model.filter.words[index >> 14][(index >> 6) & 0xFF] >> (index & 0x3F)) & 1
    assert model.filter.bits_set() <= 3


def test_built_keys_survive_and_clear_empties():
    keys = random_keys(64, 2)
    model = bm.TileModel()
    model.push(bm.KIND_CONTROL, bm.BUILD)
    for key in keys:
        model.push(bm.KIND_BUILD, key)
    model.push(bm.KIND_CONTROL, bm.PROBE)
    for key in keys:
        model.push(bm.KIND_PROBE, bm.make_tuple(key, ~key))
    model.push(bm.KIND_CONTROL, bm.CLEAR)
    for key in keys:
        model.push(bm.KIND_PROBE, bm.make_tuple(key, 0))
    model.push(bm.KIND_CONTROL, bm.FLUSH)
    batch = model.batches[0]
    assert batch.survivor_count() == 64
    assert batch.probes == 128
    assert batch.marker() == 64 | (128 << 32)
    assert model.filter.bits_set() == 0


def test_line_packing_and_flush():
    model = bm.TileModel()
    model.push(bm.KIND_CONTROL, bm.BUILD)
    keys = []
    candidate = 0
    while len(keys) < 9:
        if bm.key_partition(candidate) == 5:
            keys.append(candidate)
        candidate += 1
    for key in keys:
        model.push(bm.KIND_BUILD, key)
    model.push(bm.KIND_CONTROL, bm.PROBE)
    for key in keys:
        model.push(bm.KIND_PROBE, bm.make_tuple(key, key))
    model.push(bm.KIND_CONTROL, bm.FLUSH)
    lines = model.batches[0].lines
    assert [len(line.tuples) for line in lines] == [4, 4, 1]
    assert all(line.partition == 5 for line in lines)
    first, second = bm.line_halves(lines[2])
    assert first[1] == 5 | 0x10
    assert second[1] == 5 | 0x40
    assert bm.join_halves(first, second).tuples == lines[2].tuples
    assert model.batches[0].status_words()[3] == 3


def test_block_pairs_control_and_flags_mismatch():
    model = bm.BlockModel()
    keys = random_keys(8, 3)
    tdata, tkeep = bm.control_beat(bm.BUILD)
    model.push(0, tdata, tkeep, 1)
    tdata, tkeep = bm.data_beat([bm.make_tuple(key, 0) for key in keys[:4]])
    model.push(1, tdata, tkeep, 0)
    assert model.batch.probes == 4
    tdata, tkeep = bm.control_beat(0)
    model.push(1, tdata, tkeep, 1)
    assert model.build_phase
    assert model.batch.mismatch

    # partial keep makes a lane invalid
    tdata, tkeep = bm.data_beat([bm.make_tuple(key, 0) for key in keys[4:]])
    model.push(0, tdata, tkeep & ~(0x00FF << 16), 0)
    assert model.batch.builds == 3
    for stream in (0, 1):
        tdata, tkeep = bm.control_beat(bm.FLUSH)
        model.push(stream, tdata, tkeep, 1)
    words = model.batches[0].status_words(0)
    assert words == [0, 4, 0, 0, 3, 0b11, REVISION, 0]
    assert model.batch.number == 1


def test_status_beat_carries_the_revision():
    model = bm.BlockModel()
    for stream in (0, 1):
        tdata, tkeep = bm.control_beat(bm.FLUSH)
        model.push(stream, tdata, tkeep, 1)
    batch = model.batches[0]
    tdata, tkeep, tuser, tlast = bm.status_beat(batch.status_words(0))
    assert (tdata >> 384) & 0xFFFF == REVISION
    assert (tdata >> 392) & 0xFF == 1
    assert (tdata >> 384) & 0xFF == 2
    assert tdata >> 400 == 0
    assert (tuser, tlast) == (0x10, 1)
    assert bm.parse_line_beat(tdata, tkeep, tuser)[6] == REVISION

    # a status beat with another revision is rejected
    words = batch.status_words(0)
    assert batch.check([], words) == []
    words[6] = 0x0101
    assert batch.check([], words)
    words[6] = REVISION | (1 << 16)
    assert batch.check([], words)


def test_no_false_positive_at_design_load():
    model = bm.TileModel()
    for key in random_keys(64, 4):
        model.push(bm.KIND_BUILD, key)
    for key in random_keys(20000, 5):
        model.push(bm.KIND_PROBE, key)
    assert model.batch.survivor_count() == 0


def test_checker_rejects_a_wrong_line():
    model = bm.TileModel()
    keys = random_keys(16, 6)
    for key in keys:
        model.push(bm.KIND_BUILD, key)
    for key in keys:
        model.push(bm.KIND_PROBE, key)
    model.push(bm.KIND_CONTROL, bm.FLUSH)
    batch = model.batches[0]
    good = batch.lines
    assert batch.check(good, batch.status_words()) == []
    moved = [bm.Line((line.partition + 1) % 16, line.tuples) for line in good]
    assert batch.check(moved)
    assert batch.check(good[1:])


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print("pass", name)
