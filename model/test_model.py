import os
import random
import tempfile

import bfp_model as bm
import hash_rows

MASK64 = (1 << 64) - 1

SEEDS = [0x4246503000000000, 0x4246503100000000, 0x4246503200000000]
RADIX_SEED = 0x4246505200000000
REVISION = bm.REVISION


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
    assert (tdata >> 392) & 0xFF == REVISION >> 8
    assert (tdata >> 384) & 0xFF == REVISION & 0xFF
    assert tdata >> 400 == 0
    assert (tuser, tlast) == (0x10, 1)
    assert bm.parse_line_beat(tdata, tkeep, tuser)[6] == REVISION

    # a status beat with another revision is rejected
    words = batch.status_words(0)
    assert batch.check([], words) == []
    words[6] = REVISION ^ 0x0001
    assert batch.check([], words)
    words[6] = REVISION ^ 0x0100
    assert batch.check([], words)
    words[6] = REVISION | (1 << 16)
    assert batch.check([], words)


def test_revision_comes_from_the_release_statement():
    text = open(bm.REVISION_STATEMENT).read()
    assert bm.read_revision() == REVISION
    assert f"16'h{REVISION:04x}" in text.lower()

    # a statement that gives no single 16-bit value stops the model
    bad_texts = [
        "",
        text.replace("BFP_RELEASE_REVISION", "BFP_REVISION"),
        text + text,
        text.replace("16'h", "16'd"),
        text.replace("16'h", "16'h1"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        for number, bad in enumerate(bad_texts):
            path = os.path.join(folder, f"revision_{number}.svh")
            with open(path, "w") as handle:
                handle.write(bad)
            try:
                bm.read_revision(path)
            except ValueError:
                continue
            raise AssertionError(f"statement {number} was read as a revision")
        try:
            bm.read_revision(os.path.join(folder, "missing.svh"))
        except OSError:
            pass
        else:
            raise AssertionError("a missing statement was read as a revision")


def push_pair(model, opcode, other=None):
    for stream, value in ((0, opcode), (1, opcode if other is None else other)):
        tdata, tkeep = bm.control_beat(value)
        model.push(stream, tdata, tkeep, 1)


def push_tuples(model, keys):
    for index in range(0, len(keys), bm.LANES):
        tdata, tkeep = bm.data_beat([bm.make_tuple(key, key) for key in keys[index:index + bm.LANES]])
        model.push(index // bm.LANES % 2, tdata, tkeep, 0)


def batch_flags(model):
    return [batch.status_words(0)[5] for batch in model.batches]


def test_status_bit_2_is_the_phase_at_the_batch_start():
    model = bm.BlockModel()
    keys = random_keys(16, 7)

    # first batch after reset, PROBE to BUILD, then BUILD to PROBE, PROBE and BUILD throughout
    push_tuples(model, keys[:8])
    push_pair(model, bm.BUILD)
    push_tuples(model, keys)
    push_pair(model, bm.FLUSH)
    push_tuples(model, keys[:4])
    push_pair(model, bm.PROBE)
    push_tuples(model, keys)
    push_pair(model, bm.FLUSH)
    push_tuples(model, keys)
    push_pair(model, bm.FLUSH)
    push_pair(model, bm.BUILD)
    push_pair(model, bm.FLUSH)
    push_tuples(model, keys[:4])
    push_pair(model, bm.FLUSH)
    assert batch_flags(model) == [0b001, 0b100, 0b000, 0b001, 0b101]

    # batches with no tuples, and a mismatched phase pair in a batch that began in BUILD
    push_pair(model, bm.FLUSH)
    push_pair(model, bm.PROBE, bm.BUILD)
    push_pair(model, bm.FLUSH)
    push_pair(model, bm.FLUSH)
    assert batch_flags(model)[5:] == [0b101, 0b110, 0b000]

    # bit 2 of the beat itself, and a status beat with it wrong is rejected
    batch = model.batches[1]
    words = batch.status_words(len(batch.lines))
    tdata = bm.status_beat(words)[0]
    assert (tdata >> 320) & 0x7 == 0b100
    assert batch.check(batch.lines, words) == []
    words[5] ^= 0b100
    assert batch.check(batch.lines, words)


def test_batch_that_changes_phase_and_goes_back():
    # PROBE to BUILD and back to PROBE, then BUILD to PROBE and back to BUILD (R23)
    model = bm.BlockModel()
    keys = random_keys(8, 8)
    push_tuples(model, keys[:4])
    push_pair(model, bm.BUILD)
    push_tuples(model, keys)
    push_pair(model, bm.PROBE)
    push_tuples(model, keys)
    push_pair(model, bm.FLUSH)
    push_pair(model, bm.BUILD)
    push_pair(model, bm.FLUSH)
    push_tuples(model, keys)
    push_pair(model, bm.PROBE)
    push_tuples(model, keys[:4])
    push_pair(model, bm.BUILD)
    push_tuples(model, keys[:4])
    push_pair(model, bm.FLUSH)
    first, _, last = model.batches
    assert first.status_words(0)[5] == 0b000
    assert (first.probes, first.builds) == (12, 8)
    assert last.status_words(0)[5] == 0b101
    assert (last.probes, last.builds) == (4, 12)


def test_phase_pair_right_after_a_flush_pair():
    # R19: the pair after the flush pair belongs to the next batch, which begins in the phase that the flush found
    for opcode, flags in ((bm.BUILD, [0b000, 0b001]), (bm.PROBE, [0b001, 0b100])):
        model = bm.BlockModel()
        if opcode == bm.PROBE:
            push_pair(model, bm.BUILD)
        push_pair(model, bm.FLUSH)
        push_pair(model, opcode)
        push_pair(model, bm.FLUSH)
        assert batch_flags(model) == flags

    # the same with stream 0 ahead by both beats
    model = bm.BlockModel()
    for opcode in (bm.FLUSH, bm.BUILD):
        tdata, tkeep = bm.control_beat(opcode)
        model.push(0, tdata, tkeep, 1)
    assert not model.build_phase
    for opcode in (bm.FLUSH, bm.BUILD):
        tdata, tkeep = bm.control_beat(opcode)
        model.push(1, tdata, tkeep, 1)
    assert model.build_phase
    assert model.batch.start_build is False
    push_pair(model, bm.FLUSH)
    assert batch_flags(model) == [0b000, 0b001]


def test_core_reset_in_a_batch_that_began_in_build():
    model = bm.BlockModel()
    push_pair(model, bm.BUILD)
    push_pair(model, bm.FLUSH)
    push_tuples(model, random_keys(8, 9))
    assert model.batch.start_build
    model.reset()
    push_pair(model, bm.BUILD)
    push_pair(model, bm.FLUSH)
    assert batch_flags(model) == [0b001]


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
