package svc_model_pkg;

  parameter int TILE_SLOTS = 8;
  parameter int FRAME_BYTES = 1 << 24;
  parameter int HIT_LATENCY = 17;
  parameter int BIST_READ_LATENCY = 3;

  typedef struct packed {
    logic [15:0] xa;
    logic [15:0] ya;
    logic [15:0] xb;
    logic [15:0] yb;
    logic [7:0]  weight;
    logic [1:0]  camera_a;
    logic [1:0]  camera_b;
    logic        first;
    logic        last;
  } entry_t;

  typedef struct packed {
    logic [3:0][9:0]       gain;
    logic [3:0][8:0][10:0] matrix;
    logic [3:0][31:0]      base;
  } config_t;

  // tag {camera, tile y, tile x}, tile y is 9 bits wide for 32 slots
  typedef logic [18:0] tile_t;

  typedef struct packed {
    logic [1:0][31:0]        valid;
    logic [1:0][31:0][18:0]  tag;
    logic [1:0][4:0]         pointer;
  } cache_t;

  typedef struct packed {
    logic        source;
    logic [1:0]  camera;
    tile_t       tile;
  } fetch_t;

  typedef struct packed {
    logic [3:0]        needed;
    logic [3:0][11:0]  texel_x;
    logic [3:0][11:0]  texel_y;
  } banks_t;

  // beat formats

  function automatic entry_t entry_decode(logic [127:0] tdata, logic [1:0] tuser, logic tlast);
    entry_t e;
    e.xa = tdata[15:0];
    e.ya = tdata[31:16];
    e.xb = tdata[47:32];
    e.yb = tdata[63:48];
    e.weight = tdata[71:64];
    e.camera_a = tdata[73:72];
    e.camera_b = tdata[75:74];
    e.first = tuser[0];
    e.last = tlast;
    return e;
  endfunction

  function automatic logic [127:0] entry_encode(entry_t e, logic [51:0] reserved);
    return {reserved, e.camera_b, e.camera_a, e.weight, e.yb, e.xb, e.ya, e.xa};
  endfunction

  function automatic logic [127:0] color_beat(logic [1:0] camera, logic [9:0] gain,
                                              logic [8:0][10:0] matrix, logic [127:0] noise);
    logic [127:0] beat;
    beat = noise;
    beat[127] = 1'b0;
    beat[121:120] = camera;
    beat[9:0] = gain;
    for (int k = 0; k < 9; k++)
      beat[10 + 11*k +: 11] = matrix[k];
    return beat;
  endfunction

  function automatic logic [127:0] base_beat(logic [1:0] camera, logic [31:0] base, logic [127:0] noise);
    logic [127:0] beat;
    beat = noise;
    beat[127] = 1'b1;
    beat[121:120] = camera;
    beat[31:0] = base;
    return beat;
  endfunction

  // configuration registers

  function automatic config_t config_reset();
    config_t c;
    for (int cam = 0; cam < 4; cam++) begin
      c.gain[cam] = 10'd256;
      c.base[cam] = 32'd0;
      for (int k = 0; k < 9; k++)
        c.matrix[cam][k] = (k % 4 == 0) ? 11'd256 : 11'd0;
    end
    return c;
  endfunction

  function automatic config_t config_write(config_t c, logic [127:0] tdata);
    /* verilator no_inline_task */
    logic [1:0] cam;
    cam = tdata[121:120];
    if (tdata[127]) begin
      c.base[cam] = tdata[31:0];
    end else begin
      c.gain[cam] = tdata[9:0];
      for (int k = 0; k < 9; k++)
        c.matrix[cam][k] = tdata[10 + 11*k +: 11];
    end
    return c;
  endfunction

  function automatic logic [31:0] frame_base(config_t c, logic [1:0] camera);
    return {c.base[camera][31:8], 8'h00};
  endfunction

  // memory image

  function automatic logic [31:0] texel_hash(logic [31:0] address, int unsigned generation);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = address ^ (generation * 32'h9e37_79b9);
    h = h ^ (h >> 16);
    h = h * 32'h7feb_352d;
    h = h ^ (h >> 15);
    h = h * 32'h846c_a68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [127:0] memory_beat(logic [31:0] address, int unsigned generation);
    /* verilator no_inline_task */
    logic [127:0] beat;
    logic [31:0] word;
    word = {address[31:4], 4'h0};
    for (int b = 0; b < 4; b++)
      beat[32*b +: 32] = texel_hash(word + 32'(4*b), generation);
    return beat;
  endfunction

  function automatic logic [31:0] texel_address(logic [31:0] base, int x, int y);
    int quad;
    int bank;
    quad = ((y % 8) / 2) * 4 + (x % 8) / 2;
    bank = 2 * (y % 2) + (x % 2);
    return base + 32'((y / 8) * 65536 + (x / 8) * 256 + quad * 16 + bank * 4);
  endfunction

  function automatic logic [31:0] texel(logic [31:0] base, int x, int y, int unsigned generation);
    return texel_hash(texel_address(base, x, y), generation);
  endfunction

  // footprint with edge clamp

  function automatic void footprint(logic [15:0] coordinate_x, logic [15:0] coordinate_y,
                                    output int x0, output int y0, output int fx, output int fy);
    x0 = int'(coordinate_x[15:5]);
    y0 = int'(coordinate_y[15:5]);
    fx = (x0 == 2047) ? 0 : int'(coordinate_x[4:0]);
    fy = (y0 == 2047) ? 0 : int'(coordinate_y[4:0]);
  endfunction

  function automatic banks_t bank_map(logic [15:0] coordinate_x, logic [15:0] coordinate_y, logic used);
    /* verilator no_inline_task */
    banks_t banks;
    int x0, y0, fx, fy;
    int tx, ty, hw, vw;
    footprint(coordinate_x, coordinate_y, x0, y0, fx, fy);
    for (int b = 0; b < 4; b++) begin
      tx = ((x0 & 1) == (b & 1)) ? x0 : x0 + 1;
      ty = ((y0 & 1) == (b >> 1)) ? y0 : y0 + 1;
      hw = (tx == x0) ? 32 - fx : fx;
      vw = (ty == y0) ? 32 - fy : fy;
      banks.needed[b] = used && hw != 0 && vw != 0;
      banks.texel_x[b] = 12'(tx);
      banks.texel_y[b] = 12'(ty);
    end
    return banks;
  endfunction

  // arithmetic

  function automatic logic [29:0] bilinear(logic [31:0] base, logic [15:0] coordinate_x,
                                           logic [15:0] coordinate_y, int unsigned generation);
    /* verilator no_inline_task */
    int x0, y0, fx, fy;
    logic [31:0] t00, t10, t01, t11;
    int h0, h1, v;
    logic [29:0] rgb;
    footprint(coordinate_x, coordinate_y, x0, y0, fx, fy);
    t00 = texel(base, x0, y0, generation);
    t10 = texel(base, x0 + 1, y0, generation);
    t01 = texel(base, x0, y0 + 1, generation);
    t11 = texel(base, x0 + 1, y0 + 1, generation);
    for (int ch = 0; ch < 3; ch++) begin
      h0 = (int'(t00[10*ch +: 10]) * (32 - fx) + int'(t10[10*ch +: 10]) * fx + 16) >> 5;
      h1 = (int'(t01[10*ch +: 10]) * (32 - fx) + int'(t11[10*ch +: 10]) * fx + 16) >> 5;
      v = (h0 * (32 - fy) + h1 * fy + 16) >> 5;
      rgb[10*ch +: 10] = 10'(v);
    end
    return rgb;
  endfunction

  function automatic logic [29:0] color_correct(logic [29:0] rgb, logic [9:0] gain, logic [8:0][10:0] matrix);
    /* verilator no_inline_task */
    int c [3];
    int sum;
    logic [29:0] result;
    for (int j = 0; j < 3; j++)
      c[2 - j] = (int'(rgb[10*j +: 10]) * int'(gain) + 128) >> 8;
    for (int i = 0; i < 3; i++) begin
      sum = 0;
      for (int j = 0; j < 3; j++)
        sum += int'($signed(matrix[3*i + j])) * c[j];
      sum = (sum + 128) >>> 8;
      if (sum < 0)
        sum = 0;
      if (sum > 1023)
        sum = 1023;
      result[10*(2 - i) +: 10] = 10'(sum);
    end
    return result;
  endfunction

  function automatic logic [29:0] blend(logic [29:0] a, logic [29:0] b, logic [7:0] weight);
    /* verilator no_inline_task */
    logic [29:0] result;
    int p;
    for (int ch = 0; ch < 3; ch++) begin
      p = (int'(a[10*ch +: 10]) * int'(weight) + int'(b[10*ch +: 10]) * (256 - int'(weight)) + 128) >> 8;
      result[10*ch +: 10] = 10'(p);
    end
    return result;
  endfunction

  function automatic logic [29:0] source_color(config_t c, logic [1:0] camera, logic [15:0] x,
                                               logic [15:0] y, int unsigned generation);
    return color_correct(bilinear(frame_base(c, camera), x, y, generation), c.gain[camera], c.matrix[camera]);
  endfunction

  function automatic logic [31:0] pixel(config_t c, entry_t e, int unsigned generation);
    /* verilator no_inline_task */
    logic [29:0] a;
    logic [29:0] b;
    a = source_color(c, e.camera_a, e.xa, e.ya, generation);
    b = source_color(c, e.camera_b, e.xb, e.yb, generation);
    return {2'b00, blend(a, b, e.weight)};
  endfunction

  // tile geometry

  function automatic int burst_length();
    return (TILE_SLOTS == 32) ? 8 : 16;
  endfunction

  function automatic int burst_alignment();
    return (TILE_SLOTS == 32) ? 128 : 256;
  endfunction

  function automatic int bursts_per_tile();
    return (TILE_SLOTS == 8) ? 2 : 1;
  endfunction

  function automatic int tile_width();
    return (TILE_SLOTS == 8) ? 16 : 8;
  endfunction

  function automatic int tile_height();
    return (TILE_SLOTS == 32) ? 4 : 8;
  endfunction

  function automatic tile_t tile_of(logic [1:0] camera, int x, int y);
    tile_t t;
    if (TILE_SLOTS == 8)
      t = {camera, 9'(y / 8), 8'(x / 16)};
    else if (TILE_SLOTS == 32)
      t = {camera, 9'(y / 4), 8'(x / 8)};
    else
      t = {camera, 9'(y / 8), 8'(x / 8)};
    return t;
  endfunction

  function automatic logic [31:0] burst_address(logic [31:0] base, tile_t t, int burst);
    /* verilator no_inline_task */
    int tile_x, tile_y;
    tile_x = int'(t[7:0]);
    tile_y = int'(t[16:8]);
    if (TILE_SLOTS == 8)
      return base + 32'(tile_y * 65536 + (2 * tile_x + burst) * 256);
    else if (TILE_SLOTS == 32)
      return base + 32'((tile_y / 2) * 65536 + tile_x * 256 + (tile_y % 2) * 128);
    return base + 32'(tile_y * 65536 + tile_x * 256);
  endfunction

  // tile cache

  function automatic cache_t cache_reset();
    cache_t c;
    c = '0;
    return c;
  endfunction

  function automatic cache_t invalidate_all(cache_t c);
    c.valid = '0;
    return c;
  endfunction

  function automatic cache_t invalidate_camera(cache_t c, logic [1:0] camera);
    /* verilator no_inline_task */
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < TILE_SLOTS; i++)
        if (c.tag[s][i][18:17] == camera)
          c.valid[s][i] = 1'b0;
    return c;
  endfunction

  function automatic int find_slot(cache_t c, int source, tile_t t);
    /* verilator no_inline_task */
    for (int i = 0; i < TILE_SLOTS; i++)
      if (c.valid[source][i] && c.tag[source][i] == t)
        return i;
    return -1;
  endfunction

  // first invalid candidate at or after the pointer, else the first candidate
  function automatic int choose_victim(cache_t c, int source, logic [31:0] in_use);
    /* verilator no_inline_task */
    int slot;
    for (int i = 0; i < TILE_SLOTS; i++) begin
      slot = (int'(c.pointer[source]) + i) % TILE_SLOTS;
      if (!in_use[slot] && !c.valid[source][slot])
        return slot;
    end
    for (int i = 0; i < TILE_SLOTS; i++) begin
      slot = (int'(c.pointer[source]) + i) % TILE_SLOTS;
      if (!in_use[slot])
        return slot;
    end
    return -1;
  endfunction

  // runs the lookup of one entry to completion, refilling one missing bank at a
  // time, and returns the refills in the order the block must issue them
  function automatic int cache_lookup(inout cache_t c, input entry_t e, output fetch_t [7:0] fetches);
    /* verilator no_inline_task */
    banks_t banks [2];
    logic [1:0] camera [2];
    tile_t t;
    int count;
    int missing_source;
    int missing_bank;
    int slot;
    logic [31:0] in_use;

    banks[0] = bank_map(e.xa, e.ya, e.weight != 0);
    banks[1] = bank_map(e.xb, e.yb, 1'b1);
    camera[0] = e.camera_a;
    camera[1] = e.camera_b;
    fetches = '0;
    count = 0;
    if (e.first)
      c.valid = '0;

    forever begin
      missing_source = -1;
      missing_bank = -1;
      for (int s = 0; s < 2 && missing_source < 0; s++)
        for (int b = 0; b < 4 && missing_source < 0; b++)
          if (banks[s].needed[b]) begin
            t = tile_of(camera[s], int'(banks[s].texel_x[b]), int'(banks[s].texel_y[b]));
            if (find_slot(c, s, t) < 0) begin
              missing_source = s;
              missing_bank = b;
            end
          end
      if (missing_source < 0)
        break;

      in_use = '0;
      for (int b = 0; b < 4; b++)
        if (banks[missing_source].needed[b]) begin
          slot = find_slot(c, missing_source,
                           tile_of(camera[missing_source], int'(banks[missing_source].texel_x[b]),
                                   int'(banks[missing_source].texel_y[b])));
          if (slot >= 0)
            in_use[slot] = 1'b1;
        end

      t = tile_of(camera[missing_source], int'(banks[missing_source].texel_x[missing_bank]),
                  int'(banks[missing_source].texel_y[missing_bank]));
      slot = choose_victim(c, missing_source, in_use);
      c.tag[missing_source][slot] = t;
      c.valid[missing_source][slot] = 1'b1;
      c.pointer[missing_source] = 5'((slot + 1) % TILE_SLOTS);
      fetches[count] = {missing_source[0], camera[missing_source], t};
      count++;
    end
    return count;
  endfunction

endpackage
