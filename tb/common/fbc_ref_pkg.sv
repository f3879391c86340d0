// Reference tile coder and tile generators shared by the benches
package fbc_ref_pkg;

  typedef logic [1023:0] tile_t;

  typedef struct packed {
    logic [1023:0] data;
    logic [10:0]   size;
    logic          raw;
    logic [2:0]    beats;
    logic [31:0]   last_keep;
  } coded_t;

  // Tile kinds for the generators
  localparam int KIND_FLAT     = 0;
  localparam int KIND_NOISE    = 1;
  localparam int KIND_GRADIENT = 2;
  localparam int KIND_PALETTE  = 3;
  localparam int KIND_PERIODIC = 4;
  localparam int KIND_ROWCOPY  = 5;
  localparam int KIND_NEAR     = 6;
  localparam int KIND_VIRUS    = 7;
  localparam int KIND_SMOOTH   = 8;
  localparam int KIND_EDGES    = 9;
  localparam int KIND_COUNT    = 10;

  function automatic logic [31:0] pixel_of(tile_t tile, int index);
    /* verilator no_inline_task */
    return tile[32*index +: 32];
  endfunction

  function automatic logic [255:0] beat_of(logic [1023:0] data, int beat);
    /* verilator no_inline_task */
    return data[256*beat +: 256];
  endfunction

  function automatic logic [4:0] pair_hash(logic [31:0] x, logic [31:0] y);
    /* verilator no_inline_task */
    logic [31:0] v;
    v = x ^ {y[15:0], y[31:16]};
    return v[4:0] ^ v[9:5] ^ v[14:10] ^ v[19:15] ^ v[24:20] ^ v[29:25] ^ {3'b000, v[31:30]};
  endfunction

  // Median edge detector, per channel
  function automatic logic [7:0] predict(tile_t tile, int index, int channel);
    /* verilator no_inline_task */
    logic [7:0] left;
    logic [7:0] above;
    logic [7:0] corner;
    logic [7:0] low;
    logic [7:0] high;
    int row;
    int col;
    row = index / 8;
    col = index % 8;
    if (index == 0)
      return 8'd0;
    left = (col > 0) ? tile[32*(index-1) + 8*channel +: 8] : 8'd0;
    above = (row > 0) ? tile[32*(index-8) + 8*channel +: 8] : 8'd0;
    corner = (row > 0 && col > 0) ? tile[32*(index-9) + 8*channel +: 8] : 8'd0;
    if (row == 0)
      return left;
    if (col == 0)
      return above;
    low = (left < above) ? left : above;
    high = (left < above) ? above : left;
    if (corner >= high)
      return low;
    if (corner <= low)
      return high;
    return left + above - corner;
  endfunction

  // Token value with its first bit in bit 0, and its width
  function automatic void channel_code(logic [7:0] value, logic [7:0] prediction,
                                       output logic [63:0] code, output int width);
    /* verilator no_inline_task */
    logic [7:0] delta;
    int z;
    delta = value - prediction;
    if (delta < 8'd128)
      z = 2 * int'(delta);
    else
      z = 2 * (256 - int'(delta)) - 1;
    if (z == 0) begin
      code = 64'd0;
      width = 1;
    end else if (z <= 4) begin
      code = 64'b01 | (64'(z - 1) << 2);
      width = 4;
    end else if (z <= 20) begin
      code = 64'b011 | (64'(z - 5) << 3);
      width = 7;
    end else begin
      code = 64'b111 | (64'(z) << 3);
      width = 11;
    end
  endfunction

  function automatic void match_code(int offset, int length, int depth,
                                     output logic [63:0] code, output int width);
    /* verilator no_inline_task */
    int offset_bits;
    int l;
    offset_bits = $clog2(depth);
    l = length - 1;
    code = 64'd1 | (64'(offset - 1) << 1);
    width = 1 + offset_bits;
    if (l == 0) begin
      width += 1;
    end else if (l <= 4) begin
      code |= (64'b01 | (64'(l - 1) << 2)) << width;
      width += 4;
    end else begin
      code |= (64'b11 | (64'(l - 5) << 2)) << width;
      width += 7;
    end
  endfunction

  function automatic void append(ref logic [2047:0] stream, ref int count,
                                 input logic [63:0] code, input int width);
    /* verilator no_inline_task */
    for (int k = 0; k < width; k++)
      stream[count + k] = code[k];
    count += width;
  endfunction

  // Coded bits of the tile, first bit in bit 0, and their count
  function automatic void code_stream(tile_t tile, bit literal_only, int depth,
                                      output logic [2047:0] stream, output int count);
    /* verilator no_inline_task */
    logic [63:0] code;
    int width;
    bit bucket_valid [32];
    int bucket_position [32];
    bit candidate_valid [32];
    int candidate [32];
    bit open;
    int offset;
    int length;

    stream = '0;
    count = 0;
    foreach (bucket_valid[b])
      bucket_valid[b] = 0;

    // Candidates from the hash table
    for (int i = 0; i < 32; i++) begin
      if (i < 31) begin
        logic [4:0] h;
        h = pair_hash(pixel_of(tile, i), pixel_of(tile, i + 1));
        candidate_valid[i] = bucket_valid[h];
        candidate[i] = bucket_position[h];
        bucket_valid[h] = 1;
        bucket_position[h] = i;
      end else begin
        candidate_valid[i] = 0;
        candidate[i] = 0;
      end
    end

    // Tokens
    open = 0;
    offset = 0;
    length = 0;
    for (int i = 0; i < 32; i++) begin
      if (open) begin
        if (pixel_of(tile, i) == pixel_of(tile, i - offset)) begin
          length++;
          continue;
        end
        match_code(offset, length, depth, code, width);
        append(stream, count, code, width);
        open = 0;
      end
      if (candidate_valid[i] && (i - candidate[i]) <= depth && !literal_only
          && pixel_of(tile, i) == pixel_of(tile, candidate[i])) begin
        open = 1;
        offset = i - candidate[i];
        length = 1;
      end else begin
        stream[count] = 1'b0;
        count += 1;
        for (int channel = 0; channel < 4; channel++) begin
          channel_code(tile[32*i + 8*channel +: 8], predict(tile, i, channel), code, width);
          append(stream, count, code, width);
        end
      end
    end
    if (open) begin
      match_code(offset, length, depth, code, width);
      append(stream, count, code, width);
    end
  endfunction

  function automatic coded_t encode(tile_t tile, bit force_raw, bit literal_only, int depth);
    /* verilator no_inline_task */
    coded_t result;
    logic [2047:0] stream;
    int count;
    int remainder;
    code_stream(tile, literal_only, depth, stream, count);

    // Raw fallback
    if (force_raw || count >= 1024) begin
      result.data = tile;
      result.size = 11'd1024;
      result.raw = 1'b1;
      result.beats = 3'd4;
      result.last_keep = '1;
    end else begin
      result.data = stream[1023:0];
      result.size = 11'(count);
      result.raw = 1'b0;
      result.beats = 3'((count + 255) / 256);
      remainder = count - 256 * (int'(result.beats) - 1);
      result.last_keep = 32'((64'd1 << ((remainder + 7) / 8)) - 1);
    end
    return result;
  endfunction

  function automatic logic [31:0] header_record(coded_t coded, bit frame_start);
    /* verilator no_inline_task */
    return {16'd0, coded.beats, frame_start, coded.raw, coded.size};
  endfunction

  function automatic logic [31:0] keep_of(coded_t coded, int beat);
    /* verilator no_inline_task */
    return (beat == int'(coded.beats) - 1) ? coded.last_keep : 32'hFFFF_FFFF;
  endfunction

  // Compare the reference with a case written by the Python model. Returns the
  // number of differences and prints the first few. The power workloads' vectors
  // use the same files and are the largest.
  localparam int CASE_TILES = 512;
  localparam int CASE_BEATS = 2048;

  function automatic int compare_case(string name, logic [31:0] meta [4],
                                      logic [255:0] inputs [CASE_BEATS],
                                      logic [31:0] controls [CASE_TILES],
                                      logic [291:0] outputs [CASE_BEATS],
                                      logic [63:0] headers [CASE_TILES]);
    /* verilator no_inline_task */
    int differences;
    int beat;
    int index;
    int tiles;
    tiles = int'(meta[0]);
    differences = 0;
    beat = 0;
    index = -1;
    if (meta[0] === 32'hFFFF_FFFF || tiles < 1 || tiles > CASE_TILES) begin
      $display("BENCH FAIL: case %s could not be read", name);
      return 1;
    end
    for (int n = 0; n < tiles; n++) begin
      tile_t tile;
      coded_t coded;
      logic [63:0] header;
      for (int b = 0; b < 4; b++)
        tile[256*b +: 256] = inputs[4*n + b];
      coded = encode(tile, controls[n][1], controls[n][2], int'(meta[2]));
      index = controls[n][0] ? 0 : index + 1;
      header = {32'(index), header_record(coded, controls[n][0])};
      if (headers[n] !== header) begin
        differences++;
        if (differences < 4)
          $display("BENCH FAIL: case %s tile %0d: model header %h, reference %h", name, n,
                   headers[n], header);
      end
      for (int b = 0; b < int'(coded.beats); b++) begin
        logic [291:0] word;
        word = {3'b000, b == int'(coded.beats) - 1, keep_of(coded, b), beat_of(coded.data, b)};
        if (outputs[beat] !== word) begin
          differences++;
          if (differences < 4)
            $display("BENCH FAIL: case %s tile %0d beat %0d: model %h, reference %h", name, n, b,
                     outputs[beat], word);
        end
        beat++;
      end
    end
    if (beat != int'(meta[1])) begin
      differences++;
      $display("BENCH FAIL: case %s: model has %0d beats, reference %0d", name, meta[1], beat);
    end
    return differences;
  endfunction

  localparam int CASE_COUNT = 15;
  localparam string CASE_NAMES [CASE_COUNT] = '{
    "flat", "gradient", "noise", "alternating", "short_matches", "token_codes", "size_edges",
    "back_to_back", "seam", "two_back", "virus", "force_raw", "literal_only", "settings",
    "window16"
  };

  // Random numbers (xorshift32), so every simulator gives the same stimulus
  function automatic logic [31:0] random_next(inout logic [31:0] state);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state = x;
    return x;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    /* verilator no_inline_task */
    return int'(random_next(state) % 32'(limit));
  endfunction

  function automatic logic [31:0] random_small(inout logic [31:0] state, input int spread);
    /* verilator no_inline_task */
    logic [31:0] value;
    for (int channel = 0; channel < 4; channel++)
      value[8*channel +: 8] = 8'(random_below(state, 2 * spread + 1) - spread);
    return value;
  endfunction

  function automatic logic [31:0] add_channels(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    logic [31:0] sum;
    for (int channel = 0; channel < 4; channel++)
      sum[8*channel +: 8] = a[8*channel +: 8] + b[8*channel +: 8];
    return sum;
  endfunction

  // Alternating complementary pixels in blocks of four, where the third pixel is a
  // match of length one. The LSB flip keeps the middle pair out of the first pair's
  // bucket, and the 0x00210000 flip keeps the last pair in it. Each block starts on
  // the complement of the pixel before it and each row is the complement of the row
  // above, so copies of the tile sent back to back flip every bus bit on every beat.
  function automatic tile_t virus_tile(inout logic [31:0] state);
    /* verilator no_inline_task */
    tile_t tile;
    logic [255:0] row;
    logic [31:0] x;

    // Channels of 0x40 to 0x5F or 0xC0 to 0xDF keep the literals long, so the tile
    // always goes raw and its complementary rows leave on the output bus.
    for (int channel = 0; channel < 4; channel++)
      x[8*channel +: 8] = (8'(random_next(state)) & 8'h9F) | 8'h40;
    for (int block = 0; block < 2; block++) begin
      row[128*block +: 128] = {~x ^ 32'h0021_0001, x, ~x ^ 32'h0000_0001, x};
      x ^= 32'h0021_0001;
    end
    for (int r = 0; r < 4; r++)
      tile[256*r +: 256] = (r % 2 == 1) ? ~row : row;
    return tile;
  endfunction

  function automatic tile_t make_tile(input int kind, inout logic [31:0] state);
    /* verilator no_inline_task */
    tile_t tile;
    logic [31:0] color;
    logic [31:0] step_x;
    logic [31:0] step_y;
    logic [31:0] palette [6];
    int colors;
    int period;

    color = random_next(state);
    case (kind)
      KIND_FLAT: begin
        for (int i = 0; i < 32; i++)
          tile[32*i +: 32] = color;
      end
      KIND_NOISE: begin
        for (int i = 0; i < 32; i++)
          tile[32*i +: 32] = random_next(state);
      end
      KIND_GRADIENT: begin
        step_x = random_small(state, 6);
        step_y = random_small(state, 6);
        for (int i = 0; i < 32; i++) begin
          logic [31:0] value;
          value = color;
          for (int k = 0; k < i % 8; k++)
            value = add_channels(value, step_x);
          for (int k = 0; k < i / 8; k++)
            value = add_channels(value, step_y);
          if (random_below(state, 8) == 0)
            value = add_channels(value, random_small(state, 2));
          tile[32*i +: 32] = value;
        end
      end
      KIND_PALETTE: begin
        colors = 2 + random_below(state, 4);
        for (int k = 0; k < 6; k++)
          palette[k] = random_next(state);
        for (int i = 0; i < 32; i++)
          tile[32*i +: 32] = palette[random_below(state, colors)];
      end
      KIND_PERIODIC: begin
        period = 1 + random_below(state, 12);
        for (int k = 0; k < 6; k++)
          palette[k] = random_next(state);
        for (int i = 0; i < 32; i++) begin
          if (i < period)
            tile[32*i +: 32] = (random_below(state, 3) == 0) ? palette[random_below(state, 6)]
                                                             : random_next(state);
          else
            tile[32*i +: 32] = tile[32*(i - period) +: 32];
          if (i >= period && random_below(state, 10) == 0)
            tile[32*i +: 32] = random_next(state);
        end
      end
      KIND_ROWCOPY: begin
        step_x = random_small(state, 20);
        for (int i = 0; i < 8; i++) begin
          tile[32*i +: 32] = color;
          color = add_channels(color, step_x);
          if (random_below(state, 3) == 0)
            color = random_next(state);
        end
        for (int i = 8; i < 32; i++) begin
          int shift;
          shift = random_below(state, 3);
          if (i % 8 >= shift)
            tile[32*i +: 32] = tile[32*(i - 8 - shift) +: 32];
          else
            tile[32*i +: 32] = tile[32*(i - 8) +: 32];
          if (random_below(state, 12) == 0)
            tile[32*i +: 32] = random_next(state);
        end
      end
      KIND_NEAR: begin
        int copies;
        copies = random_below(state, 14);
        for (int i = 0; i < 32; i++)
          tile[32*i +: 32] = random_next(state);
        for (int k = 0; k < copies; k++) begin
          int target;
          int source;
          target = 1 + random_below(state, 30);
          source = random_below(state, target);
          tile[32*target +: 32] = tile[32*source +: 32];
          tile[32*(target + 1) +: 32] = tile[32*(source + 1) +: 32];
        end
      end
      KIND_VIRUS: begin
        tile = virus_tile(state);
      end
      KIND_SMOOTH: begin
        int spread;
        spread = 1 << random_below(state, 5);
        tile[31:0] = color;
        for (int i = 1; i < 32; i++) begin
          logic [31:0] previous;
          previous = (i % 8 == 0) ? tile[32*(i - 8) +: 32] : tile[32*(i - 1) +: 32];
          tile[32*i +: 32] = add_channels(previous, random_small(state, spread));
        end
      end
      default: begin
        // Edges: two colours split along a row or column, so every MED case shows
        logic [31:0] other;
        int split_col;
        int split_row;
        other = random_next(state);
        split_col = random_below(state, 8);
        split_row = random_below(state, 4);
        for (int i = 0; i < 32; i++) begin
          bit side;
          side = (random_below(state, 2) == 0) ? (i % 8 >= split_col) : (i / 8 >= split_row);
          tile[32*i +: 32] = side ? other : add_channels(color, random_small(state, 1));
        end
      end
    endcase
    return tile;
  endfunction

  // A tile whose coded stream is exactly the target length, found by replacing
  // pixels until it is. Gives up after a bounded search and returns the nearest.
  function automatic tile_t sized_tile(input int target, input int depth, inout logic [31:0] state);
    /* verilator no_inline_task */
    tile_t tile;
    tile_t trial;
    logic [2047:0] stream;
    int size;
    int trial_size;
    tile = make_tile(target > 700 ? KIND_NEAR : KIND_SMOOTH, state);
    code_stream(tile, 0, depth, stream, size);
    for (int step = 0; step < 3000 && size != target; step++) begin
      int index;
      int distance;
      int trial_distance;
      trial = tile;
      index = random_below(state, 32);
      case (random_below(state, 4))
        0: trial[32*index +: 32] = random_next(state);
        1: trial[32*index +: 32] = trial[32*((index + 31) % 32) +: 32];
        2: trial[32*index +: 32] = add_channels(trial[32*index +: 32], random_small(state, 3));
        default: trial[32*index +: 32] = trial[32*random_below(state, 32) +: 32];
      endcase
      code_stream(trial, 0, depth, stream, trial_size);
      distance = (size > target) ? size - target : target - size;
      trial_distance = (trial_size > target) ? trial_size - target : target - trial_size;
      if (trial_distance <= distance) begin
        tile = trial;
        size = trial_size;
      end
    end
    return tile;
  endfunction

  localparam int EDGE_COUNT = 14;
  localparam int EDGE_SIZES [EDGE_COUNT] = '{
    255, 256, 257, 511, 512, 513, 767, 768, 769, 1016, 1017, 1023, 1024, 1025
  };

  // Mixed content, weighted towards tiles that compress
  function automatic int pick_kind(inout logic [31:0] state);
    /* verilator no_inline_task */
    int roll;
    roll = random_below(state, 100);
    if (roll < 8)
      return KIND_FLAT;
    if (roll < 16)
      return KIND_NOISE;
    if (roll < 30)
      return KIND_GRADIENT;
    if (roll < 42)
      return KIND_PALETTE;
    if (roll < 54)
      return KIND_PERIODIC;
    if (roll < 64)
      return KIND_ROWCOPY;
    if (roll < 76)
      return KIND_NEAR;
    if (roll < 80)
      return KIND_VIRUS;
    if (roll < 92)
      return KIND_SMOOTH;
    return KIND_EDGES;
  endfunction

endpackage
