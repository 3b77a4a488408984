import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import hme_model as model  # noqa: E402


def random_frame(height, width, seed):
    return np.random.default_rng(seed).integers(0, 256, (height, width), dtype=np.uint8)


def full_bucket(slots, tags=(1, 2, 3)):
    return [model.make_entry(10 + index, 20, slot, 0, tag) for index, (slot, tag) in enumerate(zip(slots, tags))]


# crc and matrices
def test_crc_check_value():
    assert model.crc32c(b"123456789") == model.CRC_CHECK


def test_step_is_linear():
    generator = random.Random(3)
    for _ in range(200):
        state = generator.getrandbits(32)
        word = generator.getrandbits(32)
        expected = model.gf2_apply(model.STEP_STATE, state) ^ model.gf2_apply(model.STEP_WORD, word)
        assert model.step(state, word) == expected


def test_removal_matrix_and_constant():
    generator = random.Random(4)
    for _ in range(50):
        word = generator.getrandbits(32)
        register = model.step(0, word)
        for _ in range(7):
            register = model.step(register, 0)
        assert model.gf2_apply(model.REMOVE_OLDEST, word) == register
    register = model.CRC_INIT
    for _ in range(7):
        register = model.step(register, 0)
    assert model.K == register ^ model.step(register, 0)


# running 8x8 form against the direct definition
@pytest.mark.parametrize("seed", [1, 2])
def test_running_form_matches_direct(seed):
    height = 40
    frame = random_frame(height, 150, seed)
    padded = model.padded_frame(frame)
    direct = model.frame_hashes(padded)
    hasher = model.RunningHasher(height)

    # one hasher over all stripes, so every stripe after the first follows a stripe
    for stripe in range(model.stripe_count(150)):
        rows = model.stripe_rows(frame, stripe)
        left = model.STRIPE_WIDTH * stripe
        for y in range(height):
            blocks8, pairs, blocks16 = hasher.push_row(rows[y])
            if y < 7:
                assert blocks8 is None
                continue
            assert blocks8 == direct["block8"][y - 7, left:left + 72].tolist()
            assert pairs == direct["pair"][y - 7, left:left + 64].tolist()
            if y < 15:
                assert blocks16 is None
            else:
                assert blocks16 == direct["block16"][y - 15, left:left + 64].tolist()


def test_direct_arrays_match_definition():
    frame = random_frame(24, 100, 5)
    padded = model.padded_frame(frame)
    hashes = model.frame_hashes(padded)
    generator = random.Random(6)
    for _ in range(40):
        x = generator.randrange(0, 100 - 15)
        y = generator.randrange(0, 24 - 15)
        assert hashes["row"][y, x] == model.row_hash(padded, x, y)
        assert hashes["block8"][y, x] == model.block8_hash(padded, x, y)
        assert hashes["pair"][y, x] == model.pair_hash(padded, x, y)
        assert hashes["block16"][y, x] == model.block16_hash(padded, x, y)


# collisions of least significant byte first chaining
def dot_frame():
    frame = np.full((128, 128), 0x40, dtype=np.uint8)
    frame[100, 104] = 0xC7
    return frame


def swapped_quarters():
    block = random_frame(16, 16, 7)
    swapped = block.copy()
    swapped[0:8, 8:16] = block[8:16, 0:8]
    swapped[8:16, 0:8] = block[0:8, 8:16]
    return block, swapped


def test_dot_blocks_differ():
    frame = dot_frame()
    assert model.block8_hash(frame, 100, 100) != model.block8_hash(frame, 104, 99)
    hashes = model.frame_hashes(model.padded_frame(frame))
    assert hashes["block8"][100, 100] != hashes["block8"][99, 104]


def test_dot_blocks_collide_little_endian():
    frame = dot_frame()
    assert model.block8_hash(frame, 100, 100, "little") == model.block8_hash(frame, 104, 99, "little")


def test_swapped_quarters_differ():
    block, swapped = swapped_quarters()
    assert model.block16_hash(block, 0, 0) != model.block16_hash(swapped, 0, 0)


def test_swapped_quarters_collide_little_endian():
    block, swapped = swapped_quarters()
    assert model.block16_hash(block, 0, 0, "little") == model.block16_hash(swapped, 0, 0, "little")


# flat test
def test_flat_blocks():
    frame = random_frame(40, 64, 8)
    frame[0:8, 0:8] = np.arange(8, dtype=np.uint8)[:, None]
    frame[0:16, 16:32] = np.arange(16, dtype=np.uint8)[None, :]
    frame[20:36, 40:56] = 9
    checker = (np.indices((8, 8)).sum(axis=0) % 2).astype(np.uint8)
    frame[24:32, 0:8] = checker
    assert model.is_flat(frame, 0, 0, 0)
    assert model.is_flat(frame, 16, 0, 1)
    assert model.is_flat(frame, 40, 20, 1)
    assert not model.is_flat(frame, 0, 24, 0)
    assert not model.is_flat(frame, 1, 0, 0)

    maps = model.flat_maps(model.padded_frame(frame))
    for size, extent in ((0, 8), (1, 16)):
        for y in range(40 - extent + 1):
            for x in range(64 - extent + 1):
                assert maps[extent][y, x] == model.is_flat(frame, x, y, size)


# frames, stripes and insertions
def test_full_size_geometry():
    assert model.stripe_count(1920) == 30
    assert model.position_count(1920, 1080) == 4_081_474
    assert model.stripe_count(2048) == 32
    assert model.stripe_count(65) == 2


def test_stream_beats():
    frame = random_frame(16, 70, 9)
    beats = model.stream_beats(frame, pad=0xEE)
    assert len(beats) == 2 * 16 * 20
    assert beats[0] == (int.from_bytes(frame[0, 0:4].tobytes(), "little"), False, True)
    assert beats[19][1]
    assert beats[320 + 1][0] == int.from_bytes(bytes(frame[0, 68:70]) + b"\xee\xee", "little")


def test_insertions_in_position_order():
    width, height = 100, 24
    frame = random_frame(height, width, 10)
    frame[0:16, 0:16] = 3
    insertions, flat_count = model.reference_insertions(frame)
    assert len(insertions) + flat_count == model.position_count(width, height)
    padded = model.padded_frame(frame)
    stripe_keys = [(x // 64, y, x, size) for _, x, y, size in insertions]
    assert stripe_keys == sorted(stripe_keys)
    for key, x, y, size in insertions[::37]:
        assert model.position_exists(width, height, x, y, size)
        assert not model.is_flat(frame, x, y, size)
        expected = model.block16_hash(padded, x, y) if size else model.block8_hash(padded, x, y)
        assert key == expected


# key split and packing
def test_key_split():
    key = 0xABCD1234
    assert model.key_slice(key) == key & 3
    assert model.key_bucket(key) == (key >> 2) & 0x7FF
    assert model.key_bucket(key) == (model.key_word(key) << 3) | model.key_bank(key)
    assert model.key_tag(key) == (key >> 13) & 0x7FFF


def test_entry_and_word_packing():
    entry = model.make_entry(0x5A5, 0x2DB, 2, 1, 0x6F0F)
    assert entry == (0x5A5 << 29) | (0x2DB << 18) | (2 << 16) | (1 << 15) | 0x6F0F
    assert entry < (1 << 40)
    assert model.EMPTY_ENTRY == 0xFFE0000000
    word = model.pack_word([entry, model.EMPTY_ENTRY, model.EMPTY_ENTRY], 0x81)
    assert word >> 120 == 0x81
    assert word & ((1 << 40) - 1) == entry
    assert model.unpack_word(word) == ([entry, model.EMPTY_ENTRY, model.EMPTY_ENTRY], 0x81)
    table_slice = model.Slice()
    assert table_slice.bank_word(3, 7) == model.pack_word([model.EMPTY_ENTRY] * 3)
    assert table_slice.node_word(9) == model.pack_word([model.EMPTY_ENTRY] * 3)
    assert table_slice.free_map() == ((1 << 256) - 1) ^ 1


# insert rule on hand-made buckets
def test_empty_entry_is_not_a_duplicate():
    table_slice = model.Slice()
    outcome = table_slice.insert(5, model.make_entry(0, 0, 0, 0, 0), [0])
    assert outcome == model.WRITTEN
    assert table_slice.buckets[5][0] == model.make_entry(0, 0, 0, 0, 0)


def test_rule_duplicate():
    table_slice = model.Slice()
    table_slice.buckets[9] = full_bucket([1, 2], (7, 8)) + [model.EMPTY_ENTRY]
    before = list(table_slice.buckets[9])
    assert table_slice.insert(9, model.make_entry(50, 60, 1, 0, 7), [0, 1, 2]) == model.DUPLICATE
    assert table_slice.buckets[9] == before


def test_rule_cap():
    table_slice = model.Slice()
    table_slice.buckets[9] = full_bucket([1, 2], (7, 8)) + [model.EMPTY_ENTRY]
    assert table_slice.insert(9, model.make_entry(50, 60, 1, 1, 7), [0, 1, 2]) == model.CAP
    assert table_slice.insert(9, model.make_entry(50, 60, 2, 0, 99), [0, 1, 2]) == model.CAP
    assert table_slice.buckets[9][2] == model.EMPTY_ENTRY


def test_rule_empty_bank_before_node():
    table_slice = model.Slice()
    table_slice.buckets[4] = [model.EMPTY_ENTRY, model.make_entry(1, 1, 2, 0, 5), model.EMPTY_ENTRY]
    table_slice.links[4] = 6
    table_slice.node_free[6] = False
    table_slice.nodes[6] = [model.make_entry(2, 2, 3, 0, 5), model.EMPTY_ENTRY, model.EMPTY_ENTRY]
    entry = model.make_entry(3, 3, 0, 0, 5)
    assert table_slice.insert(4, entry, [2, 3, 0]) == model.WRITTEN
    assert table_slice.buckets[4][0] == entry
    assert table_slice.nodes[6][1] == model.EMPTY_ENTRY


def test_rule_empty_in_node():
    table_slice = model.Slice()
    table_slice.buckets[4] = full_bucket([1, 2, 3])
    table_slice.links[4] = 6
    table_slice.node_free[6] = False
    entry = model.make_entry(3, 3, 0, 0, 5)
    assert table_slice.insert(4, entry, [1, 2, 3, 0]) == model.WRITTEN
    assert table_slice.nodes[6][0] == entry
    assert table_slice.node_free.count(False) == 2


def test_rule_allocate_lowest_free_node():
    table_slice = model.Slice()
    table_slice.node_free[1] = False
    table_slice.buckets[700] = full_bucket([1, 2, 3])
    entry = model.make_entry(3, 3, 0, 1, 5)
    assert table_slice.insert(700, entry, [1, 2, 3, 0]) == model.WRITTEN
    assert table_slice.links[700] == 2
    assert table_slice.nodes[2] == [entry, model.EMPTY_ENTRY, model.EMPTY_ENTRY]
    assert not table_slice.node_free[2]


def test_rule_replace_oldest():
    table_slice = model.Slice()
    table_slice.node_free = [False] * model.NODES
    table_slice.buckets[12] = full_bucket([3, 1, 2])
    entry = model.make_entry(3, 3, 0, 0, 5)
    assert table_slice.insert(12, entry, [2, 1, 3, 0]) == model.REPLACED
    assert [model.entry_slot(old) for old in table_slice.buckets[12]] == [3, 1, 0]


def test_rule_replace_in_node():
    table_slice = model.Slice()
    table_slice.buckets[12] = full_bucket([3, 2, 3])
    table_slice.links[12] = 1
    table_slice.node_free[1] = False
    table_slice.nodes[1] = full_bucket([1, 2, 1])
    entry = model.make_entry(3, 3, 0, 0, 5)
    assert table_slice.insert(12, entry, [1, 2, 3, 0]) == model.REPLACED
    assert table_slice.nodes[1][0] == entry
    assert model.entry_slot(table_slice.nodes[1][2]) == 1


# nodes
def test_node_exhaustion_and_scrub():
    table_slice = model.Slice()
    ages = [1, 2, 3, 0]
    for bucket in range(256):
        table_slice.buckets[bucket] = full_bucket([1, 2, 3])
    outcomes = [table_slice.insert(bucket, model.make_entry(bucket, 0, 0, 0, 9), ages) for bucket in range(256)]
    assert outcomes == [model.WRITTEN] * 255 + [model.REPLACED]
    assert table_slice.links[:255] == list(range(1, 256))
    assert table_slice.links[255] == 0
    assert model.entry_slot(table_slice.buckets[255][0]) == 0
    assert table_slice.free_map() == 0

    # a node that still holds an entry of another slot stays linked
    table_slice.nodes[7][1] = model.make_entry(5, 5, 2, 0, 3)
    table_slice.scrub(0)
    assert table_slice.links[6] == 7
    assert table_slice.free_map() == ((1 << 256) - 1) ^ 1 ^ (1 << 7)
    assert all(link == 0 for bucket, link in enumerate(table_slice.links) if bucket != 6)
    assert table_slice.buckets[255][0] == model.EMPTY_ENTRY


# query result
def test_query_order_and_packing():
    table_slice = model.Slice()
    table_slice.buckets[3] = [
        model.make_entry(10, 11, 2, 0, 77),
        model.make_entry(12, 13, 1, 0, 78),
        model.make_entry(14, 15, 1, 0, 77),
    ]
    table_slice.links[3] = 4
    table_slice.node_free[4] = False
    table_slice.nodes[4] = [model.make_entry(16, 17, 3, 0, 77), model.make_entry(18, 19, 0, 0, 77), model.EMPTY_ENTRY]
    hits = table_slice.query(3, 77, 0, 0b1110)
    assert hits == [(2 << 22) | (11 << 11) | 10, (1 << 22) | (15 << 11) | 14, (3 << 22) | (17 << 11) | 16]
    count, data = model.pack_candidates(hits)
    assert count == 3
    assert data >> 72 == 0
    assert (data >> 24) & 0xFFFFFF == hits[1]
    assert table_slice.query(3, 77, 1, 0b1111) == []


# slot control
def test_slots_and_fifth_reference():
    engine = model.Engine()
    frames = [random_frame(24, 64, 20 + index) for index in range(5)]
    slots = []
    kept = []
    for frame in frames[:4]:
        slots.append(engine.start_reference())
        assert not engine.ref_done
        assert engine.live_mask() == sum(1 << slot for slot in slots[:-1])
        insertions, flat_count = model.reference_insertions(frame)
        for insertion in insertions:
            engine.insert(*insertion)
        key, x, y, size = insertions[0]
        assert engine.query(key, size) == []
        engine.finish_reference()
        assert engine.ref_done
        assert engine.query(key, size) == [(engine.current << 22) | (y << 11) | x]
        kept.append(insertions[0])
    assert slots == [0, 1, 2, 3]
    assert engine.live_mask() == 0b1111

    assert engine.start_reference() == 0
    assert engine.live_mask() == 0b1110
    assert engine.ages == [1, 2, 3, 0]
    for table_slice in engine.slices:
        assert all(model.entry_slot(old) != 0 or model.entry_empty(old) for entries in table_slice.buckets for old in entries)
    key, x, y, size = kept[0]
    assert engine.query(key, size, 0b1111) == []
    key, x, y, size = kept[1]
    assert engine.query(key, size) == [(1 << 22) | (y << 11) | x]


def test_reference_ends_at_next_start():
    engine = model.Engine()
    engine.start_reference()
    engine.insert(0x1234_5678, 1, 2, 0)
    assert engine.start_reference() == 1
    assert engine.live_mask() == 0b0001
    assert engine.query(0x1234_5678, 0) == [(2 << 11) | 1]


def test_written_count_is_order_free():
    frame = random_frame(64, 256, 30)
    insertions, _ = model.reference_insertions(frame)
    totals = []
    for seed in range(3):
        engine = model.Engine()
        engine.load_reference(random_frame(48, 128, 31))
        order = list(insertions)
        random.Random(seed).shuffle(order)
        engine.counts = dict.fromkeys(engine.counts, 0)
        engine.start_reference()
        for insertion in order:
            engine.insert(*insertion)
        totals.append((engine.counts["written"] + engine.counts["replaced"], engine.counts["duplicate"] + engine.counts["cap"]))
    buckets = {key & 0x1FFF for key, _, _, _ in insertions}
    assert totals == [(len(buckets), len(insertions) - len(buckets))] * 3


def test_older_references_survive_a_full_reference():
    engine = model.Engine()
    engine.load_reference(random_frame(360, 640, 40))
    engine.load_reference(random_frame(1080, 1920, 41))
    assert engine.counts["written"] + engine.counts["replaced"] == 2 * 8192

    older = 0
    for table_slice in engine.slices:
        for bucket in range(model.BUCKETS):
            slots = [model.entry_slot(old) for entries, way in table_slice.places(bucket)
                     for old in [entries[way]] if not model.entry_empty(old)]
            assert sorted(slots) == [0, 1]
            older += 0 in slots
    assert older >= 0.95 * 4 * model.BUCKETS


def test_fourth_reference_runs_out_of_nodes():
    engine = model.Engine()
    for reference in range(5):
        engine.load_reference(random_frame(200, 320, 50 + reference))
        slot_entries = [0] * model.SLOTS
        for table_slice in engine.slices:
            for bucket in range(model.BUCKETS):
                present = [entries[way] for entries, way in table_slice.places(bucket)
                           if not model.entry_empty(entries[way])]
                assert len(present) <= 4
                for old in present:
                    slot_entries[model.entry_slot(old)] += 1
        expected = [8192] * min(reference + 1, 4) + [0] * (3 - reference)
        if reference >= 3:
            expected[engine.ages[0]] = 4 * 255
        assert slot_entries == expected
