# Tile binning unit reference model

NUM_SLICES = 8
COLUMNS = NUM_SLICES // 2
LOCAL_TILES = 512
SLOTS = 64
LINE_BYTES = 32
LINE_ENTRIES = 16
MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1
CLEARED_OCCLUDER = 0xFFFFFF

KIND_LIST = 1
KIND_BITMAP = 2

# Revisions: the base, and stepping B, in which a discard primitive leaves the occluder alone
STEPPINGS = ("A", "B")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Primitive record

class Primitive:
    """One record of the primitive port."""

    def __init__(self, vertices, prim_num, opaque=1, depth_test=1, discard=0, cull=0,
                 last=0, null=0, draw_id=0):
        # vertices: three (x, y, z) with x and y in 12.4 units (signed 16 bits), z 24 bits
        self.vertices = [tuple(v) for v in vertices]
        self.prim_num = prim_num & MASK24
        self.opaque = opaque
        self.depth_test = depth_test
        self.discard = discard
        self.cull = cull
        self.last = last
        self.null = null
        self.draw_id = draw_id

    def pack(self):
        word = 0
        for index, (x, y, z) in enumerate(self.vertices):
            assert fits_signed(x, 16) and fits_signed(y, 16) and 0 <= z <= MASK24
            base = 56 * index
            word |= (x & 0xFFFF) << base
            word |= (y & 0xFFFF) << (base + 16)
            word |= z << (base + 32)
        word |= self.prim_num << 168
        word |= self.opaque << 192
        word |= self.depth_test << 193
        word |= self.discard << 194
        word |= self.cull << 195
        word |= self.last << 196
        word |= self.null << 197
        word |= (self.draw_id & 0xFFFF) << 200
        return word


def pixels(x, y, z):
    """Vertex from pixel coordinates (floats allowed) and a 24-bit depth."""
    return (int(round(x * 16)), int(round(y * 16)), z)


# Setup

class Broadcast:
    """The broadcast record that setup sends to every slice."""

    def __init__(self):
        self.null = 0
        self.last = 0
        self.tx_min = self.tx_max = self.ty_min = self.ty_max = 0
        self.a = [0, 0, 0]
        self.b = [0, 0, 0]
        self.c = [0, 0, 0]
        self.zmax = 0
        self.qz = 0
        self.prim_num = 0
        self.opaque = 0
        self.depth_test = 0
        self.discard = 0


def setup(prim, width, height):
    """Return the broadcast record of a primitive, or None when it is dropped."""
    if prim.null:
        if not prim.last:
            return None
        record = Broadcast()
        record.null = 1
        record.last = 1
        return record

    xs = [v[0] for v in prim.vertices]
    ys = [v[1] for v in prim.vertices]
    zs = [v[2] for v in prim.vertices]
    xmin, xmax = min(xs), max(xs)
    ymin, ymax = min(ys), max(ys)

    dropped = xmax < 0 or ymax < 0 or (xmin >> 9) >= width or (ymin >> 9) >= height
    record = Broadcast()
    if not dropped:
        record.tx_min = min(max(xmin >> 9, 0), width - 1)
        record.tx_max = min(max(xmax >> 9, 0), width - 1)
        record.ty_min = min(max(ymin >> 9, 0), height - 1)
        record.ty_max = min(max(ymax >> 9, 0), height - 1)
        xr = [x - 512 * record.tx_min for x in xs]
        yr = [y - 512 * record.ty_min for y in ys]
        for i in range(3):
            j = (i + 1) % 3
            assert fits_signed(xr[i], 17) and fits_signed(yr[i], 17)
            record.a[i] = yr[i] - yr[j]
            record.b[i] = xr[j] - xr[i]
            record.c[i] = xr[i] * yr[j] - xr[j] * yr[i]
        area = sum(record.c)
        if area == 0:
            dropped = True
        elif area < 0:
            if prim.cull:
                dropped = True
            else:
                record.a = [-v for v in record.a]
                record.b = [-v for v in record.b]
                record.c = [-v for v in record.c]
        for i in range(3):
            assert fits_signed(record.a[i], 17) and fits_signed(record.b[i], 17)
            assert fits_signed(record.c[i], 35)

    if dropped:
        if not prim.last:
            return None
        record = Broadcast()
        record.null = 1
        record.last = 1
        return record

    record.zmax = max(zs)
    record.qz = (min(zs) >> 16) if prim.depth_test else 0
    record.prim_num = prim.prim_num
    record.opaque = prim.opaque
    record.depth_test = prim.depth_test
    record.discard = prim.discard
    record.last = prim.last
    return record


# Tile interleave

def slice_of(tx, ty):
    return (tx % COLUMNS) + COLUMNS * (ty % 2)


def local_index(tx, ty):
    return (ty // 2) * 16 + (tx // COLUMNS)


def tile_of(slice_id, local):
    ty = 2 * (local // 16) + slice_id // COLUMNS
    tx = COLUMNS * (local % 16) + slice_id % COLUMNS
    return tx, ty


def tile_id(tx, ty):
    return ty * 64 + tx


# Walker

def candidates(record, slice_id):
    """Candidate tiles of a slice in walker order."""
    column = slice_id % COLUMNS
    parity = slice_id // COLUMNS
    tx_first = record.tx_min + ((column - record.tx_min) % COLUMNS)
    ty_first = record.ty_min + ((parity - record.ty_min) % 2)
    tiles = []
    for ty in range(ty_first, record.ty_max + 1, 2):
        for tx in range(tx_first, record.tx_max + 1, COLUMNS):
            tiles.append((tx, ty))
    return tiles


def edge_test(record, tx, ty):
    """Return (accepted, fully covered) for a candidate tile."""
    accepted = True
    covered = True
    for i in range(3):
        a, b = record.a[i], record.b[i]
        edge = record.c[i] + 512 * a * (tx - record.tx_min) + 512 * b * (ty - record.ty_min)
        assert fits_signed(edge, 36)
        if edge + 512 * max(a, 0) + 512 * max(b, 0) < 0:
            accepted = False
        if edge + 512 * min(a, 0) + 512 * min(b, 0) < 0:
            covered = False
    return accepted, accepted and covered


def walk(record, slice_id):
    """Accepted tiles of a slice, in order, with the full-cover flag."""
    result = []
    for tx, ty in candidates(record, slice_id):
        accepted, covered = edge_test(record, tx, ty)
        if accepted:
            result.append((tx, ty, covered))
    return result


# Entries

def entry_bytes(delta, qz):
    value = (delta << 8) | qz
    length = 1
    while value >= 1 << (7 * length):
        length += 1
    out = []
    for index in range(length):
        byte = (value >> (7 * index)) & 0x7F
        if index == length - 1:
            byte |= 0x80
        out.append(byte)
    return out


def decode_line(line):
    """Entries of a 32-byte line as (prim_num, qz)."""
    entries = []
    value = 0
    shift = 0
    base = None
    for byte in line:
        value |= (byte & 0x7F) << shift
        shift += 7
        if byte & 0x80:
            delta = value >> 8
            qz = value & 0xFF
            if base is None:
                base = delta
                prim_num = delta
            else:
                prim_num = (base + delta) & MASK24
            entries.append((prim_num, qz))
            value = 0
            shift = 0
    assert value == 0, "bytes after the last stop bit are not padding"
    assert len(entries) <= LINE_ENTRIES
    return entries


def line_word(line):
    return int.from_bytes(bytes(line), "little")


def word_line(word):
    return list(word.to_bytes(LINE_BYTES, "little"))


# Configuration

class Config:
    def __init__(self, width, height, list_base, vis_base, stride_log2):
        assert 1 <= width <= 16 * COLUMNS and 1 <= height <= 64
        assert 9 <= stride_log2 <= 16
        assert list_base % 32 == 0 and vis_base % 32 == 0
        self.width = width
        self.height = height
        self.list_base = list_base
        self.vis_base = vis_base
        self.stride_log2 = stride_log2

    def list_address(self, tid, line):
        return (self.list_base + (tid << self.stride_log2) + 32 * line) & MASK40

    def bitmap_address(self, tid, word):
        return (self.vis_base + (tid << (self.stride_log2 - 4)) + 32 * word) & MASK40

    def registers(self):
        return {
            "SCREEN": (self.width - 1) | ((self.height - 1) << 8),
            "LIST_BASE_LO": self.list_base & 0xFFFFFFE0,
            "LIST_BASE_HI": (self.list_base >> 32) & 0xFF,
            "VIS_BASE_LO": self.vis_base & 0xFFFFFFE0,
            "VIS_BASE_HI": (self.vis_base >> 32) & 0xFF,
            "STRIDE_LOG2": self.stride_log2,
        }


# Slice

class TileState:
    __slots__ = ("occluder", "offset", "count", "overflow")

    def __init__(self):
        self.occluder = CLEARED_OCCLUDER
        self.offset = 0
        self.count = 0
        self.overflow = 0

    def word(self):
        """The 64-bit state word as the state banks hold it."""
        assert self.offset < 1 << 17 and self.count < 1 << 16
        return self.occluder | (self.offset << 24) | (self.count << 41) | (self.overflow << 57)


class Slot:
    __slots__ = ("valid", "tile_high", "line_index", "base", "used", "entries", "line")

    def __init__(self):
        self.valid = 0
        self.tile_high = 0
        self.line_index = 0
        self.base = 0
        self.used = 0
        self.entries = 0
        self.line = [0] * LINE_BYTES


class Slice:
    def __init__(self, slice_id, frame):
        self.slice_id = slice_id
        self.frame = frame
        self.states = [TileState() for _ in range(LOCAL_TILES)]
        self.slots = [Slot() for _ in range(SLOTS)]
        self.walker_cycles = 0
        self.appends = 0

    def clear(self):
        self.states = [TileState() for _ in range(LOCAL_TILES)]
        self.slots = [Slot() for _ in range(SLOTS)]

    def write_slot(self, slot_index):
        slot = self.slots[slot_index]
        local = slot.tile_high * SLOTS + slot_index
        tx, ty = tile_of(self.slice_id, local)
        address = self.frame.cfg.list_address(tile_id(tx, ty), slot.line_index)
        self.frame.write(address, line_word(slot.line), KIND_LIST, self.slice_id)

    def bin(self, record):
        if record.null:
            return
        count = len(candidates(record, self.slice_id))
        self.walker_cycles += max(1, (count + 1) // 2)
        for tx, ty, covered in walk(record, self.slice_id):
            self.append(tx, ty, covered, record)

    def append(self, tx, ty, covered, record):
        self.appends += 1
        local = local_index(tx, ty)
        state = self.states[local]
        slot_index = local % SLOTS
        slot = self.slots[slot_index]
        holds = slot.valid and slot.tile_high == local // SLOTS
        stride = 1 << self.frame.cfg.stride_log2

        # Append the entry
        if state.overflow:
            pass
        else:
            relative = entry_bytes((record.prim_num - slot.base) & MASK24, record.qz)
            if holds and slot.used + len(relative) <= LINE_BYTES and slot.entries < LINE_ENTRIES:
                slot.line[slot.used:slot.used + len(relative)] = relative
                slot.used += len(relative)
                slot.entries += 1
                state.offset += len(relative)
                state.count += 1
            else:
                # A new line starts with an absolute entry, so its length is taken against 0
                absolute = entry_bytes(record.prim_num, record.qz)
                line_index = (state.offset + LINE_BYTES - 1) // LINE_BYTES
                if LINE_BYTES * line_index + len(absolute) > stride:
                    state.overflow = 1
                    self.frame.overflows += 1
                else:
                    if slot.valid:
                        self.write_slot(slot_index)
                    slot.valid = 1
                    slot.tile_high = local // SLOTS
                    slot.line_index = line_index
                    slot.base = record.prim_num
                    slot.used = len(absolute)
                    slot.entries = 1
                    slot.line = absolute + [0] * (LINE_BYTES - len(absolute))
                    state.offset = LINE_BYTES * line_index + len(absolute)
                    state.count += 1

        # Update the occluder
        occludes = covered and record.opaque and record.depth_test and record.zmax < state.occluder
        if self.frame.stepping == "B" and record.discard:
            occludes = False
        if occludes:
            state.occluder = record.zmax

    def flush(self):
        for slot_index, slot in enumerate(self.slots):
            if slot.valid:
                self.write_slot(slot_index)
                slot.valid = 0

    def tiles(self):
        for local, state in enumerate(self.states):
            if state.count > 0:
                tx, ty = tile_of(self.slice_id, local)
                yield local, tx, ty, state

    def visibility(self):
        cfg = self.frame.cfg
        for local, tx, ty, state in self.tiles():
            tid = tile_id(tx, ty)
            lines = (state.offset + LINE_BYTES - 1) // LINE_BYTES
            words = [0] * ((lines + 15) // 16)
            for k in range(lines):
                line = word_line(self.frame.memory[cfg.list_address(tid, k)])
                for e, (_, qz) in enumerate(decode_line(line)):
                    if state.overflow or qz <= state.occluder >> 16:
                        words[k // 16] |= 1 << (16 * (k % 16) + e)
            for w, word in enumerate(words):
                self.frame.write(cfg.bitmap_address(tid, w), word, KIND_BITMAP, self.slice_id)

    def replay(self):
        cfg = self.frame.cfg
        records = []
        first_of_line = []
        for local, tx, ty, state in self.tiles():
            tid = tile_id(tx, ty)
            lines = (state.offset + LINE_BYTES - 1) // LINE_BYTES
            for k in range(lines):
                address = cfg.list_address(tid, k)
                word = self.frame.memory[cfg.bitmap_address(tid, k // 16)]
                bits = (word >> (16 * (k % 16))) & 0xFFFF
                visible = []
                for e, (prim_num, qz) in enumerate(decode_line(word_line(self.frame.memory[address]))):
                    if (bits >> e) & 1:
                        visible.append(replay_record(prim_num, tx, ty, qz, state.overflow))
                if visible:
                    first_of_line.append((address, visible[0]))
                records.extend(visible)
        return records, first_of_line


def replay_record(prim_num, tx, ty, qz, overflow):
    return prim_num | (tx << 24) | (ty << 30) | (qz << 36) | (overflow << 44)


def record_fields(record):
    return {
        "prim_num": record & MASK24,
        "tx": (record >> 24) & 0x3F,
        "ty": (record >> 30) & 0x3F,
        "qz": (record >> 36) & 0xFF,
        "overflow": (record >> 44) & 1,
    }


# Frame

class Frame:
    """One frame: clear, bin passes, flush, visibility, replay."""

    def __init__(self, cfg, stepping="A"):
        assert stepping in STEPPINGS
        self.cfg = cfg
        self.stepping = stepping
        self.memory = {}
        self.writes = []
        self.written = set()
        self.overflows = 0
        self.slices = [Slice(s, self) for s in range(NUM_SLICES)]
        self.prim_counts = []
        self.records = None
        self.first_of_line = None
        self.state_words = []

    def write(self, address, data, kind, slice_id):
        assert address not in self.written, "address %x written twice in a frame" % address
        self.written.add(address)
        self.memory[address] = data
        self.writes.append((address, data, kind, slice_id))

    def clear(self):
        for piece in self.slices:
            piece.clear()
        self.overflows = 0

    def bin_pass(self, prims):
        """One bin pass: prims up to and including the record with last."""
        assert prims and prims[-1].last
        assert all(not p.last for p in prims[:-1])
        self.prim_counts.append(len(prims))
        for prim in prims:
            record = setup(prim, self.cfg.width, self.cfg.height)
            if record is None:
                continue
            for piece in self.slices:
                piece.bin(record)

        # Keep every slice's state words as they stand at the end of the pass
        self.state_words.append([[state.word() for state in piece.states] for piece in self.slices])

    def flush(self):
        for piece in self.slices:
            piece.flush()

    def visibility(self):
        for piece in self.slices:
            piece.visibility()

    def replay(self):
        self.records = []
        self.first_of_line = []
        for piece in self.slices:
            records, first = piece.replay()
            self.records.append(records)
            self.first_of_line.extend(first)
        return self.records

    def run(self, prims):
        """Run a whole frame over a stream whose bin passes end at each last record."""
        self.clear()
        passes = []
        current = []
        for prim in prims:
            current.append(prim)
            if prim.last:
                passes.append(current)
                current = []
        assert not current, "the stream must end with a last record"
        for pass_prims in passes:
            self.bin_pass(pass_prims)
        self.flush()
        self.visibility()
        self.replay()
        return self


def self_check():
    """Worked cases of the specification."""
    assert entry_bytes(0x000123, 0x40) == [0x40, 0x46, 0x84]
    assert entry_bytes(0x0D, 0x3F) == [0x3F, 0x9A]
    line = [0x40, 0x46, 0x84, 0x3F, 0x9A] + [0] * 27
    assert decode_line(line) == [(0x123, 0x40), (0x130, 0x3F)]
    assert (slice_of(0, 0), local_index(0, 0)) == (0, 0)
    assert (slice_of(5, 0), local_index(5, 0)) == (1, 1)
    assert (slice_of(5, 3), local_index(5, 3)) == (5, 17)
    assert (slice_of(63, 63), local_index(63, 63)) == (7, 511)
    for s in range(NUM_SLICES):
        for local in range(LOCAL_TILES):
            tx, ty = tile_of(s, local)
            assert slice_of(tx, ty) == s and local_index(tx, ty) == local

    # Tiles 0 and 64 of slice 0 share slot 0; the offset follows the eviction
    cfg = Config(16, 16, 0x1000000000, 0x2000000000, 12)
    frame = Frame(cfg)
    piece = frame.slices[0]
    record = Broadcast()
    record.prim_num = 0x123456
    record.qz = 0x40
    piece.append(0, 0, False, record)
    assert piece.states[0].offset == 5
    record.prim_num = 0x123457
    piece.append(0, 8, False, record)
    assert len(frame.writes) == 1 and frame.writes[0][0] == cfg.list_address(0, 0)
    record.prim_num = 0x123458
    piece.append(0, 0, False, record)
    assert piece.states[0].offset == 32 + 5
    assert piece.slots[0].line_index == 1
    assert piece.states[0].word() == CLEARED_OCCLUDER | (37 << 24) | (2 << 41)
    assert TileState().word() == 0xFFFFFF

    # A fully covering opaque discard primitive sets the occluder only in the base revision
    for stepping, occluder in (("A", 0x400000), ("B", CLEARED_OCCLUDER)):
        frame = Frame(cfg, stepping)
        record = Broadcast()
        record.opaque = 1
        record.depth_test = 1
        record.discard = 1
        record.zmax = 0x400000
        frame.slices[0].append(0, 0, True, record)
        assert frame.slices[0].states[0].occluder == occluder, stepping


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
