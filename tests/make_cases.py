#!/usr/bin/env python3
"""Write the cull cases that both testbenches read, with the reference model's answers."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import vcu_model as m  # noqa: E402

GRID = 1 << m.ORIGIN_FRACTION
ONE = 1 << m.SHEAR_FRACTION
WORD_DIGITS = 64
CASE_WORDS = 1 + m.ROWS_PER_BLOCK + 1 + m.VERTICES
ORIGIN_LIMITS = (-(1 << 21), (1 << 21) - 1)
SHEAR_LIMITS = (-(1 << 15), (1 << 15) - 1)


def clamp(value):
    return max(0, min(0xFFFF, value))


def place(perm, px, py, pz):
    """Block-axis vertex whose permuted coordinates are (px, py, pz)."""
    kx, ky, kz = m.axes(perm)
    vertex = [0, 0, 0]
    vertex[kx], vertex[ky], vertex[kz] = px, py, pz
    return tuple(vertex)


def ray_for(perm, opx, opy, opz, sx, sy):
    origin = [0, 0, 0]
    kx, ky, kz = m.axes(perm)
    origin[kx], origin[ky], origin[kz] = opx, opy, opz
    return dict(ox=origin[0], oy=origin[1], oz=origin[2], sx=sx, sy=sy, perm=perm)


def signs_case(signs_x, signs_y, generator, perm=0):
    """Chosen sign of x' and y' for every vertex, with no shear."""
    cx = generator.randrange(2, 60000)
    cy = generator.randrange(2, 60000)
    vertices = [place(perm, cx + sx, cy + sy, generator.randrange(1 << 16)) for sx, sy in zip(signs_x, signs_y)]
    fields = ray_for(perm, cx * GRID, cy * GRID, generator.randrange(-(1 << 21), 1 << 21), 0, 0)
    return vertices, fields


def colour(vertex):
    i, j = m.lattice_points()[vertex]
    return (i - j) % 3


def directed(generator):
    cases = []

    # y = 20 lies between Ox = 25 and Oy = 15, so only the permuted origin gets the sign right
    for perm in (0, 4):
        vertices = [(generator.randrange(1 << 16), generator.choice((10, 20, 30)), generator.randrange(300))
                    for _ in range(m.VERTICES)]
        vertices[0] = (7, 20, 150)
        cases.append((vertices, dict(ox=25 * GRID, oy=15 * GRID, oz=150 * GRID, sx=0, sy=0, perm=perm)))

    # exact zeros under a shear
    for perm in range(8):
        opx, opy, opz = (generator.randrange(0, 2000) * GRID for _ in range(3))
        sx, sy = generator.choice(((ONE // 4, ONE // 2), (-ONE // 4, ONE // 2), (ONE // 4, -ONE // 2)))
        vertices = []
        for _ in range(m.VERTICES):
            a = generator.randrange(0, 1000)
            dz = 64 * a
            dx = dz * sx // ONE
            dy = dz * sy // ONE
            px = (opx + dx) // GRID + generator.choice((-1, 0, 0, 1))
            py = (opy + dy) // GRID + generator.choice((-1, 0, 0, 1))
            pz = (opz + dz) // GRID
            vertices.append(place(perm, clamp(px), clamp(py), clamp(pz)))
        cases.append((vertices, ray_for(perm, opx, opy, opz, sx, sy)))

    # exact zero off the grid
    vertices = [(3, generator.randrange(1 << 16), 2) if v % 2 else (generator.choice((2, 3, 4)), 0, 2)
                for v in range(m.VERTICES)]
    cases.append((vertices, dict(ox=GRID * 3 - 1, oy=0, oz=GRID * 2 - 1, sx=ONE, sy=0, perm=2)))

    # extreme operands
    for perm in range(8):
        fields = dict(ox=generator.choice(ORIGIN_LIMITS), oy=generator.choice(ORIGIN_LIMITS),
                      oz=generator.choice(ORIGIN_LIMITS), sx=generator.choice(SHEAR_LIMITS),
                      sy=generator.choice(SHEAR_LIMITS), perm=perm)
        vertices = [tuple(generator.choice((0, 0xFFFF, generator.randrange(1 << 16))) for _ in range(3))
                    for _ in range(m.VERTICES)]
        cases.append((vertices, fields))
    for corner in range(8):
        fields = dict(ox=ORIGIN_LIMITS[corner & 1], oy=ORIGIN_LIMITS[corner >> 1 & 1],
                      oz=ORIGIN_LIMITS[corner >> 2 & 1], sx=SHEAR_LIMITS[corner & 1],
                      sy=SHEAR_LIMITS[corner >> 1 & 1], perm=generator.randrange(8))
        vertices = [tuple(0xFFFF * generator.randrange(2) for _ in range(3)) for _ in range(m.VERTICES)]
        cases.append((vertices, fields))

    # all survive
    cases.append(signs_case([(-1, 1, 0)[colour(v)] for v in range(m.VERTICES)],
                            [(1, 0, -1)[colour(v)] for v in range(m.VERTICES)], generator))
    cases.append(signs_case([0] * m.VERTICES, [0] * m.VERTICES, generator, perm=5))

    # none survive
    cases.append(signs_case([1] * m.VERTICES, [generator.choice((-1, 0, 1)) for _ in range(m.VERTICES)], generator))
    cases.append(signs_case([generator.choice((-1, 0, 1)) for _ in range(m.VERTICES)], [-1] * m.VERTICES, generator,
                            perm=6))

    # whole groups on one side
    groups16 = m.group_vertices(16)
    groups4 = m.group_vertices(4)
    for g in range(4):
        signs_x = [generator.choice((-1, 0, 1)) for _ in range(m.VERTICES)]
        for v in groups16[g]:
            signs_x[v] = 1
        cases.append(signs_case(signs_x, [generator.choice((-1, 0, 1)) for _ in range(m.VERTICES)], generator))
    for h in range(0, 16, 3):
        signs_y = [generator.choice((-1, 0, 1)) for _ in range(m.VERTICES)]
        for v in groups4[h]:
            signs_y[v] = -1
        cases.append(signs_case([generator.choice((-1, 1)) for _ in range(m.VERTICES)], signs_y, generator))

    # every triangle of a group culled by mixed bits
    for g in range(4):
        signs_x = [generator.choice((-1, 1)) for _ in range(m.VERTICES)]
        signs_y = [generator.choice((-1, 1)) for _ in range(m.VERTICES)]
        for t in range(16 * g, 16 * g + 16):
            for v in m.triangle_table()[t]:
                if (t // 4) % 2:
                    signs_y[v] = 1
                else:
                    signs_x[v] = -1
        cases.append(signs_case(signs_x, signs_y, generator))

    # one vertex off the group's side
    for h in (0, 5, 10, 15):
        signs_x = [generator.choice((-1, 0, 1)) for _ in range(m.VERTICES)]
        members = groups4[h]
        for v in members:
            signs_x[v] = 1
        signs_x[members[generator.randrange(len(members))]] = 0
        cases.append(signs_case(signs_x, [generator.choice((-1, 1)) for _ in range(m.VERTICES)], generator))
    return cases


def random_case(generator):
    perm = generator.randrange(8)
    spacing = generator.choice((1, 4, 16, 64))
    base = [generator.randrange(0, 60000) for _ in range(3)]
    vertices = []
    for i, j in m.lattice_points():
        px = base[0] + spacing * i + generator.randrange(-spacing, spacing + 1)
        py = base[1] + spacing * j + generator.randrange(-spacing, spacing + 1)
        pz = base[2] + generator.randrange(0, 4 * spacing + 1)
        vertices.append(place(perm, clamp(px), clamp(py), clamp(pz)))
    opx = (base[0] + generator.randrange(-spacing, 9 * spacing)) * GRID + generator.randrange(GRID)
    opy = (base[1] + generator.randrange(-spacing, 9 * spacing)) * GRID + generator.randrange(GRID)
    opz = (base[2] + generator.randrange(-200, 10)) * GRID + generator.randrange(GRID)
    sx = generator.randrange(-ONE // 8, ONE // 8)
    sy = generator.randrange(-ONE // 8, ONE // 8)
    return vertices, ray_for(perm, opx, opy, max(ORIGIN_LIMITS[0], min(ORIGIN_LIMITS[1], opz)), sx, sy)


def lattice_bundle(generator, block):
    """Vertices of one block and a ray for every tile aimed into it."""
    perm = generator.randrange(8)
    spacing = generator.choice((4, 16))
    base = [generator.randrange(0, 60000) for _ in range(3)]
    vertices = []
    for i, j in m.lattice_points():
        px = base[0] + spacing * i + generator.randrange(-spacing // 2, spacing // 2 + 1)
        py = base[1] + spacing * j + generator.randrange(-spacing // 2, spacing // 2 + 1)
        pz = base[2] + generator.randrange(0, 2 * spacing + 1)
        vertices.append(place(perm, clamp(px), clamp(py), clamp(pz)))
    first_id = generator.randrange(0xFF0)
    rays = []
    for tile in range(m.TILES):
        opx = (base[0] + generator.randrange(6 * spacing)) * GRID + generator.randrange(GRID)
        opy = (base[1] + generator.randrange(6 * spacing)) * GRID + generator.randrange(GRID)
        opz = (base[2] - generator.randrange(400)) * GRID + generator.randrange(GRID)
        fields = ray_for(perm, opx, opy, opz, generator.randrange(-1024, 1025), generator.randrange(-1024, 1025))
        rays.append(m.encode_ray(ray_id=(first_id + 37 * tile) % 0xFFF, tile=tile, **fields))
    return vertices, rays


def shuffled(generator, records):
    records = list(records)
    generator.shuffle(records)
    return records


def error_stream(generator):
    """Rows and ray records with every framing and ray error, in port order."""
    rows = []
    rays = []
    index = generator.randrange(0x1000, 0x3000)

    def block(bad_index=False, ray_id=None):
        nonlocal index
        vertices, block_rays = lattice_bundle(generator, index)
        number = m.BLOCK_RESERVED if bad_index else index
        index += 1
        if ray_id is not None:
            block_rays = [m.encode_ray(**{**m.decode_ray(r).__dict__, "ray_id": ray_id}) for r in block_rays]
        return m.block_rows(vertices, number), shuffled(generator, block_rays)

    def add(block_rows, block_rays):
        rows.extend(block_rows)
        rays.extend(block_rays)

    # stray row, then good blocks
    stray, _ = block()
    rows.append(stray[3])
    for _ in range(3):
        add(*block())

    # reserved index, ray ID FFF
    add(*block(bad_index=True, ray_id=0xFFF))
    for _ in range(2):
        add(*block())

    # short block
    short_rows, short_rays = block()
    add(short_rows[:5], short_rays)
    for _ in range(2):
        add(*block())

    # long block
    long_rows, long_rays = block()
    add(long_rows + long_rows[1:3], long_rays)
    add(*block())

    # permutation 3 and 7
    block_rows, block_rays = block()
    decoded = [m.decode_ray(r) for r in block_rays]
    for k in (2, 5):
        fields = decoded[k].__dict__
        block_rays[k] = m.encode_ray(**{**fields, "perm": 3 if k == 2 else 7})
    add(block_rows, block_rays)
    for _ in range(2):
        add(*block())

    # A second record for tile 1 in one set fills its queue and stops the ray port until a core reset.
    add(*block())
    block_rows, block_rays = block()
    tile_1 = [r for r in block_rays if m.decode_ray(r).tile == 1]
    add(block_rows, tile_1 + tile_1)
    return rows, rays


def stream_words(rows, rays):
    model = m.VcuModel.run(rows, rays)
    records = [(record, tile) for tile in range(m.TILES) for record in model.records[tile]]
    header = len(rows) | len(rays) << 32 | len(records) << 64 | model.errors << 96
    words = [word(header)]
    words += [word(row) for row in rows]
    words += [word(ray) for ray in rays]
    words += [word(record | tile << 32) for record, tile in records]
    return words


def word(value):
    return f"{value & ((1 << 256) - 1):0{WORD_DIGITS}x}"


def case_words(number, vertices, fields):
    ray_record = m.encode_ray(ray_id=(0x100 + number) & 0xFFF, tile=number % m.TILES, **fields)
    ray = m.decode_ray(ray_record)
    words = [word(ray_record)]
    words += [word(row) for row in m.block_rows(vertices, number)]

    results = [m.transform(vertex, ray) for vertex in vertices]
    codes = [m.outcode(*result) for result in results]
    mask = sum(1 << t for t in m.survivors(vertices, ray))
    summary = mask | sum(code << (64 + 4 * v) for v, code in enumerate(codes))
    words.append(word(summary))
    for x_prime, y_prime in results:
        words.append(word((x_prime & ((1 << 40) - 1)) | (y_prime & ((1 << 40) - 1)) << 40))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=32, help="random cases after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", type=pathlib.Path, default=ROOT / "tests" / "cases" / "cull_cases.hex")
    parser.add_argument("--stream", type=pathlib.Path, default=ROOT / "tests" / "cases" / "error_stream.hex")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    cases = directed(generator)
    cases += [random_case(generator) for _ in range(args.random)]

    lines = [f"// generated by tests/make_cases.py --random {args.random} --seed {args.seed} "
             "from model/vcu_model.py, do not edit",
             f"// {len(cases)} cases of {CASE_WORDS} words: ray record, nine rows, survivor mask with outcodes "
             "from bit 64, then x' and y' of each vertex",
             word(len(cases))]
    for number, (vertices, fields) in enumerate(cases):
        lines += case_words(number, vertices, fields)
    args.output.write_text("\n".join(lines) + "\n")

    rows, rays = error_stream(random.Random(args.seed + 100))
    lines = [f"// generated by tests/make_cases.py --seed {args.seed} from model/vcu_model.py, do not edit",
             "// header (rows, ray records, survivor records, error flags), rows, ray records, then the "
             "records of tile 0 to 7 in order with the tile in bits 34:32",
             *stream_words(rows, rays)]
    args.stream.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
