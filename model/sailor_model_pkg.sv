`timescale 1ns/1ps

package sailor_model_pkg;

  // sizes
  localparam int OCTAVES = 4;
  localparam int FIELDS = 43;
  localparam int BINS = 64;
  localparam int PATCH_SIZE = 32;
  localparam int ORIENTATION_PAIRS = 45;
  localparam int COMPARED_PAIRS = 512;
  localparam int RECORD_BITS = 640;
  localparam int KIND_KEYPOINT = 1;
  localparam int KIND_END_OF_FRAME = 2;

  // record fields that depend on timing: lane 97:96, start time 127:112
  localparam bit [RECORD_BITS-1:0] RECORD_COMPARE_MASK = ~(RECORD_BITS'({16'hffff, 14'h0, 2'b11}) << 96);

  typedef bit [63:0] table_t [256];
  typedef table_t pattern_t [3];
  typedef bit [RECORD_BITS-1:0] record_t;
  typedef record_t record_queue_t [$];

  typedef struct {
    int width;
    int height;
    bit [31:0] thresh;
  } config_t;

  typedef struct {
    int width;
    int height;
    byte unsigned pixel [];
  } image_t;

  typedef image_t pyramid_t [OCTAVES];

  typedef struct {
    int half [FIELDS];
    int reciprocal [FIELDS];
    int ox [BINS][FIELDS];
    int oy [BINS][FIELDS];
    int orientation_i [ORIENTATION_PAIRS];
    int orientation_j [ORIENTATION_PAIRS];
    int compare_i [COMPARED_PAIRS];
    int compare_j [COMPARED_PAIRS];
  } geometry_t;

  typedef int integral_t [PATCH_SIZE][PATCH_SIZE];
  typedef int means_t [FIELDS];

  typedef struct {
    int x;
    int y;
    int score;
  } corner_t;

  typedef corner_t corner_queue_t [$];

  typedef struct {
    int x;
    int y;
    int octave;
    int score;
    means_t means0;
    int gx;
    int gy;
    int bin;
    means_t means;
    bit [511:0] descriptor;
  } keypoint_t;

  typedef keypoint_t keypoint_queue_t [$];

  typedef struct {
    bit pattern_ok;
    record_queue_t records [OCTAVES];
    keypoint_queue_t keypoints [OCTAVES];
    record_t end_of_frame;
    int count;
  } frame_result_t;

  localparam int CIRCLE_DX [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int CIRCLE_DY [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};
  localparam longint ANGLE_THRESHOLD [8] = '{3220, 9721, 16416, 23449, 30996, 39281, 48605, 59398};

  // configuration
  function automatic config_t default_config();
    config_t cfg;
    cfg.width = 256;
    cfg.height = 192;
    cfg.thresh = 32'h14141414;
    return cfg;
  endfunction

  function automatic int octave_threshold(input config_t cfg, input int octave);
    return int'(cfg.thresh[8*octave +: 8]);
  endfunction

  // pattern tables
  function automatic void load_pattern(input string path, output pattern_t pattern);
    bit [63:0] image [768];
    $readmemh(path, image);
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 256; w++)
        pattern[t][w] = image[256 * t + w];
  endfunction

  function automatic int table_offset(const ref pattern_t pattern, input int table_index, input int bin, input int field);
    bit [4:0] value;
    value = pattern[table_index][4 * bin + field / 11][5 * (field % 11) +: 5];
    return int'($signed(value));
  endfunction

  function automatic int ring_of(input int field);
    return field == FIELDS - 1 ? 7 : field / 6;
  endfunction

  // fixed loops of more than 64 steps are written as one flat loop, and the large functions are kept out of
  // line, because Verilator otherwise unrolls and inlines them into the caller's unoptimized code, which took
  // over ten minutes to compile and ran four times slower
  function automatic geometry_t decode_pattern(input pattern_t pattern);
    /*verilator no_inline_task*/
    geometry_t geometry;
    int b;
    int f;
    int i;
    int j;
    int k;
    int key [$];

    for (int index = 0; index < BINS * FIELDS; index++) begin
      b = index / FIELDS;
      f = index % FIELDS;
      geometry.ox[b][f] = table_offset(pattern, 0, b, f);
      geometry.oy[b][f] = table_offset(pattern, 1, b, f);
      if (b == 0) begin
        geometry.half[f] = int'(pattern[2][f][3:0]);
        geometry.reciprocal[f] = int'(pattern[2][f][32:16]);
      end
    end

    // orientation pairs
    for (k = 0; k < ORIENTATION_PAIRS; k++) begin
      if (k < 21) begin
        geometry.orientation_i[k] = 6 * (k / 3) + k % 3;
        geometry.orientation_j[k] = 6 * (k / 3) + k % 3 + 3;
      end else begin
        geometry.orientation_i[k] = 6 * ((k - 21) / 6) + (k - 21) % 6;
        geometry.orientation_j[k] = 6 * ((k - 21) / 6 + 1) + ((k - 21) % 6 + 3) % 6;
      end
    end

    // compared pairs sorted by ring sum, ring of i, i, j
    for (int index = 0; index < FIELDS * FIELDS; index++) begin
      i = index / FIELDS;
      j = index % FIELDS;
      if (j > i)
        key.push_back(((ring_of(i) + ring_of(j)) * 8 + ring_of(i)) * FIELDS * FIELDS + index);
    end
    key.sort();
    for (k = 0; k < COMPARED_PAIRS; k++) begin
      geometry.compare_i[k] = (key[k] % (FIELDS * FIELDS)) / FIELDS;
      geometry.compare_j[k] = key[k] % FIELDS;
    end
    return geometry;
  endfunction

  // empty string when every box lies inside the patch at every bin
  function automatic string pattern_error(input pattern_t pattern);
    /*verilator no_inline_task*/
    geometry_t geometry;
    int b;
    int f;
    int h;
    geometry = decode_pattern(pattern);
    for (int index = 0; index < BINS * FIELDS; index++) begin
      b = index / FIELDS;
      f = index % FIELDS;
      h = geometry.half[f];
      if (geometry.ox[b][f] - h < -16 || geometry.ox[b][f] + h > 15 ||
          geometry.oy[b][f] - h < -16 || geometry.oy[b][f] + h > 15)
        return $sformatf("field %0d bin %0d: offset (%0d, %0d) half size %0d leaves the patch",
                         f, b, geometry.ox[b][f], geometry.oy[b][f], h);
    end
    return "";
  endfunction

  function automatic bit pattern_valid(input pattern_t pattern);
    return pattern_error(pattern) == "";
  endfunction

  // octaves
  function automatic void build_pyramid(const ref byte unsigned pixels [$], input int width, input int height,
                                        output pyramid_t pyramid);
    /*verilator no_inline_task*/
    int w;
    int h;
    int sum;

    pyramid[0].width = width;
    pyramid[0].height = height;
    pyramid[0].pixel = new [width * height];
    for (int i = 0; i < width * height; i++)
      pyramid[0].pixel[i] = pixels[i];

    for (int k = 1; k < OCTAVES; k++) begin
      w = pyramid[k-1].width;
      h = pyramid[k-1].height;
      pyramid[k].width = w / 2;
      pyramid[k].height = h / 2;
      pyramid[k].pixel = new [(w / 2) * (h / 2)];
      for (int j = 0; j < h / 2; j++)
        for (int i = 0; i < w / 2; i++) begin
          sum = int'(pyramid[k-1].pixel[2 * j * w + 2 * i]) + int'(pyramid[k-1].pixel[2 * j * w + 2 * i + 1]) +
                int'(pyramid[k-1].pixel[(2 * j + 1) * w + 2 * i]) + int'(pyramid[k-1].pixel[(2 * j + 1) * w + 2 * i + 1]) + 2;
          pyramid[k].pixel[j * (w / 2) + i] = byte'(sum >> 2);
        end
    end
  endfunction

  // fast-9
  function automatic int fast_score(const ref image_t image, input int x, input int y);
    int c;
    int bright [16];
    int dark [16];
    int best;
    int low_bright;
    int low_dark;

    c = int'(image.pixel[y * image.width + x]);
    for (int n = 0; n < 16; n++) begin
      bright[n] = int'(image.pixel[(y + CIRCLE_DY[n]) * image.width + x + CIRCLE_DX[n]]) - c;
      dark[n] = -bright[n];
    end

    best = -256;
    for (int s = 0; s < 16; s++) begin
      low_bright = 255;
      low_dark = 255;
      for (int j = 0; j < 9; j++) begin
        if (bright[(s + j) % 16] < low_bright)
          low_bright = bright[(s + j) % 16];
        if (dark[(s + j) % 16] < low_dark)
          low_dark = dark[(s + j) % 16];
      end
      if (low_bright > best)
        best = low_bright;
      if (low_dark > best)
        best = low_dark;
    end
    return best;
  endfunction

  function automatic int corner_score(const ref image_t image, input int x, input int y, input int thresh);
    int c;
    int difference;
    int bright_count;
    int dark_count;
    int score;

    // an arc of nine needs nine circle pixels beyond the threshold, which rejects most pixels cheaply
    c = int'(image.pixel[y * image.width + x]);
    bright_count = 0;
    dark_count = 0;
    for (int n = 0; n < 16; n++) begin
      difference = int'(image.pixel[(y + CIRCLE_DY[n]) * image.width + x + CIRCLE_DX[n]]) - c;
      if (difference > thresh)
        bright_count++;
      if (-difference > thresh)
        dark_count++;
    end
    if (bright_count < 9 && dark_count < 9)
      return 0;

    score = fast_score(image, x, y);
    return score > thresh ? score : 0;
  endfunction

  // keypoints of one octave in raster order
  function automatic void detect(const ref image_t image, input int thresh, output corner_queue_t corners);
    /*verilator no_inline_task*/
    int w;
    int h;
    int score [];
    int s;
    corner_t corner;
    bit keep;

    corners.delete();
    w = image.width;
    h = image.height;
    if (w < 32 || h < 32)
      return;

    score = new [w * h];
    foreach (score[i])
      score[i] = 0;
    for (int y = 15; y <= h - 15; y++)
      for (int x = 15; x <= w - 15; x++)
        score[y * w + x] = corner_score(image, x, y, thresh);

    for (int y = 16; y <= h - 16; y++)
      for (int x = 16; x <= w - 16; x++) begin
        s = score[y * w + x];
        if (s == 0)
          continue;
        keep = s > score[(y - 1) * w + x - 1] && s > score[(y - 1) * w + x] &&
               s > score[(y - 1) * w + x + 1] && s > score[y * w + x - 1] &&
               s >= score[y * w + x + 1] && s >= score[(y + 1) * w + x - 1] &&
               s >= score[(y + 1) * w + x] && s >= score[(y + 1) * w + x + 1];
        if (keep) begin
          corner.x = x;
          corner.y = y;
          corner.score = s;
          corners.push_back(corner);
        end
      end
  endfunction

  // patch and fields
  function automatic void patch_integral(const ref image_t image, input int x, input int y, output integral_t integral);
    /*verilator no_inline_task*/
    int u;
    int v;
    int row_sum;
    for (int index = 0; index < PATCH_SIZE * PATCH_SIZE; index++) begin
      v = index / PATCH_SIZE;
      u = index % PATCH_SIZE;
      row_sum = u == 0 ? 0 : row_sum;
      row_sum += int'(image.pixel[(y - 16 + v) * image.width + x - 16 + u]);
      integral[v][u] = v == 0 ? row_sum : integral[v-1][u] + row_sum;
    end
  endfunction

  function automatic int integral_at(const ref integral_t integral, input int u, input int v);
    return (u < 0 || v < 0) ? 0 : integral[v][u];
  endfunction

  function automatic int box_sum(const ref integral_t integral, input int u0, input int v0, input int u1, input int v1);
    return integral_at(integral, u1, v1) - integral_at(integral, u0 - 1, v1) -
           integral_at(integral, u1, v0 - 1) + integral_at(integral, u0 - 1, v0 - 1);
  endfunction

  function automatic int field_mean(input int sum, input int reciprocal);
    longint product;
    product = (longint'(sum) * longint'(reciprocal)) >>> 16;
    return product > 255 ? 255 : int'(product);
  endfunction

  function automatic void field_means(const ref integral_t integral, const ref geometry_t geometry, input int bin,
                                      output means_t means);
    /*verilator no_inline_task*/
    int h;
    int u;
    int v;
    for (int f = 0; f < FIELDS; f++) begin
      h = geometry.half[f];
      u = 16 + geometry.ox[bin][f];
      v = 16 + geometry.oy[bin][f];
      means[f] = field_mean(box_sum(integral, u - h, v - h, u + h, v + h), geometry.reciprocal[f]);
    end
  endfunction

  // orientation
  function automatic void orientation_gradient(const ref means_t means0, const ref geometry_t geometry,
                                               output int gx, output int gy);
    /*verilator no_inline_task*/
    int i;
    int j;
    gx = 0;
    gy = 0;
    for (int k = 0; k < ORIENTATION_PAIRS; k++) begin
      i = geometry.orientation_i[k];
      j = geometry.orientation_j[k];
      gx += (means0[i] - means0[j]) * (geometry.ox[0][i] - geometry.ox[0][j]);
      gy += (means0[i] - means0[j]) * (geometry.oy[0][i] - geometry.oy[0][j]);
    end
  endfunction

  function automatic int angle_bin(input int gx, input int gy);
    /*verilator no_inline_task*/
    longint a;
    longint c;
    longint p;
    longint q;
    bit swapped;
    int n;
    int e;

    a = gx < 0 ? -longint'(gx) : longint'(gx);
    c = gy < 0 ? -longint'(gy) : longint'(gy);
    swapped = c > a;
    p = swapped ? c : a;
    q = swapped ? a : c;
    n = 0;
    for (int i = 0; i < 8; i++)
      if (q * 65536 > ANGLE_THRESHOLD[i] * p)
        n++;
    e = swapped ? 16 - n : n;

    if (gx >= 0 && gy >= 0)
      return e;
    if (gx < 0 && gy >= 0)
      return 32 - e;
    if (gx < 0)
      return 32 + e;
    return (64 - e) % 64;
  endfunction

  // descriptor
  function automatic bit [511:0] compare_means(const ref means_t means, const ref geometry_t geometry);
    /*verilator no_inline_task*/
    bit [511:0] descriptor;
    for (int k = 0; k < COMPARED_PAIRS; k++)
      descriptor[k] = means[geometry.compare_i[k]] > means[geometry.compare_j[k]];
    return descriptor;
  endfunction

  function automatic keypoint_t describe(const ref image_t image, input int octave, input corner_t corner,
                                         const ref geometry_t geometry);
    /*verilator no_inline_task*/
    keypoint_t keypoint;
    integral_t integral;
    keypoint.x = corner.x;
    keypoint.y = corner.y;
    keypoint.octave = octave;
    keypoint.score = corner.score;
    patch_integral(image, corner.x, corner.y, integral);
    field_means(integral, geometry, 0, keypoint.means0);
    orientation_gradient(keypoint.means0, geometry, keypoint.gx, keypoint.gy);
    keypoint.bin = angle_bin(keypoint.gx, keypoint.gy);
    field_means(integral, geometry, keypoint.bin, keypoint.means);
    keypoint.descriptor = compare_means(keypoint.means, geometry);
    return keypoint;
  endfunction

  // records
  function automatic record_t keypoint_record(input keypoint_t keypoint, input int frame);
    /*verilator no_inline_task*/
    record_t record;
    record = '0;
    record[11:0] = 12'(keypoint.x);
    record[23:12] = 12'(keypoint.y);
    record[25:24] = 2'(keypoint.octave);
    record[31:26] = 6'(keypoint.bin);
    record[39:32] = 8'(keypoint.score);
    record[55:40] = 16'(frame);
    record[63:56] = 8'(KIND_KEYPOINT);
    record[639:128] = keypoint.descriptor;
    return record;
  endfunction

  function automatic record_t end_of_frame_record(input int frame, input int count);
    record_t record;
    record = '0;
    record[55:40] = 16'(frame);
    record[63:56] = 8'(KIND_END_OF_FRAME);
    record[95:64] = 32'(count);
    return record;
  endfunction

  function automatic bit records_match(input record_t expected, input record_t actual);
    return ((expected ^ actual) & RECORD_COMPARE_MASK) == '0;
  endfunction

  // one frame
  function automatic void run_frame(const ref byte unsigned pixels [$], input config_t cfg, const ref pattern_t pattern,
                                    input int frame, output frame_result_t result);
    /*verilator no_inline_task*/
    string message;
    geometry_t geometry;
    pyramid_t pyramid;
    image_t image;
    corner_queue_t corners;
    keypoint_t keypoint;

    result.count = 0;
    for (int k = 0; k < OCTAVES; k++) begin
      result.records[k].delete();
      result.keypoints[k].delete();
    end

    message = pattern_error(pattern);
    result.pattern_ok = message == "";
    if (!result.pattern_ok) begin
      $error("sailor_model_pkg: pattern rejected, %s", message);
      result.end_of_frame = end_of_frame_record(frame, 0);
      return;
    end
    if (pixels.size() != cfg.width * cfg.height) begin
      $error("sailor_model_pkg: %0d pixels given for a %0d x %0d frame", pixels.size(), cfg.width, cfg.height);
      result.end_of_frame = end_of_frame_record(frame, 0);
      return;
    end

    geometry = decode_pattern(pattern);
    build_pyramid(pixels, cfg.width, cfg.height, pyramid);
    for (int k = 0; k < OCTAVES; k++) begin
      image = pyramid[k];
      detect(image, octave_threshold(cfg, k), corners);
      foreach (corners[n]) begin
        keypoint = describe(image, k, corners[n], geometry);
        result.keypoints[k].push_back(keypoint);
        result.records[k].push_back(keypoint_record(keypoint, frame));
      end
      result.count += corners.size();
    end
    result.end_of_frame = end_of_frame_record(frame, result.count);
  endfunction

endpackage
