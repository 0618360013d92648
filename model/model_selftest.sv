`timescale 1ns/1ps

module model_selftest;
  import sailor_model_pkg::*;

  int failures = 0;
  pattern_t pattern;
  geometry_t geometry;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("ok    %s", what);
    end else begin
      $display("FAIL  %s", what);
      failures++;
    end
  endtask

  function automatic void fill_image(output image_t image, input int width, input int height, input int value);
    image.width = width;
    image.height = height;
    image.pixel = new [width * height];
    foreach (image.pixel[i])
      image.pixel[i] = byte'(value);
  endfunction

  function automatic int next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state);
  endfunction

  // saturated patch
  task automatic test_saturated();
    image_t image;
    integral_t integral;
    means_t means;
    bit all_full = 1;
    fill_image(image, 32, 32, 255);
    patch_integral(image, 16, 16, integral);
    check(integral[31][31] == 261120, "integral of a saturated patch is 1024 x 255");
    for (int b = 0; b < BINS; b++) begin
      field_means(integral, geometry, b, means);
      for (int f = 0; f < FIELDS; f++)
        if (means[f] != 255)
          all_full = 0;
    end
    check(all_full, "saturated patch gives mean 255 for every field at every bin (DR14)");
    check(field_mean(255, 65536) == 255 && field_mean(254, 65536) == 254, "1x1 box reciprocal is exactly 1.0");
    check(field_mean(81 * 255, 900) == 255 && field_mean(81 * 200, 900) == 222, "mean clamps at 255 when the reciprocal overshoots");
  endtask

  // box sums on a ramp
  task automatic test_box_sum();
    image_t image;
    integral_t integral;
    int expected;
    fill_image(image, 32, 32, 0);
    for (int v = 0; v < 32; v++)
      for (int u = 0; u < 32; u++)
        image.pixel[v * 32 + u] = byte'(u + 2 * v);
    patch_integral(image, 16, 16, integral);
    expected = 0;
    for (int v = 3; v <= 9; v++)
      for (int u = 0; u <= 6; u++)
        expected += u + 2 * v;
    check(box_sum(integral, 0, 3, 6, 9) == expected, "box sum with a corner on column -1");
    check(box_sum(integral, 5, 5, 5, 5) == 15, "1x1 box sum");
    check(box_sum(integral, 0, 0, 31, 31) == integral[31][31], "whole-patch box sum");
  endtask

  // octave averaging
  task automatic test_octaves();
    byte unsigned pixels [$];
    pyramid_t pyramid;
    for (int i = 0; i < 33 * 33; i++)
      pixels.push_back(byte'(0));
    pixels[0] = 1;
    pixels[1] = 2;
    pixels[33] = 3;
    pixels[34] = 4;
    build_pyramid(pixels, 33, 33, pyramid);
    check(pyramid[1].width == 16 && pyramid[3].height == 4, "octave sizes floor the odd dimension");
    check(pyramid[1].pixel[0] == 3, "2x2 average rounds (1 + 2 + 3 + 4 + 2) >> 2 = 3");
  endtask

  // fast-9 score on a drawn arc
  task automatic test_fast();
    image_t image;
    fill_image(image, 32, 32, 50);
    for (int n = 0; n < 9; n++)
      image.pixel[(16 + CIRCLE_DY[(n + 14) % 16]) * 32 + 16 + CIRCLE_DX[(n + 14) % 16]] = 150;
    check(fast_score(image, 16, 16) == 100, "nine bright pixels across n = 15, 0 give score 100");
    check(corner_score(image, 16, 16, 99) == 100 && corner_score(image, 16, 16, 100) == 0, "threshold is strict");
    image.pixel[(16 + CIRCLE_DY[2]) * 32 + 16 + CIRCLE_DX[2]] = 50;
    check(fast_score(image, 16, 16) == 0, "eight bright pixels give score 0");
    image.pixel[16 * 32 + 16] = 250;
    check(fast_score(image, 16, 16) == 100, "dark arc of the other seven plus two gives score 100");
  endtask

  // suppression ties
  task automatic test_suppression();
    image_t image;
    corner_queue_t corners;
    int strongest [$];
    fill_image(image, 64, 48, 100);

    // equal twins side by side at (19, 20), (20, 20) and one above the other at (40, 20), (40, 21)
    for (int n = 0; n < 16; n++) begin
      image.pixel[(20 + CIRCLE_DY[n]) * 64 + 19 + CIRCLE_DX[n]] = 200;
      image.pixel[(20 + CIRCLE_DY[n]) * 64 + 20 + CIRCLE_DX[n]] = 200;
      image.pixel[(20 + CIRCLE_DY[n]) * 64 + 40 + CIRCLE_DX[n]] = 200;
      image.pixel[(21 + CIRCLE_DY[n]) * 64 + 40 + CIRCLE_DX[n]] = 200;
    end
    image.pixel[20 * 64 + 19] = 0;
    image.pixel[20 * 64 + 20] = 0;
    image.pixel[20 * 64 + 40] = 0;
    image.pixel[21 * 64 + 40] = 0;
    check(corner_score(image, 19, 20, 20) == 200 && corner_score(image, 20, 20, 20) == 200 &&
          corner_score(image, 40, 21, 20) == 200, "drawn twins score 200");

    detect(image, 20, corners);
    foreach (corners[i])
      if (corners[i].score == 200)
        strongest.push_back(corners[i].y * 64 + corners[i].x);
    check(strongest.size() == 2 && strongest[0] == 20 * 64 + 19 && strongest[1] == 20 * 64 + 40,
          "of equal twins only the first in raster order is kept");
  endtask

  // orientation bins
  task automatic test_angle();
    check(angle_bin(0, 0) == 0, "gx = gy = 0 gives bin 0");
    check(angle_bin(100, 0) == 0, "+x axis gives bin 0");
    check(angle_bin(0, 100) == 16, "+y axis gives bin 16");
    check(angle_bin(-100, 0) == 32, "-x axis gives bin 32");
    check(angle_bin(0, -100) == 48, "-y axis gives bin 48");
    check(angle_bin(77, 77) == 8, "(+, +) diagonal gives bin 8");
    check(angle_bin(-77, 77) == 24, "(-, +) diagonal gives bin 24");
    check(angle_bin(-77, -77) == 40, "(-, -) diagonal gives bin 40");
    check(angle_bin(77, -77) == 56, "(+, -) diagonal gives bin 56");
    check(angle_bin(65536, 3220) == 0 && angle_bin(65536, 3221) == 1, "first threshold is strict");
    check(angle_bin(-300000, -1) == 32 && angle_bin(300000, -1) == 0, "just below the x axis");
    check(angle_bin(-1, 300000) == 16 && angle_bin(1, -300000) == 48, "beside the y axis");
  endtask

  // pair lists
  task automatic test_pairs();
    check(geometry.compare_i[0] == 0 && geometry.compare_j[0] == 1, "compared pair 0 is (0, 1)");
    check(geometry.compare_i[1] == 0 && geometry.compare_j[1] == 2, "compared pair 1 is (0, 2)");
    check(geometry.compare_i[492] == 0 && geometry.compare_j[492] == 42, "compared pair 492 is (0, 42)");
    check(geometry.compare_i[498] == 6 && geometry.compare_j[498] == 36, "compared pair 498 is (6, 36)");
    check(geometry.compare_i[511] == 8 && geometry.compare_j[511] == 37, "compared pair 511 is (8, 37)");
    check(geometry.orientation_i[0] == 0 && geometry.orientation_j[0] == 3, "orientation pair 0 is (0, 3)");
    check(geometry.orientation_i[21] == 0 && geometry.orientation_j[21] == 9, "orientation pair 21 is (0, 9)");
    check(geometry.orientation_i[44] == 23 && geometry.orientation_j[44] == 26, "orientation pair 44 is (23, 26)");
  endtask

  // pattern rule
  task automatic test_pattern_rule();
    pattern_t bad;
    pattern_t touching;
    check(pattern_valid(pattern), "default pattern is accepted");
    check(geometry.ox[0][0] == 11 && geometry.oy[0][0] == 0 && geometry.half[0] == 4, "field 0 at bin 0 is (11, 0), h = 4");
    check(geometry.reciprocal[0] == 810 && geometry.reciprocal[42] == 7282, "reciprocals of 9x9 and 3x3 boxes");
    load_pattern("tests/cases/pattern_bad_box.hex", bad);
    check(!pattern_valid(bad), "bad-box pattern is rejected (DR12)");
    $display("      %s", pattern_error(bad));
    // field 40 (h = 1) at bin 45, moved to each edge of the patch and one past it
    for (int side = 0; side < 4; side++) begin
      touching = pattern;
      touching[side / 2][4 * 45 + 3][39:35] = side % 2 == 1 ? 5'(-15) : 5'(14);
      check(pattern_valid(touching), $sformatf("a box that touches the patch edge is accepted (side %0d)", side));
      touching[side / 2][4 * 45 + 3][39:35] = side % 2 == 1 ? 5'(-16) : 5'(15);
      check(!pattern_valid(touching), $sformatf("a box one pixel past the patch edge is rejected (side %0d)", side));
    end
  endtask

  // record layout
  task automatic test_records();
    keypoint_t keypoint;
    record_t record;
    keypoint.x = 'h123;
    keypoint.y = 'h456;
    keypoint.octave = 2;
    keypoint.bin = 37;
    keypoint.score = 200;
    keypoint.descriptor = {1'b1, 510'b0, 1'b1};
    record = keypoint_record(keypoint, 32'h1abcd);
    check(record[127:0] == 128'h0000_0000_0000_0000_01ab_cdc8_9645_6123, "keypoint header fields");
    check(record[128] == 1 && record[639] == 1 && record[638:129] == '0, "descriptor bits 0 and 511 in beats 1 and 4");
    check(RECORD_COMPARE_MASK[127:64] == 64'h0000_fffc_ffff_ffff && &RECORD_COMPARE_MASK[63:0] &&
          &RECORD_COMPARE_MASK[639:128], "compare mask leaves out lane and start time only");
    check(records_match(record, record ^ (record_t'(16'h8001) << 112)) && !records_match(record, record ^ (record_t'(1) << 98)),
          "records_match ignores start time and checks bit 98");
  endtask

  // uniform frame
  task automatic test_uniform();
    byte unsigned pixels [$];
    config_t cfg;
    frame_result_t result;
    cfg = default_config();
    cfg.thresh = 0;
    for (int i = 0; i < cfg.width * cfg.height; i++)
      pixels.push_back(byte'(128));
    run_frame(pixels, cfg, pattern, 3, result);
    check(result.count == 0 && result.records[0].size() == 0, "uniform grey frame gives no keypoints");
    check(result.end_of_frame == end_of_frame_record(3, 0), "end-of-frame record of an empty frame");
    check(result.end_of_frame[63:56] == 2 && result.end_of_frame[55:40] == 3, "end-of-frame kind and frame number");
  endtask

  // random texture
  task automatic test_texture();
    byte unsigned pixels [$];
    config_t cfg;
    frame_result_t result;
    int unsigned state = 32'h1234_5678;
    int total;
    bit ordered;
    bit scored;
    bit [31:0] checksum;
    cfg = default_config();
    for (int frame = 0; frame < 2; frame++) begin
      pixels.delete();
      for (int i = 0; i < cfg.width * cfg.height; i++)
        pixels.push_back(byte'(next_random(state) >> 8));
      run_frame(pixels, cfg, pattern, frame, result);
      total = 0;
      ordered = 1;
      scored = 1;
      checksum = 0;
      for (int k = 0; k < OCTAVES; k++) begin
        total += result.records[k].size();
        for (int n = 0; n < result.keypoints[k].size(); n++) begin
          if (n > 0 && result.keypoints[k][n].y * 4096 + result.keypoints[k][n].x <=
                       result.keypoints[k][n-1].y * 4096 + result.keypoints[k][n-1].x)
            ordered = 0;
          if (result.keypoints[k][n].score <= 20 || int'(result.records[k][n][39:32]) != result.keypoints[k][n].score)
            scored = 0;
          for (int part = 0; part < 20; part++)
            checksum = {checksum[30:0], checksum[31]} ^ result.records[k][n][32 * part +: 32];
        end
        $display("      frame %0d octave %0d: %0d keypoints", frame, k, result.records[k].size());
      end
      $display("      frame %0d: %0d keypoints, record checksum %08h", frame, total, checksum);
      check(total == result.count && result.end_of_frame[95:64] == total, $sformatf("frame %0d count in end-of-frame record", frame));
      check(ordered && scored, $sformatf("frame %0d records in raster order with scores above the threshold", frame));
      check(total > 1000, $sformatf("frame %0d is dense (over 1,000 keypoints)", frame));
    end
  endtask

  initial begin
    load_pattern("tests/cases/pattern_default.hex", pattern);
    geometry = decode_pattern(pattern);
    test_pattern_rule();
    test_pairs();
    test_angle();
    test_saturated();
    test_box_sum();
    test_octaves();
    test_fast();
    test_suppression();
    test_records();
    test_uniform();
    test_texture();
    if (failures != 0)
      $fatal(1, "MODEL SELFTEST FAIL (%0d)", failures);
    $display("MODEL SELFTEST PASS");
    $finish;
  end

endmodule
