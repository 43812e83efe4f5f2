// Oropendola-CVA reference model

package cva_model_pkg;

  // tile configuration, as copied at a tile start
  typedef struct packed {
    bit [2:0]        heads_m1;
    bit [2:0]        cameras_m1;
    bit [7:0]        scale;
    bit [31:0]       head_stride;
    bit [3:0][10:0]  level_width;
    bit [3:0][10:0]  level_height;
  } tile_config_t;

  typedef bit [63:0]  anchor_set_t [64];
  typedef bit [63:0]  calib_table_t [64];
  typedef bit [7:0]   query_set_t [16][64];
  typedef bit [255:0] result_head_t [64];
  typedef bit [127:0] request_list_t [256];

  // where the samples of a head went, for tests that must reach an edge
  typedef struct packed {
    int unsigned valid_samples;
    int unsigned invalid_anchors;
    int unsigned deep_anchors;
    int unsigned unit_depth_anchors;
    int unsigned clamped_taps;
    int unsigned taps_left;
    int unsigned taps_right;
    int unsigned taps_above;
    int unsigned taps_below;
    int unsigned saturated_scores;
    int unsigned saturated_low;
    int unsigned equal_score_queries;
    int unsigned empty_queries;
  } head_stats_t;

  // samples of a head after projection
  typedef struct {
    bit             valid [256];
    bit [31:0]      address [256][4];
    bit [16:0]      weight [256][4];
  } projection_t;

  localparam bit [11:0] EXP_TABLE [64] = '{
    12'd4095, 12'd4051, 12'd4007, 12'd3964, 12'd3921, 12'd3879, 12'd3837, 12'd3796,
    12'd3755, 12'd3715, 12'd3675, 12'd3635, 12'd3596, 12'd3557, 12'd3519, 12'd3481,
    12'd3443, 12'd3406, 12'd3370, 12'd3333, 12'd3297, 12'd3262, 12'd3227, 12'd3192,
    12'd3158, 12'd3124, 12'd3090, 12'd3057, 12'd3024, 12'd2991, 12'd2959, 12'd2927,
    12'd2896, 12'd2864, 12'd2834, 12'd2803, 12'd2773, 12'd2743, 12'd2713, 12'd2684,
    12'd2655, 12'd2627, 12'd2598, 12'd2570, 12'd2543, 12'd2515, 12'd2488, 12'd2461,
    12'd2435, 12'd2409, 12'd2383, 12'd2357, 12'd2332, 12'd2307, 12'd2282, 12'd2257,
    12'd2233, 12'd2209, 12'd2185, 12'd2161, 12'd2138, 12'd2115, 12'd2092, 12'd2070
  };

  // Address regions 0x8000_0000 and 0xC000_0000 read as constant 127 and -128,
  // so that a test can saturate keys by pointing a base there.
  function automatic bit [7:0] feature_byte(bit [31:0] address);
    bit [31:0] mix;
    if (address[31:30] == 2'b10) begin
      return 8'h7f;
    end
    if (address[31:30] == 2'b11) begin
      return 8'h80;
    end
    mix = address * 32'h9e37_79b1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85eb_ca77;
    mix = mix ^ (mix >> 13);
    return mix[7:0];
  endfunction

  // one feature beat: 32 bytes from a tap address
  function automatic bit [255:0] feature_beat(bit [31:0] tap_address, int quarter);
    bit [255:0] beat;
    for (int i = 0; i < 32; i++) begin
      beat[8*i +: 8] = feature_byte(tap_address + 32'(32 * quarter + i));
    end
    return beat;
  endfunction

  // the 16 beats of a request, tap-major
  function automatic bit [255:0] request_beat(bit [127:0] request, int index);
    return feature_beat(request[32 * (index / 4) +: 32], index % 4);
  endfunction

  function automatic int msb(longint unsigned value);
    int position;
    position = -1;
    while (value != 0) begin
      value = value >> 1;
      position++;
    end
    return position;
  endfunction

  function automatic int unsigned recip_entry(int index);
    return 32'((64'd16777215) / (64'd256 + 64'(index)));
  endfunction

  // reciprocal of a positive value: 1/v is near r * 2^-(e + 16)
  function automatic void reciprocal(longint unsigned value, output longint unsigned r, output int e);
    longint unsigned mantissa;
    e = msb(value);
    if (e >= 8) begin
      mantissa = value >> (e - 8);
    end else begin
      mantissa = value << (8 - e);
    end
    r = longint'(recip_entry(int'(mantissa) - 256));
  endfunction

  function automatic longint sext16(bit [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sext8(bit [7:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic bit [31:0] level_base(calib_table_t calib, int camera, int level);
    return calib[24 + 2 * camera + level / 2][32 * (level % 2) +: 32];
  endfunction

  // Find the first camera that sees an anchor. Returns -1 for none.
  function automatic int find_camera(bit [63:0] anchor, calib_table_t calib, tile_config_t configuration,
                                     output longint u, output longint v, output longint depth);
    longint point [4];
    longint sum [3];
    longint unsigned r;
    int e;
    point[0] = sext16(anchor[15:0]);
    point[1] = sext16(anchor[31:16]);
    point[2] = sext16(anchor[47:32]);
    point[3] = 256;
    u = 0;
    v = 0;
    depth = 0;
    for (int camera = 0; camera <= int'(configuration.cameras_m1); camera++) begin
      for (int i = 0; i < 3; i++) begin
        sum[i] = 0;
        for (int j = 0; j < 4; j++) begin
          sum[i] += sext16(calib[3 * camera + i][16 * j +: 16]) * point[j];
        end
      end
      if (sum[2] > 0) begin
        reciprocal(longint'(sum[2]), r, e);
        u = (sum[0] * longint'(r)) >>> e;
        v = (sum[1] * longint'(r)) >>> e;
        if (u >= 0 && u <= 65535 && v >= 0 && v <= 65535) begin
          depth = sum[2];
          return camera;
        end
      end
    end
    return -1;
  endfunction

  // Project the 64 anchors of a tile for one head: tap addresses and weights
  function automatic void project_head(anchor_set_t anchors, calib_table_t calib, tile_config_t configuration,
                                       int head, output projection_t projection, inout head_stats_t stats);
    longint u;
    longint v;
    longint x8;
    longint y8;
    longint x0;
    longint y0;
    longint fx;
    longint fy;
    longint width;
    longint height;
    longint tap_x;
    longint tap_y;
    longint weight;
    longint depth;
    int camera;
    bit [31:0] offset;
    camera = -1;
    for (int k = 0; k < 256; k++) begin
      int level;
      level = k % 4;
      if (level == 0) begin
        camera = find_camera(anchors[k / 4], calib, configuration, u, v, depth);
        if (camera < 0) begin
          stats.invalid_anchors++;
        end
        if (depth >= 64'sd1 << 30) begin
          stats.deep_anchors++;
        end
        if (camera >= 0 && depth == 1) begin
          stats.unit_depth_anchors++;
        end
      end
      projection.valid[k] = camera >= 0;
      for (int t = 0; t < 4; t++) begin
        projection.address[k][t] = '0;
        projection.weight[k][t] = '0;
      end
      if (camera >= 0) begin
        stats.valid_samples++;
        width = longint'(configuration.level_width[level]);
        height = longint'(configuration.level_height[level]);
        x8 = ((u * width) >> 8) - 128;
        y8 = ((v * height) >> 8) - 128;
        x0 = x8 >>> 8;
        y0 = y8 >>> 8;
        fx = x8 & 255;
        fy = y8 & 255;

        // taps 00, 10, 01, 11
        for (int t = 0; t < 4; t++) begin
          tap_x = x0 + longint'(t % 2);
          tap_y = y0 + longint'(t / 2);
          weight = ((t % 2) != 0 ? fx : 256 - fx) * ((t / 2) != 0 ? fy : 256 - fy);
          if (tap_x < 0 || tap_x >= width || tap_y < 0 || tap_y >= height) begin
            weight = 0;
            stats.clamped_taps++;
          end
          if (tap_x < 0) stats.taps_left++;
          if (tap_x >= width) stats.taps_right++;
          if (tap_y < 0) stats.taps_above++;
          if (tap_y >= height) stats.taps_below++;
          if (tap_x < 0) tap_x = 0;
          if (tap_x >= width) tap_x = width - 1;
          if (tap_y < 0) tap_y = 0;
          if (tap_y >= height) tap_y = height - 1;
          offset = 32'((tap_y * width + tap_x) * 128);
          projection.address[k][t] = level_base(calib, camera, level) + 32'(head) * configuration.head_stride + offset;
          projection.weight[k][t] = 17'(weight);
        end
      end
    end
  endfunction

  // the tap requests of a head, in issue order
  function automatic int head_requests(projection_t projection, output request_list_t requests);
    int count;
    count = 0;
    for (int k = 0; k < 256; k++) begin
      requests[k] = '0;
    end
    for (int k = 0; k < 256; k++) begin
      if (projection.valid[k]) begin
        requests[count] = {projection.address[k][3], projection.address[k][2],
                           projection.address[k][1], projection.address[k][0]};
        count++;
      end
    end
    return count;
  endfunction

  // one blended channel: key channels 0-63 at offsets 0-63, values at 64-127
  function automatic longint blend(projection_t projection, int k, int offset);
    longint sum;
    sum = 0;
    for (int t = 0; t < 4; t++) begin
      sum += longint'(projection.weight[k][t]) * sext8(feature_byte(projection.address[k][t] + 32'(offset)));
    end
    return (sum + 32768) >>> 16;
  endfunction

  function automatic longint score(longint dot);
    longint s;
    s = (dot + 4) >>> 3;
    if (s > 32767) s = 32767;
    if (s < -32768) s = -32768;
    return s;
  endfunction

  function automatic longint exp_weight(longint difference, int unsigned scale);
    longint t;
    longint ti;
    longint tf;
    t = difference * longint'(scale);
    ti = t >> 10;
    tf = (t >> 4) & 63;
    if (ti < 12) begin
      return longint'(EXP_TABLE[tf]) >> ti;
    end
    return 0;
  endfunction

  // P x 2^-(e + 16) rounded to BF16, ties to even
  function automatic bit [15:0] to_bf16(longint product, int e);
    longint unsigned magnitude;
    longint unsigned rest;
    longint unsigned half;
    int n;
    int exponent;
    int mantissa;
    bit sign;
    if (product == 0) begin
      return 16'h0000;
    end
    sign = product < 0;
    magnitude = sign ? longint'(-product) : longint'(product);
    n = msb(magnitude);
    exponent = n - (e + 16) + 127;
    mantissa = int'((magnitude >> (n - 7)) & 127);
    rest = magnitude & ((64'd1 << (n - 7)) - 1);
    half = 64'd1 << (n - 8);
    if (rest > half || (rest == half && mantissa[0])) begin
      mantissa++;
    end
    if (mantissa == 128) begin
      mantissa = 0;
      exponent++;
    end
    return {sign, 8'(exponent), 7'(mantissa)};
  endfunction

  // Compute one head: requests in issue order and the 64 result beats
  function automatic void model_head(anchor_set_t anchors, query_set_t queries, calib_table_t calib,
                                     tile_config_t configuration, int head,
                                     output request_list_t requests, output int request_count,
                                     output result_head_t results, inout head_stats_t stats);
    projection_t projection;
    longint keys [256][64];
    longint values [256][64];
    longint scores [256];
    longint maximum;
    longint p;
    longint row_sum [16];
    longint accumulator [16][64];
    longint unsigned r;
    int e;
    bit any_valid;
    bit all_equal;
    bit [15:0] channel;

    project_head(anchors, calib, configuration, head, projection, stats);
    request_count = head_requests(projection, requests);

    // blend keys and values
    for (int i = 0; i < 256 * 64; i++) begin
      int k;
      int c;
      k = i / 64;
      c = i % 64;
      keys[k][c] = 0;
      values[k][c] = 0;
      if (projection.valid[k]) begin
        keys[k][c] = blend(projection, k, c);
        values[k][c] = blend(projection, k, 64 + c);
      end
    end

    for (int q = 0; q < 16; q++) begin
      // score the valid keys and keep the maximum
      any_valid = 0;
      maximum = 0;
      for (int k = 0; k < 256; k++) begin
        longint dot;
        scores[k] = 0;
        if (projection.valid[k]) begin
          dot = 0;
          for (int c = 0; c < 64; c++) begin
            dot += sext8(queries[q][c]) * keys[k][c];
          end
          scores[k] = score(dot);
          if (scores[k] != (dot + 4) >>> 3) begin
            stats.saturated_scores++;
          end
          if (scores[k] == -32768) begin
            stats.saturated_low++;
          end
          if (!any_valid || scores[k] > maximum) begin
            maximum = scores[k];
          end
          any_valid = 1;
        end
      end

      // weight, sum and accumulate
      all_equal = any_valid;
      row_sum[q] = 0;
      for (int c = 0; c < 64; c++) begin
        accumulator[q][c] = 0;
      end
      for (int k = 0; k < 256; k++) begin
        if (projection.valid[k]) begin
          if (scores[k] != maximum) begin
            all_equal = 0;
          end
          p = exp_weight(maximum - scores[k], int'(configuration.scale));
          row_sum[q] += p;
          for (int c = 0; c < 64; c++) begin
            accumulator[q][c] += p * values[k][c];
          end
        end
      end
      if (all_equal) begin
        stats.equal_score_queries++;
      end
      if (row_sum[q] == 0) begin
        stats.empty_queries++;
      end
    end

    // normalize to BF16
    for (int i = 0; i < 16 * 64; i++) begin
      int q;
      int c;
      q = i / 64;
      c = i % 64;
      if (row_sum[q] == 0) begin
        channel = 16'h0000;
      end else begin
        reciprocal(longint'(row_sum[q]), r, e);
        channel = to_bf16(accumulator[q][c] * longint'(r), e);
      end
      results[4 * q + c / 16][16 * (c % 16) +: 16] = channel;
    end
  endfunction

  // Check the tables and number formats against hand-worked values
  function automatic int self_check();
    int errors;
    longint unsigned r;
    int e;
    real exact;
    errors = 0;

    // reciprocal table
    if (recip_entry(0) != 65535) errors++;
    if (recip_entry(128) != 43690) errors++;
    if (recip_entry(255) != 32832) errors++;
    reciprocal(1, r, e);
    if (r != 65535 || e != 0) errors++;
    reciprocal(3, r, e);
    if (r != 43690 || e != 1) errors++;
    reciprocal(1000, r, e);
    if (r != 33554 || e != 9) errors++;
    reciprocal(4095, r, e);
    if (r != 32832 || e != 11) errors++;

    // exponent table against its formula
    for (int f = 0; f < 64; f++) begin
      exact = 4095.0 * (2.0 ** (-real'(f) / 64.0)) + 0.5;
      if (longint'(EXP_TABLE[f]) != longint'($floor(exact))) errors++;
    end
    if (exp_weight(0, 64) != 4095) errors++;
    if (exp_weight(16, 64) != 2047) errors++;
    if (exp_weight(191, 64) == 0) errors++;
    if (exp_weight(192, 64) != 0) errors++;
    if (exp_weight(65535, 0) != 4095) errors++;

    // score rounding and saturation
    if (score(-4) != 0) errors++;
    if (score(-5) != -1) errors++;
    if (score(3) != 0) errors++;
    if (score(4) != 1) errors++;
    if (score(64 * 128 * 128) != 32767) errors++;
    if (score(-64 * 128 * 127) != -32768) errors++;

    // BF16: one key of value 1 and of -128, then ties to even
    if (to_bf16(4095 * 32832, 11) != 16'h3f80) errors++;
    if (to_bf16(-524160 * 32832, 11) != 16'hc300) errors++;
    if (to_bf16(0, 11) != 16'h0000) errors++;
    if (to_bf16(64'h8080, 0) != 16'h3f00) errors++;
    if (to_bf16(64'h8180, 0) != 16'h3f02) errors++;
    if (to_bf16(64'h8181, 0) != 16'h3f02) errors++;
    if (to_bf16(64'h817f, 0) != 16'h3f01) errors++;
    if (to_bf16(64'hff80, 0) != 16'h3f80) errors++;
    if (to_bf16(-64'hff80, 0) != 16'hbf80) errors++;

    // feature regions
    if (feature_byte(32'h8000_1234) != 8'h7f) errors++;
    if (feature_byte(32'hc000_0000) != 8'h80) errors++;
    return errors;
  endfunction

  // Tap clamping on a 4 x 2 map: u = 0 leaves x = -1, u = 65535 leaves x = 4
  function automatic int clamp_check();
    calib_table_t calib;
    tile_config_t configuration;
    anchor_set_t anchors;
    projection_t projection;
    head_stats_t stats;
    int errors;
    errors = 0;
    for (int row = 0; row < 64; row++) begin
      calib[row] = '0;
    end
    configuration = '0;
    for (int level = 0; level < 4; level++) begin
      configuration.level_width[level] = 11'd4;
      configuration.level_height[level] = 11'd2;
    end

    // s0 = 0, s1 = 0, s2 = 256: u = v = 0
    calib[2] = {16'd1, 16'd0, 16'd0, 16'd0};
    calib[24] = {32'h0000_2000, 32'h0000_1000};
    calib[25] = {32'h0000_4000, 32'h0000_3000};
    for (int a = 0; a < 64; a++) begin
      anchors[a] = '0;
    end
    stats = '0;
    project_head(anchors, calib, configuration, 0, projection, stats);

    // X8 = Y8 = -128: x0 = y0 = -1, fx = fy = 128, only tap 11 in the map
    if (!projection.valid[0]) errors++;
    if (projection.weight[0][0] != 0 || projection.weight[0][1] != 0 || projection.weight[0][2] != 0) errors++;
    if (projection.weight[0][3] != 17'd16384) errors++;
    if (projection.address[0][0] != 32'h0000_1000) errors++;
    if (projection.address[0][3] != 32'h0000_1000) errors++;
    if (projection.address[1][0] != 32'h0000_2000) errors++;
    if (stats.clamped_taps != 64 * 4 * 3) errors++;

    // s0 = s1 = s2: u = v = 65535 - 1/256, X8 = 895, Y8 = 383, taps at x = 4 and y = 2 fall off
    calib[0] = {16'd1, 16'd0, 16'd0, 16'd0};
    calib[1] = {16'd1, 16'd0, 16'd0, 16'd0};
    stats = '0;
    project_head(anchors, calib, configuration, 0, projection, stats);
    if (!projection.valid[0]) errors++;
    if (projection.weight[0][0] != 17'(129 * 129)) errors++;
    if (projection.weight[0][1] != 0 || projection.weight[0][2] != 0 || projection.weight[0][3] != 0) errors++;
    if (projection.address[0][0] != 32'h0000_1000 + 32'((1 * 4 + 3) * 128)) errors++;
    if (projection.address[0][3] != 32'h0000_1000 + 32'((1 * 4 + 3) * 128)) errors++;

    // w = 0 lands nowhere
    calib[2] = '0;
    stats = '0;
    project_head(anchors, calib, configuration, 0, projection, stats);
    if (projection.valid[0] || stats.invalid_anchors != 64) errors++;
    return errors;
  endfunction

endpackage
