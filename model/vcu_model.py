#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass
from functools import lru_cache

TILES = 8
VERTICES = 45
TRIANGLES = 64
ROWS_PER_BLOCK = 9
VERTICES_PER_ROW = 5
LEVELS = 3

COORD_BITS = 16
VERTEX_BITS = 48
BLOCK_BITS = 14
ROW_BLOCK_LSB = 240
ROW_FIRST_BIT = 254
BLOCK_RESERVED = 0x3FFF

ORIGIN_BITS = 22
SHEAR_BITS = 16
ORIGIN_FRACTION = 4
SHEAR_FRACTION = 14
RAY_ID_BITS = 12
RAY_OX_LSB = 0
RAY_OY_LSB = 22
RAY_OZ_LSB = 44
RAY_SX_LSB = 66
RAY_SY_LSB = 82
RAY_PERM_LSB = 98
RAY_ID_LSB = 101
RAY_TILE_LSB = 113

DIFFERENCE_BITS = 23
PRODUCT_BITS = 39
RESULT_BITS = 40

RECORD_BITS = 32
RECORDS_PER_ROW = 8
RECORD_EMPTY = 0xFFFFFFFF
COUNTER_MODULUS = 1 << 32

# ERROR register bits
ERROR_BLOCK_INDEX = 1 << 0
ERROR_BLOCK_LENGTH = 1 << 1
ERROR_PERMUTATION = 1 << 2
ERROR_RAY_ORDER = 1 << 3

# outcode bits
OUT_X_NEGATIVE = 1 << 0
OUT_X_POSITIVE = 1 << 1
OUT_Y_NEGATIVE = 1 << 2
OUT_Y_POSITIVE = 1 << 3


def field(value, lsb, bits):
    return (value >> lsb) & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def beats(lanes):
    return -(-VERTICES // lanes)


def realign_lag(lanes):
    return (beats(lanes) - 1) - (VERTICES_PER_ROW * (ROWS_PER_BLOCK - 1)) // lanes


# vertex numbering and triangle table

def vertex_index(i, j):
    return 9 * j - j * (j - 1) // 2 + i


def lattice_points():
    return [(i, j) for j in range(9) for i in range(9 - j)]


def _midpoint(a, b):
    return ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)


def subdivide(triangle):
    a, b, c = triangle
    ab = _midpoint(a, b)
    bc = _midpoint(b, c)
    ca = _midpoint(c, a)
    return [(a, ab, ca), (ab, b, bc), (ca, bc, c), (bc, ca, ab)]


@lru_cache(maxsize=None)
def triangle_points():
    triangles = [((0, 0), (8, 0), (0, 8))]
    for _ in range(LEVELS):
        triangles = [child for parent in triangles for child in subdivide(parent)]
    return tuple(triangles)


@lru_cache(maxsize=None)
def triangle_table():
    return tuple(tuple(vertex_index(*point) for point in triangle) for triangle in triangle_points())


@lru_cache(maxsize=None)
def group_vertices(size):
    table = triangle_table()
    return tuple(
        tuple(sorted({vertex for triangle in table[first:first + size] for vertex in triangle}))
        for first in range(0, TRIANGLES, size))


# vertex rows

def encode_row(vertices, block, first):
    if len(vertices) != VERTICES_PER_ROW:
        raise ValueError("a row holds five vertices")
    row = 0
    for k, vertex in enumerate(vertices):
        row |= encode_vertex(vertex) << (VERTEX_BITS * k)
    row |= (block & BLOCK_RESERVED) << ROW_BLOCK_LSB
    row |= int(bool(first)) << ROW_FIRST_BIT
    return row


def encode_vertex(vertex):
    word = 0
    for axis, coordinate in enumerate(vertex):
        if not 0 <= coordinate < (1 << COORD_BITS):
            raise ValueError(f"coordinate {coordinate} out of range")
        word |= coordinate << (COORD_BITS * axis)
    return word


def decode_vertex(word):
    return tuple(field(word, COORD_BITS * axis, COORD_BITS) for axis in range(3))


def decode_row(row):
    vertices = [decode_vertex(field(row, VERTEX_BITS * k, VERTEX_BITS)) for k in range(VERTICES_PER_ROW)]
    return vertices, field(row, ROW_BLOCK_LSB, BLOCK_BITS), bool(field(row, ROW_FIRST_BIT, 1))


def block_rows(vertices, block):
    if len(vertices) != VERTICES:
        raise ValueError("a block holds 45 vertices")
    return [encode_row(vertices[VERTICES_PER_ROW * r:VERTICES_PER_ROW * (r + 1)], block, r == 0)
            for r in range(ROWS_PER_BLOCK)]


# ray records

@dataclass(frozen=True)
class Ray:
    ox: int
    oy: int
    oz: int
    sx: int
    sy: int
    perm: int
    ray_id: int
    tile: int

    @property
    def origin(self):
        return (self.ox, self.oy, self.oz)


def decode_ray(record):
    return Ray(
        ox=to_signed(field(record, RAY_OX_LSB, ORIGIN_BITS), ORIGIN_BITS),
        oy=to_signed(field(record, RAY_OY_LSB, ORIGIN_BITS), ORIGIN_BITS),
        oz=to_signed(field(record, RAY_OZ_LSB, ORIGIN_BITS), ORIGIN_BITS),
        sx=to_signed(field(record, RAY_SX_LSB, SHEAR_BITS), SHEAR_BITS),
        sy=to_signed(field(record, RAY_SY_LSB, SHEAR_BITS), SHEAR_BITS),
        perm=field(record, RAY_PERM_LSB, 3),
        ray_id=field(record, RAY_ID_LSB, RAY_ID_BITS),
        tile=field(record, RAY_TILE_LSB, 3))


def encode_ray(ox=0, oy=0, oz=0, sx=0, sy=0, perm=0, ray_id=0, tile=0):
    for value, bits in ((ox, ORIGIN_BITS), (oy, ORIGIN_BITS), (oz, ORIGIN_BITS), (sx, SHEAR_BITS), (sy, SHEAR_BITS)):
        if not fits_signed(value, bits):
            raise ValueError(f"{value} does not fit {bits} signed bits")
    if not (0 <= perm < 8 and 0 <= ray_id < (1 << RAY_ID_BITS) and 0 <= tile < TILES):
        raise ValueError("permutation, ray ID or tile out of range")
    origin_mask = (1 << ORIGIN_BITS) - 1
    shear_mask = (1 << SHEAR_BITS) - 1
    return ((ox & origin_mask) << RAY_OX_LSB
            | (oy & origin_mask) << RAY_OY_LSB
            | (oz & origin_mask) << RAY_OZ_LSB
            | (sx & shear_mask) << RAY_SX_LSB
            | (sy & shear_mask) << RAY_SY_LSB
            | perm << RAY_PERM_LSB
            | ray_id << RAY_ID_LSB
            | tile << RAY_TILE_LSB)


def axes(perm):
    kz = perm & 3
    if kz == 3:
        kz = 2
    kx = (kz + 1) % 3
    ky = (kz + 2) % 3
    if perm & 4:
        kx, ky = ky, kx
    return kx, ky, kz


# arithmetic

def transform(vertex, ray):
    kx, ky, kz = axes(ray.perm)
    origin = ray.origin
    scale = 1 << ORIGIN_FRACTION

    dx = scale * vertex[kx] - origin[kx]
    dy = scale * vertex[ky] - origin[ky]
    dz = scale * vertex[kz] - origin[kz]
    assert all(fits_signed(d, DIFFERENCE_BITS) for d in (dx, dy, dz))

    product_x = ray.sx * dz
    product_y = ray.sy * dz
    assert fits_signed(product_x, PRODUCT_BITS) and fits_signed(product_y, PRODUCT_BITS)

    x_prime = (dx << SHEAR_FRACTION) - product_x
    y_prime = (dy << SHEAR_FRACTION) - product_y
    assert fits_signed(x_prime, RESULT_BITS) and fits_signed(y_prime, RESULT_BITS)
    return x_prime, y_prime


def outcode(x_prime, y_prime):
    code = 0
    if x_prime < 0:
        code |= OUT_X_NEGATIVE
    if x_prime > 0:
        code |= OUT_X_POSITIVE
    if y_prime < 0:
        code |= OUT_Y_NEGATIVE
    if y_prime > 0:
        code |= OUT_Y_POSITIVE
    return code


def outcodes(vertices, ray):
    return [outcode(*transform(vertex, ray)) for vertex in vertices]


def common_outcode(codes, members):
    common = 0xF
    for vertex in members:
        common &= codes[vertex]
    return common


def culled_triangles(codes, group_culls):
    culled = [common_outcode(codes, triangle) != 0 for triangle in triangle_table()]
    if group_culls:
        for size in (16, 4):
            for group, members in enumerate(group_vertices(size)):
                if common_outcode(codes, members):
                    for t in range(group * size, (group + 1) * size):
                        culled[t] = True
    return culled


def survivors(vertices, ray):
    if len(vertices) != VERTICES:
        raise ValueError("a block holds 45 vertices")
    codes = outcodes(vertices, ray)
    plain = [t for t, culled in enumerate(culled_triangles(codes, False)) if not culled]
    grouped = [t for t, culled in enumerate(culled_triangles(codes, True)) if not culled]
    assert plain == grouped, "group culls changed the survivor set"
    return plain


# survivor records

def encode_record(ray_id, block, triangle):
    return (ray_id << 20) | (block << 6) | triangle


def decode_record(record):
    return field(record, 20, RAY_ID_BITS), field(record, 6, BLOCK_BITS), field(record, 0, 6)


def pack_row(records):
    if len(records) > RECORDS_PER_ROW:
        raise ValueError("a row holds eight records")
    slots = list(records) + [RECORD_EMPTY] * (RECORDS_PER_ROW - len(records))
    return sum(record << (RECORD_BITS * s) for s, record in enumerate(slots))


def unpack_row(row):
    return [field(row, RECORD_BITS * s, RECORD_BITS) for s in range(RECORDS_PER_ROW)
            if field(row, RECORD_BITS * s, RECORD_BITS) != RECORD_EMPTY]


# transaction-level top

@dataclass
class Block:
    index: int
    vertices: list
    bad: bool


@dataclass
class RetiredBlock:
    sequence: int
    index: int
    bad: bool
    enable: int
    rays: tuple


class VcuModel:
    def __init__(self, enables=0xFF):
        self.enables = enables
        self.errors = 0
        self.records = [[] for _ in range(TILES)]
        self.count_all = 0
        self.count_tile = [0] * TILES
        self.retired = []
        self._queues = [deque() for _ in range(TILES)]
        self._blocks = deque()
        self._open = None
        self._ray_set = 0

    @classmethod
    def run(cls, rows, rays, enables=0xFF):
        model = cls(enables)
        for row in rows:
            model.write_row(row)
        for record in rays:
            model.send_ray(record)
        return model

    def set_enable(self, mask):
        self.enables = mask

    # an int holds for every block, a list gives one mask per retired block, and a dict gives the mask
    # from each key's block on (0xFF before the first key)
    def _enable_for(self, sequence):
        enables = self.enables
        if isinstance(enables, int):
            return enables
        if isinstance(enables, dict):
            mask = 0xFF
            for start in sorted(enables):
                if start <= sequence:
                    mask = enables[start]
            return mask
        return enables[sequence]

    # vertex write port and framing

    def write_row(self, row):
        vertices, index, first = decode_row(row)
        if first:
            if self._open is not None:
                self.errors |= ERROR_BLOCK_LENGTH
                self._close(bad=True)
            bad = index == BLOCK_RESERVED
            if bad:
                self.errors |= ERROR_BLOCK_INDEX
            self._open = Block(index, list(vertices), bad)
        elif self._open is None:
            self.errors |= ERROR_BLOCK_LENGTH
            return
        else:
            self._open.vertices.extend(vertices)
        if len(self._open.vertices) == VERTICES:
            self._close(bad=self._open.bad)
        self._retire()

    def _close(self, bad):
        block = self._open
        block.bad = bad
        self._open = None
        self._blocks.append(block)

    # ray port and distributor

    def send_ray(self, record):
        ray = decode_ray(record)
        if ray.perm & 3 == 3:
            self.errors |= ERROR_PERMUTATION
        bit = 1 << ray.tile
        if self._ray_set & bit:
            self.errors |= ERROR_RAY_ORDER
            self._ray_set = bit
        else:
            self._ray_set |= bit
        if self._ray_set == (1 << TILES) - 1:
            self._ray_set = 0
        self._queues[ray.tile].append(ray)
        self._retire()

    # feeder

    def _retire(self):
        while self._blocks and all(self._queues):
            block = self._blocks.popleft()
            rays = tuple(queue.popleft() for queue in self._queues)
            sequence = len(self.retired)
            enable = 0 if block.bad else self._enable_for(sequence)
            self.retired.append(RetiredBlock(sequence, block.index, block.bad, enable, rays))
            if block.bad:
                continue
            for tile, ray in enumerate(rays):
                if not enable >> tile & 1:
                    continue
                for triangle in survivors(block.vertices, ray):
                    self.records[tile].append(encode_record(ray.ray_id, block.index, triangle))
                    self.count_tile[tile] = (self.count_tile[tile] + 1) % COUNTER_MODULUS
                    self.count_all = (self.count_all + 1) % COUNTER_MODULUS

    @property
    def waiting_blocks(self):
        return len(self._blocks) + (self._open is not None)

    @property
    def waiting_rays(self):
        return [len(queue) for queue in self._queues]


# generated documentation

def triangle_table_rst():
    table = triangle_table()
    lines = [
        ".. generated by python3 model/vcu_model.py --table, do not edit",
        "",
        "Vertex numbering (row j from the bottom, i from the left)::",
        "",
    ]
    for j in range(8, -1, -1):
        cells = "".join(f"{vertex_index(i, j):4d}" for i in range(9 - j))
        lines.append(f"   j={j} " + "  " * j + cells)
    lines += ["", ".. table:: Triangle-to-vertex table", ""]
    header = ("triangle", "level-1", "level-2", "vertex a", "vertex b", "vertex c")
    widths = [len(name) for name in header]
    rule = "  ".join("=" * width for width in widths)
    lines += ["   " + rule, "   " + "  ".join(header), "   " + rule]
    for t, triangle in enumerate(table):
        values = (t, t // 16, t // 4) + triangle
        lines.append("   " + "  ".join(f"{value:<{width}d}" for value, width in zip(values, widths)).rstrip())
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="ogeechee-vcu reference model")
    parser.add_argument("--table", action="store_true", help="print the triangle table as reStructuredText")
    args = parser.parse_args(argv)
    if args.table:
        sys.stdout.write(triangle_table_rst())
        return 0
    parser.print_usage()
    return 1


if __name__ == "__main__":
    sys.exit(main())
