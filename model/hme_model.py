import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# crc-32c
CRC_POLY = 0x82F63B78
CRC_INIT = 0xFFFFFFFF
CRC_XOR_OUT = 0xFFFFFFFF
CRC_CHECK = 0xE3069283


def make_crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLY if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = make_crc_table()
CRC_TABLE_ARRAY = np.array(CRC_TABLE, dtype=np.uint32)


def crc_register(register, data):
    for byte in data:
        register = CRC_TABLE[(register ^ byte) & 0xFF] ^ (register >> 8)
    return register


def crc32c(data):
    return crc_register(CRC_INIT, data) ^ CRC_XOR_OUT


# chained hashes
# A hash that feeds a further CRC goes in most significant byte first. Little
# endian order is kept only so that the tests can show its collisions.
def chain(words, order="big"):
    return crc32c(b"".join(word.to_bytes(4, order) for word in words))


def step(register, word):
    return crc_register(register, word.to_bytes(4, "big"))


def row_hash(pixels, x, y):
    return crc32c(pixels[y, x:x + 8].tobytes())


def block8_hash(pixels, x, y, order="big"):
    return chain([row_hash(pixels, x, y + row) for row in range(8)], order)


def pair_hash(pixels, x, y, order="big"):
    return chain([block8_hash(pixels, x, y, order), block8_hash(pixels, x + 8, y, order)], order)


def block16_hash(pixels, x, y, order="big"):
    return chain([pair_hash(pixels, x, y, order), pair_hash(pixels, x, y + 8, order)], order)


# gf(2) matrices as 32 column words
def gf2_matrix(function):
    return [function(1 << column) for column in range(32)]


def gf2_apply(columns, vector):
    result = 0
    for column in range(32):
        if (vector >> column) & 1:
            result ^= columns[column]
    return result


def gf2_product(left, right):
    return [gf2_apply(left, column) for column in right]


def gf2_power(matrix, exponent):
    result = gf2_matrix(lambda vector: vector)
    for _ in range(exponent):
        result = gf2_product(matrix, result)
    return result


def gf2_rows(columns):
    return [sum(((columns[column] >> row) & 1) << column for column in range(32)) for row in range(32)]


# running 8x8 form
STEP_STATE = gf2_matrix(lambda state: step(state, 0))
STEP_WORD = gf2_matrix(lambda word: step(0, word))
REMOVE_OLDEST = gf2_product(gf2_power(STEP_STATE, 7), STEP_WORD)
INIT_AFTER_7 = gf2_apply(gf2_power(STEP_STATE, 7), CRC_INIT)
INIT_AFTER_8 = gf2_apply(gf2_power(STEP_STATE, 8), CRC_INIT)
K = INIT_AFTER_8 ^ INIT_AFTER_7

STRIPE_WIDTH = 64
STRIPE_ROW_PIXELS = 80
ROW_POSITIONS = 72
BEATS_PER_ROW = 20


class RunningHasher:

    def __init__(self, height):
        self.height = height
        self.row = 0
        self.state = [CRC_INIT] * ROW_POSITIONS
        self.row_buffer = [[0] * ROW_POSITIONS for _ in range(7)]
        self.pair_buffer = [[0] * STRIPE_WIDTH for _ in range(8)]

    def push_row(self, pixels):
        y = self.row
        if y == 0:
            self.state = [CRC_INIT] * ROW_POSITIONS
        rows = [crc32c(bytes(pixels[x:x + 8])) for x in range(ROW_POSITIONS)]
        blocks8 = None
        pairs = None
        blocks16 = None

        if y < 7:
            self.state = [step(state, row) for state, row in zip(self.state, rows)]
        else:
            oldest = self.row_buffer[y % 7]
            blocks8 = []
            for x in range(ROW_POSITIONS):
                register = step(self.state[x], rows[x])
                blocks8.append(register ^ CRC_XOR_OUT)
                self.state[x] = register ^ gf2_apply(REMOVE_OLDEST, oldest[x]) ^ K
            pairs = [chain([blocks8[x], blocks8[x + 8]]) for x in range(STRIPE_WIDTH)]

            # T(x, y-7) takes the place of T(x, y-15) after the read
            if y >= 15:
                upper = self.pair_buffer[(y - 15) % 8]
                blocks16 = [chain([upper[x], pairs[x]]) for x in range(STRIPE_WIDTH)]
            self.pair_buffer[(y - 7) % 8] = pairs

        self.row_buffer[y % 7] = rows
        self.row = (y + 1) % self.height
        return blocks8, pairs, blocks16


# frames and stripes
def stripe_count(width):
    return (width + STRIPE_WIDTH - 1) // STRIPE_WIDTH


def padded_frame(frame, pad=0):
    height, width = frame.shape
    padded = np.full((height, STRIPE_WIDTH * stripe_count(width) + 16), pad, dtype=np.uint8)
    padded[:, :width] = frame
    return padded


def stripe_rows(frame, stripe, pad=0):
    padded = padded_frame(frame, pad)
    start = STRIPE_WIDTH * stripe
    return padded[:, start:start + STRIPE_ROW_PIXELS]


def stream_beats(frame, pad=0):
    height, width = frame.shape
    beats = []
    for stripe in range(stripe_count(width)):
        rows = stripe_rows(frame, stripe, pad)
        for y in range(height):
            for beat in range(BEATS_PER_ROW):
                data = int.from_bytes(rows[y, 4 * beat:4 * beat + 4].tobytes(), "little")
                first = stripe == 0 and y == 0 and beat == 0
                last = beat == BEATS_PER_ROW - 1
                beats.append((data, last, first))
    return beats


def position_exists(width, height, x, y, size):
    extent = 16 if size else 8
    return x <= width - extent and y <= height - extent


def position_count(width, height):
    return (width - 7) * (height - 7) + (width - 15) * (height - 15)


# whole-frame hashes
def crc_array_bytes(register, values):
    return CRC_TABLE_ARRAY[(register ^ values) & 0xFF] ^ (register >> np.uint32(8))


def crc_array_words(words, order="big"):
    register = np.full(words[0].shape, CRC_INIT, dtype=np.uint32)
    shifts = (24, 16, 8, 0) if order == "big" else (0, 8, 16, 24)
    for word in words:
        for shift in shifts:
            register = crc_array_bytes(register, (word >> np.uint32(shift)) & np.uint32(0xFF))
    return register ^ np.uint32(CRC_XOR_OUT)


def frame_hashes(padded, order="big"):
    height, width = padded.shape
    pixels = padded.astype(np.uint32)

    register = np.full((height, width - 7), CRC_INIT, dtype=np.uint32)
    for offset in range(8):
        register = crc_array_bytes(register, pixels[:, offset:width - 7 + offset])
    rows = register ^ np.uint32(CRC_XOR_OUT)

    blocks8 = crc_array_words([rows[offset:height - 7 + offset] for offset in range(8)], order)
    pairs = crc_array_words([blocks8[:, :width - 15], blocks8[:, 8:]], order)
    blocks16 = crc_array_words([pairs[:height - 15], pairs[8:]], order)
    return {"row": rows, "block8": blocks8, "pair": pairs, "block16": blocks16}


# flat test
def is_flat(pixels, x, y, size):
    extent = 16 if size else 8
    block = pixels[y:y + extent, x:x + extent]
    rows_constant = bool((block == block[:, :1]).all())
    columns_constant = bool((block == block[:1, :]).all())
    return rows_constant or columns_constant


def flat_maps(padded):
    maps = {}
    equal_above = padded[1:] == padded[:-1]
    for extent in (8, 16):
        row_windows = sliding_window_view(padded, extent, axis=1)
        row_constant = (row_windows == row_windows[..., :1]).all(axis=-1)
        rows_flat = sliding_window_view(row_constant, extent, axis=0).all(axis=-1)
        column_constant = sliding_window_view(equal_above, extent - 1, axis=0).all(axis=-1)
        columns_flat = sliding_window_view(column_constant, extent, axis=1).all(axis=-1)
        maps[extent] = rows_flat | columns_flat
    return maps


# insertions of one reference
# Position order is stripe, row, column, then the 8x8 insertion before the
# 16x16 one. The hardware order is free, and this is the order the model uses.
def reference_insertions(frame, pad=0):
    height, width = frame.shape
    padded = padded_frame(frame, pad)
    hashes = frame_hashes(padded)
    flats = flat_maps(padded)
    keys = []
    xs = []
    ys = []
    sizes = []
    flat_count = 0

    for size, name, extent in ((0, "block8", 8), (1, "block16", 16)):
        y_grid, x_grid = np.mgrid[0:height - extent + 1, 0:width - extent + 1]
        flat = flats[extent][:height - extent + 1, :width - extent + 1]
        flat_count += int(flat.sum())
        keep = ~flat
        keys.append(hashes[name][:height - extent + 1, :width - extent + 1][keep])
        xs.append(x_grid[keep])
        ys.append(y_grid[keep])
        sizes.append(np.full(int(keep.sum()), size))

    keys = np.concatenate(keys)
    xs = np.concatenate(xs)
    ys = np.concatenate(ys)
    sizes = np.concatenate(sizes)
    order = np.lexsort((sizes, xs, ys, xs // STRIPE_WIDTH))
    insertions = list(zip(keys[order].tolist(), xs[order].tolist(), ys[order].tolist(), sizes[order].tolist()))
    return insertions, flat_count


# key split
def key_slice(key):
    return key & 0x3


def key_bucket(key):
    return (key >> 2) & 0x7FF


def key_bank(key):
    return (key >> 2) & 0x7


def key_word(key):
    return (key >> 5) & 0xFF


def key_tag(key):
    return (key >> 13) & 0x7FFF


# entries and words
X_EMPTY = 2047
EMPTY_ENTRY = X_EMPTY << 29
MATCH_FIELDS = 0x3FFFF
WAYS = 3
BUCKETS = 2048
NODES = 256
SLOTS = 4

WRITTEN = 0
DUPLICATE = 1
CAP = 2
REPLACED = 3


def make_entry(x, y, slot, size, tag):
    return (x << 29) | (y << 18) | (slot << 16) | (size << 15) | tag


def entry_x(entry):
    return entry >> 29


def entry_y(entry):
    return (entry >> 18) & 0x7FF


def entry_slot(entry):
    return (entry >> 16) & 0x3


def entry_size(entry):
    return (entry >> 15) & 0x1


def entry_tag(entry):
    return entry & 0x7FFF


def entry_empty(entry):
    return entry_x(entry) == X_EMPTY


def pack_word(entries, link=0):
    return entries[0] | (entries[1] << 40) | (entries[2] << 80) | (link << 120)


def unpack_word(word):
    entries = [(word >> (40 * way)) & ((1 << 40) - 1) for way in range(WAYS)]
    return entries, word >> 120


def make_candidate(entry):
    return (entry_slot(entry) << 22) | (entry_y(entry) << 11) | entry_x(entry)


def pack_candidates(candidates):
    data = 0
    for index, candidate in enumerate(candidates):
        data |= candidate << (24 * index)
    return len(candidates), data


class Slice:

    def __init__(self):
        self.clear()

    def clear(self):
        self.buckets = [[EMPTY_ENTRY] * WAYS for _ in range(BUCKETS)]
        self.links = [0] * BUCKETS
        self.nodes = [[EMPTY_ENTRY] * WAYS for _ in range(NODES)]
        self.node_free = [False] + [True] * (NODES - 1)

    def bank_word(self, bank, word):
        bucket = (word << 3) | bank
        return pack_word(self.buckets[bucket], self.links[bucket])

    def node_word(self, node):
        return pack_word(self.nodes[node])

    def free_map(self):
        return sum(1 << node for node in range(NODES) if self.node_free[node])

    def places(self, bucket):
        link = self.links[bucket]
        places = [(self.buckets[bucket], way) for way in range(WAYS)]
        if link:
            places += [(self.nodes[link], way) for way in range(WAYS)]
        return places

    # ages lists every slot that has held a reference, oldest first
    def insert(self, bucket, entry, ages):
        places = self.places(bucket)
        present = [entries[way] for entries, way in places if not entry_empty(entries[way])]
        slot = entry_slot(entry)

        if any((old & MATCH_FIELDS) == (entry & MATCH_FIELDS) for old in present):
            return DUPLICATE

        if any(entry_slot(old) == slot for old in present):
            return CAP

        for entries, way in places:
            if entry_empty(entries[way]):
                entries[way] = entry
                return WRITTEN

        if not self.links[bucket] and any(self.node_free):
            node = self.node_free.index(True)
            self.node_free[node] = False
            self.links[bucket] = node
            self.nodes[node] = [entry, EMPTY_ENTRY, EMPTY_ENTRY]
            return WRITTEN

        # the current slot is the newest, so every slot present is older
        oldest = min((entry_slot(old) for old in present), key=ages.index)
        for entries, way in places:
            if entry_slot(entries[way]) == oldest:
                entries[way] = entry
                return REPLACED

    def scrub(self, slot):
        for bucket in range(BUCKETS):
            for entries, way in self.places(bucket):
                if not entry_empty(entries[way]) and entry_slot(entries[way]) == slot:
                    entries[way] = EMPTY_ENTRY
            link = self.links[bucket]
            if link and all(entry_empty(old) for old in self.nodes[link]):
                self.links[bucket] = 0
                self.node_free[link] = True

    def query(self, bucket, tag, size, live_mask):
        hits = []
        for entries, way in self.places(bucket):
            old = entries[way]
            if entry_empty(old) or entry_tag(old) != tag or entry_size(old) != size:
                continue
            if (live_mask >> entry_slot(old)) & 1:
                hits.append(make_candidate(old))
        return hits


# slot control and the whole table
class Engine:

    def __init__(self):
        self.slices = [Slice() for _ in range(4)]
        self.clear()

    def clear(self):
        for table_slice in self.slices:
            table_slice.clear()
        self.used = [False] * SLOTS
        self.ages = []
        self.live = [False] * SLOTS
        self.current = 0
        self.in_reference = False
        self.ref_done = False
        self.counts = {"written": 0, "duplicate": 0, "cap": 0, "replaced": 0, "flat": 0}

    def live_mask(self):
        return sum(1 << slot for slot in range(SLOTS) if self.live[slot])

    def start_reference(self):
        if self.in_reference:
            self.finish_reference()

        free = [slot for slot in range(SLOTS) if not self.used[slot]]
        slot = free[0] if free else self.ages[0]
        self.live[slot] = False
        for table_slice in self.slices:
            table_slice.scrub(slot)
        self.ref_done = False

        self.used[slot] = True
        if slot in self.ages:
            self.ages.remove(slot)
        self.ages.append(slot)
        self.current = slot
        self.in_reference = True
        return slot

    def finish_reference(self):
        self.live[self.current] = True
        self.ref_done = True
        self.in_reference = False

    def insert(self, key, x, y, size):
        entry = make_entry(x, y, self.current, size, key_tag(key))
        outcome = self.slices[key_slice(key)].insert(key_bucket(key), entry, self.ages)
        self.counts[("written", "duplicate", "cap", "replaced")[outcome]] += 1
        return outcome

    def load_reference(self, frame, pad=0):
        insertions, flat_count = reference_insertions(frame, pad)
        self.start_reference()
        for key, x, y, size in insertions:
            self.insert(key, x, y, size)
        self.counts["flat"] += flat_count
        self.finish_reference()
        return insertions

    def query(self, key, size, live_mask=None):
        if live_mask is None:
            live_mask = self.live_mask()
        table_slice = self.slices[key_slice(key)]
        return table_slice.query(key_bucket(key), key_tag(key), size, live_mask)
