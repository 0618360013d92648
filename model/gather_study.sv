`timescale 1ns/1ps

module gather_study;
  import sailor_model_pkg::*;

  localparam int HASHES = 5;
  localparam int WINDOWS = 4;
  localparam int BANKS = 8;
  localparam int WINDOW_SLOTS [WINDOWS] = '{8, 12, 16, 24};
  localparam string HASH_NAME [HASHES] = '{"(w + 3v) mod 8 ", "(w + v) mod 8  ", "(w + 2v) mod 8 ",
                                           "(w xor v) mod 8", "(w + 5v) mod 8 "};

  typedef int bank_queue_t [$];

  function automatic int bank_of(input int hash, input int u, input int v);
    int w;
    w = u / 2;
    case (hash)
      0: return (w + 3 * v) % BANKS;
      1: return (w + v) % BANKS;
      2: return (w + 2 * v) % BANKS;
      3: return (w ^ v) % BANKS;
      default: return (w + 5 * v) % BANKS;
    endcase
  endfunction

  // banks of the corner reads of one field, in issue order
  function automatic void field_reads(const ref geometry_t geometry, input int bin, input int field, input int hash,
                                      ref bank_queue_t reads);
    int h;
    int u0;
    int u1;
    int v0;
    int v1;
    int corner_u [4];
    int corner_v [4];
    h = geometry.half[field];
    u0 = 16 + geometry.ox[bin][field] - h;
    u1 = 16 + geometry.ox[bin][field] + h;
    v0 = 16 + geometry.oy[bin][field] - h;
    v1 = 16 + geometry.oy[bin][field] + h;
    corner_u = '{u1, u0 - 1, u1, u0 - 1};
    corner_v = '{v1, v1, v0 - 1, v0 - 1};
    for (int c = 0; c < 4; c++)
      if (corner_u[c] >= 0 && corner_v[c] >= 0)
        reads.push_back(bank_of(hash, corner_u[c], corner_v[c]));
  endfunction

  // cycles from the first grant to the last for one gather
  function automatic int gather_cycles(const ref geometry_t geometry, input int bin, input int hash, input int slots,
                                       output int reads);
    bank_queue_t slot_reads [];
    int position [];
    bit bank_taken [BANKS];
    int bank_load [BANKS];
    int bank_grants [BANKS];
    bit busy;
    int cycles;
    int bank;

    slot_reads = new [slots];
    position = new [slots];
    reads = 0;
    for (int s = 0; s < slots; s++) begin
      position[s] = 0;
      for (int f = s; f < FIELDS; f += slots)
        field_reads(geometry, bin, f, hash, slot_reads[s]);
      reads += slot_reads[s].size();
    end

    cycles = 0;
    busy = reads > 0;
    while (busy) begin
      cycles++;
      for (int b = 0; b < BANKS; b++) begin
        bank_taken[b] = 0;
        bank_grants[b] = 0;
      end

      // lowest slot wins each bank, and the winner moves on in the same cycle
      for (int s = 0; s < slots; s++)
        if (position[s] < slot_reads[s].size()) begin
          bank = slot_reads[s][position[s]];
          if (!bank_taken[bank]) begin
            bank_taken[bank] = 1;
            bank_grants[bank]++;
            position[s]++;
          end
        end
      for (int b = 0; b < BANKS; b++)
        if (bank_grants[b] > 1)
          $fatal(1, "gather_study: bin %0d bank %0d granted %0d reads in cycle %0d", bin, b, bank_grants[b], cycles);

      busy = 0;
      for (int s = 0; s < slots; s++)
        if (position[s] < slot_reads[s].size())
          busy = 1;
    end

    // no schedule beats the busiest bank or the longest slot
    for (int b = 0; b < BANKS; b++)
      bank_load[b] = 0;
    for (int s = 0; s < slots; s++) begin
      if (cycles < slot_reads[s].size())
        $fatal(1, "gather_study: bin %0d slot %0d has %0d reads in %0d cycles", bin, s, slot_reads[s].size(), cycles);
      for (int n = 0; n < slot_reads[s].size(); n++)
        bank_load[slot_reads[s][n]]++;
    end
    for (int b = 0; b < BANKS; b++)
      if (cycles < bank_load[b])
        $fatal(1, "gather_study: bin %0d bank %0d has %0d reads in %0d cycles", bin, b, bank_load[b], cycles);
    return cycles;
  endfunction

  function automatic string column(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {" ", padded};
    return padded;
  endfunction

  // bins of the keypoints of two 256x192 random-texture frames, the same frames as the model self-test
  function automatic void texture_bins(const ref pattern_t pattern, output int histogram [BINS], output int keypoints);
    byte unsigned pixels [$];
    config_t cfg;
    frame_result_t result;
    int unsigned state;
    state = 32'h1234_5678;
    cfg = default_config();
    keypoints = 0;
    for (int b = 0; b < BINS; b++)
      histogram[b] = 0;
    for (int frame = 0; frame < 2; frame++) begin
      pixels.delete();
      for (int i = 0; i < cfg.width * cfg.height; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pixels.push_back(byte'(state >> 8));
      end
      run_frame(pixels, cfg, pattern, frame, result);
      for (int k = 0; k < OCTAVES; k++)
        for (int n = 0; n < result.keypoints[k].size(); n++) begin
          histogram[result.keypoints[k][n].bin]++;
          keypoints++;
        end
    end
  endfunction

  initial begin
    string path;
    pattern_t pattern;
    geometry_t geometry;
    int histogram [BINS];
    int keypoints;
    int cycles [BINS];
    int reads;
    int low;
    int high;
    int total;
    int read_low;
    int read_high;
    longint weighted;

    if (!$value$plusargs("pattern=%s", path))
      path = "tests/cases/pattern_default.hex";
    load_pattern(path, pattern);
    if (!pattern_valid(pattern))
      $fatal(1, "gather_study: %s", pattern_error(pattern));
    geometry = decode_pattern(pattern);
    texture_bins(pattern, histogram, keypoints);

    $display("gather cycles, %s, %0d texture keypoints", path, keypoints);
    $display("%s%s%s%s%s%s%s%s%s", "hash           ", column("window", 8), column("min", 6), column("mean", 8),
             column("max", 6), column("reads", 9), column("bin 0", 7), column("descriptor", 12),
             column("worst pair", 12));
    for (int hash = 0; hash < HASHES; hash++)
      for (int window = 0; window < WINDOWS; window++) begin
        low = 1 << 30;
        high = 0;
        total = 0;
        read_low = 1 << 30;
        read_high = 0;
        weighted = 0;
        for (int bin = 0; bin < BINS; bin++) begin
          cycles[bin] = gather_cycles(geometry, bin, hash, WINDOW_SLOTS[window], reads);
          low = cycles[bin] < low ? cycles[bin] : low;
          high = cycles[bin] > high ? cycles[bin] : high;
          total += cycles[bin];
          read_low = reads < read_low ? reads : read_low;
          read_high = reads > read_high ? reads : read_high;
        end
        for (int bin = 0; bin < BINS; bin++)
          weighted += longint'(histogram[bin]) * (longint'(cycles[0]) + longint'(cycles[bin]));
        $display("%s%s%s%s%s%s%s%s%s", HASH_NAME[hash], column($sformatf("%0d", WINDOW_SLOTS[window]), 8),
                 column($sformatf("%0d", low), 6), column($sformatf("%0.2f", real'(total) / BINS), 8),
                 column($sformatf("%0d", high), 6), column($sformatf("%0d-%0d", read_low, read_high), 9),
                 column($sformatf("%0d", cycles[0]), 7), column($sformatf("%0.2f", real'(weighted) / keypoints), 12),
                 column($sformatf("%0d", cycles[0] + high), 12));
      end
    $finish;
  end

endmodule
