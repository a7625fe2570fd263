package vcu_check_pkg;

  import vcu_pkg::*;

  typedef logic [VERTEX_BITS-1:0] vertex_t;
  typedef logic [VERTICES*VERTEX_BITS-1:0] block_vertices_t;

  // outcode bits
  localparam int OUT_X_NEGATIVE = 0;
  localparam int OUT_X_POSITIVE = 1;
  localparam int OUT_Y_NEGATIVE = 2;
  localparam int OUT_Y_POSITIVE = 3;

  localparam int SHEAR_FRACTION = 14;
  localparam int ORIGIN_FRACTION = 4;

  function automatic int vertex_index(int i, int j);
    return 9 * j - j * (j - 1) / 2 + i;
  endfunction

  // The reference functions are kept out of line, because inlining them at every call makes the simulator's
  // build about ten times longer.

  // corner k of triangle t
  function automatic int triangle_vertex(int t, int k);
    /*verilator no_inline_task*/
    int point_i [3];
    int point_j [3];
    int next_i [3];
    int next_j [3];
    int mid_i [3];
    int mid_j [3];
    int child;

    point_i = '{0, 8, 0};
    point_j = '{0, 0, 8};
    for (int level = 0; level < 3; level++) begin
      child = (t >> (4 - 2 * level)) & 3;
      for (int e = 0; e < 3; e++) begin
        mid_i[e] = (point_i[e] + point_i[(e + 1) % 3]) / 2;
        mid_j[e] = (point_j[e] + point_j[(e + 1) % 3]) / 2;
      end
      // midpoints: 0 = ab, 1 = bc, 2 = ca
      case (child)
        0: begin
          next_i = '{point_i[0], mid_i[0], mid_i[2]};
          next_j = '{point_j[0], mid_j[0], mid_j[2]};
        end
        1: begin
          next_i = '{mid_i[0], point_i[1], mid_i[1]};
          next_j = '{mid_j[0], point_j[1], mid_j[1]};
        end
        2: begin
          next_i = '{mid_i[2], mid_i[1], point_i[2]};
          next_j = '{mid_j[2], mid_j[1], point_j[2]};
        end
        default: begin
          next_i = '{mid_i[1], mid_i[2], mid_i[0]};
          next_j = '{mid_j[1], mid_j[2], mid_j[0]};
        end
      endcase
      point_i = next_i;
      point_j = next_j;
    end
    return vertex_index(point_i[k], point_j[k]);
  endfunction

  // ray record fields
  function automatic longint ray_field_signed(logic [RAY_BITS-1:0] ray, int lsb, int bits);
    /*verilator no_inline_task*/
    logic [63:0] raw;
    raw = 64'(ray >> lsb) & ((64'd1 << bits) - 1);
    if (raw[bits-1]) begin
      raw = raw | ~((64'd1 << bits) - 1);
    end
    return longint'(raw);
  endfunction

  function automatic logic [RAY_ID_BITS-1:0] ray_id_of(logic [RAY_BITS-1:0] ray);
    return ray[RAY_ID_LSB +: RAY_ID_BITS];
  endfunction

  function automatic logic [2:0] ray_tile_of(logic [RAY_BITS-1:0] ray);
    return ray[RAY_TILE_LSB +: 3];
  endfunction

  function automatic logic [RAY_BITS-1:0] make_ray(longint ox, longint oy, longint oz, longint sx, longint sy,
                                                   int perm, int ray_id, int tile);
    /*verilator no_inline_task*/
    logic [RAY_BITS-1:0] ray;
    ray = '0;
    ray[RAY_OX_LSB +: ORIGIN_BITS] = ox[ORIGIN_BITS-1:0];
    ray[RAY_OY_LSB +: ORIGIN_BITS] = oy[ORIGIN_BITS-1:0];
    ray[RAY_OZ_LSB +: ORIGIN_BITS] = oz[ORIGIN_BITS-1:0];
    ray[RAY_SX_LSB +: SHEAR_BITS] = sx[SHEAR_BITS-1:0];
    ray[RAY_SY_LSB +: SHEAR_BITS] = sy[SHEAR_BITS-1:0];
    ray[RAY_PERM_LSB +: 3] = perm[2:0];
    ray[RAY_ID_LSB +: RAY_ID_BITS] = ray_id[RAY_ID_BITS-1:0];
    ray[RAY_TILE_LSB +: 3] = tile[2:0];
    return ray;
  endfunction

  function automatic vertex_t make_vertex(int x, int y, int z);
    return {z[15:0], y[15:0], x[15:0]};
  endfunction

  // exact x' and y', 64-bit
  function automatic void transform(vertex_t vertex, logic [RAY_BITS-1:0] ray, output longint x_prime,
                                    output longint y_prime);
    /*verilator no_inline_task*/
    longint coordinate [3];
    longint origin [3];
    longint sx;
    longint sy;
    int kz;
    int kx;
    int ky;
    int swap;
    longint dx;
    longint dy;
    longint dz;

    for (int axis = 0; axis < 3; axis++) begin
      coordinate[axis] = longint'(vertex[COORD_BITS*axis +: COORD_BITS]);
    end
    origin[0] = ray_field_signed(ray, RAY_OX_LSB, ORIGIN_BITS);
    origin[1] = ray_field_signed(ray, RAY_OY_LSB, ORIGIN_BITS);
    origin[2] = ray_field_signed(ray, RAY_OZ_LSB, ORIGIN_BITS);
    sx = ray_field_signed(ray, RAY_SX_LSB, SHEAR_BITS);
    sy = ray_field_signed(ray, RAY_SY_LSB, SHEAR_BITS);

    kz = int'(ray[RAY_PERM_LSB +: 2]);
    if (kz == 3) begin
      kz = 2;
    end
    kx = (kz + 1) % 3;
    ky = (kz + 2) % 3;
    if (ray[RAY_PERM_LSB + 2]) begin
      swap = kx;
      kx = ky;
      ky = swap;
    end

    dx = (coordinate[kx] <<< ORIGIN_FRACTION) - origin[kx];
    dy = (coordinate[ky] <<< ORIGIN_FRACTION) - origin[ky];
    dz = (coordinate[kz] <<< ORIGIN_FRACTION) - origin[kz];
    x_prime = dx * (longint'(1) <<< SHEAR_FRACTION) - sx * dz;
    y_prime = dy * (longint'(1) <<< SHEAR_FRACTION) - sy * dz;
  endfunction

  function automatic logic [3:0] outcode(longint x_prime, longint y_prime);
    logic [3:0] code;
    code[OUT_X_NEGATIVE] = x_prime < 0;
    code[OUT_X_POSITIVE] = x_prime > 0;
    code[OUT_Y_NEGATIVE] = y_prime < 0;
    code[OUT_Y_POSITIVE] = y_prime > 0;
    return code;
  endfunction

  function automatic logic [TRIANGLES-1:0] survivor_mask(block_vertices_t vertices, logic [RAY_BITS-1:0] ray);
    /*verilator no_inline_task*/
    logic [3:0] codes [VERTICES];
    logic [TRIANGLES-1:0] mask;
    longint x_prime;
    longint y_prime;

    for (int v = 0; v < VERTICES; v++) begin
      transform(vertices[VERTEX_BITS*v +: VERTEX_BITS], ray, x_prime, y_prime);
      codes[v] = outcode(x_prime, y_prime);
    end
    for (int t = 0; t < TRIANGLES; t++) begin
      mask[t] = (codes[triangle_vertex(t, 0)] & codes[triangle_vertex(t, 1)] & codes[triangle_vertex(t, 2)]) == 4'd0;
    end
    return mask;
  endfunction

  function automatic logic [RECORD_BITS-1:0] make_record(logic [RAY_ID_BITS-1:0] ray_id,
                                                         logic [BLOCK_BITS-1:0] block, int triangle);
    return {ray_id, block, triangle[5:0]};
  endfunction

  // vertex row of the write port
  function automatic logic [ROW_BITS-1:0] make_row(block_vertices_t vertices, int row, logic [BLOCK_BITS-1:0] block);
    /*verilator no_inline_task*/
    logic [ROW_BITS-1:0] data;
    data = '0;
    for (int k = 0; k < 5; k++) begin
      data[VERTEX_BITS*k +: VERTEX_BITS] = vertices[VERTEX_BITS*(5*row + k) +: VERTEX_BITS];
    end
    data[ROW_BLOCK_LSB +: BLOCK_BITS] = block;
    data[ROW_FIRST_BIT] = row == 0;
    return data;
  endfunction

  function automatic void axes(int perm, output int kx, output int ky, output int kz);
    int swap;
    kz = perm & 3;
    if (kz == 3) begin
      kz = 2;
    end
    kx = (kz + 1) % 3;
    ky = (kz + 2) % 3;
    if (perm & 4) begin
      swap = kx;
      kx = ky;
      ky = swap;
    end
  endfunction

  // vertex from permuted coordinates
  function automatic vertex_t placed(int perm, int px, int py, int pz);
    /*verilator no_inline_task*/
    int coordinate [3];
    int kx;
    int ky;
    int kz;
    axes(perm, kx, ky, kz);
    coordinate[kx] = px < 0 ? 0 : px > 65535 ? 65535 : px;
    coordinate[ky] = py < 0 ? 0 : py > 65535 ? 65535 : py;
    coordinate[kz] = pz < 0 ? 0 : pz > 65535 ? 65535 : pz;
    return make_vertex(coordinate[0], coordinate[1], coordinate[2]);
  endfunction

  function automatic int lattice_colour(int v);
    int j;
    int first;
    j = 0;
    first = 0;
    while (v >= first + 9 - j) begin
      first += 9 - j;
      j++;
    end
    return ((v - first) - j + 30) % 3;
  endfunction

  typedef struct {
    logic [RAY_BITS-1:0] ray;
    logic [BLOCK_BITS-1:0] index;
    block_vertices_t vertices;
  } block_t;

  // The benches draw their own random numbers, so that a seed gives the same run in every simulator.
  class random_source;
    longint unsigned state;

    function new(int seed, int stream);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d) ^ (longint'(stream) << 40);
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function longint between_long(longint low, longint high);
      longint unsigned span;
      logic [63:0] draw;
      span = longint'(high - low + 1);
      draw[63:32] = next();
      draw[31:0] = next();
      return low + longint'(draw % span);
    endfunction

    function logic [127:0] bits128();
      logic [127:0] draw;
      for (int k = 0; k < 4; k++) begin
        draw[32*k +: 32] = next();
      end
      return draw;
    endfunction
  endclass

  // tile blocks
  class block_source extends random_source;
    int last_index;

    function new(int seed, int stream);
      super.new(seed, stream);
      last_index = below(16383);
    endfunction

    function logic [BLOCK_BITS-1:0] new_index();
      last_index = (last_index + 1) % 16383;
      return BLOCK_BITS'(last_index);
    endfunction

    // The tile index and the zero field are ignored by the tile, so they carry noise.
    function logic [RAY_BITS-1:0] permuted_ray(int perm, longint opx, longint opy, longint opz, longint sx,
                                               longint sy, int ray_id);
      longint origin [3];
      int kx;
      int ky;
      int kz;
      int tile;
      logic [11:0] noise;
      axes(perm, kx, ky, kz);
      origin[kx] = opx;
      origin[ky] = opy;
      origin[kz] = opz;
      tile = below(8);
      noise = 12'(next());
      return make_ray(origin[0], origin[1], origin[2], sx, sy, perm, ray_id, tile) | {noise, 116'd0};
    endfunction

    // lattice near the ray, few survivors
    function block_t lattice_block();
      block_t block;
      int perm;
      int spacing;
      int base [3];
      int jitter [3];
      longint origin [3];
      longint shear [2];
      int v;
      perm = below(8);
      spacing = 1 << (2 * below(4));
      for (int axis = 0; axis < 3; axis++) begin
        base[axis] = below(60000);
      end
      v = 0;
      for (int j = 0; j <= 8; j++) begin
        for (int i = 0; i <= 8 - j; i++) begin
          jitter[0] = between(-spacing, spacing);
          jitter[1] = between(-spacing, spacing);
          jitter[2] = below(4 * spacing + 1);
          block.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, base[0] + spacing * i + jitter[0],
              base[1] + spacing * j + jitter[1], base[2] + jitter[2]);
          v++;
        end
      end
      origin[0] = 16 * longint'(base[0] + between(-spacing, 9 * spacing));
      origin[0] += below(16);
      origin[1] = 16 * longint'(base[1] + between(-spacing, 9 * spacing));
      origin[1] += below(16);
      origin[2] = 16 * longint'(base[2] - below(200));
      origin[2] += below(16);
      shear[0] = between(-2048, 2047);
      shear[1] = between(-2048, 2047);
      block.ray = permuted_ray(perm, origin[0], origin[1], origin[2], shear[0], shear[1], below(4095));
      block.index = new_index();
      return block;
    endfunction

    // scattered around the ray, many survivors
    function block_t scattered_block();
      block_t block;
      int perm;
      int size;
      int centre [3];
      int offset [3];
      longint shear [2];
      perm = below(8);
      size = 1 << between(1, 10);
      for (int axis = 0; axis < 3; axis++) begin
        centre[axis] = between(2000, 63000);
      end
      for (int v = 0; v < VERTICES; v++) begin
        for (int axis = 0; axis < 3; axis++) begin
          offset[axis] = between(-size, size);
        end
        block.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, centre[0] + offset[0], centre[1] + offset[1],
                                                              centre[2] + offset[2]);
      end
      for (int axis = 0; axis < 3; axis++) begin
        offset[axis] = between(-8, 8);
      end
      shear[0] = between(-32768, 32767);
      shear[1] = between(-32768, 32767);
      block.ray = permuted_ray(perm, 16 * longint'(centre[0]) + offset[0], 16 * longint'(centre[1]) + offset[1],
                               16 * longint'(centre[2]) + offset[2], shear[0], shear[1], below(4095));
      block.index = new_index();
      return block;
    endfunction

    // chosen signs of x' and y', no shear
    function block_t signs_block(int signs_x [VERTICES], int signs_y [VERTICES], int perm);
      block_t block;
      int cx;
      int cy;
      longint opz;
      cx = between(2, 65000);
      cy = between(2, 65000);
      for (int v = 0; v < VERTICES; v++) begin
        block.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, cx + signs_x[v], cy + signs_y[v], below(65536));
      end
      opz = between_long(-(longint'(1) << 21), (longint'(1) << 21) - 1);
      block.ray = permuted_ray(perm, 16 * longint'(cx), 16 * longint'(cy), opz, 0, 0, below(4095));
      block.index = new_index();
      return block;
    endfunction

    // exact zeros under a shear
    function block_t zero_block(int perm);
      block_t block;
      longint opx;
      longint opy;
      longint opz;
      longint sx;
      longint sy;
      longint a;
      int step [2];
      // Any shear that is a multiple of 16 reaches an exact zero with dz = 16384 k, so that the
      // multiplier's carry patterns vary as well as the operands.
      if (below(2)) begin
        sx = 16 * longint'(between(-2048, 2047));
        sy = 16 * longint'(between(-2048, 2047));
        opx = 16 * longint'(between(20000, 45000));
        opy = 16 * longint'(between(20000, 45000));
        opz = 16 * longint'(between(20000, 45000));
        for (int v = 0; v < VERTICES; v++) begin
          a = longint'(between(-8, 8));
          step[0] = below(2) ? between(-1, 1) : 0;
          step[1] = below(2) ? between(-1, 1) : 0;
          block.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, int'(opx / 16 + sx / 16 * a) + step[0],
                                                                int'(opy / 16 + sy / 16 * a) + step[1],
                                                                int'(opz / 16 + 1024 * a));
        end
        block.ray = permuted_ray(perm, opx, opy, opz, sx, sy, below(4095));
        block.index = new_index();
        return block;
      end
      opx = 16 * longint'(below(2000));
      opy = 16 * longint'(below(2000));
      opz = 16 * longint'(below(2000));
      sx = below(2) ? 4096 : -4096;
      sy = below(2) ? 8192 : -8192;
      for (int v = 0; v < VERTICES; v++) begin
        a = longint'(below(1000));
        step[0] = below(2) ? between(-1, 1) : 0;
        step[1] = below(2) ? between(-1, 1) : 0;
        block.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, int'((opx + 64 * a * sx / 16384) / 16) + step[0],
                                                              int'((opy + 64 * a * sy / 16384) / 16) + step[1],
                                                              int'((opz + 64 * a) / 16));
      end
      block.ray = permuted_ray(perm, opx, opy, opz, sx, sy, below(4095));
      block.index = new_index();
      return block;
    endfunction

    // extreme operands
    function block_t extreme_block();
      block_t block;
      longint origin [3];
      longint shear [2];
      logic [15:0] coordinate [3];
      int perm;
      int ray_id;
      int tile;
      for (int v = 0; v < VERTICES; v++) begin
        for (int axis = 0; axis < 3; axis++) begin
          coordinate[axis] = below(2) ? 16'hffff : below(2) ? 16'h0000 : 16'(next());
        end
        block.vertices[VERTEX_BITS*v +: VERTEX_BITS] = {coordinate[2], coordinate[1], coordinate[0]};
      end
      for (int axis = 0; axis < 3; axis++) begin
        origin[axis] = below(2) ? -(longint'(1) << 21) : (longint'(1) << 21) - 1;
      end
      shear[0] = below(2) ? -32768 : 32767;
      shear[1] = below(2) ? -32768 : 32767;
      perm = below(8);
      ray_id = below(4096);
      tile = below(8);
      block.ray = make_ray(origin[0], origin[1], origin[2], shear[0], shear[1], perm, ray_id, tile);
      block.index = new_index();
      return block;
    endfunction

    // The three lattice colours on three sides leave no triangle with a shared bit.
    function block_t all_survive_block();
      int signs_x [VERTICES];
      int signs_y [VERTICES];
      int rotate_x;
      int rotate_y;
      rotate_x = below(3);
      rotate_y = below(3);
      for (int v = 0; v < VERTICES; v++) begin
        signs_x[v] = (lattice_colour(v) + rotate_x) % 3 - 1;
        signs_y[v] = below(4) == 0 ? 0 : (lattice_colour(v) + rotate_y) % 3 - 1;
      end
      return signs_block(signs_x, signs_y, below(8));
    endfunction

    function block_t none_survive_block();
      int signs_x [VERTICES];
      int signs_y [VERTICES];
      int side;
      int perm;
      side = below(2) ? 1 : -1;
      for (int v = 0; v < VERTICES; v++) begin
        signs_x[v] = between(-1, 1);
        signs_y[v] = side;
      end
      perm = below(8);
      if (below(2)) begin
        return signs_block(signs_y, signs_x, perm);
      end
      return signs_block(signs_x, signs_y, perm);
    endfunction

    // Kind 0 puts a whole group on one side, kind 1 culls every triangle of a group by two different bits, and
    // kind 2 moves one vertex of a group off its side.
    function block_t group_block(int kind);
      int signs_x [VERTICES];
      int signs_y [VERTICES];
      int group;
      int size;
      int keep;
      for (int v = 0; v < VERTICES; v++) begin
        signs_x[v] = between(-1, 1);
        signs_y[v] = between(-1, 1);
      end
      size = below(2) ? 16 : 4;
      group = below(TRIANGLES / size);
      for (int t = group * size; t < (group + 1) * size; t++) begin
        for (int k = 0; k < 3; k++) begin
          if (kind == 1 && (t / 4) % 2) begin
            signs_y[triangle_vertex(t, k)] = -1;
          end else begin
            signs_x[triangle_vertex(t, k)] = kind == 2 ? -1 : 1;
          end
        end
      end
      if (kind == 2) begin
        keep = group * size + below(size);
        keep = triangle_vertex(keep, below(3));
        signs_x[keep] = below(2);
      end
      return signs_block(signs_x, signs_y, below(8));
    endfunction

    function block_t random_block();
      int pick;
      pick = below(16);
      if (pick < 8) return lattice_block();
      if (pick < 10) return scattered_block();
      if (pick < 11) return zero_block(below(8));
      if (pick < 12) return extreme_block();
      if (pick < 13) return all_survive_block();
      if (pick < 14) return none_survive_block();
      return group_block(below(3));
    endfunction
  endclass

  // top blocks, ray IDs set by the bench
  typedef struct {
    block_vertices_t vertices;
    logic [TILES*RAY_BITS-1:0] rays;
  } bundle_t;

  class bundle_source extends block_source;

    function new(int seed, int stream);
      super.new(seed, stream);
    endfunction

    function logic [RAY_BITS-1:0] tile_ray(int tile, int perm, longint opx, longint opy, longint opz, longint sx,
                                           longint sy);
      logic [RAY_BITS-1:0] ray;
      ray = permuted_ray(perm, opx, opy, opz, sx, sy, 0);
      ray[RAY_TILE_LSB +: 3] = tile[2:0];
      return ray;
    endfunction

    // lattice with aimed rays
    function bundle_t light_bundle();
      bundle_t bundle;
      int perm;
      int tile_perm;
      int spacing;
      int base [3];
      int jitter [3];
      int aim [2];
      longint origin [3];
      longint shear [2];
      int v;
      perm = below(8);
      spacing = 1 << (2 * between(1, 3));
      for (int axis = 0; axis < 3; axis++) begin
        base[axis] = below(60000);
      end
      v = 0;
      for (int j = 0; j <= 8; j++) begin
        for (int i = 0; i <= 8 - j; i++) begin
          jitter[0] = between(-spacing / 2, spacing / 2);
          jitter[1] = between(-spacing / 2, spacing / 2);
          jitter[2] = below(2 * spacing + 1);
          bundle.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, base[0] + spacing * i + jitter[0],
              base[1] + spacing * j + jitter[1], base[2] + jitter[2]);
          v++;
        end
      end
      for (int tile = 0; tile < TILES; tile++) begin
        tile_perm = below(10) == 0 ? below(8) : perm;
        aim[0] = below(7 * spacing + 1);
        aim[1] = below(7 * spacing + 1 - aim[0]);
        origin[0] = 16 * longint'(base[0] + aim[0]);
        origin[0] += below(16);
        origin[1] = 16 * longint'(base[1] + aim[1]);
        origin[1] += below(16);
        origin[2] = 16 * longint'(base[2] - below(400));
        origin[2] += below(16);
        shear[0] = between(-1024, 1024);
        shear[1] = between(-1024, 1024);
        bundle.rays[RAY_BITS*tile +: RAY_BITS] = tile_ray(tile, tile_perm, origin[0], origin[1], origin[2], shear[0],
                                                          shear[1]);
      end
      return bundle;
    endfunction

    // scattered around every ray
    function bundle_t heavy_bundle();
      bundle_t bundle;
      int perm;
      int size;
      int centre [3];
      int offset [3];
      longint shear [2];
      perm = below(8);
      size = 1 << between(3, 10);
      for (int axis = 0; axis < 3; axis++) begin
        centre[axis] = between(2000, 63000);
      end
      for (int v = 0; v < VERTICES; v++) begin
        for (int axis = 0; axis < 3; axis++) begin
          offset[axis] = between(-size, size);
        end
        bundle.vertices[VERTEX_BITS*v +: VERTEX_BITS] = placed(perm, centre[0] + offset[0], centre[1] + offset[1],
                                                               centre[2] + offset[2]);
      end
      for (int tile = 0; tile < TILES; tile++) begin
        for (int axis = 0; axis < 3; axis++) begin
          offset[axis] = between(-8, 8);
        end
        shear[0] = between(-16384, 16384);
        shear[1] = between(-16384, 16384);
        bundle.rays[RAY_BITS*tile +: RAY_BITS] = tile_ray(tile, perm, 16 * longint'(centre[0]) + offset[0],
            16 * longint'(centre[1]) + offset[1], 16 * longint'(centre[2]) + offset[2], shear[0], shear[1]);
      end
      return bundle;
    endfunction

    // chosen signs, same for every tile
    function bundle_t signs_bundle(int signs_x [VERTICES], int signs_y [VERTICES]);
      bundle_t bundle;
      block_t block;
      int perm;
      perm = below(8);
      block = signs_block(signs_x, signs_y, perm);
      bundle.vertices = block.vertices;
      for (int tile = 0; tile < TILES; tile++) begin
        bundle.rays[RAY_BITS*tile +: RAY_BITS] = block.ray;
        bundle.rays[RAY_BITS*tile + RAY_TILE_LSB +: 3] = tile[2:0];
      end
      return bundle;
    endfunction

    // A random set of vertices goes to the positive x side, which culls the triangles inside the set and no
    // others, until exactly the asked number survives.
    function bundle_t burst_bundle(int survivors);
      int signs_x [VERTICES];
      int signs_y [VERTICES];
      int corner [TRIANGLES][3];
      int rotate;
      int culled;
      int vertex;
      for (int t = 0; t < TRIANGLES; t++) begin
        for (int k = 0; k < 3; k++) begin
          corner[t][k] = triangle_vertex(t, k);
        end
      end
      for (int attempt = 0; attempt < 1000; attempt++) begin
        rotate = below(3);
        for (int v = 0; v < VERTICES; v++) begin
          signs_x[v] = survivors == 0 ? 1 : 0;
          signs_y[v] = (lattice_colour(v) + rotate) % 3 - 1;
        end
        culled = survivors == 0 ? TRIANGLES : 0;
        while (culled < TRIANGLES - survivors) begin
          vertex = below(VERTICES);
          signs_x[vertex] = 1;
          culled = 0;
          for (int t = 0; t < TRIANGLES; t++) begin
            if (signs_x[corner[t][0]] + signs_x[corner[t][1]] + signs_x[corner[t][2]] == 3) begin
              culled++;
            end
          end
        end
        if (culled == TRIANGLES - survivors) begin
          break;
        end
      end
      return signs_bundle(signs_x, signs_y);
    endfunction

    function bundle_t mixed_bundle();
      bundle_t bundle;
      block_t block;
      int pick;
      pick = below(20);
      if (pick < 14) return light_bundle();
      if (pick < 16) return heavy_bundle();
      bundle = light_bundle();
      for (int tile = 0; tile < TILES; tile++) begin
        case (below(4))
          0: block = zero_block(below(8));
          1: block = extreme_block();
          2: block = group_block(below(3));
          default: block = lattice_block();
        endcase
        if (tile == 0) begin
          bundle.vertices = block.vertices;
        end
        bundle.rays[RAY_BITS*tile +: RAY_BITS] = block.ray;
        bundle.rays[RAY_BITS*tile + RAY_TILE_LSB +: 3] = tile[2:0];
      end
      return bundle;
    endfunction
  endclass

endpackage
