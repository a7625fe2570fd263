module vcu_cull_tree import vcu_pkg::*; (
  input  logic [4*VERTICES-1:0] outcode,
  output logic [TRIANGLES-1:0]  survivor
);

  localparam int GROUPS4 = TRIANGLES / 4;
  localparam int GROUPS16 = TRIANGLES / 16;

  // Vertex index of one corner of a level-3 triangle. The block (0,0), (8,0),
  // (0,8) is split three times into children (a, ab, ca), (ab, b, bc),
  // (ca, bc, c) and (bc, ca, ab), and the triangle index gives the child at
  // each level, two bits a level, most significant first.
  function automatic int triangle_vertex(input int triangle, input int corner);
    int ai;
    int aj;
    int bi;
    int bj;
    int ci;
    int cj;
    int abi;
    int abj;
    int bci;
    int bcj;
    int cai;
    int caj;
    int child;
    int i;
    int j;
    ai = 0;
    aj = 0;
    bi = 8;
    bj = 0;
    ci = 0;
    cj = 8;
    for (int level = 0; level < 3; level++) begin
      child = (triangle >> (4 - 2*level)) & 3;
      abi = (ai + bi) / 2;
      abj = (aj + bj) / 2;
      bci = (bi + ci) / 2;
      bcj = (bj + cj) / 2;
      cai = (ci + ai) / 2;
      caj = (cj + aj) / 2;
      if (child == 0) begin
        bi = abi;
        bj = abj;
        ci = cai;
        cj = caj;
      end else if (child == 1) begin
        ai = abi;
        aj = abj;
        ci = bci;
        cj = bcj;
      end else if (child == 2) begin
        ai = cai;
        aj = caj;
        bi = bci;
        bj = bcj;
      end else begin
        ai = bci;
        aj = bcj;
        bi = cai;
        bj = caj;
        ci = abi;
        cj = abj;
      end
    end
    if (corner == 0) begin
      i = ai;
      j = aj;
    end else if (corner == 1) begin
      i = bi;
      j = bj;
    end else begin
      i = ci;
      j = cj;
    end
    return 9*j - j*(j-1)/2 + i;
  endfunction

  logic [3:0] triangle_and [TRIANGLES];
  logic [3:0] group4_and [GROUPS4];
  logic [3:0] group16_and [GROUPS16];

  // triangle culls
  for (genvar t = 0; t < TRIANGLES; t++) begin : g_triangle
    localparam int V0 = triangle_vertex(t, 0);
    localparam int V1 = triangle_vertex(t, 1);
    localparam int V2 = triangle_vertex(t, 2);
    assign triangle_and[t] = outcode[4*V0 +: 4] & outcode[4*V1 +: 4] & outcode[4*V2 +: 4];
  end

  // group culls over the union of their triangles' vertices
  for (genvar h = 0; h < GROUPS4; h++) begin : g_group4
    assign group4_and[h] = triangle_and[4*h] & triangle_and[4*h+1] & triangle_and[4*h+2] & triangle_and[4*h+3];
  end

  for (genvar g = 0; g < GROUPS16; g++) begin : g_group16
    assign group16_and[g] = group4_and[4*g] & group4_and[4*g+1] & group4_and[4*g+2] & group4_and[4*g+3];
  end

  // A group cull implies the cull of each of its triangles, so the survivor set
  // is that of the triangle culls alone.
  for (genvar t = 0; t < TRIANGLES; t++) begin : g_survivor
    assign survivor[t] = ~(|triangle_and[t]) & ~(|group4_and[t/4]) & ~(|group16_and[t/16]);
  end

endmodule
