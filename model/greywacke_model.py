from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
PATCHES = 8
MESH_LAST = 510
FRAME_END_TAG = 0x80

# Shadow register addresses, in the order of a configuration set
CONFIG_ADDRESSES = [0x010, 0x014, 0x018, 0x01C] + [0x020 + 4 * n for n in range(2 * PATCHES)]


def wrap32(value):
    return value & MASK32


def signed_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_cells(x, y, z):
    return (x & 0x1FF) | (y & 0x1FF) << 9 | (z & 0x1FF) << 18


def unpack_cells(word):
    return (word & 0x1FF, word >> 9 & 0x1FF, word >> 18 & 0x1FF)


@dataclass
class Box:
    lo: tuple = (0, 0, 0)
    hi: tuple = (0, 0, 0)
    enable: bool = False


@dataclass
class Config:
    origin: tuple = (0, 0, 0)
    fine_offset: tuple = (0, 0, 0)
    boxes: list = field(default_factory=lambda: [Box() for _ in range(PATCHES)])

    def registers(self):
        words = [o & 0xFFFFF for o in self.origin]
        words.append(pack_cells(*self.fine_offset))
        for box in self.boxes:
            words.append(pack_cells(*box.lo) | (1 << 31 if box.enable else 0))
            words.append(pack_cells(*box.hi))
        return words

    @classmethod
    def from_registers(cls, words):
        config = cls(origin=tuple(w & 0xFFFFF for w in words[0:3]),
                     fine_offset=unpack_cells(words[3]))
        for patch in range(PATCHES):
            lo = words[4 + 2 * patch]
            hi = words[5 + 2 * patch]
            config.boxes[patch] = Box(unpack_cells(lo), unpack_cells(hi), bool(lo >> 31 & 1))
        return config

    def check(self):
        """Software rules: boxes inside the fine range and not overlapping."""
        enabled = [b for b in self.boxes if b.enable]
        for box in enabled:
            for a in range(3):
                assert self.fine_offset[a] <= box.lo[a] < box.hi[a], "box below fine offset or empty"
                assert box.hi[a] - self.fine_offset[a] <= 255, "box beyond the fine range"
        for n, first in enumerate(enabled):
            for second in enabled[n + 1:]:
                assert not all(first.lo[a] < second.hi[a] and second.lo[a] < first.hi[a]
                               for a in range(3)), "boxes overlap"


# PARTICLES

def particle_word(x, y, z, charge, tag=0):
    return ((x & MASK32) | (y & MASK32) << 32 | (z & MASK32) << 64
            | (charge & 0xFFFFFF) << 96 | (tag & 0xFF) << 120)


def marker_word(junk=0):
    """Frame-end marker. The other fields are ignored, so callers may fill them."""
    return (junk & ((1 << 120) - 1)) | (FRAME_END_TAG << 120)


def is_marker(word):
    return bool(word >> 127 & 1)


def fields(word):
    position = tuple(word >> (32 * a) & MASK32 for a in range(3))
    return position, signed_field(word >> 96, 24)


@dataclass
class Placed:
    level: int
    patch: int
    cell: tuple
    fraction: tuple
    charge: int

    def tile_key(self):
        c = self.cell
        return (self.level, self.patch, c[0] // 10, c[1] // 10, c[2] // 14)


def place(config, word):
    """Level, patch, level-local cell and fraction of a particle, or None when dropped."""
    position, charge = fields(word)
    coarse = [(position[a] >> 12) - config.origin[a] for a in range(3)]
    if not all(0 <= i <= MESH_LAST for i in coarse):
        return None

    for patch, box in enumerate(config.boxes):
        if box.enable and all(box.lo[a] <= coarse[a] < box.hi[a] for a in range(3)):
            cell = tuple(2 * (coarse[a] - config.fine_offset[a]) + (position[a] >> 11 & 1)
                         for a in range(3))
            if not all(0 <= c <= MESH_LAST for c in cell):
                return None
            fraction = tuple(position[a] >> 1 & 0x3FF for a in range(3))
            return Placed(1, patch, cell, fraction, charge)

    fraction = tuple(position[a] >> 2 & 0x3FF for a in range(3))
    return Placed(0, 0, tuple(coarse), fraction, charge)


# DEPOSIT ARITHMETIC

def axis_weights(fraction):
    plus = (fraction * fraction + 16) >> 5
    minus = ((1024 - fraction) ** 2 + 16) >> 5
    return {-1: minus, 0: 65536 - plus - minus, 1: plus}


def deposits(fraction, charge):
    """The 27 deposits of one particle, keyed by offset (i, j, k)."""
    wx, wy, wz = (axis_weights(f) for f in fraction)
    wzq = {k: (wz[k] * charge + (1 << 15)) >> 16 for k in (-1, 0, 1)}
    result = {}
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            wxy = (wx[i] * wy[j] + (1 << 15)) >> 16
            for k in (-1, 0, 1):
                if (i, j, k) != (0, 0, 0):
                    result[(i, j, k)] = (wxy * wzq[k] + (1 << 15)) >> 16
    result[(0, 0, 0)] = charge - sum(result.values())
    return result


# FRAME RESULT

def add(store, key, value):
    store[key] = (store.get(key, 0) + value) & MASK32


def shell_children(config, box, cell):
    """Shell cells of one patch whose coarse parent is cell (level-local coarse)."""
    per_axis = []
    for a in range(3):
        base = 2 * (cell[a] - config.fine_offset[a])
        low = 2 * (box.lo[a] - config.fine_offset[a])
        high = 2 * (box.hi[a] - config.fine_offset[a])
        per_axis.append([c for c in (base, base + 1) if low - 1 <= c <= high])
    children = []
    for x in per_axis[0]:
        for y in per_axis[1]:
            for z in per_axis[2]:
                inside = all(2 * (box.lo[a] - config.fine_offset[a]) <= c
                             < 2 * (box.hi[a] - config.fine_offset[a])
                             for a, c in enumerate((x, y, z)))
                if not inside:
                    children.append((x, y, z))
    return children


@dataclass
class FrameResult:
    cells: dict                 # (level, patch, x, y, z) -> value mod 2^32, zeros left out
    dropped: int
    tile_records: int           # tile closes in the order given
    charge: int                 # sum of accepted charges


def frame_result(config, words):
    """Expected mesh-buffer contents after the frame-end record, for particles in the order given."""
    coarse = {}                 # coarse particles' own deposits, by coarse cell
    fine = {}                   # fine deposits, by (patch, fine cell)
    dropped = 0
    closes = 0
    open_tile = None
    total = 0

    for word in words:
        if is_marker(word):
            break
        placed = place(config, word)
        if placed is None:
            dropped += 1
            continue
        key = placed.tile_key()
        if key != open_tile:
            closes += 1
            open_tile = key
        total += placed.charge
        c = placed.cell
        for (i, j, k), value in deposits(placed.fraction, placed.charge).items():
            cell = (c[0] + i, c[1] + j, c[2] + k)
            if placed.level == 0:
                add(coarse, cell, value)
            else:
                add(fine, (placed.patch, cell), value)

    cells = {}
    for cell, value in coarse.items():
        add(cells, (0, 0) + cell, value)
        for patch, box in enumerate(config.boxes):
            if box.enable:
                for child in shell_children(config, box, cell):
                    add(cells, (1, patch) + child, value)

    for (patch, cell), value in fine.items():
        add(cells, (1, patch) + cell, value)
        parent = tuple((cell[a] >> 1) + config.fine_offset[a] for a in range(3))
        add(cells, (0, 0) + parent, value)

    cells = {key: value for key, value in cells.items() if value}
    return FrameResult(cells, dropped, closes, total)


def key_word(key):
    level, patch, x, y, z = key
    return level << 39 | patch << 36 | (x & 0xFFF) << 24 | (y & 0xFFF) << 12 | (z & 0xFFF)
