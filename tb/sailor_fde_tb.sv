`timescale 1ns/1ps

module sailor_fde_tb;
  import sailor_model_pkg::*;
  import sailor_tb_pkg::*;

  // clocks
  real core_period;
  real fabric_period;
  realtime fabric_phase;
  logic clk_core;
  logic clk_fab;
  logic [63:0] core_edge;
  logic [63:0] fabric_edge;

  // ports
  logic         rst_core_n;
  logic         rst_fab_n;
  logic [63:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tuser;
  logic         pix_tlast;
  logic         pix_tready;
  logic [127:0] desc_tdata;
  logic         desc_tvalid;
  logic         desc_tlast;
  logic         desc_tready;
  logic         ahb_hsel;
  logic [13:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [287:0] link_in_data;
  logic [287:0] link_out_data;
  logic [3:0]   link_credit_in;
  logic [3:0]   link_credit_out;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  // records between sink and scoreboard
  logic         record_valid;
  logic [639:0] record_data;
  logic [63:0]  record_edge;
  logic [31:0]  record_epoch;

  sailor_fde dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tready      (pix_tready),
    .desc_tdata      (desc_tdata),
    .desc_tvalid     (desc_tvalid),
    .desc_tlast      (desc_tlast),
    .desc_tready     (desc_tready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .link_in_data    (link_in_data),
    .link_out_data   (link_out_data),
    .link_credit_in  (link_credit_in),
    .link_credit_out (link_credit_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tb_reset_driver u_reset (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .fabric_edge (fabric_edge),
    .rst_core_n  (rst_core_n),
    .rst_fab_n   (rst_fab_n)
  );

  tb_pixel_source u_source (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .core_edge (core_edge),
    .tdata     (pix_tdata),
    .tvalid    (pix_tvalid),
    .tuser     (pix_tuser),
    .tlast     (pix_tlast),
    .tready    (pix_tready)
  );

  tb_descriptor_sink u_sink (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .core_edge    (core_edge),
    .tdata        (desc_tdata),
    .tvalid       (desc_tvalid),
    .tlast        (desc_tlast),
    .tready       (desc_tready),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_edge  (record_edge),
    .record_epoch (record_epoch)
  );

  tb_scoreboard u_scoreboard (
    .core_edge    (core_edge),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_edge  (record_edge),
    .record_epoch (record_epoch)
  );

  tb_ahb_master u_ahb (
    .clk         (clk_fab),
    .fabric_edge (fabric_edge),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata)
  );

  tb_link_checker u_link (
    .clk         (clk_fab),
    .fabric_edge (fabric_edge),
    .data_in     (link_in_data),
    .credit_in   (link_credit_in),
    .data_out    (link_out_data),
    .credit_out  (link_credit_out)
  );

  // run state
  string test_name;
  int seed;
  longint unsigned random_state;
  realtime watchdog_limit;
  bit outputs_checked;
  pattern_t default_pattern;
  pattern_t bad_pattern;
  pattern_t active_pattern;
  bit stray_expected;
  byte unsigned pixels [$];
  int frame_number;
  int frames_opened;
  config_t current;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (%0t)", test_name, message, $realtime);
    $finish;
  endtask

  // clock generation, the fabric phase drawn from the seed
  initial begin
    real requested;
    realtime half;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", requested))
      requested = 0.6944;
    half = $rtoi(requested * 500 + 0.5) / 1000.0;
    core_period = 2 * half;
    forever #(half) clk_core = ~clk_core;
  end

  initial begin
    int draw;
    longint unsigned state;
    clk_fab = 1'b0;
    fabric_period = 1.25;
    if (!$value$plusargs("seed=%d", draw))
      draw = 1;
    state = seed_state(draw, 3);
    fabric_phase = 0.001 * random_below(state, 1250);
    #(fabric_phase);
    forever #(fabric_period / 2) clk_fab = ~clk_fab;
  end

  initial begin
    core_edge = '0;
    fabric_edge = '0;
  end

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  always @(posedge clk_fab)
    fabric_edge <= fabric_edge + 1;

  // scan stays in the functional mode
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk_core) begin
    scan_in <= core_edge[31:0] ^ 32'h5a5a_0f0f;
    if (scan_out !== '0)
      fail($sformatf("scan_out is %h with scan_en at 0", scan_out));
  end

  // no unknown control output once the first reset has acted
  always @(posedge clk_core)
    if (outputs_checked && $isunknown({pix_tready, desc_tvalid}))
      fail($sformatf("pix_tready %b desc_tvalid %b", pix_tready, desc_tvalid));

  always @(posedge clk_fab)
    if (outputs_checked && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));

  // watchdog, about twice the simulated time that each run needs
  initial begin
    forever begin
      #(1000);
      if ($realtime > watchdog_limit)
        fail($sformatf("watchdog at %0t: %0d frames and %0d records outstanding, %0d beats queued, %0d records out, %0d of %0d transfers done",
                       $realtime, u_scoreboard.outstanding_frames(u_sink.epoch), u_scoreboard.outstanding_records(),
                       u_source.queued(), u_sink.records, u_ahb.completed, u_ahb.requested));
    end
  end

  // waiting
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // returns in the active region of the fabric edge with this label
  task automatic wait_fabric_edge(input logic [63:0] label);
    do
      @(posedge clk_fab);
    while (fabric_edge < label);
  endtask

  // control port
  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    u_ahb.checked(BUS_MUST_PASS, 1'b1, address, 3'd2, data, 32'h0, 32'h0);
  endtask

  // register bits that the map leaves unused, which read 0
  function automatic logic [31:0] unused_bits(input logic [13:0] address);
    case (address)
      ADDRESS_CTRL: return 32'hffff_fffe;
      ADDRESS_STATUS: return ~(STATUS_IDLE | STATUS_FRAME | STATUS_COPY | STATUS_FLAGS);
      ADDRESS_WIDTH: return 32'hffff_f800;
      ADDRESS_HEIGHT: return 32'hffff_f000;
      ADDRESS_FRAMES: return 32'hffff_0000;
      default: return 32'h0;
    endcase
  endfunction

  task automatic expect_unused_zero(input logic [13:0] address, input logic [31:0] data);
    if ((data & unused_bits(address)) != 0)
      fail($sformatf("register %h reads %h, with unused bits set", address, data));
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    u_ahb.checked(BUS_MUST_PASS, 1'b0, address, 3'd2, 32'h0, 32'h0, 32'h0);
    data = u_ahb.result_data;
    expect_unused_zero(address, data);
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask);
    u_ahb.checked(BUS_MUST_PASS, 1'b0, address, 3'd2, 32'h0, expected, mask);
    expect_unused_zero(address, u_ahb.result_data);
  endtask

  task automatic expect_refused(input bit write, input logic [13:0] address, input logic [2:0] size,
                                input logic [31:0] data);
    u_ahb.checked(BUS_MUST_FAIL, write, address, size, data, 32'h0, 32'h0);
  endtask

  task automatic write_table_word(input int table_index, input int word, input logic [63:0] value);
    write_register(table_address(table_index, word), value[31:0]);
    write_register(table_address(table_index, word) + 14'd4, value[63:32]);
  endtask

  task automatic read_table_word(input int table_index, input int word, output logic [63:0] value);
    read_register(table_address(table_index, word), value[31:0]);
    read_register(table_address(table_index, word) + 14'd4, value[63:32]);
  endtask

  task automatic expect_table_word(input int table_index, input int word, input logic [63:0] expected);
    logic [63:0] value;
    read_table_word(table_index, word, value);
    if (value !== expected)
      fail($sformatf("table %0d word %0d reads %h, expected %h", table_index, word, value, expected));
  endtask

  // the active pattern into the tables, only the words that the engine reads unless every word is asked for
  task automatic load_tables(input bit every_word);
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 256; w++)
        if (every_word || t < 2 || w < FIELDS) begin
          write_table_word(t, w, active_pattern[t][w]);
          u_scoreboard.pattern[t][w] = active_pattern[t][w];
        end
  endtask

  task automatic configure(input int width, input int height, input logic [31:0] thresh);
    write_register(ADDRESS_WIDTH, 32'(width));
    write_register(ADDRESS_HEIGHT, 32'(height));
    write_register(ADDRESS_THRESH, thresh);
    current.width = width;
    current.height = height;
    current.thresh = thresh;
  endtask

  task automatic enable();
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  task automatic disable_engine();
    write_register(ADDRESS_CTRL, 32'h0);
  endtask

  task automatic clear_flags();
    write_register(ADDRESS_STATUS, STATUS_FLAGS);
  endtask

  task automatic expect_flags(input logic [31:0] flags);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    if ((status & STATUS_FLAGS) !== flags)
      fail($sformatf("STATUS flags %h, expected %h", status & STATUS_FLAGS, flags));
    write_register(ADDRESS_STATUS, STATUS_FLAGS);
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_FLAGS);
  endtask

  task automatic write_read_only(input logic [31:0] value);
    write_register(ADDRESS_ID, value);
    write_register(ADDRESS_FRAMES, value);
    write_register(ADDRESS_COUNT, value);
    write_register(ADDRESS_STATUS, value & ~STATUS_FLAGS);
  endtask

  task automatic expect_idle();
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    if ((status & (STATUS_IDLE | STATUS_FRAME | STATUS_COPY)) !== STATUS_IDLE)
      fail($sformatf("STATUS %h, expected IDLE alone", status));
  endtask

  // images
  task automatic texture_noise(input int width, input int height, input int mean, input int amplitude);
    int value;
    pixels.delete();
    for (int i = 0; i < width * height; i++) begin
      value = mean - amplitude + random_below(random_state, 2 * amplitude + 1);
      value = value < 0 ? 0 : value > 255 ? 255 : value;
      pixels.push_back(8'(value));
    end
  endtask

  task automatic texture_uniform(input int width, input int height, input int value);
    pixels.delete();
    for (int i = 0; i < width * height; i++)
      pixels.push_back(8'(value));
  endtask

  // random grey blocks with a little noise, for corners at every octave
  task automatic texture_blocks(input int width, input int height, input int block, input int noise);
    int columns;
    int levels [];
    int value;
    columns = (width + block - 1) / block;
    levels = new [columns * ((height + block - 1) / block)];
    foreach (levels[i])
      levels[i] = 30 + random_below(random_state, 196);
    pixels.delete();
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        value = levels[(y / block) * columns + x / block] - noise + random_below(random_state, 2 * noise + 1);
        value = value < 0 ? 0 : value > 255 ? 255 : value;
        pixels.push_back(8'(value));
      end
  endtask

  task automatic texture_random(input int width, input int height);
    case (random_below(random_state, 3))
      0: texture_noise(width, height, 128, random_range(random_state, 30, 90));
      1: texture_blocks(width, height, random_range(random_state, 5, 16), random_range(random_state, 2, 12));
      default: texture_noise(width, height, random_range(random_state, 70, 180), random_range(random_state, 20, 50));
    endcase
  endtask

  // one beat of the current image; pixels past the width carry noise, which the block ignores
  function automatic logic [63:0] pixel_beat(input int width, input int y, input int b);
    logic [63:0] data;
    data = next_random(random_state);
    for (int i = 0; i < 8; i++)
      if (8 * b + i < width)
        data[8 * i +: 8] = pixels[y * width + 8 * b + i];
    return data;
  endfunction

  // beats of one line, each with the pixel cycles that it costs the block, padding of a short line included
  task automatic push_line(input int width, input int y, input bit start, input int beat_count, input bit last);
    logic [63:0] data;
    int work;
    for (int b = 0; b < beat_count; b++) begin
      data = pixel_beat(width, y, b);
      work = width - 8 * b;
      work = work > 8 ? 8 : work < 0 ? 0 : work;
      if (last && b == beat_count - 1 && 8 * beat_count < width)
        work += width - 8 * beat_count;
      u_source.push_work(data, start && b == 0, last && b == beat_count - 1, stray_expected ? 0 : work);
    end
  endtask

  task automatic push_lines(input int width, input int first, input int last_row, input bit start);
    for (int y = first; y <= last_row; y++)
      push_line(width, y, start && y == first, (width + 7) / 8, 1'b1);
  endtask

  task automatic expect_pixels(input int width, input int height, input logic [31:0] thresh);
    config_t cfg;
    cfg.width = width;
    cfg.height = height;
    cfg.thresh = thresh;
    u_scoreboard.expect_frame(u_sink.epoch, frame_number, cfg, pixels);
    frame_number++;
    frames_opened++;
  endtask

  // one well-formed frame of the current configuration
  task automatic send_frame();
    expect_pixels(current.width, current.height, current.thresh);
    push_lines(current.width, 0, current.height - 1, 1'b1);
  endtask

  task automatic wait_frames(input realtime limit);
    realtime start;
    start = $realtime;
    while (u_scoreboard.outstanding_frames(u_sink.epoch) > 0 || u_source.queued() > 0) begin
      core_cycles(16);
      if ($realtime - start > limit)
        fail($sformatf("%0d frames and %0d records still outstanding, %0d beats not taken",
                       u_scoreboard.outstanding_frames(u_sink.epoch), u_scoreboard.outstanding_records(), u_source.queued()));
    end
  endtask

  task automatic wait_source(input realtime limit);
    realtime start;
    start = $realtime;
    while (u_source.queued() > 0) begin
      core_cycles(4);
      if ($realtime - start > limit)
        fail($sformatf("%0d beats not taken", u_source.queued()));
    end
    core_cycles(4);
  endtask

  task automatic wait_records(input longint unsigned count, input realtime limit);
    realtime start;
    start = $realtime;
    while (u_sink.records < count) begin
      core_cycles(4);
      if ($realtime - start > limit)
        fail($sformatf("only %0d of %0d records arrived", u_sink.records, count));
    end
  endtask

  task automatic check_counters();
    expect_register(ADDRESS_FRAMES, 32'(frames_opened), 32'h0000_ffff);
    expect_register(ADDRESS_COUNT, 32'(u_scoreboard.last_end_count), 32'hffff_ffff);
  endtask

  // a pulse of the minimum length spans exactly the cycles that the minimum names
  task automatic expect_minimum_core();
    if (u_reset.core_low_core_edges < 16 || u_reset.core_low_fabric_edges < 8 ||
        (16 * core_period > 8 * fabric_period && u_reset.core_low_core_edges != 16))
      fail($sformatf("the minimum core reset spanned %0d core and %0d fabric edges", u_reset.core_low_core_edges,
                     u_reset.core_low_fabric_edges));
  endtask

  task automatic expect_minimum_fabric();
    if (u_reset.fabric_low_fabric_edges != 8)
      fail($sformatf("the minimum fabric reset spanned %0d fabric edges", u_reset.fabric_low_fabric_edges));
  endtask

  // a core reset restarts frame numbering and leaves the engine disabled with its reset values
  task automatic after_core_reset();
    core_cycles(2);
    frame_number = 0;
    frames_opened = 0;
    current = default_config();
  endtask

  task automatic expect_reset_values();
    expect_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff);
    expect_register(ADDRESS_CTRL, 32'h0, 32'h1);
    expect_register(ADDRESS_WIDTH, RESET_WIDTH, 32'h7ff);
    expect_register(ADDRESS_HEIGHT, RESET_HEIGHT, 32'hfff);
    expect_register(ADDRESS_THRESH, RESET_THRESH, 32'hffff_ffff);
    expect_register(ADDRESS_FRAMES, 32'h0, 32'hffff);
    expect_register(ADDRESS_COUNT, 32'h0, 32'hffff_ffff);
  endtask

  task automatic power_up(input realtime length);
    #(length - $realtime);
    u_reset.core_rise();
    u_reset.fabric_rise();
    fabric_cycles(8);
    outputs_checked = 1'b1;
    u_ahb.idle_check = 1'b1;
    after_core_reset();
  endtask

  // returns at the rising edge that samples the next address phase
  task automatic wait_address_phase();
    int count;
    count = u_ahb.address_phases;
    wait (u_ahb.address_phases != count);
  endtask

  // the address phase is sampled at the given edge after the reset pin rises (1 is the first edge)
  task automatic release_then_transfer(input bit core_pin, input int edge_after, input bit write,
                                       input logic [13:0] address, input logic [31:0] data,
                                       output logic [31:0] read_data, output bit error);
    logic [63:0] base;
    base = fabric_edge + 2;
    fork
      begin
        wait_fabric_edge(base);
        #(fabric_period * 0.2 + 0.001 * random_below(random_state, 600));
        if (core_pin)
          u_reset.core_rise();
        else
          u_reset.fabric_rise();
      end
      begin
        wait_fabric_edge(base + 64'(edge_after) - 1);
        u_ahb.transfer(write, address, 3'd2, data, read_data, error);
      end
    join
  endtask

  // sustained dense-texture throughput
  task automatic test_workload();
    int worst;
    int gap;
    configure(256, 192, 32'h08080816);
    enable();
    for (int f = 0; f < 2; f++) begin
      texture_noise(256, 192, 128, 40);
      send_frame();
    end
    wait_frames(1000000);
    check_counters();
    u_scoreboard.report_intervals(worst, gap);
    $display("FIGURE descriptor_interval %0d", worst);
    $display("FIGURE frame_gap %0d", gap);
  endtask

  // random sizes and thresholds, each frame configured while the one before it streams
  task automatic test_random();
    int frames;
    int width;
    int height;
    logic [31:0] thresh;
    longint unsigned starts;
    enable();
    frames = 5;
    for (int f = 0; f < frames; f++) begin
      case (f)
        0: width = 32;
        1: width = 301;
        4: width = 64;
        default: width = random_range(random_state, 32, 300);
      endcase
      height = f == 2 ? 32 : random_range(random_state, 32, 120);
      if (f == 3)
        height = height | 1;

      // the tall last frame takes the eight-bit row counters of all four octaves past their wrap (DR2)
      if (f == 4)
        height = 2100;
      thresh = {8'(random_range(random_state, 3, 16)), 8'(random_range(random_state, 3, 16)),
                8'(random_range(random_state, 4, 20)), 8'(random_range(random_state, 16, 34))};
      starts = u_source.frame_starts;
      configure(width, height, thresh);
      if (f == 4)
        texture_blocks(width, height, 16, 3);
      else
        texture_random(width, height);
      send_frame();
      while (u_source.frame_starts == starts)
        core_cycles(8);
      $display("random: frame %0d is %0d x %0d, thresholds %h, %0d keypoints", f, width, height, thresh,
               u_scoreboard.last_expected_count);
    end
    wait_frames(1000000);
    check_counters();
  endtask

  // stalls on both streams, then write release holding the input
  task automatic test_stalls();
    bit stirring;
    configure(128, 80, 32'h0a0a0a14);
    enable();

    // random stalls on both sides
    stirring = 1'b1;
    fork
      begin
        for (int f = 0; f < 2; f++) begin
          texture_noise(128, 80, 128, 50);
          send_frame();
        end
        wait_frames(1000000);
        stirring = 1'b0;
      end
      while (stirring) begin
        u_source.valid_percent = random_range(random_state, 20, 100);
        u_sink.ready_percent = random_range(random_state, 10, 100);
        core_cycles(random_range(random_state, 50, 800));
      end
    join
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;

    // full input rate with the rings empty, so only the detector's release point protects the rows
    configure(256, 64, 32'h14141428);
    texture_blocks(256, 64, 14, 3);
    send_frame();
    wait_frames(1000000);

    // with no corner at any threshold nothing holds the writer, so every beat is taken in its eight cycles
    configure(256, 64, 32'hffffffff);
    texture_noise(256, 64, 128, 60);
    begin
      longint unsigned first_beat;
      longint unsigned first_edge;
      longint unsigned beat_count;
      first_beat = u_source.accepted + 1;
      beat_count = 32 * 64;
      send_frame();
      wait_accepted(first_beat, 100000);
      first_edge = u_source.last_accept_edge;
      wait_accepted(first_beat + beat_count - 1, 1000000);
      $display("stalls: %0d beats at full rate taken in %0d cycles", beat_count, u_source.last_accept_edge - first_edge);
      if (u_source.last_accept_edge - first_edge > 8 * beat_count)
        fail($sformatf("%0d beats at full rate took %0d cycles, more than one pixel a cycle allows", beat_count,
                       u_source.last_accept_edge - first_edge));
    end
    wait_frames(1000000);

    // A lone keypoint at (16, 24) on the corner of a bright square. The detector needs row y + 15 = 39
    // only through column x + 15 = 31, so the idle lane describes the keypoint while the input pauses
    // after the fourth beat of row 39.
    configure(64, 64, 32'h0a0a0a14);
    texture_uniform(64, 64, 100);
    for (int y = 24; y < 64; y++)
      for (int x = 16; x < 64; x++)
        pixels[y * 64 + x] = 8'd255;
    expect_pixels(64, 64, current.thresh);
    if (u_scoreboard.last_expected_count != 1)
      fail($sformatf("the square's corner gives %0d keypoints, not 1", u_scoreboard.last_expected_count));
    begin
      longint unsigned records;
      records = u_sink.records;
      push_lines(64, 0, 38, 1'b1);
      push_line(64, 39, 1'b0, 4, 1'b0);
      wait_source(1000000);
      for (int i = 0; u_sink.records == records; i++) begin
        if (i > 2000)
          fail("the keypoint at (16, 24) was not described before row 39 went past column 31");
        core_cycles(1);
      end
      for (int b = 4; b < 8; b++)
        u_source.push_work(pixel_beat(64, 39, b), 1'b0, b == 7, 8);
    end
    push_lines(64, 40, 63, 1'b0);
    wait_frames(1000000);

    // descriptor output held until write release stops the input
    configure(256, 96, 32'h0a0a0a14);
    texture_noise(256, 96, 128, 50);
    send_frame();
    u_sink.ready_hold = 1'b1;
    while (u_source.stall_run < 2000) begin
      core_cycles(100);
      if (u_source.queued() == 0)
        fail("the whole frame entered with desc_tready held at 0");
    end
    $display("stalls: pix_tready held at 0 for %0d cycles with desc_tready at 0", u_source.stall_run);
    u_sink.ready_hold = 1'b0;
    wait_frames(1000000);
    check_counters();
  endtask

  // registers, errors, tables and the rules for table access
  task automatic test_control();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] old_word;
    bit polling;
    bit probe;
    bit probed;
    int idle_reads;
    int frame_reads;

    expect_reset_values();
    expect_register(ADDRESS_STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_FRAME | STATUS_COPY | STATUS_FLAGS);

    // read-write registers and clamping
    write_register(ADDRESS_WIDTH, 32'd33);
    expect_register(ADDRESS_WIDTH, 32'd33, 32'h7ff);
    write_register(ADDRESS_WIDTH, 32'd1024);
    expect_register(ADDRESS_WIDTH, 32'd1024, 32'h7ff);
    write_register(ADDRESS_WIDTH, 32'd1025);
    expect_register(ADDRESS_WIDTH, 32'd1024, 32'h7ff);
    write_register(ADDRESS_WIDTH, 32'd2047);
    expect_register(ADDRESS_WIDTH, 32'd1024, 32'h7ff);
    write_register(ADDRESS_WIDTH, 32'd31);
    expect_register(ADDRESS_WIDTH, 32'd32, 32'h7ff);
    write_register(ADDRESS_WIDTH, 32'd0);
    expect_register(ADDRESS_WIDTH, 32'd32, 32'h7ff);
    write_register(ADDRESS_HEIGHT, 32'd4095);
    expect_register(ADDRESS_HEIGHT, 32'd4095, 32'hfff);
    write_register(ADDRESS_HEIGHT, 32'd31);
    expect_register(ADDRESS_HEIGHT, 32'd32, 32'hfff);
    write_register(ADDRESS_HEIGHT, 32'd77);
    expect_register(ADDRESS_HEIGHT, 32'd77, 32'hfff);

    // the whole 32-bit value is clamped, not its low bits
    write_register(ADDRESS_WIDTH, 32'h0001_0040);
    expect_register(ADDRESS_WIDTH, 32'd1024, 32'hffff_ffff);
    write_register(ADDRESS_WIDTH, 32'd40);
    write_register(ADDRESS_WIDTH, 32'hffff_ffff);
    expect_register(ADDRESS_WIDTH, 32'd1024, 32'hffff_ffff);
    write_register(ADDRESS_HEIGHT, 32'd4096);
    expect_register(ADDRESS_HEIGHT, 32'd4095, 32'hffff_ffff);
    write_register(ADDRESS_HEIGHT, 32'd40);
    write_register(ADDRESS_HEIGHT, 32'h0001_0040);
    expect_register(ADDRESS_HEIGHT, 32'd4095, 32'hffff_ffff);
    write_register(ADDRESS_HEIGHT, 32'd40);
    write_register(ADDRESS_HEIGHT, 32'h8000_0000);
    expect_register(ADDRESS_HEIGHT, 32'd4095, 32'hffff_ffff);
    write_register(ADDRESS_HEIGHT, 32'd77);
    for (int i = 0; i < 4; i++) begin
      value = 32'(next_random(random_state));
      write_register(ADDRESS_THRESH, value);
      expect_register(ADDRESS_THRESH, value, 32'hffff_ffff);
    end
    write_register(ADDRESS_CTRL, 32'hffff_ffff);
    expect_register(ADDRESS_CTRL, 32'h1, 32'hffff_ffff);
    write_register(ADDRESS_CTRL, 32'hffff_fffe);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hffff_ffff);

    // writes to read-only registers and to the read-only STATUS bits end with OKAY and change nothing
    write_read_only(32'hffff_ffff);
    write_read_only(32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff);
    expect_register(ADDRESS_FRAMES, 32'h0, 32'hffff_ffff);
    expect_register(ADDRESS_COUNT, 32'h0, 32'hffff_ffff);
    expect_register(ADDRESS_STATUS, STATUS_IDLE, 32'hffff_ffff);

    // size, alignment and map errors change nothing
    write_register(ADDRESS_WIDTH, 32'd100);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_refused(1'b1, ADDRESS_WIDTH, 3'(size), 32'd200);
        expect_refused(1'b0, ADDRESS_WIDTH, 3'(size), 32'd0);
        expect_refused(1'b0, ADDRESS_ID, 3'(size), 32'd0);
      end
    for (int i = 0; i < 6; i++) begin
      logic [13:0] address;
      case (i)
        0: address = ADDRESS_WIDTH + 14'd1;
        1: address = ADDRESS_WIDTH + 14'd2;
        2: address = ADDRESS_WIDTH + 14'd3;
        3: address = ADDRESS_ID + 14'd2;
        4: address = table_address(2, 5) + 14'd1;
        default: address = table_address(0, 9) + 14'd6;
      endcase
      expect_refused(1'b1, address, 3'd2, 32'd200);
      expect_refused(1'b0, address, 3'd2, 32'd0);
    end
    for (int i = 0; i < 8; i++) begin
      logic [13:0] address;
      case (i)
        0: address = 14'h0020;
        1: address = 14'h0024;
        2: address = 14'h0ffc;
        3: address = 14'h0800;
        4: address = 14'h2800;
        5: address = 14'h3ffc;
        6: address = 14'h0040;
        default: address = 14'h2ffc;
      endcase
      expect_refused(1'b1, address, 3'd2, 32'd200);
      expect_refused(1'b0, address, 3'd2, 32'd0);
    end
    expect_register(ADDRESS_WIDTH, 32'd100, 32'h7ff);

    // address phases without HSEL or with IDLE and BUSY are ignored
    u_ahb.ignored_cycle(1'b0, 2'b10, ADDRESS_WIDTH, 32'd300);
    u_ahb.ignored_cycle(1'b1, 2'b00, ADDRESS_WIDTH, 32'd300);
    u_ahb.ignored_cycle(1'b1, 2'b01, ADDRESS_WIDTH, 32'd300);
    expect_register(ADDRESS_WIDTH, 32'd100, 32'h7ff);

    // every table word written, table 2 read back whole and the others at random words
    load_tables(1'b1);
    for (int w = 0; w < 256; w++)
      expect_table_word(2, w, default_pattern[2][w]);
    for (int i = 0; i < 128; i++) begin
      int w;
      w = random_below(random_state, 256);
      expect_table_word(i % 2, w, default_pattern[i % 2][w]);
    end

    // a half-written word reads the old contents until its upper half commits it
    old_word = default_pattern[2][100];
    write_register(table_address(2, 100), 32'h1234_5678);
    expect_table_word(2, 100, old_word);
    write_register(table_address(2, 100), 32'h8765_4321);
    expect_table_word(2, 100, old_word);
    write_register(table_address(2, 100) + 14'd4, 32'h0bad_cafe);
    expect_table_word(2, 100, 64'h0bad_cafe_8765_4321);
    write_table_word(2, 100, old_word);

    // one low half is held for every word, so an upper half commits its word with the last low half written
    write_register(table_address(1, 30), 32'h1357_9bdf);
    write_register(table_address(2, 102) + 14'd4, 32'h0246_8ace);
    expect_table_word(1, 30, default_pattern[1][30]);
    expect_table_word(2, 102, 64'h0246_8ace_1357_9bdf);
    write_register(table_address(0, 31) + 14'd4, 32'h0fed_cba9);
    expect_table_word(0, 31, 64'h0fed_cba9_1357_9bdf);
    write_table_word(2, 102, default_pattern[2][102]);
    write_table_word(0, 31, default_pattern[0][31]);

    // a core reset loses a half-written word, and the held half is 0 afterwards
    write_register(table_address(2, 101), 32'h5555_aaaa);
    u_reset.core_pulse(u_reset.core_minimum() + 2.0);
    after_core_reset();
    fabric_cycles(16);
    expect_table_word(2, 101, default_pattern[2][101]);
    expect_reset_values();
    write_register(table_address(2, 101) + 14'd4, 32'h7777_1111);
    expect_table_word(2, 101, 64'h7777_1111_0000_0000);
    write_table_word(2, 101, default_pattern[2][101]);

    // a stray beat sets its flag, and W1C clears it
    u_source.push(64'h0, 1'b0, 1'b0);
    wait_source(10000);
    expect_register(ADDRESS_STATUS, STATUS_STRAY, STATUS_FLAGS);
    write_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_STATUS, STATUS_STRAY, STATUS_FLAGS);
    write_register(ADDRESS_STATUS, STATUS_STRAY);
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_FLAGS);

    // the copy that enabling starts holds pix_tready at 0 for its 54 cycles, which outlast the response
    configure(256, 96, 32'h0a0a0a14);
    core_cycles(2);
    if (pix_tready !== 1'b1)
      fail("pix_tready is 0 while the engine is idle and disabled");
    enable();
    fork
      for (int i = 0; i < 40; i++) begin
        if (pix_tready !== 1'b0)
          fail($sformatf("pix_tready is 1 %0d cycles after the write that starts the pattern copy", i));
        core_cycles(1);
      end
      expect_register(ADDRESS_STATUS, STATUS_COPY, STATUS_COPY);
    join
    for (int i = 0; pix_tready !== 1'b1; i++) begin
      if (i > 40)
        fail("pix_tready is still 0 80 cycles after the pattern copy started");
      core_cycles(1);
    end

    // tables refuse every access while enabled
    for (int i = 0; i < 4; i++) begin
      expect_refused(1'b1, table_address(i % 3, 7 + i), 3'd2, 32'hdead_beef);
      expect_refused(1'b1, table_address(i % 3, 7 + i) + 14'd4, 3'd2, 32'hdead_beef);
      expect_refused(1'b0, table_address(i % 3, 7 + i), 3'd2, 32'h0);
    end

    // IDLE is 0 from the start of a frame to its end-of-frame record, also before the first keypoint
    texture_noise(256, 96, 128, 50);
    expect_pixels(256, 96, current.thresh);
    push_lines(256, 0, 9, 1'b1);
    wait_source(100000);
    read_register(ADDRESS_STATUS, status);
    if ((status & (STATUS_IDLE | STATUS_FRAME)) !== STATUS_FRAME)
      fail($sformatf("STATUS %h ten lines into a frame", status));
    if (u_sink.records != 0)
      fail("a record came out ten lines into the first frame");
    expect_refused(1'b1, table_address(0, 3) + 14'd4, 3'd2, 32'hdead_beef);
    disable_engine();
    expect_refused(1'b1, table_address(0, 3), 3'd2, 32'hdead_beef);
    expect_refused(1'b1, table_address(0, 3) + 14'd4, 3'd2, 32'hdead_beef);
    expect_refused(1'b0, table_address(0, 3), 3'd2, 32'h0);

    // the rest of the frame, with STATUS read throughout and a table write tried while the frame drains
    polling = 1'b1;
    probe = 1'b0;
    probed = 1'b0;
    idle_reads = 0;
    frame_reads = 0;
    fork
      begin
        push_lines(256, 10, 95, 1'b0);
        wait_source(1000000);
        probe = 1'b1;
        wait_frames(1000000);
        core_cycles(40);
        polling = 1'b0;
      end
      while (polling) begin
        realtime frame_end;
        if (probe && !probed) begin
          bit error;
          logic [31:0] unused;
          u_ahb.transfer(1'b1, table_address(1, 4) + 14'd4, 3'd2, 32'hdead_beef, unused, error);
          if (u_scoreboard.end_records > 0)
            fail("the frame ended before the table write could be tried while it drained");
          if (!error)
            fail("a table write was taken while the engine drained");
          probed = 1'b1;
        end
        read_register(ADDRESS_STATUS, status);
        frame_end = u_scoreboard.end_records > 0 ? u_scoreboard.last_end_time : 1.0e12;
        if (u_ahb.response_time < frame_end && (status & STATUS_IDLE) != 0)
          fail($sformatf("STATUS.IDLE read 1 before the end-of-frame record left (STATUS %h, %0d records, %0d beats queued)",
                         status, u_sink.records, u_source.queued()));
        if (u_ahb.address_time > frame_end + 16 * core_period) begin
          if ((status & (STATUS_IDLE | STATUS_FRAME)) != STATUS_IDLE)
            fail($sformatf("STATUS %h after the end-of-frame record left", status));
          idle_reads++;
        end else
          frame_reads++;
      end
    join
    if (!probed)
      fail("the table write during the drain was never tried");
    if (frame_reads < 20 || idle_reads < 1)
      fail($sformatf("STATUS was read %0d times during the frame and %0d after it", frame_reads, idle_reads));
    expect_idle();
    check_counters();

    // idle: table writes are taken, and the refused ones changed nothing
    for (int i = 0; i < 4; i++)
      expect_table_word(i % 3, 7 + i, default_pattern[i % 3][7 + i]);
    expect_table_word(0, 3, default_pattern[0][3]);
    expect_table_word(1, 4, default_pattern[1][4]);
    word = next_random(random_state);
    write_table_word(1, 200, word);
    expect_table_word(1, 200, word);
    write_table_word(1, 200, default_pattern[1][200]);
    expect_flags(32'h0);

    // the counters keep their values through writes
    if (u_scoreboard.last_end_count == 0)
      fail("the control frame gave no keypoint, so COUNT is not tried");
    write_read_only(32'h0);
    write_read_only(32'hffff_ffff);
    check_counters();
    expect_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff);
    expect_idle();
  endtask

  // core reset alone: in mid-traffic, under a stalled record, and the first access after its ERROR window
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    longint unsigned records_before;
    realtime length;

    configure(256, 128, 32'h0a0a0a14);
    enable();

    // in mid-traffic; the camera's remaining beats are then stray
    u_sink.ready_percent = 80;
    texture_noise(256, 128, 128, 50);
    send_frame();
    wait_records(30, 1000000);
    u_reset.settle(40);
    u_reset.core_fall();
    fabric_cycles(5);
    u_ahb.read(ADDRESS_WIDTH, data, error);
    if (!error)
      fail("a core register answered OKAY during a core reset");
    u_ahb.read(ADDRESS_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read %h with ERROR %b during a core reset", data, error));
    length = 12 + 0.001 * random_below(random_state, 20000);
    while ($realtime < u_reset.core_fall_time + length)
      #(0.1);
    u_reset.core_rise();
    after_core_reset();
    u_sink.ready_percent = 100;
    wait_source(1000000);
    fabric_cycles(16);
    expect_reset_values();
    expect_flags(STATUS_STRAY);

    // a record whose third beat waits on desc_tready when the reset arrives finishes unchanged
    for (int variant = 0; variant < 2; variant++) begin
      configure(256, 96, 32'h0a0a0a14);
      enable();
      texture_noise(256, 96, 128, 50);
      send_frame();
      wait_records(u_sink.records + 3, 1000000);
      u_sink.stall_reached = 1'b0;
      u_sink.stall_at_beat = 2;
      while (!u_sink.stall_reached)
        core_cycles(1);
      records_before = u_sink.records;
      core_cycles(random_range(random_state, 1, 6));
      u_reset.settle(40);
      u_reset.core_fall();
      core_cycles(12);
      if (variant == 0) begin
        u_sink.stall_at_beat = -1;
        core_cycles(10);
        if (u_sink.records != records_before + 1)
          fail("the record in flight did not finish during the core reset");
        u_reset.core_rise();
      end else begin
        core_cycles(10);
        u_reset.core_rise();
        core_cycles(30);
        u_sink.stall_at_beat = -1;
        core_cycles(10);
        if (u_sink.records != records_before + 1)
          fail("the record in flight did not finish after the core reset");
      end
      after_core_reset();
      u_source.clear();
      wait_source(100000);
      core_cycles(200);
      if (u_sink.records != records_before + 1)
        fail("a record followed the record in flight");
      fabric_cycles(16);
      expect_reset_values();
      clear_flags();
    end

    // the first core-register access after the ERROR window is served normally
    for (int phase = 0; phase < 2; phase++) begin
      int first_okay;
      first_okay = 0;
      for (int edge_after = 1; edge_after <= 14; edge_after++) begin
        logic [31:0] value;
        realtime deadline;
        value = 32'(next_random(random_state));
        u_reset.settle(20);
        u_reset.core_fall();
        fabric_cycles(5);
        u_ahb.read(ADDRESS_ID, data, error);
        if (error || data !== ID_VALUE)
          fail($sformatf("ID read %h with ERROR %b during a core reset", data, error));
        while ($realtime < u_reset.core_fall_time + u_reset.core_minimum() + phase * 0.4)
          #(0.05);
        release_then_transfer(1'b1, edge_after, 1'b1, ADDRESS_THRESH, value, data, error);
        deadline = u_reset.core_rise_time + 6 * core_period + 5 * fabric_period;
        if (!error && u_ahb.address_time < u_reset.core_rise_time + 4 * core_period)
          fail($sformatf("a write sampled %0d fabric edges after the core reset answered OKAY", edge_after));
        if (error && u_ahb.address_time > deadline)
          fail($sformatf("a write sampled %0d fabric edges after the core reset ended with ERROR", edge_after));
        while ($realtime < deadline)
          fabric_cycles(1);
        expect_register(ADDRESS_THRESH, error ? RESET_THRESH : value, 32'hffff_ffff);
        if (!error && first_okay == 0)
          first_okay = edge_after;
      end
      $display("core_reset: the first write answered OKAY was sampled at fabric edge %0d after the pin rose",
               first_okay);
    end
    after_core_reset();

    // frames run normally afterwards, numbered from 0
    configure(128, 64, 32'h0a0a0a14);
    enable();
    texture_noise(128, 64, 128, 50);
    send_frame();
    wait_frames(1000000);
    check_counters();

    // FRAMES and COUNT read 0 after a core reset
    if (u_scoreboard.last_end_count == 0)
      fail("the last frame gave no keypoint, so the clearing of COUNT is not tried");
    u_reset.core_pulse(u_reset.core_minimum());
    after_core_reset();
    fabric_cycles(12);
    expect_reset_values();
  endtask

  // a read of a core register, checked against the window of the last fabric reset
  // the fabric reset reaches the slave through its synchronizer, so the ERROR window opens by the fifth edge
  // after the pin falls and closes after the fifth edge after it rises
  task automatic fabric_window_read(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    logic [63:0] fall;
    logic [63:0] rise;
    bit risen;
    u_ahb.read(address, data, error);
    if (!error && data !== expected)
      fail($sformatf("read of %h gave %h with OKAY, expected %h", address, data, expected));
    if (!error)
      expect_unused_zero(address, data);
    if (u_reset.fabric_resets == 0) begin
      if (error)
        fail($sformatf("read of %h ended with ERROR", address));
      return;
    end
    fall = u_reset.fabric_fall_fabric_edge;
    rise = u_reset.fabric_rise_fabric_edge;
    risen = rise > fall;
    if (!error && u_ahb.address_edge >= fall + 4 && (!risen || u_ahb.address_edge < rise + 5))
      fail($sformatf("read sampled at fabric edge %0d answered OKAY (reset fell before %0d, rose before %0d)",
                     u_ahb.address_edge, fall, rise));
    if (!error && u_ahb.address_edge < fall + 4 && u_ahb.response_edge >= fall + 5)
      fail("a transfer that waited through a fabric reset ended with OKAY");
    if (error && risen && u_ahb.address_edge >= rise + 5)
      fail($sformatf("read sampled %0d edges after a fabric reset ended with ERROR", u_ahb.address_edge - rise + 1));
  endtask

  // fabric reset alone
  task automatic test_fab_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_data;
    bit error;
    bit read_error;
    bit polling;

    configure(256, 128, 32'h0a0a0a14);
    enable();

    // in mid-traffic with the link streaming and the control port busy
    u_sink.ready_percent = 80;
    texture_noise(256, 128, 128, 50);
    send_frame();
    wait_records(20, 1000000);
    polling = 1'b1;
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          fabric_cycles(random_range(random_state, 20, 60));
          u_reset.fabric_pulse(10 + 0.001 * random_below(random_state, 20000));
        end
        fabric_cycles(20);
        polling = 1'b0;
      end
      while (polling) begin
        fabric_window_read(ADDRESS_THRESH, current.thresh);
        fabric_window_read(ADDRESS_ID, ID_VALUE);
        fabric_window_read(ADDRESS_CTRL, 32'h1);
      end
    join
    u_sink.ready_percent = 100;
    wait_frames(1000000);
    expect_register(ADDRESS_CTRL, 32'h1, 32'h1);
    expect_register(ADDRESS_WIDTH, 32'd256, 32'h7ff);
    check_counters();

    // a fabric reset in each cycle of a waiting core-register access
    for (int offset = 0; offset < 36; offset++) begin
      old_value = current.thresh;
      value = 32'(next_random(random_state));
      fork
        u_ahb.write(ADDRESS_THRESH, value, error);
        begin
          wait_address_phase();
          #(offset * core_period / 2);
          u_reset.fabric_pulse(u_reset.fabric_minimum());
          expect_minimum_fabric();
        end
      join
      if (!error && u_ahb.response_edge >= u_reset.fabric_fall_fabric_edge + 5)
        fail("a write that waited through a fabric reset ended with OKAY");
      fabric_cycles(8);
      read_register(ADDRESS_THRESH, data);
      if (data !== old_value && data !== value)
        fail($sformatf("THRESH reads %h after a write of %h was cut by a fabric reset (old %h)", data, value, old_value));
      if (!error && data !== value)
        fail("a write answered OKAY did not take effect");
      current.thresh = data;
      value = 32'(next_random(random_state));
      write_register(ADDRESS_THRESH, value);
      expect_register(ADDRESS_THRESH, value, 32'hffff_ffff);
      current.thresh = value;
    end

    // a write cut by a fabric reset while the next transfer's address is already on the bus
    for (int offset = 0; offset < 16; offset++) begin
      old_value = current.thresh;
      value = 32'(random_range(random_state, 40, 900));
      fork
        u_ahb.write_then_read(ADDRESS_THRESH, value, ADDRESS_WIDTH, error, read_data, read_error);
        begin
          wait_address_phase();
          #(fabric_period * 0.5 + offset * core_period / 2);
          u_reset.fabric_pulse(u_reset.fabric_minimum() + 0.001 * random_below(random_state, 3000));
        end
      join
      fabric_cycles(8);
      expect_register(ADDRESS_WIDTH, 32'd256, 32'h7ff);
      read_register(ADDRESS_THRESH, data);
      if (data !== old_value && data !== value)
        fail($sformatf("THRESH reads %h after a write of %h was cut by a fabric reset (old %h)", data, value, old_value));
      if (!error && data !== value)
        fail("a write answered OKAY did not take effect");
      if (!read_error && read_data[10:0] !== 11'd256)
        fail($sformatf("WIDTH read %h with OKAY after a fabric reset", read_data));
      current.thresh = data;
    end

    // the window opens at the fifth edge after the pin falls: ID, answered at once, is served up to the fourth
    // edge, and a core register sampled before the fifth still waits when the window opens
    for (int edge_after = 1; edge_after <= 7; edge_after++)
      for (int kind = 0; kind < 2; kind++) begin
        logic [63:0] base;
        bit expect_error;
        base = fabric_edge + 2;
        u_reset.settle(20);
        fork
          begin
            wait_fabric_edge(base);
            #(fabric_period * 0.2 + 0.001 * random_below(random_state, 600));
            u_reset.fabric_fall();
          end
          begin
            wait_fabric_edge(base + 64'(edge_after) - 1);
            u_ahb.transfer(1'b0, kind == 0 ? ADDRESS_ID : ADDRESS_THRESH, 3'd2, 32'h0, data, error);
          end
        join
        expect_error = kind == 1 || edge_after >= 5;
        if (u_ahb.address_edge != u_reset.fabric_fall_fabric_edge + 64'(edge_after) - 1)
          fail($sformatf("a transfer meant for edge %0d after a fabric reset was sampled at edge %0d", edge_after,
                         u_ahb.address_edge - u_reset.fabric_fall_fabric_edge + 1));
        if (error != expect_error)
          fail($sformatf("a read of %h sampled at edge %0d after the fabric reset fell ended with %s",
                         kind == 0 ? ADDRESS_ID : ADDRESS_THRESH, edge_after, error ? "ERROR" : "OKAY"));
        if (!error && data !== ID_VALUE)
          fail($sformatf("ID read %h as a fabric reset fell", data));
        while ($realtime < u_reset.fabric_fall_time + u_reset.fabric_minimum())
          #(0.05);
        u_reset.fabric_rise();
        fabric_cycles(8);
      end

    // ERROR for five cycles after the pin rises, then normal service
    for (int edge_after = 1; edge_after <= 8; edge_after++)
      for (int kind = 0; kind < 2; kind++) begin
        logic [13:0] address;
        logic [31:0] expected;
        address = kind == 0 ? ADDRESS_ID : ADDRESS_THRESH;
        expected = kind == 0 ? ID_VALUE : current.thresh;
        u_reset.settle(20);
        u_reset.fabric_fall();
        fabric_cycles(4);
        u_ahb.read(address, data, error);
        if (!error)
          fail("a transfer sampled during a fabric reset answered OKAY");
        while ($realtime < u_reset.fabric_fall_time + u_reset.fabric_minimum())
          #(0.05);
        release_then_transfer(1'b0, edge_after, 1'b0, address, 32'h0, data, error);
        if (edge_after <= 5 && !error)
          fail($sformatf("a transfer sampled at edge %0d after a fabric reset answered OKAY", edge_after));
        if (edge_after > 5 && error)
          fail($sformatf("a transfer sampled at edge %0d after a fabric reset ended with ERROR", edge_after));
        if (!error && data !== expected)
          fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
      end
    wait_frames(100000);
    expect_register(ADDRESS_CTRL, 32'h1, 32'h1);
  endtask

  // both resets together, in mid-traffic and at power-up from whatever state the flops start in
  task automatic test_both_resets();
    realtime stagger;
    for (int event_index = 0; event_index < 3; event_index++) begin
      longint unsigned cut;
      configure(256, 96, 32'h0a0a0a14);
      enable();
      u_sink.ready_percent = 70;
      texture_noise(256, 96, 128, 50);
      send_frame();
      wait_records(u_sink.records + 12, 1000000);
      core_cycles(random_range(random_state, 0, 7));
      cut = u_sink.truncated;
      if (event_index == 0)
        u_reset.both_pulse(12 + 0.001 * random_below(random_state, 10000));
      else if (event_index == 2) begin
        // a record held on its third beat through both resets is cleared, not finished
        u_sink.stall_reached = 1'b0;
        u_sink.stall_at_beat = 2;
        while (!u_sink.stall_reached)
          core_cycles(1);
        u_reset.both_pulse(u_reset.core_minimum());
        expect_minimum_core();
        core_cycles(8);
        u_sink.stall_at_beat = -1;
        if (u_sink.truncated != cut + 1)
          fail("a record held through both resets was not cleared");
      end else begin
        stagger = 0.001 * random_below(random_state, 3000);
        u_reset.settle(40);
        u_reset.core_fall();
        #(stagger);
        u_reset.fabric_fall();
        #(14);
        u_reset.fabric_rise();
        #(stagger);
        u_reset.core_rise();
      end
      after_core_reset();
      u_sink.ready_percent = 100;
      u_source.clear();
      wait_source(100000);
      fabric_cycles(16);
      expect_reset_values();
      clear_flags();
      for (int i = 0; i < 6; i++) begin
        int t;
        int w;
        t = random_below(random_state, 3);
        w = t == 2 ? random_below(random_state, FIELDS) : random_below(random_state, 256);
        expect_table_word(t, w, default_pattern[t][w]);
      end
      wait_frames(100000);
    end
    configure(160, 64, 32'h0a0a0a14);
    enable();
    texture_noise(160, 64, 128, 50);
    send_frame();
    wait_frames(1000000);
    check_counters();
    $display("both resets: %0d records cut short", u_sink.truncated);
  endtask

  // resets at their minimum lengths, and in each cycle of a crossing
  task automatic test_min_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [63:0] word;
    logic [63:0] old_word;
    bit error;


    // core reset at its minimum, idle and then under traffic
    write_register(ADDRESS_WIDTH, 32'd100);
    u_reset.core_pulse(u_reset.core_minimum());
    expect_minimum_core();
    after_core_reset();
    fabric_cycles(12);
    expect_reset_values();
    configure(192, 64, 32'h0a0a0a14);
    enable();
    texture_noise(192, 64, 128, 50);
    send_frame();
    wait_records(u_sink.records + 8, 1000000);
    u_reset.core_pulse(u_reset.core_minimum());
    expect_minimum_core();
    after_core_reset();
    u_source.clear();
    wait_source(100000);
    fabric_cycles(12);
    expect_reset_values();
    clear_flags();

    // fabric reset at its minimum under traffic
    configure(192, 64, 32'h0a0a0a14);
    enable();
    texture_noise(192, 64, 128, 50);
    send_frame();
    wait_records(u_sink.records + 4, 1000000);
    u_reset.fabric_pulse(u_reset.fabric_minimum());
    expect_minimum_fabric();
    fabric_cycles(5);
    fabric_window_read(ADDRESS_CTRL, 32'h1);
    wait_frames(1000000);
    check_counters();

    // both at the core minimum under traffic
    texture_noise(192, 64, 128, 50);
    send_frame();
    wait_records(u_sink.records + 4, 1000000);
    u_reset.both_pulse(u_reset.core_minimum());
    expect_minimum_core();
    after_core_reset();
    u_source.clear();
    wait_source(100000);
    fabric_cycles(12);
    expect_reset_values();
    clear_flags();
    wait_frames(100000);

    // core reset in each cycle of a table commit: the word is old or new, and new after OKAY
    for (int offset = 0; offset < 40; offset++) begin
      int w;
      logic [63:0] now_word;
      w = 43 + offset;
      old_word = next_random(random_state);
      write_table_word(2, w, old_word);
      word = next_random(random_state);
      write_register(table_address(2, w), word[31:0]);
      fork
        u_ahb.write(table_address(2, w) + 14'd4, word[63:32], error);
        begin
          wait_address_phase();
          #(offset * core_period / 2);
          u_reset.core_pulse(u_reset.core_minimum());
          expect_minimum_core();
        end
      join
      after_core_reset();
      fabric_cycles(16);
      read_table_word(2, w, now_word);
      if (now_word !== old_word && now_word !== word)
        fail($sformatf("table 2 word %0d reads %h after a core reset cut its commit (old %h, new %h)", w, now_word,
                       old_word, word));
      if (!error && now_word !== word)
        fail($sformatf("table 2 word %0d commit answered OKAY but reads %h", w, now_word));
      active_pattern[2][w] = now_word;
      u_scoreboard.pattern[2][w] = now_word;
    end

    // fabric reset in each cycle of a register write
    for (int offset = 0; offset < 40; offset++) begin
      old_value = current.thresh;
      value = 32'(next_random(random_state));
      fork
        u_ahb.write(ADDRESS_THRESH, value, error);
        begin
          wait_address_phase();
          #(offset * core_period / 2);
          u_reset.fabric_pulse(u_reset.fabric_minimum());
          expect_minimum_fabric();
        end
      join
      fabric_cycles(8);
      read_register(ADDRESS_THRESH, data);
      if (data !== old_value && data !== value)
        fail($sformatf("THRESH reads %h after a write of %h was cut by a fabric reset (old %h)", data, value, old_value));
      if (!error && data !== value)
        fail("a write answered OKAY did not take effect");
      current.thresh = data;
    end

    // both resets in each cycle of a register read
    for (int offset = 0; offset < 24; offset++) begin
      fork
        u_ahb.read(ADDRESS_WIDTH, data, error);
        begin
          wait_address_phase();
          #(offset * core_period / 2);
          u_reset.both_pulse(u_reset.core_minimum());
          expect_minimum_core();
        end
      join
      if (!error && data[10:0] !== 11'd256)
        fail($sformatf("WIDTH read %h with OKAY across both resets", data));
      after_core_reset();
      fabric_cycles(16);
    end

    // an access waiting across a core reset at several clock phases
    for (int phase = 0; phase < 8; phase++) begin
      fork
        u_ahb.read(ADDRESS_HEIGHT, data, error);
        begin
          wait_address_phase();
          #(fabric_period + phase * fabric_period / 8);
          u_reset.core_pulse(u_reset.core_minimum());
          expect_minimum_core();
        end
      join
      if (!error && data[11:0] !== 12'd192)
        fail($sformatf("HEIGHT read %h with OKAY across a core reset", data));
      after_core_reset();
      value = 32'(next_random(random_state));
      while ($realtime < u_reset.core_rise_time + 6 * core_period + 5 * fabric_period)
        fabric_cycles(1);
      write_register(ADDRESS_THRESH, value);
      expect_register(ADDRESS_THRESH, value, 32'hffff_ffff);
      $display("min_reset: access across a core reset at phase %0d ended with %s", phase, error ? "ERROR" : "OKAY");
    end

    // the engine still works
    configure(128, 64, 32'h0a0a0a14);
    enable();
    texture_noise(128, 64, 128, 50);
    send_frame();
    wait_frames(1000000);
    check_counters();
  endtask

  // Pixel cycles that start with beat first_count must all run before the next beat is taken, less one beat
  // of eight cycles, because pix_tready may rise while the last padded beat is processed. The next beat is
  // offered settle cycles after beat last_count is taken, once padding has begun and the queue has room.
  task automatic padding_pause(input longint unsigned first_count, input longint unsigned last_count, input int settle,
                               input int cycles);
    longint unsigned first;
    wait_accepted(first_count, 100000);
    first = u_source.last_accept_edge;
    wait_accepted(last_count, 100000);
    core_cycles(settle);
    fork
      begin
        wait_accepted(last_count + 1, 100000);
        if (u_source.last_accept_edge + 8 < first + longint'(cycles))
          fail($sformatf("a beat was taken %0d cycles into a line or padding of %0d pixel cycles",
                         u_source.last_accept_edge - first, cycles));
      end
    join_none
  endtask

  task automatic wait_accepted(input longint unsigned count, input realtime limit);
    realtime start;
    start = $realtime;
    while (u_source.accepted < count) begin
      core_cycles(1);
      if ($realtime - start > limit)
        fail($sformatf("only %0d of %0d beats taken", u_source.accepted, count));
    end
  endtask

  // malformed input, repaired as the interface describes
  task automatic test_malformed();
    int width;
    int height;
    int beats_per_line;
    width = 64;
    height = 48;
    beats_per_line = 8;
    configure(width, height, 32'h0a0a0a14);
    enable();

    // short line, padded with 0; the next line is offered once padding has begun, and pix_tready stays 0
    // until the short line's 64 pixel cycles have passed
    texture_noise(width, height, 128, 50);
    for (int x = 24; x < width; x++)
      pixels[10 * width + x] = 8'd0;
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, 9, 1'b1);
    wait_source(100000);
    core_cycles(100);
    push_line(width, 10, 1'b0, 3, 1'b1);
    padding_pause(u_source.accepted + 1, u_source.accepted + 3, 28, width);
    push_lines(width, 11, height - 1, 1'b0);
    wait_frames(1000000);
    expect_flags(STATUS_SHORT_LINE);

    // a start-of-frame beat that is also the end of its line
    texture_noise(width, height, 128, 50);
    for (int x = 8; x < width; x++)
      pixels[x] = 8'd0;
    expect_pixels(width, height, current.thresh);
    push_line(width, 0, 1'b1, 1, 1'b1);
    push_lines(width, 1, height - 1, 1'b0);
    wait_frames(1000000);
    expect_flags(STATUS_SHORT_LINE);

    // long line, discarded up to and including the next end of line
    texture_noise(width, height, 128, 50);
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, 4, 1'b1);
    push_line(width, 5, 1'b0, beats_per_line, 1'b0);
    for (int i = 0; i < 3; i++)
      u_source.push(next_random(random_state), 1'b0, i == 2);
    push_lines(width, 6, height - 1, 1'b0);
    wait_frames(1000000);
    expect_flags(STATUS_LONG_LINE);

    // short frame, padded with rows of 0 before the new frame starts; its start beat is offered alone,
    // and the beat after it waits for the 28 padded rows
    texture_noise(width, height, 128, 50);
    for (int i = 20 * width; i < width * height; i++)
      pixels[i] = 8'd0;
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, 19, 1'b1);
    u_source.add_work((height - 20) * width);
    wait_source(100000);
    core_cycles(100);
    texture_noise(width, height, 128, 50);
    expect_pixels(width, height, current.thresh);
    push_line(width, 0, 1'b1, 1, 1'b0);
    padding_pause(u_source.accepted + 1, u_source.accepted + 1, 100, (height - 20) * width);
    for (int b = 1; b < beats_per_line; b++)
      u_source.push_work(pixel_beat(width, 0, b), 1'b0, b == beats_per_line - 1, 8);
    push_lines(width, 1, height - 1, 1'b0);
    wait_frames(1000000);
    expect_flags(STATUS_SHORT_FRAME);

    // a start of frame in mid-line pads the rest of the line too, and counts as a short frame only
    texture_noise(width, height, 128, 50);
    for (int i = 20 * width + 24; i < width * height; i++)
      pixels[i] = 8'd0;
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, 19, 1'b1);
    push_line(width, 20, 1'b0, 3, 1'b0);
    u_source.add_work(width - 24 + (height - 21) * width);
    texture_noise(width, height, 128, 50);
    send_frame();
    wait_frames(1000000);
    expect_flags(STATUS_SHORT_FRAME);

    // a start of frame ends the discarding of a long last line and opens the next frame
    texture_noise(width, height, 128, 50);
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, height - 2, 1'b1);
    push_line(width, height - 1, 1'b0, beats_per_line, 1'b0);
    for (int i = 0; i < 2; i++)
      u_source.push(next_random(random_state), 1'b0, 1'b0);
    texture_noise(width, height, 128, 50);
    send_frame();
    wait_frames(1000000);
    expect_flags(STATUS_LONG_LINE);

    // stray beats with no frame open
    for (int i = 0; i < 5; i++)
      u_source.push(next_random(random_state), 1'b0, i == 4);
    wait_source(100000);
    expect_flags(STATUS_STRAY);
    check_counters();

    // a start of frame with the engine disabled opens nothing
    disable_engine();
    texture_noise(width, height, 128, 50);
    stray_expected = 1'b1;
    push_lines(width, 0, height - 1, 1'b1);
    stray_expected = 1'b0;
    wait_source(1000000);
    core_cycles(200);
    expect_flags(STATUS_STRAY);
    check_counters();

    // disabling in mid-frame lets the frame finish, and the next start of frame is stray
    enable();
    texture_noise(width, height, 128, 50);
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, 20, 1'b1);
    wait_source(1000000);
    disable_engine();
    push_lines(width, 21, height - 1, 1'b0);
    wait_frames(1000000);
    expect_flags(32'h0);
    texture_noise(width, height, 128, 50);
    stray_expected = 1'b1;
    push_lines(width, 0, 3, 1'b1);
    stray_expected = 1'b0;
    wait_source(1000000);
    expect_flags(STATUS_STRAY);
    check_counters();

    // a start of frame inside an open frame while disabled: the open frame is padded, the new one does not open
    enable();
    texture_noise(width, height, 128, 50);
    for (int i = 30 * width; i < width * height; i++)
      pixels[i] = 8'd0;
    expect_pixels(width, height, current.thresh);
    push_lines(width, 0, 29, 1'b1);
    u_source.add_work((height - 30) * width);
    wait_source(1000000);
    disable_engine();
    texture_noise(width, height, 128, 50);
    stray_expected = 1'b1;
    push_lines(width, 0, 5, 1'b1);
    stray_expected = 1'b0;
    wait_frames(1000000);
    core_cycles(100);
    expect_flags(STATUS_SHORT_FRAME | STATUS_STRAY);
    check_counters();
    expect_idle();
  endtask

  // flat and saturated images, a second pattern, and the model's own pattern check
  task automatic test_patterns();
    bit verdicts [2];

    // the model must reject a box that leaves the patch
    verdicts[0] = pattern_valid(default_pattern);
    verdicts[1] = pattern_valid(bad_pattern);
    if (!verdicts[0])
      fail("the model rejects the default pattern");
    if (verdicts[1])
      fail("the model accepts the pattern whose box leaves the patch");

    configure(64, 64, 32'h0a0a0a14);
    enable();
    for (int value = 0; value < 3; value++) begin
      texture_uniform(64, 64, value == 0 ? 128 : value == 1 ? 255 : 0);
      send_frame();
    end

    // a forced corner in a saturated patch: every field that misses the dark pixel has a mean of 255
    texture_uniform(64, 64, 255);
    pixels[34 * 64 + 30] = 8'd0;
    send_frame();
    texture_uniform(64, 64, 0);
    pixels[40 * 64 + 37] = 8'd255;
    pixels[20 * 64 + 46] = 8'd200;
    send_frame();
    configure(64, 64, 32'h00000000);
    texture_uniform(64, 64, 200);
    send_frame();
    wait_frames(1000000);
    if (u_scoreboard.keypoint_records == 0)
      fail("the forced corners gave no keypoint");

    // the pattern with its orientation bins rotated, loaded while idle
    disable_engine();
    wait_frames(100000);
    for (int w = 0; w < 256; w++) begin
      active_pattern[0][w] = default_pattern[0][(w + 28) % 256];
      active_pattern[1][w] = default_pattern[1][(w + 28) % 256];
    end
    if (!pattern_valid(active_pattern))
      fail("the model rejects the rotated pattern");
    load_tables(1'b0);
    for (int i = 0; i < 8; i++) begin
      int w;
      w = 4 * random_below(random_state, BINS) + i / 2;
      expect_table_word(i % 2, w, active_pattern[i % 2][w]);
    end
    configure(160, 96, 32'h0a0a0a14);
    enable();
    texture_noise(160, 96, 128, 50);
    send_frame();
    texture_blocks(160, 96, 9, 6);
    send_frame();
    wait_frames(1000000);
    check_counters();

    // large boxes, loaded while idle
    disable_engine();
    wait_frames(100000);
    active_pattern = large_box_pattern(default_pattern);
    if (!pattern_valid(active_pattern))
      fail("the model rejects the large-box pattern");
    load_tables(1'b0);
    configure(96, 64, 32'h0a0a0a14);
    enable();
    texture_noise(96, 64, 128, 50);
    send_frame();
    wait_frames(1000000);

    // Octave-2 keypoints alone, held by the output until the octave-2 writer reaches the row that
    // replaces the top patch row of the oldest one, which the boxes on patch row 0 read.
    configure(256, 224, 32'hff08ffff);
    texture_blocks(256, 224, 16, 4);
    send_frame();
    u_sink.ready_hold = 1'b1;
    while (u_source.stall_run < 2000) begin
      core_cycles(100);
      if (u_source.queued() == 0)
        fail("the whole frame entered with desc_tready held at 0");
    end
    u_sink.ready_hold = 1'b0;
    wait_frames(1000000);
    $display("patterns: %0d octave-2 keypoints in the frame held against the writer", u_scoreboard.last_expected_count);
    check_counters();
  endtask

  // Boxes of every half size up to 15, each request slot of a lane getting one of 8 or more, with the
  // default offsets pulled in so that every box still lies inside the patch. Boxes of half size 2 or less
  // sit on patch row 0 at every bin, so that a lost top row changes their means.
  function automatic pattern_t large_box_pattern(input pattern_t base);
    pattern_t pattern;
    int half;
    int offset;
    pattern = base;
    for (int f = 0; f < FIELDS; f++) begin
      half = (7 * f + 8 * (f / 16)) % 16;
      pattern[2][f][3:0] = 4'(half);
      pattern[2][f][32:16] = 17'((65536 + (2 * half + 1) * (2 * half + 1) - 1) / ((2 * half + 1) * (2 * half + 1)));
      for (int b = 0; b < BINS; b++)
        for (int t = 0; t < 2; t++) begin
          offset = table_offset(base, t, b, f);
          offset = offset < half - 16 ? half - 16 : offset > 15 - half ? 15 - half : offset;
          if (t == 1 && half <= 2)
            offset = half - 16;
          pattern[t][4 * b + f / 11][5 * (f % 11) +: 5] = 5'(offset);
        end
    end
    return pattern;
  endfunction

  // one 1024-pixel line width, tall enough for octave-3 keypoints
  task automatic test_wide();
    configure(1024, 288, 32'h0c0c1018);
    enable();
    texture_blocks(1024, 288, 40, 4);
    send_frame();
    wait_frames(2000000);
    check_counters();
    if (u_scoreboard.octave_records[3] == 0)
      fail("the wide frame gave no octave-3 keypoint");
    u_scoreboard.report_lanes();

    // A lone keypoint at (1008, 24), the last reported column, on the corner of a bright square. The
    // detector evaluates centre row y while row y + 15 is written, so on the idle lane the record follows
    // the last pixel of the patch by the descriptor's own latency, well within half a line.
    configure(1024, 64, 32'h0c0c1018);
    texture_uniform(1024, 64, 100);
    for (int y = 24; y < 64; y++)
      for (int x = 1008; x < 1024; x++)
        pixels[y * 1024 + x] = 8'd255;
    begin
      longint unsigned records;
      longint latency;
      records = u_sink.records;
      u_source.watch_count = u_source.accepted + 40 * 128;
      send_frame();
      if (u_scoreboard.last_expected_count != 1)
        fail($sformatf("the square's corner gives %0d keypoints, not 1", u_scoreboard.last_expected_count));
      while (u_sink.records == records)
        core_cycles(1);
      latency = longint'(u_sink.offer_edge) - longint'(u_source.watch_edge);
      $display("wide: the record of the keypoint at (1008, 24) followed the last pixel of its patch by %0d cycles",
               latency);
      if (latency > 512)
        fail("the detector fell behind the writer along the line");
    end
    wait_frames(1000000);
    check_counters();
  endtask


  // each test runs in a process of its own
  bit test_started;
  bit test_done;

  initial begin
    test_started = 1'b0;
    test_done = 1'b0;
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "control") begin
      test_control();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "min_reset") begin
      test_min_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "patterns") begin
      test_patterns();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "wide") begin
      test_wide();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    #(0.001);
    if (!(test_name inside {"workload", "random", "stalls", "control", "core_reset", "fab_reset", "both_resets", "min_reset", "malformed", "patterns", "wide"}))
      fail("unknown test");
  end

  initial begin
    string paths [2];
    outputs_checked = 1'b0;
    stray_expected = 1'b0;
    frame_number = 0;
    frames_opened = 0;
    current = default_config();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 5);
    watchdog_limit = 200000;
    if (test_name == "wide")
      watchdog_limit = 450000;
    else if (test_name == "workload")
      watchdog_limit = 250000;
    paths[0] = "tests/cases/pattern_default.hex";
    paths[1] = "tests/cases/pattern_bad_box.hex";
    for (int i = 0; i < 2; i++)
      if (i == 0)
        load_pattern(paths[i], default_pattern);
      else
        load_pattern(paths[i], bad_pattern);
    active_pattern = default_pattern;
    $display("%s: seed %0d, core period %.4f ns, fabric phase %.3f ns", test_name, seed, core_period, fabric_phase);

    #(0.001);
    power_up(test_name == "min_reset" || test_name == "both_resets" ?
             (16 * core_period > 8 * fabric_period ? 16 * core_period : 8 * fabric_period) : 20.0);

    if (test_name != "control")
      load_tables(1'b0);

    test_started = 1'b1;
    wait (test_done);

    wait_frames(1000000);
    u_scoreboard.forget_epochs(32'(u_sink.epoch));
    if (u_scoreboard.outstanding_records() != 0)
      fail($sformatf("%0d expected records never arrived", u_scoreboard.outstanding_records()));
    core_cycles(50);
    $display("%s: %0d keypoint and %0d end-of-frame records checked, %0d link cycles checked, %0d transfers",
             test_name, u_scoreboard.keypoint_records, u_scoreboard.end_records, u_link.checked, u_ahb.transfers);
    $display("%s: least margin of the input pace %0d cycles", test_name, u_source.slack_least);
    $display("FIGURE cycles %0d", core_edge);
    $display("BENCH PASS");
    $finish;
  end

endmodule
