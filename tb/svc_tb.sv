`timescale 1ns/1ps

module svc_tb;

  import svc_model_pkg::*;

  typedef struct packed {
    logic [127:0] tdata;
    logic [1:0]   tuser;
    logic         tlast;
  } beat_t;

  typedef struct {
    int          index;
    logic [31:0] tdata;
    logic        tuser;
    logic        tlast;
    logic        hit;
    int          accepted;
    int          presented;
  } expected_t;

  typedef struct {
    logic [31:0] address;
    logic [31:0] frame;
    int          entry;
    int          frame_index;
  } read_expected_t;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          start;
    int          beat;
    int          error_beat;
    logic [1:0]  error_response;
    logic        erroneous;
    int          frame_index;
  } burst_t;

  typedef struct {
    int          check_cycle;
    int          port;
    logic [31:0] data;
  } bist_read_t;

  typedef struct {
    beat_t       beat;
    cache_t      cache_before;
    config_t     configuration_before;
    int          entry;
    int          frame_index;
  } recent_t;

  typedef struct {
    int          entry;
    int          frame_index;
    int          accepted;
    logic        immediate;
  } frame_start_t;

  typedef struct {
    logic [31:0] address;
    int          beat;
    logic [1:0]  response;
  } planned_error_t;

  typedef struct packed {
    logic        lut_tready;
    logic        arvalid;
    logic [31:0] araddr;
    logic [7:0]  arlen;
    logic [2:0]  arsize;
    logic [1:0]  arburst;
    logic        rready;
    logic        pix_tvalid;
    logic [31:0] pix_tdata;
    logic        pix_tuser;
    logic        pix_tlast;
    logic        mbist_ready;
    logic [31:0] mbist_a_dout;
    logic [31:0] mbist_b_dout;
    logic [7:0]  scan_out;
    logic        status_rd_err;
  } observed_t;

  localparam int HISTORY = 8192;
  localparam int CONFIG_WAIT = 17;
  localparam int CREDITS = 19;
  localparam int PIX_ALWAYS = 0;
  localparam int PIX_RANDOM = 1;

  // clock and reset
  real  period_ns = 6.734;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // stimulus
  logic         s_axis_lut_tvalid = 1'b0;
  logic [127:0] s_axis_lut_tdata = '0;
  logic [1:0]   s_axis_lut_tuser = '0;
  logic         s_axis_lut_tlast = 1'b0;
  logic         m_axi_arready = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axis_pix_tready = 1'b0;
  logic         mbist_en = 1'b0;
  logic [2:0]   mbist_sel = '0;
  logic         mbist_a_men = 1'b0;
  logic         mbist_a_wen = 1'b0;
  logic         mbist_a_ren = 1'b0;
  logic [7:0]   mbist_a_addr = '0;
  logic [31:0]  mbist_a_din = '0;
  logic [31:0]  mbist_a_bm = '0;
  logic         mbist_b_men = 1'b0;
  logic         mbist_b_wen = 1'b0;
  logic         mbist_b_ren = 1'b0;
  logic [7:0]   mbist_b_addr = '0;
  logic [31:0]  mbist_b_din = '0;
  logic [31:0]  mbist_b_bm = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  // responses
  wire          s_axis_lut_tready;
  wire          m_axi_arvalid;
  wire [31:0]   m_axi_araddr;
  wire [7:0]    m_axi_arlen;
  wire [2:0]    m_axi_arsize;
  wire [1:0]    m_axi_arburst;
  wire          m_axi_rready;
  wire          m_axis_pix_tvalid;
  wire [31:0]   m_axis_pix_tdata;
  wire          m_axis_pix_tuser;
  wire          m_axis_pix_tlast;
  wire          mbist_ready;
  wire [31:0]   mbist_a_dout;
  wire [31:0]   mbist_b_dout;
  wire [7:0]    scan_out;
  wire          status_rd_err;

  svc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_lut_tvalid (s_axis_lut_tvalid),
    .s_axis_lut_tready (s_axis_lut_tready),
    .s_axis_lut_tdata  (s_axis_lut_tdata),
    .s_axis_lut_tuser  (s_axis_lut_tuser),
    .s_axis_lut_tlast  (s_axis_lut_tlast),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axis_pix_tvalid (m_axis_pix_tvalid),
    .m_axis_pix_tready (m_axis_pix_tready),
    .m_axis_pix_tdata  (m_axis_pix_tdata),
    .m_axis_pix_tuser  (m_axis_pix_tuser),
    .m_axis_pix_tlast  (m_axis_pix_tlast),
    .mbist_en          (mbist_en),
    .mbist_ready       (mbist_ready),
    .mbist_sel         (mbist_sel),
    .mbist_a_men       (mbist_a_men),
    .mbist_a_wen       (mbist_a_wen),
    .mbist_a_ren       (mbist_a_ren),
    .mbist_a_addr      (mbist_a_addr),
    .mbist_a_din       (mbist_a_din),
    .mbist_a_bm        (mbist_a_bm),
    .mbist_a_dout      (mbist_a_dout),
    .mbist_b_men       (mbist_b_men),
    .mbist_b_wen       (mbist_b_wen),
    .mbist_b_ren       (mbist_b_ren),
    .mbist_b_addr      (mbist_b_addr),
    .mbist_b_din       (mbist_b_din),
    .mbist_b_bm        (mbist_b_bm),
    .mbist_b_dout      (mbist_b_dout),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .status_rd_err     (status_rd_err)
  );

  // run settings
  string test_name = "sustained_workload";
  int    seed = 1;
  int    max_errors = 1;
  bit    trace = 1'b0;
  int    cycle_limit = 200000;
  logic [31:0] random_state = 32'h2545_f491;

  // traffic settings
  int lut_gap_percent = 0;
  int pix_mode = PIX_ALWAYS;
  int pix_ready_percent = 100;
  int pix_stall_left = 0;
  int pix_saved_mode = PIX_ALWAYS;
  int ar_ready_percent = 100;
  int r_gap_percent = 0;
  int memory_latency = 20;
  int unsigned generation = 0;

  // model state
  config_t     configuration;
  cache_t      cache;
  beat_t       beat_queue [$];
  expected_t   expected [$];
  read_expected_t reads_expected [$];
  burst_t      bursts [$];
  bist_read_t  bist_reads [$];
  int          line_lengths [$];
  recent_t     recent [$];
  logic [31:0] bist_memory [8][256];

  // observation
  observed_t now_seen = '0;
  observed_t last_seen = '0;
  int  cycle = 0;
  int  rising_edges = 0;
  int  release_edges = 0;
  int  leave_edge = 2;
  logic reset_seen = 1'b0;
  logic was_functional = 1'b0;
  bit  lut_ready_history [HISTORY];
  bit  pix_ready_history [HISTORY];
  int  presented_history [HISTORY];
  bit  hit_history [HISTORY];
  int  mbist_en_edges = 0;
  int  mbist_off_edges = 0;
  int  bist_ready_cycle = -1;

  // counters and figures
  int errors = 0;
  int entries_accepted = 0;
  int configs_accepted = 0;
  int pixels_checked = 0;
  int entries_in_line = 0;
  int pixels_in_line = 0;
  int reads_issued = 0;
  int beats_returned = 0;
  int first_handshake_cycle = -1;
  int last_pixel_cycle = -1;
  int last_progress_cycle = 0;
  int latency_count = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int error_beat_cycle = -1;
  logic bist_left = 1'b0;
  int error_request_beat = -1;
  logic [1:0] error_request_response = 2'b10;
  int resets = 0;
  logic beat_at_first_edge = 1'b0;
  logic peers_reset = 1'b1;
  int   last_lut_handshake = -1;
  logic last_lut_entry = 1'b0;
  int   config_hold_cycle = -1;
  int   configs_at_limit = 0;

  // read errors by frame since the last reset, and the frame edges seen at the ports
  bit   frame_errors [$];
  frame_start_t frame_starts [$];
  planned_error_t planned_errors [$];
  bit   flag_history [HISTORY];
  int   frames_shown = 0;
  int   exact_from = 0;
  logic flag_switched = 1'b0;
  logic start_immediate = 1'b0;
  int   last_error_beat_cycle = -1;
  int   last_start_accepted = -1;
  int   last_frame_edge = -1;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL test=%s cycle=%0d %s", test_name, cycle, message);
    if (errors >= max_errors)
      $fatal(1, "BENCH FAIL after %0d errors", errors);
  endfunction

  // random numbers

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // beat builders

  function automatic logic [15:0] coordinate(int texel_position, int fraction);
    return {11'(texel_position), 5'(fraction)};
  endfunction

  function automatic entry_t make_entry(logic [15:0] xa, logic [15:0] ya, logic [15:0] xb, logic [15:0] yb,
                                        int weight, int camera_a, int camera_b);
    entry_t e;
    e.xa = xa;
    e.ya = ya;
    e.xb = xb;
    e.yb = yb;
    e.weight = 8'(weight);
    e.camera_a = 2'(camera_a);
    e.camera_b = 2'(camera_b);
    e.first = 1'b0;
    e.last = 1'b0;
    return e;
  endfunction

  function automatic void send_entry(entry_t e);
    beat_t beat;
    beat.tdata = entry_encode(e, 52'(random128()));
    beat.tuser = {1'b0, e.first};
    beat.tlast = e.last;
    beat_queue.push_back(beat);
  endfunction

  function automatic void send_color(int camera, int gain, logic [8:0][10:0] matrix);
    beat_t beat;
    beat.tdata = color_beat(2'(camera), 10'(gain), matrix, random128());
    beat.tuser = {1'b1, 1'(random32())};
    beat.tlast = 1'(random32());
    beat_queue.push_back(beat);
  endfunction

  function automatic void send_base(int camera, logic [31:0] base);
    beat_t beat;
    beat.tdata = base_beat(2'(camera), base, random128());
    beat.tuser = {1'b1, 1'(random32())};
    beat.tlast = 1'(random32());
    beat_queue.push_back(beat);
  endfunction

  function automatic logic [8:0][10:0] random_matrix(int spread);
    logic [8:0][10:0] m;
    for (int k = 0; k < 9; k++)
      m[k] = 11'(((k % 4 == 0) ? 256 : 0) + random_range(-spread, spread));
    return m;
  endfunction

  function automatic logic [8:0][10:0] identity_matrix();
    logic [8:0][10:0] m;
    for (int k = 0; k < 9; k++)
      m[k] = (k % 4 == 0) ? 11'd256 : 11'd0;
    return m;
  endfunction

  // a coordinate in [low, high] whose footprint stays inside
  function automatic logic [15:0] random_coordinate(int low, int high);
    int position;
    position = random_range(low, high);
    return coordinate(position, (position == high) ? 0 : random_range(0, 31));
  endfunction

  // model updates at the handshake edges

  function automatic void bench_reset_state();
    configuration = config_reset();
    cache = cache_reset();
    beat_queue.delete();
    recent.delete();
    expected.delete();
    reads_expected.delete();
    bursts.delete();
    bist_reads.delete();
    line_lengths.delete();
    entries_in_line = 0;
    pixels_in_line = 0;
    error_beat_cycle = -1;
    frame_errors = '{1'b0};
    frame_starts.delete();
    planned_errors.delete();
    frames_shown = 0;
    flag_switched = 1'b0;
    start_immediate = 1'b0;
    last_error_beat_cycle = -1;
    error_request_beat = -1;
    bist_left = 1'b0;
    s_axis_lut_tvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rlast = 1'b0;
    m_axi_rresp = 2'b00;
    m_axi_arready = 1'b0;
    bist_ready_cycle = -1;
    last_lut_handshake = -1;
    config_hold_cycle = -1;
  endfunction

  function automatic int lookup_entry(entry_t e, int index, int frame_index, config_t with_configuration);
    fetch_t [7:0] fetches;
    int count;
    read_expected_t r;
    logic [31:0] frame;
    count = cache_lookup(cache, e, fetches);
    for (int i = 0; i < count; i++) begin
      frame = frame_base(with_configuration, fetches[i].camera);
      for (int k = 0; k < bursts_per_tile(); k++) begin
        r.address = burst_address(frame, fetches[i].tile, k);
        r.frame = frame;
        r.entry = index;
        r.frame_index = frame_index;
        reads_expected.push_back(r);
      end
    end
    return count;
  endfunction

  function automatic void accept_beat();
    entry_t e;
    int count;
    expected_t x;
    recent_t history;
    frame_start_t start;

    if (first_handshake_cycle < 0)
      first_handshake_cycle = cycle;
    last_progress_cycle = cycle;

    // an entry with tuser[0] begins the next frame of the error record
    if (!s_axis_lut_tuser[1] && s_axis_lut_tuser[0]) begin
      frame_errors.push_back(1'b0);
      start.entry = entries_accepted;
      start.frame_index = frame_errors.size() - 1;
      start.accepted = cycle;
      start.immediate = start_immediate;
      frame_starts.push_back(start);
      last_start_accepted = cycle;
    end
    start_immediate = 1'b0;

    history.beat = {s_axis_lut_tdata, s_axis_lut_tuser, s_axis_lut_tlast};
    history.cache_before = cache;
    history.configuration_before = configuration;
    history.entry = s_axis_lut_tuser[1] ? -1 : entries_accepted;
    history.frame_index = frame_errors.size() - 1;
    recent.push_back(history);
    if (recent.size() > 8)
      void'(recent.pop_front());

    if (s_axis_lut_tuser[1]) begin
      configuration = config_write(configuration, s_axis_lut_tdata);
      if (s_axis_lut_tdata[127])
        cache = invalidate_camera(cache, s_axis_lut_tdata[121:120]);
      configs_accepted++;
      return;
    end

    e = entry_decode(s_axis_lut_tdata, s_axis_lut_tuser, s_axis_lut_tlast);
    count = lookup_entry(e, entries_accepted, frame_errors.size() - 1, configuration);

    x.index = entries_accepted;
    x.tdata = pixel(configuration, e, generation);
    x.tuser = e.first;
    x.tlast = e.last;
    x.hit = (count == 0);
    x.accepted = cycle;
    x.presented = -1;
    expected.push_back(x);
    entries_accepted++;
    entries_in_line++;
    if (e.last) begin
      line_lengths.push_back(entries_in_line);
      entries_in_line = 0;
    end
  endfunction

  // beats still in the skid buffer at the BIST switch are looked up after the
  // exit invalidation, so their lookups are replayed from the state before the
  // first of them
  function automatic void replay_after_bist();
    int first;
    int start;
    int count;
    entry_t e;
    read_expected_t kept [$];

    if (expected.size() == 0) begin
      cache = invalidate_all(cache);
      return;
    end
    if (expected.size() > 2)
      fail($sformatf("%0d entries held across BIST mode", expected.size()));
    first = expected[0].index;
    start = -1;
    foreach (recent[i])
      if (start < 0 && recent[i].entry == first)
        start = i;
    if (start < 0) begin
      fail("entry held across BIST mode is older than the replay history");
      cache = invalidate_all(cache);
      return;
    end

    foreach (reads_expected[i])
      if (reads_expected[i].entry < first)
        kept.push_back(reads_expected[i]);
    reads_expected = kept;
    cache = invalidate_all(recent[start].cache_before);
    for (int i = start; i < recent.size(); i++) begin
      if (recent[i].beat.tuser[1]) begin
        if (recent[i].beat.tdata[127])
          cache = invalidate_camera(cache, recent[i].beat.tdata[121:120]);
      end else begin
        e = entry_decode(recent[i].beat.tdata, recent[i].beat.tuser, recent[i].beat.tlast);
        count = lookup_entry(e, recent[i].entry, recent[i].frame_index, recent[i].configuration_before);
        foreach (expected[k])
          if (expected[k].index == recent[i].entry)
            expected[k].hit = (count == 0);
      end
    end
  endfunction

  function automatic void accept_pixel();
    expected_t x;
    bit eligible;
    int latency;

    last_progress_cycle = cycle;
    last_pixel_cycle = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("pixel %08h without an accepted entry", last_seen.pix_tdata));
      return;
    end
    x = expected.pop_front();
    presented_history[x.index % HISTORY] = x.presented;
    hit_history[x.index % HISTORY] = x.hit;
    pixels_checked++;
    pixels_in_line++;
    if (last_seen.pix_tdata !== x.tdata || last_seen.pix_tuser !== x.tuser || last_seen.pix_tlast !== x.tlast)
      fail($sformatf("entry %0d: pixel %08h tuser %0b tlast %0b, model %08h tuser %0b tlast %0b",
                     x.index, last_seen.pix_tdata, last_seen.pix_tuser, last_seen.pix_tlast,
                     x.tdata, x.tuser, x.tlast));
    if (last_seen.pix_tlast) begin
      if (line_lengths.size() == 0)
        fail("line ended on the pixel port before its last entry was accepted");
      else if (line_lengths.pop_front() != pixels_in_line)
        fail($sformatf("line of %0d pixels does not match its entries", pixels_in_line));
      pixels_in_line = 0;
    end

    // guaranteed hit latency: hit, tready after the handshake, pixel port ready throughout
    eligible = x.hit && x.presented >= 0 && cycle - x.accepted < HISTORY - 64;
    if (eligible)
      eligible = lut_ready_history[x.accepted % HISTORY] && lut_ready_history[(x.accepted + 1) % HISTORY];
    for (int t = x.accepted - 1; eligible && t <= x.accepted + HIT_LATENCY && t < cycle; t++)
      eligible = pix_ready_history[t % HISTORY];
    if (eligible) begin
      latency = x.presented - x.accepted;
      latency_count++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != HIT_LATENCY && latency_count - 1 < 5)
        $display("note: entry %0d hit latency %0d cycles", x.index, latency);
    end
  endfunction

  function automatic void accept_read();
    read_expected_t r;
    burst_t b;
    logic [31:0] address;
    int bytes;

    last_progress_cycle = cycle;
    reads_issued++;
    address = last_seen.araddr;
    bytes = burst_length() * 16;
    if (last_seen.arlen != 8'(burst_length() - 1) || last_seen.arsize != 3'd4 || last_seen.arburst != 2'd1)
      fail($sformatf("AR %08h with arlen %0d arsize %0d arburst %0d", address,
                     last_seen.arlen, last_seen.arsize, last_seen.arburst));
    if (address % burst_alignment() != 0)
      fail($sformatf("AR %08h not aligned to %0d bytes", address, burst_alignment()));
    if ((address & 32'hfff) + bytes > 4096)
      fail($sformatf("AR %08h crosses a 4 KiB boundary", address));
    b.frame_index = frame_errors.size() - 1;
    if (reads_expected.size() == 0) begin
      fail($sformatf("AR %08h without a predicted miss", address));
    end else begin
      r = reads_expected.pop_front();
      if (address - r.frame > FRAME_BYTES - bytes)
        fail($sformatf("AR %08h outside the frame at %08h", address, r.frame));
      if (address != r.address)
        fail($sformatf("AR %08h for entry %0d, model %08h", address, r.entry, r.address));
      b.frame_index = r.frame_index;
    end

    b.address = address;
    b.beats = burst_length();
    b.start = cycle + memory_latency;
    b.beat = 0;
    b.error_beat = error_request_beat;
    b.error_response = error_request_response;
    b.erroneous = 1'b0;
    error_request_beat = -1;
    foreach (planned_errors[i])
      if (planned_errors[i].address == address) begin
        b.error_beat = planned_errors[i].beat;
        b.error_response = planned_errors[i].response;
        planned_errors.delete(i);
        break;
      end
    if (bursts.size() >= bursts_per_tile())
      fail($sformatf("AR %08h while an earlier refill is outstanding", address));
    bursts.push_back(b);
  endfunction

  function automatic void accept_read_beat();
    burst_t b;
    last_progress_cycle = cycle;
    beats_returned++;
    b = bursts[0];
    if (b.frame_index < frames_shown)
      fail($sformatf("R beat of a refill of frame %0d after the start of frame %0d", b.frame_index, frames_shown));
    if (m_axi_rresp != 2'b00) begin
      b.erroneous = 1'b1;
      if (error_beat_cycle < 0)
        error_beat_cycle = cycle;
      last_error_beat_cycle = cycle;
      frame_errors[b.frame_index] = 1'b1;
    end
    b.beat++;
    if (b.beat == b.beats) begin
      void'(bursts.pop_front());
    end else begin
      bursts[0] = b;
    end
  endfunction

  function automatic bit open_entries_hit();
    foreach (expected[i])
      if (!expected[i].hit)
        return 1'b0;
    return 1'b1;
  endfunction

  // drivers, run after the handshakes of the edge

  function automatic void drive_lut(bit handshake);
    beat_t beat;
    if (s_axis_lut_tvalid && !handshake)
      return;
    s_axis_lut_tvalid = 1'b0;
    if (beat_queue.size() == 0 || chance(lut_gap_percent))
      return;
    beat = beat_queue.pop_front();
    s_axis_lut_tvalid = 1'b1;
    s_axis_lut_tdata = beat.tdata;
    s_axis_lut_tuser = beat.tuser;
    s_axis_lut_tlast = beat.tlast;
  endfunction

  function automatic void drive_pixel_ready();
    if (pix_stall_left > 0) begin
      pix_stall_left--;
      m_axis_pix_tready = 1'b0;
    end else if (pix_mode == PIX_RANDOM) begin
      m_axis_pix_tready = chance(pix_ready_percent);
    end else begin
      m_axis_pix_tready = 1'b1;
    end
  endfunction

  function automatic void drive_read_data(bit handshake);
    burst_t b;
    if (m_axi_rvalid && !handshake)
      return;
    m_axi_rvalid = 1'b0;
    m_axi_rlast = 1'b0;
    m_axi_rresp = 2'b00;
    if (bursts.size() == 0)
      return;
    b = bursts[0];
    if (cycle + 1 < b.start || chance(r_gap_percent))
      return;
    m_axi_rvalid = 1'b1;
    m_axi_rdata = memory_beat(b.address + 32'(16 * b.beat), generation);
    m_axi_rlast = (b.beat == b.beats - 1);
    if (b.beat == b.error_beat)
      m_axi_rresp = b.error_response;
  endfunction

  function automatic observed_t ports();
    return {s_axis_lut_tready, m_axi_arvalid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
            m_axi_rready, m_axis_pix_tvalid, m_axis_pix_tdata, m_axis_pix_tuser, m_axis_pix_tlast,
            mbist_ready, mbist_a_dout, mbist_b_dout, scan_out, status_rd_err};
  endfunction

  // every output at its reset value from the port table
  function automatic void check_reset_values(string when, bit with_scan = 1'b1);
    observed_t seen;
    observed_t reset_value;
    seen = ports();
    reset_value = '0;
    reset_value.arlen = 8'(burst_length() - 1);
    reset_value.arsize = 3'd4;
    reset_value.arburst = 2'd1;
    if (!with_scan)
      reset_value.scan_out = seen.scan_out;
    if (seen !== reset_value)
      fail($sformatf("outputs %h %s, reset values %h", seen, when, reset_value));
  endfunction

  // status_rd_err during frame k shows whether a beat of frame k - 1 had an error
  function automatic logic shown_error();
    return frames_shown == 0 ? 1'b0 : frame_errors[frames_shown - 1];
  endfunction

  // the first AR of a frame rises three edges after its frame edge, so the cycles since the
  // frame start are checked once that AR is seen. until then the flag may hold or take the
  // new value, and change once.
  function automatic void check_error_flag(bit functional);
    frame_start_t start;
    logic old_value;
    logic new_value;
    logic wanted;
    int frame_edge;
    int from;

    if (!functional) begin
      exact_from = cycle + 1;
      return;
    end
    flag_history[cycle % HISTORY] = now_seen.status_rd_err;
    old_value = shown_error();

    if (frame_starts.size() > 0 && now_seen.arvalid && !last_seen.arvalid && reads_expected.size() > 0 &&
        reads_expected[0].entry == frame_starts[0].entry) begin
      start = frame_starts.pop_front();
      new_value = frame_errors[start.frame_index - 1];
      frame_edge = cycle - 3;
      if (frame_edge <= start.accepted)
        fail($sformatf("first AR of frame %0d rose %0d edges after its first entry was accepted", start.frame_index,
                       cycle - start.accepted));
      else if (frame_edge < exact_from)
        fail($sformatf("frame %0d started at edge %0d, before the first AR of the frame before", start.frame_index,
                       frame_edge));
      else if (start.immediate && frame_edge != start.accepted + 1)
        fail($sformatf("frame %0d started at edge %0d, expected %0d after its first entry reached an idle block",
                       start.frame_index, frame_edge, start.accepted + 1));
      from = exact_from > cycle - HISTORY + 1 ? exact_from : cycle - HISTORY + 1;
      for (int t = from; t <= cycle; t++) begin
        wanted = t < frame_edge ? old_value : new_value;
        if (flag_history[t % HISTORY] !== wanted) begin
          fail($sformatf("status_rd_err %0b at cycle %0d, expected %0b, with frame %0d starting at edge %0d",
                         flag_history[t % HISTORY], t, wanted, start.frame_index, frame_edge));
          break;
        end
      end
      if (trace)
        $display("trace %0d frame %0d edge %0d, first entry accepted %0d, status_rd_err %0b", cycle,
                 start.frame_index, frame_edge, start.accepted, new_value);
      last_frame_edge = frame_edge;
      frames_shown = start.frame_index;
      exact_from = cycle + 1;
      flag_switched = 1'b0;
      return;
    end

    if (frame_starts.size() == 0) begin
      if (now_seen.status_rd_err !== old_value)
        fail($sformatf("status_rd_err %0b in frame %0d, which follows a frame with %s read error",
                       now_seen.status_rd_err, frames_shown, old_value ? "a" : "no"));
      exact_from = cycle + 1;
    end else begin
      new_value = frame_errors[frames_shown];
      if (now_seen.status_rd_err === new_value && new_value !== old_value)
        flag_switched = 1'b1;
      else if (now_seen.status_rd_err !== old_value)
        fail($sformatf("status_rd_err %0b before the start of frame %0d, expected %0b and then %0b",
                       now_seen.status_rd_err, frames_shown + 1, old_value, new_value));
      else if (flag_switched)
        fail($sformatf("status_rd_err changed twice before the start of frame %0d", frames_shown + 1));
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rising_edges = 0;
    else if (rising_edges < 1000)
      rising_edges++;
  end

  // each cycle is handled once at the falling clock edge, away from the flop
  // updates of a netlist, so the bench has no race with the cell models
  event cycle_done;

  always @(negedge clk) begin
    observe_cycle();
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  function automatic void observe_cycle();
    bit functional;
    bit lut_handshake;
    bit pixel_handshake;
    bit read_handshake;
    bit beat_handshake;
    bist_read_t bist_read;

    cycle++;
    now_seen = ports();

    // reset, counted in rising edges since rst_n rose
    if (!rst_n)
      reset_seen = 1'b1;
    release_edges = rst_n ? rising_edges : 0;

    // test_mode bypasses the synchronizer, so the block leaves reset as rst_n rises
    leave_edge = test_mode ? 0 : 2;

    // a scan chain of the netlists can end on a synchronizer flop, which rises
    // at r1 or r2, so scan_out is held to its reset value only while rst_n is low
    if (reset_seen && release_edges <= leave_edge)
      check_reset_values("during reset", !rst_n);
    if (reset_seen && $isunknown(now_seen))
      fail($sformatf("unknown output value %h", now_seen));
    functional = reset_seen && rst_n && release_edges > leave_edge;
    if (reset_seen && rst_n && release_edges == leave_edge + 1) begin
      if (!now_seen.lut_tready)
        fail("s_axis_lut_tready not 1 from the edge after the block left reset");
      beat_at_first_edge = s_axis_lut_tvalid;
    end

    lut_handshake = functional && s_axis_lut_tvalid && last_seen.lut_tready;
    pixel_handshake = functional && last_seen.pix_tvalid && m_axis_pix_tready;
    read_handshake = functional && last_seen.arvalid && m_axi_arready;
    beat_handshake = functional && m_axi_rvalid && last_seen.rready;

    if (functional && was_functional) begin
      if (last_seen.arvalid && !m_axi_arready &&
          (!now_seen.arvalid || now_seen.araddr != last_seen.araddr || now_seen.arlen != last_seen.arlen ||
           now_seen.arsize != last_seen.arsize || now_seen.arburst != last_seen.arburst))
        fail("AR withdrawn or changed before arready");
      if (last_seen.pix_tvalid && !m_axis_pix_tready &&
          (!now_seen.pix_tvalid || now_seen.pix_tdata != last_seen.pix_tdata ||
           now_seen.pix_tuser != last_seen.pix_tuser || now_seen.pix_tlast != last_seen.pix_tlast))
        fail("pixel withdrawn or changed before tready");
      if (now_seen.arvalid && now_seen.arlen != 8'(burst_length() - 1))
        fail("arlen is not constant");
    end

    if (trace && lut_handshake)
      $display("trace %0d lut %s %032h", cycle, s_axis_lut_tuser[1] ? "config" : "entry", s_axis_lut_tdata);
    if (trace && pixel_handshake)
      $display("trace %0d pixel %08h", cycle, last_seen.pix_tdata);
    if (trace && read_handshake)
      $display("trace %0d ar %08h", cycle, last_seen.araddr);
    if (trace && beat_handshake && m_axi_rlast)
      $display("trace %0d r last", cycle);
    if (trace && now_seen.mbist_ready != last_seen.mbist_ready)
      $display("trace %0d mbist_ready %0b", cycle, now_seen.mbist_ready);
    // a configuration beat taken right behind an entry, with every open entry a hit, enters the entry
    // register at its handshake, since it takes no credit, and holds it until it is written. only the
    // beat handshaken at the next edge can go to the skid buffer meanwhile.
    if (mbist_en || !functional)
      config_hold_cycle = -1;
    if (lut_handshake && config_hold_cycle >= 0 && cycle >= config_hold_cycle + 2 &&
        cycle <= config_hold_cycle + CONFIG_WAIT)
      fail($sformatf("LUT beat accepted %0d edges after a configuration beat that waits in the entry register",
                     cycle - config_hold_cycle));
    if (lut_handshake && s_axis_lut_tuser[1] && last_lut_entry && last_lut_handshake == cycle - 1 &&
        open_entries_hit() && bursts.size() == 0 && reads_expected.size() == 0 && mbist_off_edges > 8) begin
      config_hold_cycle = cycle;
      if (!now_seen.lut_tready)
        configs_at_limit++;
    end
    if (lut_handshake) begin
      last_lut_handshake = cycle;
      last_lut_entry = !s_axis_lut_tuser[1];
    end

    if (lut_handshake) begin
      if (mbist_en_edges >= 3)
        fail("LUT beat accepted more than two edges after mbist_en was sampled");
      accept_beat();
    end
    if (pixel_handshake)
      accept_pixel();
    if (read_handshake) begin
      if (now_seen.mbist_ready || last_seen.mbist_ready)
        fail("AR issued in BIST mode");
      accept_read();
    end
    if (beat_handshake)
      accept_read_beat();

    lut_ready_history[cycle % HISTORY] = functional && now_seen.lut_tready;
    if (functional && now_seen.pix_tvalid && expected.size() > 0 && expected[0].presented < 0)
      expected[0].presented = cycle;

    check_error_flag(functional);

    // BIST handshake and read-back
    if (mbist_en)
      mbist_en_edges++;
    else
      mbist_en_edges = 0;
    if (!mbist_en)
      mbist_off_edges++;
    else
      mbist_off_edges = 0;
    if (functional) begin
      if (now_seen.mbist_ready && !last_seen.mbist_ready) begin
        bist_ready_cycle = cycle;
        if (mbist_en_edges < 2)
          fail("mbist_ready rose without a BIST request");
        if (bursts.size() != 0 || m_axi_rvalid)
          fail("mbist_ready rose before the refills were drained");
      end
      if (now_seen.mbist_ready && now_seen.lut_tready)
        fail("s_axis_lut_tready high in BIST mode");
      if (now_seen.mbist_ready && mbist_off_edges > 3)
        fail("mbist_ready still high after mbist_en fell");
    end
    while (bist_reads.size() > 0 && bist_reads[0].check_cycle <= cycle) begin
      bist_read = bist_reads.pop_front();
      if (bist_read.check_cycle == cycle) begin
        if ((bist_read.port == 0 ? now_seen.mbist_a_dout : now_seen.mbist_b_dout) !== bist_read.data)
          fail($sformatf("BIST read on port %s gave %08h, written %08h", bist_read.port == 0 ? "a" : "b",
                         bist_read.port == 0 ? now_seen.mbist_a_dout : now_seen.mbist_b_dout, bist_read.data));
      end
    end

    // drive
    if (functional) begin
      drive_lut(lut_handshake);
      drive_pixel_ready();
      drive_read_data(beat_handshake);
      m_axi_arready = chance(ar_ready_percent);
    end else if (reset_seen && !peers_reset) begin
      m_axi_rvalid = 1'b0;
      m_axi_arready = 1'b1;
      m_axis_pix_tready = 1'b1;
      drive_lut(1'b0);
    end else if (reset_seen) begin
      m_axi_rvalid = 1'b0;
      m_axi_arready = 1'b0;
      m_axis_pix_tready = 1'b0;
      if (rst_n)
        drive_lut(1'b0);
      else
        s_axis_lut_tvalid = 1'b0;
    end
    pix_ready_history[cycle % HISTORY] = m_axis_pix_tready;

    // watchdog
    if (cycle > cycle_limit)
      $fatal(1, "BENCH FAIL test=%s watchdog: %0d cycles", test_name, cycle);
    if (expected.size() > 0 && cycle - last_progress_cycle > 3000)
      $fatal(1, "BENCH FAIL test=%s cycle=%0d no progress for 3000 cycles, %0d entries open", test_name, cycle,
             expected.size());

    last_seen = now_seen;
    was_functional = functional;
  endfunction

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  function automatic bit idle();
    return beat_queue.size() == 0 && !s_axis_lut_tvalid && expected.size() == 0 &&
           bursts.size() == 0 && reads_expected.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d beats queued, %0d pixels and %0d reads open",
                       limit, beat_queue.size(), expected.size(), reads_expected.size()));
        return;
      end
      step();
    end
  endtask

  // state at the last reset
  int reset_entries = 0;
  int reset_beats = 0;
  int reset_fifo_pixels = 0;
  logic reset_in_bist = 1'b0;
  logic reset_beat_offered = 1'b0;

  function automatic void note_reset_state(real offset_ns);
    string mode;
    reset_entries = expected.size();
    reset_beats = 0;
    foreach (bursts[i])
      reset_beats += bursts[i].beats - bursts[i].beat;

    // with no refill open and nothing moving, every open entry has reached the FIFO or the pixel register
    reset_fifo_pixels = 0;
    if (expected.size() > 0 && bursts.size() == 0 && reads_expected.size() == 0 && cycle - last_progress_cycle > 30)
      reset_fifo_pixels = (expected.size() < CREDITS ? expected.size() : CREDITS) - int'(now_seen.pix_tvalid);
    reset_in_bist = now_seen.mbist_ready;
    reset_beat_offered = s_axis_lut_tvalid;
    mode = reset_in_bist ? "BIST mode" : "function";
    resets++;
    $display("note: reset %0d at cycle %0d + %0.3f ns: %0d entries open, %0d R beats due, %0d pixels in the FIFO, %s",
             resets, cycle, offset_ns, reset_entries, reset_beats, reset_fifo_pixels, mode);
  endfunction

  // rst_n low for a number of periods, from offset_ns after a falling edge
  task automatic pulse_reset(real offset_ns, int periods, bit alone = 1'b0);
    beat_t held [$];
    logic held_valid;

    if (offset_ns > 0.0)
      #(offset_ns);
    note_reset_state(offset_ns);
    if (alone && bursts.size() != 0)
      fail("reset run: a refill is open at a reset of the block alone");
    held = beat_queue;
    held_valid = s_axis_lut_tvalid;
    rst_n = 1'b0;
    peers_reset = !alone;
    beat_at_first_edge = 1'b0;
    bench_reset_state();
    mbist_en = 1'b0;
    bist_pins_idle();

    // a reset of the block alone leaves the LUT source, the pixel sink and the
    // memory bridge running, so the beat on the port stays and both stay ready
    if (alone) begin
      beat_queue = held;
      s_axis_lut_tvalid = held_valid;
      m_axi_arready = 1'b1;
      m_axis_pix_tready = 1'b1;
    end

    // the assertion is asynchronous, so the outputs fall before the next edge
    #(0.05);
    check_reset_values("50 ps after rst_n fell");
    if (offset_ns > 0.0)
      #(periods * period_ns - 0.05);
    else
      run_cycles(periods);
    rst_n = 1'b1;
  endtask

  task automatic apply_reset(int edges);
    pulse_reset(0.0, edges);
  endtask

  // BIST controller

  function automatic void bist_pins_idle();
    mbist_a_men = 1'b0;
    mbist_a_wen = 1'b0;
    mbist_a_ren = 1'b0;
    mbist_b_men = 1'b0;
    mbist_b_wen = 1'b0;
    mbist_b_ren = 1'b0;
    mbist_a_addr = 8'(random32());
    mbist_b_addr = 8'(random32());
    mbist_a_din = random32();
    mbist_b_din = random32();
    mbist_a_bm = random32();
    mbist_b_bm = random32();
  endfunction

  // the pixel port is kept ready in BIST mode, so the entries that still have
  // no pixel after the drain are exactly those parked in the skid buffer
  task automatic bist_enter(int limit);
    int start;
    start = cycle;
    while (bist_left && !now_seen.lut_tready) begin
      if (cycle - start > limit) begin
        fail("s_axis_lut_tready not back after the last BIST exit");
        return;
      end
      step();
    end
    bist_left = 1'b0;
    pix_saved_mode = pix_mode;
    pix_mode = PIX_ALWAYS;
    pix_stall_left = 0;
    mbist_en = 1'b1;
    bist_pins_idle();
    while (!(now_seen.mbist_ready && last_seen.mbist_ready)) begin
      if (cycle - start > limit) begin
        fail($sformatf("mbist_ready not set %0d cycles after mbist_en", limit));
        return;
      end
      step();
      bist_pins_idle();
    end

    // entries past the drain point still leave the pixel port
    while (expected.size() > 0 && expected[0].presented < 0 && cycle - bist_ready_cycle <= 12 ||
           expected.size() > 0 && expected[0].presented >= 0)
      step();
    if (expected.size() > 2)
      fail($sformatf("%0d entries without a pixel in BIST mode", expected.size()));
    foreach (reads_expected[i])
      if (expected.size() == 0 || reads_expected[i].entry < expected[0].index)
        fail($sformatf("BIST mode entered before the refill at %08h", reads_expected[i].address));
  endtask

  task automatic bist_exit();
    int start;
    bist_pins_idle();
    step();
    mbist_en = 1'b0;
    replay_after_bist();
    bist_left = 1'b1;
    pix_mode = pix_saved_mode;
    start = cycle;
    step();
    while (now_seen.mbist_ready) begin
      if (cycle - start > 3) begin
        fail("mbist_ready did not fall after mbist_en");
        return;
      end
      step();
    end
  endtask

  // one cycle of BIST port activity; kind 0 idle, 1 write, 2 read
  task automatic bist_cycle(int macro, int a_kind, int a_address, logic [31:0] a_data, logic [31:0] a_mask,
                            int b_kind, int b_address, logic [31:0] b_data, logic [31:0] b_mask);
    bist_drive(macro, a_kind, a_address, a_data, a_mask, b_kind, b_address, b_data, b_mask);
    step();
  endtask

  function automatic void bist_drive(int macro, int a_kind, int a_address, logic [31:0] a_data, logic [31:0] a_mask,
                                     int b_kind, int b_address, logic [31:0] b_data, logic [31:0] b_mask);
    bist_read_t r;
    if (!(now_seen.mbist_ready)) begin
      fail("BIST access attempted without mbist_ready");
      return;
    end
    mbist_sel = 3'(macro);
    mbist_a_men = a_kind != 0;
    mbist_a_wen = a_kind == 1;
    mbist_a_ren = a_kind == 2;
    mbist_a_addr = 8'(a_address);
    mbist_a_din = a_data;
    mbist_a_bm = a_mask;
    mbist_b_men = b_kind != 0;
    mbist_b_wen = b_kind == 1;
    mbist_b_ren = b_kind == 2;
    mbist_b_addr = 8'(b_address);
    mbist_b_din = b_data;
    mbist_b_bm = b_mask;

    // the read sees the array before the writes of the same edge
    if (a_kind == 2) begin
      r.check_cycle = cycle + 1 + BIST_READ_LATENCY;
      r.port = 0;
      r.data = bist_memory[macro][a_address];
      bist_reads.push_back(r);
    end
    if (b_kind == 2) begin
      r.check_cycle = cycle + 1 + BIST_READ_LATENCY;
      r.port = 1;
      r.data = bist_memory[macro][b_address];
      bist_reads.push_back(r);
    end
    if (a_kind == 1)
      bist_memory[macro][a_address] = (bist_memory[macro][a_address] & ~a_mask) | (a_data & a_mask);
    if (b_kind == 1)
      bist_memory[macro][b_address] = (bist_memory[macro][b_address] & ~b_mask) | (b_data & b_mask);
  endfunction

  function automatic logic [31:0] march_pattern(int macro, int address);
    return texel_hash(32'(macro * 256 + address), 32'h5a5a);
  endfunction

  // a short march on every macro, then a read-back of all of them to find
  // writes that reached the wrong macro
  task automatic bist_march(int address_count);
    int addresses [$];
    int a;
    int b;
    logic [31:0] ones;
    ones = '1;
    addresses = {0, 255, 1, 254, 2, 253, 4, 251, 8, 247, 16, 239, 32, 223, 64, 191, 128, 127, 85, 170};
    while (addresses.size() > address_count)
      void'(addresses.pop_back());

    for (int macro = 0; macro < 8; macro++) begin
      foreach (addresses[i])
        bist_cycle(macro, 1, addresses[i], march_pattern(macro, addresses[i]), ones, 0, 0, 0, 0);
      foreach (addresses[i]) begin
        a = addresses[i];
        bist_cycle(macro, 0, 0, 0, 0, 2, a, 0, 0);
        bist_cycle(macro, 1, a, ~march_pattern(macro, a), ones, 0, 0, 0, 0);
      end
      for (int i = addresses.size() - 1; i >= 0; i--) begin
        a = addresses[i];
        bist_cycle(macro, 2, a, 0, 0, 0, 0, 0, 0);
        bist_cycle(macro, 0, 0, 0, 0, 1, a, march_pattern(macro, a), ones);
      end
      foreach (addresses[i]) begin
        a = addresses[i];
        b = addresses[addresses.size() - 1 - i];
        if (a != b)
          bist_cycle(macro, 2, a, 0, 0, 2, b, 0, 0);
      end
      foreach (addresses[i]) begin
        a = addresses[i];
        bist_cycle(macro, 1, a, random32(), 32'hffff_0000 ^ 32'(i), 0, 0, 0, 0);
        bist_cycle(macro, 0, 0, 0, 0, 2, a, 0, 0);
      end
    end
    for (int macro = 0; macro < 8; macro++)
      foreach (addresses[i])
        bist_cycle(macro, 2, addresses[i], 0, 0, 0, 0, 0, 0);
    bist_pins_idle();
    run_cycles(BIST_READ_LATENCY + 2);
    if (bist_reads.size() != 0)
      fail("BIST reads left unchecked");
  endtask

  // traffic generators

  // entries around a window of tiles for each source; mostly hits once warm
  function automatic void send_window_entries(int count, int x_low, int x_high, int y_low, int y_high,
                                              int camera_a, int camera_b, int zero_weight_percent);
    entry_t e;
    for (int i = 0; i < count; i++) begin
      e = make_entry(random_coordinate(x_low, x_high), random_coordinate(y_low, y_high),
                     random_coordinate(x_low + 3, x_high + 3), random_coordinate(y_low + 2, y_high + 2),
                     chance(zero_weight_percent) ? 0 : random_range(0, 255), camera_a, camera_b);
      send_entry(e);
    end
  endfunction

  function automatic void send_line(int count, int x_low, int x_high, int y_low, int y_high,
                                    bit first, int camera_a, int camera_b);
    entry_t e;
    for (int i = 0; i < count; i++) begin
      e = make_entry(random_coordinate(x_low, x_high), random_coordinate(y_low, y_high),
                     random_coordinate(x_low, x_high), random_coordinate(y_low, y_high),
                     random_range(0, 255), camera_a, camera_b);
      e.first = first && i == 0;
      e.last = i == count - 1;
      send_entry(e);
    end
  endfunction

  function automatic void send_colors(int spread);
    for (int camera = 0; camera < 4; camera++)
      send_color(camera, random_range(200, 330), random_matrix(spread));
  endfunction

  function automatic void send_bases(logic [31:0] base0, logic [31:0] base1, logic [31:0] base2,
                                     logic [31:0] base3);
    send_base(0, base0);
    send_base(1, base1);
    send_base(2, base2);
    send_base(3, base3);
  endfunction

  function automatic void start_frame();
    entry_t e;
    e = make_entry(random_coordinate(100, 120), random_coordinate(100, 120), random_coordinate(100, 120),
                   random_coordinate(100, 120), random_range(0, 255), 0, 1);
    e.first = 1'b1;
    send_entry(e);
  endfunction

  // hit latency report

  function automatic void report_latency(bit required);
    if (latency_count == 0) begin
      if (required)
        fail("no hit met the conditions of the latency guarantee");
      return;
    end
    if (latency_min != latency_max)
      fail($sformatf("hit latency not constant: %0d to %0d cycles over %0d hits", latency_min, latency_max,
                     latency_count));
    if (latency_max != HIT_LATENCY)
      fail($sformatf("hit latency %0d cycles, specified %0d", latency_max, HIT_LATENCY));
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("note: %0d hits measured", latency_count);
  endfunction

  // runs

  task automatic test_sustained_workload();
    entry_t e;
    int tile_x;
    int tile_y;
    int index;
    int index_a;
    int sustained;
    int b_x;
    int b_y;

    send_colors(40);
    send_bases(32'h1000_0000, 32'h2000_0000, 32'h3000_0000, 32'h4000_0000);

    // source B stays on one tile, source A takes a new tile every 64 entries
    b_x = tile_width() * 40;
    b_y = tile_height() * 30;
    index = 0;
    for (int group = 0; group < 320; group++) begin
      index_a = group == 0 ? 0 : group - 1;
      tile_x = tile_width() * (index_a % (2048 / tile_width()));
      tile_y = tile_height() * (20 + index_a / (2048 / tile_width()));
      for (int i = 0; i < 64; i++) begin
        e = make_entry(coordinate(tile_x + i % (tile_width() - 1), random_range(1, 31)),
                       coordinate(tile_y + (i / 8) % (tile_height() - 1), random_range(1, 31)),
                       coordinate(b_x + random_range(0, tile_width() - 2), random_range(0, 31)),
                       coordinate(b_y + random_range(0, tile_height() - 2), random_range(0, 31)),
                       group == 0 ? 0 : random_range(1, 255), index_a % 4, 2);
        e.first = index == 0;
        e.last = index % 1280 == 1279;
        send_entry(e);
        index++;
      end
    end

    wait_idle(60000);
    sustained = last_pixel_cycle - first_handshake_cycle;
    if (reads_issued != 320 * bursts_per_tile())
      fail($sformatf("%0d tile misses, the workload has 320", reads_issued / bursts_per_tile()));
    $display("FIGURE sustained_cycles %0d", sustained);
    report_latency(1'b1);
  endtask

  task automatic test_hit_latency();
    send_colors(60);
    start_frame();
    send_window_entries(200, 100, 115, 200, 215, 1, 3, 10);
    wait_idle(5000);

    // warm: random gaps, short pixel-port stalls
    lut_gap_percent = 30;
    send_window_entries(3000, 100, 115, 200, 215, 1, 3, 10);
    while (beat_queue.size() > 0) begin
      run_cycles(random_range(30, 60));
      pix_stall_left = random_range(1, 5);
    end
    wait_idle(5000);

    // back-to-back hits after each stall
    lut_gap_percent = 0;
    for (int stall = 1; stall <= 5; stall++) begin
      send_window_entries(100, 100, 115, 200, 215, 1, 3, 0);
      run_cycles(40);
      pix_stall_left = stall;
      wait_idle(2000);
    end
    report_latency(1'b1);
  endtask

  task automatic test_backpressure();
    lut_gap_percent = 40;
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 60;
    ar_ready_percent = 70;
    r_gap_percent = 20;
    send_colors(30);
    // each line moves the window by one tile column
    for (int line = 0; line < 10; line++)
      send_line(random_range(40, 160), 300 + 8 * line, 323 + 8 * line, 500, 523, line == 0, 1, 2);
    wait_idle(60000);

    // full-rate entries into a slow pixel port
    lut_gap_percent = 0;
    pix_ready_percent = 25;
    send_line(300, 300, 315, 500, 515, 1'b0, 0, 1);
    wait_idle(20000);
    report_latency(1'b0);
  endtask

  // entries planned against a copy of the cache model, so the bench knows the
  // victim slot before the entry is sent
  function automatic int send_planned(inout cache_t plan, input entry_t e);
    fetch_t [7:0] fetches;
    send_entry(e);
    return cache_lookup(plan, e, fetches);
  endfunction

  function automatic entry_t victim_entry(cache_t plan, int slot, int straddle, logic [15:0] xb, logic [15:0] yb);
    int x;
    int y;
    x = tile_width() * int'(plan.tag[0][slot][7:0]) + random_range(0, tile_width() - 2);
    y = tile_height() * int'(plan.tag[0][slot][16:8]) + random_range(0, tile_height() - 2);
    if (straddle != 0)
      y = tile_height() * int'(plan.tag[0][slot][16:8]) + tile_height() - 1;
    return make_entry(coordinate(x, random_range(1, 31)), coordinate(y, random_range(1, 31)), xb, yb,
                      random_range(1, 255), int'(plan.tag[0][slot][18:17]), 1);
  endfunction

  task automatic test_victim();
    entry_t e;
    cache_t plan;
    int slot;
    int fresh;
    int misses;
    int straddles;
    logic [15:0] xb;
    logic [15:0] yb;

    // every slot of source A holds one tile, source B sits on one tile
    send_colors(50);
    xb = coordinate(tile_width() * 56 + 1, 3);
    yb = coordinate(tile_height() * 112 + 1, 4);
    for (int t = 0; t < TILE_SLOTS; t++) begin
      e = make_entry(coordinate(tile_width() * t + 2, 5), coordinate(tile_height() * 50 + 1, 9), xb, yb, 100, 0, 1);
      e.first = t == 0;
      send_entry(e);
    end
    wait_idle(5000);
    plan = cache;

    // hits on the slot that the next miss evicts, the miss right behind them
    fresh = 0;
    straddles = 0;
    for (int round = 0; round < 96; round++) begin
      if (round == 48) begin
        wait_idle(20000);
        lut_gap_percent = 20;
        pix_mode = PIX_RANDOM;
        pix_ready_percent = 70;
      end
      slot = int'(plan.pointer[0]);
      for (int hits = 0; hits <= round % 3; hits++) begin
        e = victim_entry(plan, slot, 0,
                         coordinate(tile_width() * 56 + random_range(0, tile_width() - 2), random_range(0, 31)),
                         coordinate(tile_height() * 112 + random_range(0, tile_height() - 2), random_range(0, 31)));
        if (send_planned(plan, e) != 0)
          fail("victim run: planned hit misses");
      end

      // every fourth miss also needs the victim tile, which moves the victim on
      e = victim_entry(plan, slot, 1, xb, yb);
      if (round % 4 == 3 && find_slot(plan, 0, tile_of(e.camera_a, int'(e.xa[15:5]), int'(e.ya[15:5]) + 1)) < 0) begin
        straddles++;
      end else begin
        e = make_entry(coordinate(tile_width() * (fresh % 200) + random_range(0, tile_width() - 2), random_range(0, 31)),
                       coordinate(tile_height() * (100 + fresh / 200) + 1, random_range(0, 31)), xb, yb,
                       random_range(1, 255), 0, 1);
        fresh++;
      end
      misses = send_planned(plan, e);
      if (misses != 1)
        fail($sformatf("victim run: planned one miss, model has %0d", misses));
      if (round % 8 == 7)
        wait_idle(5000);
    end
    wait_idle(20000);
    if (straddles < 10)
      fail("victim run: too few misses that share the victim tile");
    report_latency(1'b0);
  endtask

  task automatic test_four_tiles();
    entry_t e;
    int tx;
    int ty;
    send_colors(30);
    start_frame();
    lut_gap_percent = 10;
    for (int i = 0; i < 30; i++) begin
      tx = 8 * random_range(10, 40) + 7;
      ty = 8 * random_range(10, 40) + 7;
      e = make_entry(coordinate(tx, random_range(1, 31)), coordinate(ty, random_range(1, 31)),
                     coordinate(i % 3 == 0 ? tx : tx + 8, random_range(1, 31)),
                     coordinate(i % 3 == 0 ? ty : ty - 8, random_range(1, 31)),
                     random_range(1, 255), random_range(0, 3), random_range(0, 3));
      send_entry(e);

      // neighbours of the corner: one, two or three new tiles
      e = make_entry(coordinate(tx + 8, random_range(1, 31)), coordinate(ty, random_range(1, 31)),
                     coordinate(tx, random_range(1, 31)), coordinate(ty + 8, 0),
                     random_range(1, 255), random_range(0, 3), random_range(0, 3));
      send_entry(e);
    end
    wait_idle(40000);

    pix_mode = PIX_RANDOM;
    pix_ready_percent = 50;
    for (int i = 0; i < 20; i++) begin
      tx = 8 * random_range(0, 255) + 7;
      ty = 8 * random_range(0, 254) + 7;
      e = make_entry(coordinate(tx, random_range(1, 31)), coordinate(ty, random_range(1, 31)),
                     coordinate(tx, random_range(1, 31)), coordinate(ty, random_range(1, 31)),
                     random_range(0, 255), 1, 1);
      send_entry(e);
    end
    wait_idle(30000);
  endtask

  task automatic test_first_frame();
    entry_t e;
    lut_gap_percent = 0;
    for (int i = 0; i < 200; i++) begin
      e = make_entry(random_coordinate(0, 2047), random_coordinate(0, 2047),
                     coordinate(random_range(600, 631), 0), coordinate(random_range(700, 731), 0),
                     0, random_range(0, 3), random_range(0, 3));
      e.first = i == 0;
      send_entry(e);
    end
    wait_idle(30000);

    // zero fractions on source A, w = 0 on every fourth entry
    for (int i = 0; i < 200; i++) begin
      e = make_entry(coordinate(random_range(600, 615), 0), coordinate(random_range(700, 715), 0),
                     coordinate(random_range(600, 615), i % 2 == 0 ? 0 : random_range(1, 31)),
                     coordinate(random_range(700, 715), i % 3 == 0 ? 0 : random_range(1, 31)),
                     i % 4 == 0 ? 0 : random_range(1, 255), 2, 3);
      send_entry(e);
    end
    wait_idle(30000);
    report_latency(1'b0);
  endtask

  task automatic test_edges();
    entry_t e;
    logic [15:0] values [6];
    values = '{16'h0000, 16'hffdf, 16'hffff, 16'hffe0, 16'hffc0, 16'h0021};

    // one frame at the top of the address space, so a read past it wraps to zero
    send_colors(30);
    send_bases(32'h0000_0000, 32'h7fff_ff00, 32'hff00_0000, 32'h00ff_00c3);
    start_frame();
    foreach (values[i])
      foreach (values[j]) begin
        e = make_entry(values[i], values[j], values[j], values[i], random_range(0, 255), i % 4, (i + j) % 4);
        send_entry(e);
        e = make_entry(values[j], values[5 - i], values[5 - j], values[i], 0, 2, 2);
        send_entry(e);
        e = make_entry(values[i], values[j], values[i], values[j], 255, j % 4, 2);
        send_entry(e);
      end
    wait_idle(40000);

    lut_gap_percent = 20;
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 70;
    for (int i = 0; i < 150; i++) begin
      e = make_entry(values[random_range(0, 5)], values[random_range(0, 5)], values[random_range(0, 5)],
                     values[random_range(0, 5)], random_range(0, 255), random_range(0, 3), random_range(0, 3));
      send_entry(e);
    end
    wait_idle(40000);
  endtask

  task automatic test_bist();
    entry_t e;
    int start;

    // traffic with misses, then BIST during a refill
    send_colors(30);
    start_frame();
    send_window_entries(200, 200, 221, 300, 321, 0, 1, 0);
    start = cycle;
    while (reads_issued < 6 && cycle - start < 20000)
      step();
    while (bursts.size() == 0 || bursts[0].beat < 5) begin
      if (cycle - start > 20000) begin
        fail("no refill seen");
        break;
      end
      step();
    end
    bist_enter(3000);
    bist_march(20);
    bist_exit();
    wait_idle(30000);

    // the old tiles were invalidated at exit, the same window is fetched again
    send_window_entries(100, 200, 221, 300, 321, 0, 1, 0);
    wait_idle(20000);

    // BIST while an entry waits on a four-tile footprint in both sources
    e = make_entry(coordinate(8 * 70 + 7, 3), coordinate(8 * 80 + 7, 29), coordinate(8 * 90 + 7, 30),
                   coordinate(8 * 91 + 7, 1), 77, 2, 3);
    send_entry(e);
    send_window_entries(20, 200, 220, 300, 320, 0, 1, 0);
    start = cycle;
    while (reads_issued == 0 || bursts.size() == 0) begin
      if (cycle - start > 2000) begin
        fail("four-tile refill not started");
        break;
      end
      step();
    end
    bist_enter(3000);
    bist_march(6);
    bist_exit();
    wait_idle(30000);

    // BIST requested around the handshake of a lone hit after an idle pipeline;
    // the hit reads other quads than the warming entry, so a blocked SRAM read
    // cannot leave the right data on DOUT by chance
    for (int offset = 0; offset < 6; offset++) begin
      e = make_entry(coordinate(1000, 9), coordinate(1200, 20), coordinate(1304, 31), coordinate(1400, 1), 99, 1, 2);
      send_entry(e);
      wait_idle(2000);
      run_cycles(8);
      e = make_entry(coordinate(1002 + offset % 3, 9), coordinate(1204, 20), coordinate(1300 + offset % 2, 31),
                     coordinate(1404, 1), 99, 1, 2);
      send_entry(e);
      run_cycles(offset);
      bist_enter(2000);
      bist_march(1);
      bist_exit();
    end
    wait_idle(5000);

    // BIST from idle, then traffic again
    bist_enter(100);
    bist_march(4);
    bist_exit();
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 60;
    lut_gap_percent = 30;
    send_window_entries(200, 200, 230, 300, 330, 1, 0, 10);
    wait_idle(30000);

    // mbist_en falls again while a refill is open: nothing is switched, and
    // the tiles fetched before stay valid, so the same window hits afterwards
    send_window_entries(60, 400, 410, 400, 405, 2, 3, 0);
    start = cycle;
    while (bursts.size() == 0 && cycle - start < 2000)
      step();
    if (bursts.size() == 0)
      fail("no refill open for the cancelled BIST request");
    mbist_en = 1'b1;
    run_cycles(2);
    mbist_en = 1'b0;
    for (int k = 0; k < 40; k++) begin
      if (now_seen.mbist_ready)
        fail("mbist_ready rose for a request cancelled before the drain");
      step();
    end
    wait_idle(30000);
    start = reads_issued;
    send_window_entries(60, 400, 410, 400, 405, 2, 3, 0);
    wait_idle(30000);
    if (reads_issued != start)
      fail("tiles refetched after a cancelled BIST request");
  endtask

  task automatic test_config();
    logic [8:0][10:0] extreme;
    int saved_generation;
    entry_t e;
    int x_low;
    int y_low;
    int first;
    int beats;
    int spacing;

    // unaligned bases: only bits [31:8] count
    send_colors(60);
    send_bases(32'h4000_0080, 32'h4000_0008, 32'h1234_56ff, 32'h0000_0f80);
    send_line(200, 500, 519, 600, 619, 1'b1, 0, 1);
    send_line(200, 500, 519, 600, 619, 1'b0, 2, 3);
    wait_idle(30000);

    // extreme gains and coefficients, saturation at both ends
    for (int k = 0; k < 9; k++)
      extreme[k] = (k % 2 == 0) ? 11'h3ff : 11'h400;
    send_color(0, 1023, extreme);
    for (int k = 0; k < 9; k++)
      extreme[k] = (k % 4 == 0) ? 11'h3ff : 11'h000;
    send_color(1, 1023, extreme);
    for (int k = 0; k < 9; k++)
      extreme[k] = (k % 4 == 0) ? 11'h400 : 11'h3ff;
    send_color(2, 0, extreme);
    send_color(3, 256, identity_matrix());
    send_line(200, 500, 519, 600, 619, 1'b1, 0, 1);
    send_line(200, 500, 519, 600, 619, 1'b0, 2, 3);
    wait_idle(30000);

    // a base beat in the middle of a line moves that camera for both sources
    send_line(100, 500, 519, 600, 619, 1'b1, 0, 0);
    send_base(0, 32'h5000_0040);
    send_line(100, 500, 519, 600, 619, 1'b0, 0, 0);
    send_color(0, 300, random_matrix(100));
    send_line(100, 500, 519, 600, 619, 1'b0, 0, 1);
    wait_idle(30000);

    // a new camera image under the same base: the next frame start must refetch
    saved_generation = int'(generation);
    send_line(150, 500, 515, 600, 615, 1'b1, 1, 2);
    wait_idle(30000);
    generation = generation + 1;
    send_line(150, 500, 515, 600, 615, 1'b1, 1, 2);
    wait_idle(30000);
    if (int'(generation) == saved_generation)
      fail("image generation not changed");

    // configuration beats right behind a hit, inside one warm tile per source
    x_low = tile_width() * 31;
    y_low = tile_height() * 75;
    send_line(40, x_low, x_low + tile_width() - 1, y_low, y_low + tile_height() - 1, 1'b1, 0, 1);
    wait_idle(30000);
    for (int round = 0; round < 8; round++) begin
      first = entries_accepted;
      beats = 1 + round % 2;
      for (int k = 0; k <= beats + 1; k++) begin
        if (k == 0 || k == beats + 1) begin
          e = make_entry(random_coordinate(x_low, x_low + tile_width() - 1),
                         random_coordinate(y_low, y_low + tile_height() - 1),
                         random_coordinate(x_low, x_low + tile_width() - 1),
                         random_coordinate(y_low, y_low + tile_height() - 1), random_range(0, 255), 0, 1);
          send_entry(e);
        end else if ((round + k) % 3 == 0) begin
          send_base(1 + k, random32());
        end else begin
          send_color(round % 3, random_range(128, 512), random_matrix(200));
        end
      end
      wait_idle(2000);

      // the first beat is written CONFIG_WAIT cycles after it is loaded, each
      // further one an edge later, and the next entry is loaded at that edge
      spacing = presented_history[(first + 1) % HISTORY] - presented_history[first % HISTORY];
      if (!hit_history[first % HISTORY] || !hit_history[(first + 1) % HISTORY])
        fail($sformatf("configuration timing: entry %0d or %0d misses", first, first + 1));
      else if (spacing != CONFIG_WAIT + beats)
        fail($sformatf("entry %0d behind %0d configuration beats presented %0d cycles after entry %0d, expected %0d",
                       first + 1, beats, spacing, first, CONFIG_WAIT + beats));
    end

    // a color beat behind a stream of hits, with the pixel port stalled for one to three cycles at an
    // offset swept across its arrival, so that the credits run out at the edge that takes it
    for (int round = 0; round < 48 * 3; round++) begin
      for (int k = 0; k < 61; k++) begin
        if (k == 30) begin
          send_color(round % 4, random_range(128, 512), random_matrix(200));
        end else begin
          e = make_entry(random_coordinate(x_low, x_low + tile_width() - 1),
                         random_coordinate(y_low, y_low + tile_height() - 1),
                         random_coordinate(x_low, x_low + tile_width() - 1),
                         random_coordinate(y_low, y_low + tile_height() - 1), random_range(0, 255), 0, 1);
          send_entry(e);
        end
      end
      run_cycles(round / 3);
      pix_stall_left = round % 3 + 1;
      wait_idle(2000);
    end
    if (configs_at_limit == 0)
      fail("no configuration beat arrived as the credits ran out");
    $display("note: %0d configuration beats arrived as the credits ran out", configs_at_limit);

    // configuration beats between irregular traffic
    lut_gap_percent = 30;
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 60;
    for (int frame = 0; frame < 4; frame++) begin
      send_color(random_range(0, 3), random_range(0, 1023), random_matrix(600));
      send_base(random_range(0, 3), random32());
      send_line(120, 500, 519, 600, 619, 1'b1, random_range(0, 3), random_range(0, 3));
      send_color(random_range(0, 3), random_range(0, 1023), random_matrix(300));
      send_line(120, 500, 519, 600, 619, 1'b0, random_range(0, 3), random_range(0, 3));
    end
    wait_idle(60000);
  endtask

  // one texel of source B at w = 0, so the entry needs exactly one tile
  function automatic entry_t texel_entry(int x, int y, int camera, bit first);
    entry_t e;
    e = make_entry(coordinate(random_range(0, 2046), 0), coordinate(random_range(0, 2046), 0), coordinate(x, 0),
                   coordinate(y, 0), 0, random_range(0, 3), camera);
    e.first = first;
    return e;
  endfunction

  function automatic logic [31:0] tile_burst(int camera, int x, int y, int burst);
    return burst_address(frame_base(configuration, 2'(camera)), tile_of(2'(camera), x, y), burst);
  endfunction

  // an error response on one beat of the refill of the tile that holds texel (x, y)
  function automatic void plan_error(int camera, int x, int y, int burst, int beat, logic [1:0] response);
    planned_error_t p;
    p.address = tile_burst(camera, x, y, burst);
    p.beat = beat;
    p.response = response;
    planned_errors.push_back(p);
  endfunction

  function automatic int frame_starts_open();
    int count;
    count = frame_starts.size();
    foreach (beat_queue[i])
      if (!beat_queue[i].tuser[1] && beat_queue[i].tuser[0])
        count++;
    if (s_axis_lut_tvalid && !s_axis_lut_tuser[1] && s_axis_lut_tuser[0])
      count++;
    return count;
  endfunction

  // a frame start offered to an idle block, so its frame edge is the edge after its handshake
  task automatic start_idle_frame(int x, int y);
    wait_idle(20000);
    run_cycles(4);
    start_immediate = 1'b1;
    send_entry(texel_entry(x, y, 1, 1'b1));
  endtask

  // waits for the edges of the frames started so far, then checks the flag of the last one
  task automatic check_frame_flag(logic value, string what);
    int start;
    start = cycle;
    while (frame_starts_open() > 0 && cycle - start < 20000)
      step();
    if (frame_starts_open() > 0)
      fail($sformatf("frame edge not seen in %0d cycles", cycle - start));
    else if (now_seen.status_rd_err !== value || shown_error() !== value)
      fail($sformatf("status_rd_err %0b in frame %0d, model %0b, expected %0b after %s", now_seen.status_rd_err,
                     frames_shown, shown_error(), value, what));
  endtask

  task automatic test_error();
    int row;
    int start;
    int request;
    int accepted;
    logic flag_before;

    send_colors(30);
    start_frame();
    send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
    wait_idle(20000);
    if (status_rd_err)
      fail("status_rd_err set before any error");

    // slave error on the sixth beat of the next refill
    error_request_beat = 5;
    error_request_response = 2'b10;
    send_window_entries(150, 340, 360, 300, 320, 0, 1, 0);
    wait_idle(20000);
    if (error_beat_cycle < 0)
      fail("no error response was given");
    run_cycles(20);
    if (status_rd_err)
      fail("status_rd_err set in the frame of its error");

    // decode error on the last beat of the first refill of the next frame
    error_request_beat = burst_length() - 1;
    error_request_response = 2'b11;
    start_frame();
    send_window_entries(150, 380, 400, 300, 320, 2, 3, 0);
    check_frame_flag(1'b1, "a slave error in the frame before");

    // errors in two frames in a row keep the flag high across the frame edge
    row = 8 * 60 + 2;
    start_idle_frame(16 * 20 + 5, row);
    send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
    check_frame_flag(1'b1, "a decode error in the frame before");

    start_idle_frame(16 * 21 + 5, row);
    send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
    check_frame_flag(1'b0, "a frame without error");

    // the last refill of a frame fails on its last beat, and the first entry of
    // the next frame waits right behind that entry
    wait_idle(20000);
    plan_error(1, 16 * 30 + 5, row + 8, bursts_per_tile() - 1, burst_length() - 1, 2'b10);
    send_entry(texel_entry(16 * 30 + 5, row + 8, 1, 1'b0));
    send_entry(texel_entry(16 * 31 + 5, row + 8, 1, 1'b1));
    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
    check_frame_flag(1'b1, "an error in the last refill of the frame before");
    if (last_start_accepted >= last_error_beat_cycle)
      fail("error run: the frame start was not accepted before the failing beat of the frame before");

    start_idle_frame(16 * 22 + 5, row);
    check_frame_flag(1'b0, "a frame without error");

    // BIST entry waits for a failing refill, whose error counts to the frame in progress
    plan_error(1, 16 * 40 + 5, row + 16, 1, burst_length() - 2, 2'b10);
    send_entry(texel_entry(16 * 40 + 5, row + 16, 1, 1'b0));
    start = cycle;
    while (!(bursts.size() > 0 && bursts[0].address == tile_burst(1, 16 * 40 + 5, row + 16, 0) && bursts[0].beat >= 3)) begin
      if (cycle - start > 2000) begin
        fail("error run: failing refill not started");
        break;
      end
      step();
    end
    start = cycle;
    bist_enter(3000);
    if (last_error_beat_cycle <= start)
      fail("error run: the failing beat came before the BIST request");
    bist_march(4);
    bist_exit();
    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
    start_idle_frame(16 * 23 + 5, row);
    check_frame_flag(1'b1, "an error during BIST entry in the frame before");

    // BIST between frames keeps the flag at 1 and the error of the frame in progress
    plan_error(1, 16 * 41 + 5, row + 16, 0, 0, 2'b10);
    send_entry(texel_entry(16 * 41 + 5, row + 16, 1, 1'b0));
    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
    wait_idle(20000);
    bist_enter(3000);
    bist_march(4);
    bist_exit();
    start_idle_frame(16 * 24 + 5, row);
    check_frame_flag(1'b1, "an error in the frame before, ahead of BIST");

    // and keeps a frame without error at 0
    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
    wait_idle(20000);
    bist_enter(3000);
    bist_march(4);
    bist_exit();
    start_idle_frame(16 * 25 + 5, row);
    check_frame_flag(1'b0, "BIST in a frame without error");

    // reset clears the flag and the error of the frame in progress
    plan_error(1, 16 * 42 + 5, row + 16, 1, 7, 2'b11);
    send_entry(texel_entry(16 * 42 + 5, row + 16, 1, 1'b0));
    start_idle_frame(16 * 26 + 5, row);
    check_frame_flag(1'b1, "a decode error in the frame before");
    plan_error(1, 16 * 43 + 5, row + 16, 0, 9, 2'b10);
    send_entry(texel_entry(16 * 43 + 5, row + 16, 1, 1'b0));
    wait_idle(20000);
    run_cycles(20);
    apply_reset(2);
    run_cycles(3);
    if (status_rd_err)
      fail("status_rd_err not cleared by reset");
    start_frame();
    send_window_entries(100, 300, 320, 300, 320, 0, 1, 0);
    check_frame_flag(1'b0, "a reset with no entry before the frame start");
    wait_idle(20000);
    run_cycles(10);
    if (status_rd_err)
      fail("status_rd_err set after reset without an error");
    start_idle_frame(16 * 20 + 5, row);
    check_frame_flag(1'b0, "a frame without error");

    // after a reset the stream begins in mid-frame, and that frame has the error
    wait_idle(20000);
    apply_reset(2);
    plan_error(1, 16 * 44 + 5, row + 16, 1, 0, 2'b10);
    send_entry(texel_entry(16 * 50 + 5, row + 16, 1, 1'b0));
    send_entry(texel_entry(16 * 44 + 5, row + 16, 1, 1'b0));
    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
    wait_idle(20000);
    if (status_rd_err)
      fail("status_rd_err set before the first frame start after reset");
    start_idle_frame(16 * 20 + 5, row);
    send_window_entries(50, 300, 320, 300, 320, 0, 1, 0);
    check_frame_flag(1'b1, "an error before the first frame start after reset");
    start_idle_frame(16 * 21 + 5, row);
    check_frame_flag(1'b0, "a frame without error");

    // a frame with an error, then one without, so the flag falls at the next frame edge
    plan_error(1, 16 * 45 + 5, row + 16, 0, 3, 2'b10);
    send_entry(texel_entry(16 * 45 + 5, row + 16, 1, 1'b0));
    start_idle_frame(16 * 27 + 5, row);
    check_frame_flag(1'b1, "an error in the frame before");

    // BIST requested while a first entry waits in the entry register behind a
    // refill. mbist_en is raised once that refill is open, so the frame start
    // is loaded before the request blocks the entry register.
    wait_idle(20000);
    plan_error(1, 16 * 47 + 5, row + 16, bursts_per_tile() - 1, burst_length() - 1, 2'b10);
    send_entry(texel_entry(16 * 46 + 5, row + 16, 1, 1'b0));
    send_entry(texel_entry(16 * 47 + 5, row + 16, 1, 1'b1));
    start = cycle;
    while (!(frame_starts.size() > 0 && bursts.size() > 0 &&
             bursts[0].address == tile_burst(1, 16 * 46 + 5, row + 16, 0))) begin
      if (cycle - start > 2000) begin
        fail("error run: no refill open ahead of the waiting frame start");
        break;
      end
      step();
    end
    request = cycle;
    accepted = last_start_accepted;
    flag_before = now_seen.status_rd_err;
    bist_enter(3000);
    $display("note: frame start accepted at %0d, mbist_en sampled at %0d, frame edge %0d, failing beat %0d, mbist_ready %0d",
             accepted, request + 1, last_frame_edge, last_error_beat_cycle, bist_ready_cycle);
    if (accepted < 0 || accepted > request)
      fail("error run: the frame start was not accepted before mbist_en was sampled");
    if (frame_starts.size() != 0 || last_frame_edge <= request + 1 || last_frame_edge >= bist_ready_cycle)
      fail("error run: the frame edge did not fall while BIST entry waited");
    if (planned_errors.size() != 0 || last_error_beat_cycle <= last_frame_edge ||
        last_error_beat_cycle >= bist_ready_cycle)
      fail("error run: the failing beat of the new frame was not taken before mbist_ready rose");
    if (expected.size() != 0)
      fail($sformatf("error run: %0d entries held across BIST mode", expected.size()));
    if (!flag_before || now_seen.status_rd_err)
      fail("error run: status_rd_err did not fall at the frame edge during BIST entry");
    bist_march(4);
    bist_exit();
    start_idle_frame(16 * 28 + 5, row);
    check_frame_flag(1'b1, "an error in the first refill of a frame that BIST entry waited for");
    start_idle_frame(16 * 29 + 5, row);
    check_frame_flag(1'b0, "a frame without error");
  endtask

  // the first beat after a reset waits at the port as the block leaves reset
  function automatic void check_first_beat();
    if (!beat_at_first_edge)
      fail("reset run: no beat waiting when s_axis_lut_tready first rose after the reset");
  endfunction

  task automatic test_reset();
    real phases [5];
    int start;
    int target_beat;
    int macro;
    int kept_macros [16];
    int kept_addresses [16];
    int tx;
    int ty;
    entry_t e;

    // offsets from a falling edge in periods, with the rising edge at 0.5
    phases = '{0.0, 0.15, 0.35, 0.65, 0.85};

    // mid-traffic, in a chosen R beat of a refill or at a random cycle. colors and
    // bases are written first, because they must read as reset values afterwards.
    for (int round = 0; round < 6; round++) begin
      send_colors(30);
      if (round % 3 == 0)
        send_bases(32'h1100_0000, 32'h2200_0000, 32'h3300_0000, 32'h4400_0000);
      start_frame();
      lut_gap_percent = round % 2 == 0 ? 0 : 30;
      pix_mode = round % 3 == 2 ? PIX_RANDOM : PIX_ALWAYS;
      pix_ready_percent = 40;
      send_window_entries(300, 600 + 40 * round, 620 + 40 * round, 100, 120, round % 4, 3 - round % 4, 5);

      start = cycle;
      if (round % 2 == 0) begin
        target_beat = random_range(0, burst_length() - 1);
        while (!(m_axi_rvalid && bursts.size() > 0 && bursts[0].beat == target_beat) && cycle - start < 20000)
          step();
      end else begin
        run_cycles(random_range(20, 400));
      end
      pulse_reset(phases[round % 5] * period_ns, 2);
      if (reset_entries == 0)
        fail("reset run: no entry in flight at the reset");
      if (round % 2 == 0 && reset_beats == 0)
        fail("reset run: no R beat due at the reset");

      // in odd rounds only the reset invalidates the tiles, and the new image
      // shows any tile that survived it
      if (round % 2 == 0)
        start_frame();
      else
        generation++;
      send_window_entries(150, 600, 620, 100, 120, 1, 2, 5);
      wait_idle(30000);
      check_first_beat();
    end

    // the block alone, with hits in flight and no refill open
    for (int round = 0; round < 3; round++) begin
      pix_mode = PIX_RANDOM;
      pix_ready_percent = 50;
      lut_gap_percent = 10 * round;
      send_window_entries(40, 600, 615, 100, 115, 1, 2, 0);
      wait_idle(20000);
      send_window_entries(200, 600, 615, 100, 115, 1, 2, 0);
      run_cycles(random_range(20, 80));
      start = cycle;
      while (!(bursts.size() == 0 && reads_expected.size() == 0 && s_axis_lut_tvalid) && cycle - start < 5000)
        step();
      pulse_reset(phases[round] * period_ns, 2, 1'b1);
      if (reset_entries == 0)
        fail("reset run: no entry in flight at a reset of the block alone");
      if (!reset_beat_offered || !s_axis_lut_tvalid)
        fail("reset run: no beat held through a reset of the block alone");
      generation++;
      wait_idle(30000);
      check_first_beat();
    end

    // a second reset before, at and after the edge at which the block leaves the first
    for (int gap = 1; gap <= 3; gap++) begin
      pix_mode = PIX_ALWAYS;
      lut_gap_percent = 0;
      start_frame();
      send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
      run_cycles(random_range(20, 200));
      pulse_reset(phases[1] * period_ns, 2);
      send_window_entries(20, 600, 615, 100, 115, 1, 2, 0);
      run_cycles(gap);
      pulse_reset(phases[2] * period_ns, 2);
      generation++;
      send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
      wait_idle(20000);
      check_first_beat();
    end

    // pixels waiting in the output FIFO behind a stalled pixel port, credits used up
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 0;
    start_frame();
    send_window_entries(60, 600, 615, 100, 115, 1, 2, 0);
    start = cycle;
    while (!(bursts.size() == 0 && reads_expected.size() == 0 && cycle - last_progress_cycle > 40) &&
           cycle - start < 5000)
      step();
    pulse_reset(phases[2] * period_ns, 2);
    if (reset_fifo_pixels < 2)
      fail($sformatf("reset run: %0d pixels in the output FIFO at the reset", reset_fifo_pixels));
    pix_mode = PIX_ALWAYS;
    generation++;
    send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
    wait_idle(20000);
    check_first_beat();

    // BIST mode, with writes over the cached tiles and no frame start afterwards
    bist_enter(500);
    for (int k = 0; k < 40; k++)
      bist_cycle(k % 8, 1, random_range(0, 255), random32(), '1, 0, 0, 0, 0);
    macro = random_range(0, 7);
    bist_drive(macro, 1, random_range(0, 255), random32(), '1, 1, random_range(0, 255), random32(), '1);
    pulse_reset(phases[3] * period_ns, 2);
    if (!reset_in_bist)
      fail("reset run: BIST mode not active at the reset");
    send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
    wait_idle(20000);
    check_first_beat();

    // words written in BIST mode are kept through a reset
    bist_enter(500);
    for (int k = 0; k < 16; k++) begin
      kept_macros[k] = random_range(0, 7);
      kept_addresses[k] = 16 * k + random_range(0, 15);
      if (k % 2 == 0)
        bist_cycle(kept_macros[k], 1, kept_addresses[k], random32(), '1, 0, 0, 0, 0);
      else
        bist_cycle(kept_macros[k], 0, 0, 0, 0, 1, kept_addresses[k], random32(), '1);
    end
    bist_pins_idle();
    run_cycles(3);
    pulse_reset(phases[4] * period_ns, 2);
    run_cycles(3);
    bist_enter(500);
    for (int k = 0; k < 16; k++) begin
      if (k % 3 == 0)
        bist_cycle(kept_macros[k], 0, 0, 0, 0, 2, kept_addresses[k], 0, 0);
      else
        bist_cycle(kept_macros[k], 2, kept_addresses[k], 0, 0, 0, 0, 0, 0);
    end
    bist_pins_idle();
    run_cycles(BIST_READ_LATENCY + 2);
    if (bist_reads.size() != 0)
      fail("reset run: BIST reads left unchecked");
    bist_exit();
    wait_idle(20000);

    // random traffic of random length, with a BIST request in some rounds
    for (int round = 0; round < 5; round++) begin
      lut_gap_percent = random_range(0, 50);
      pix_mode = chance(50) ? PIX_RANDOM : PIX_ALWAYS;
      pix_ready_percent = random_range(20, 95);
      ar_ready_percent = random_range(30, 100);
      r_gap_percent = random_range(0, 30);
      memory_latency = random_range(2, 40);
      if (chance(60))
        send_colors(random_range(0, 800));
      if (chance(60))
        send_base(random_range(0, 3), random32());
      if (chance(30))
        error_request_beat = random_range(0, burst_length() - 1);
      tx = random_range(0, 250);
      ty = random_range(0, 250);
      start_frame();
      for (int i = random_range(20, 400); i > 0; i--) begin
        e = random_entry(tx, ty, random_range(0, 3), random_range(0, 3));
        e.last = i % 100 == 1;
        send_entry(e);
        if (chance(2))
          send_color(random_range(0, 3), random_range(0, 1023), random_matrix(1023));
      end
      run_cycles(random_range(1, 800));
      if (round % 2 == 1) begin
        mbist_en = 1'b1;
        run_cycles(random_range(1, 60));
      end
      pulse_reset(phases[random_range(0, 4)] * period_ns, 2);

      lut_gap_percent = 0;
      pix_mode = PIX_ALWAYS;
      if (round % 2 == 0)
        start_frame();
      else
        generation++;
      send_window_entries(100, 8 * tx, 8 * tx + 20, 8 * ty, 8 * ty + 20, random_range(0, 3), random_range(0, 3), 5);
      wait_idle(30000);
      check_first_beat();
    end

    // test_mode, with no beat offered, because the read data registers of the
    // netlists take their scan input then
    memory_latency = 20;
    ar_ready_percent = 100;
    r_gap_percent = 0;
    run_cycles(4);
    test_mode = 1'b1;
    pulse_reset(phases[1] * period_ns, 2);
    run_cycles(4);
    test_mode = 1'b0;
    run_cycles(2);
    start_frame();
    send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
    wait_idle(20000);

    // a read error shows in the next frame, and a reset inside a failing refill
    // clears the flag and the error of the frame in progress
    error_request_beat = 2;
    send_window_entries(60, 640, 655, 100, 115, 1, 2, 0);
    wait_idle(20000);
    start_frame();
    send_window_entries(60, 600, 615, 100, 115, 1, 2, 0);
    check_frame_flag(1'b1, "a read error in the frame before");
    error_request_beat = 1;
    send_window_entries(100, 680, 700, 100, 115, 1, 2, 0);
    start = cycle;
    while (!(m_axi_rvalid && bursts.size() > 0 && bursts[0].erroneous && bursts[0].beat == 6) && cycle - start < 5000)
      step();
    if (!(bursts.size() > 0 && bursts[0].erroneous))
      fail("reset run: no failing refill open at the reset");
    pulse_reset(phases[3] * period_ns, 2);
    start_frame();
    send_window_entries(100, 600, 615, 100, 115, 1, 2, 0);
    check_frame_flag(1'b0, "a reset inside a failing refill");
    wait_idle(20000);
    report_latency(1'b0);
  endtask

  // mostly around block (tx, ty), some on block corners anywhere, some at the far edges
  function automatic entry_t random_entry(int tx, int ty, int camera_a, int camera_b);
    int choice;
    choice = random_range(0, 99);
    if (choice < 92)
      return make_entry(random_coordinate(8 * tx, 8 * tx + 20), random_coordinate(8 * ty, 8 * ty + 20),
                        random_coordinate(8 * ty, 8 * ty + 20), random_coordinate(8 * tx, 8 * tx + 20),
                        random_range(0, 255), camera_a, camera_b);
    if (choice < 96)
      return make_entry(coordinate(8 * random_range(0, 255) + 7, random_range(0, 31)),
                        coordinate(8 * random_range(0, 255) + 7, random_range(0, 31)),
                        coordinate(8 * random_range(0, 255) + 7, random_range(0, 31)),
                        coordinate(8 * random_range(0, 255) + 7, random_range(0, 31)),
                        random_range(0, 255), random_range(0, 3), random_range(0, 3));
    return make_entry(16'(random32()) | 16'hffc0, 16'(random32()), 16'(random32()) | 16'hff00,
                      16'(random32()) | 16'hffc0, random_range(0, 255), camera_a, camera_b);
  endfunction

  task automatic test_random();
    entry_t e;
    int tx;
    int ty;
    int camera_a;
    int camera_b;
    for (int frame = 0; frame < 6; frame++) begin
      lut_gap_percent = random_range(0, 50);
      pix_mode = chance(50) ? PIX_RANDOM : PIX_ALWAYS;
      pix_ready_percent = random_range(30, 95);
      ar_ready_percent = random_range(30, 100);
      r_gap_percent = random_range(0, 30);
      memory_latency = random_range(2, 40);
      if (chance(50))
        send_colors(random_range(0, 800));
      if (chance(40))
        send_base(random_range(0, 3), random32());
      if (chance(30)) begin
        wait_idle(40000);
        generation++;
      end
      tx = random_range(0, 250);
      ty = random_range(0, 250);
      camera_a = random_range(0, 3);
      camera_b = random_range(0, 3);
      for (int i = 0; i < 250; i++) begin
        e = random_entry(tx, ty, camera_a, camera_b);
        e.first = i == 0;
        e.last = i % 125 == 124;
        send_entry(e);
        if (chance(1))
          send_color(random_range(0, 3), random_range(0, 1023), random_matrix(1023));
      end
      if (frame == 3)
        error_request_beat = random_range(0, burst_length() - 1);
      while (beat_queue.size() > 200)
        step();
      if (frame == 2) begin
        bist_enter(5000);
        bist_march(3);
        bist_exit();
      end
      if (frame == 5) begin
        run_cycles(random_range(1, 200));
        apply_reset(2);
      end
      if (pix_mode == PIX_RANDOM && chance(50))
        pix_stall_left = random_range(1, 30);
    end
    wait_idle(60000);
    report_latency(1'b0);
  endtask

  // clock

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("note: clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained_workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state = texel_hash(32'(seed), 32'(test_name.len())) | 32'h1;
    configuration = config_reset();
    cache = cache_reset();
    foreach (bist_memory[m, a])
      bist_memory[m][a] = '0;
    foreach (lut_ready_history[i]) begin
      lut_ready_history[i] = 1'b0;
      pix_ready_history[i] = 1'b0;
    end

    // the clock runs with rst_n high first, so the synchronizer output is 1 and
    // falls at the reset; from an all-zero start it would never fall and the
    // gated registers with a nonzero reset value would keep 0. the reset has the
    // minimum length, so the netlist runs apply it to a random start state.
    run_cycles(3);
    apply_reset(2);

    case (test_name)
      "sustained_workload": test_sustained_workload();
      "hit_latency":        test_hit_latency();
      "backpressure":       test_backpressure();
      "victim":             test_victim();
      "four_tiles":         test_four_tiles();
      "first_frame":        test_first_frame();
      "edges":              test_edges();
      "bist":               test_bist();
      "config":             test_config();
      "error":              test_error();
      "reset":              test_reset();
      "random":             test_random();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(60000);
    run_cycles(40);
    if (expected.size() != 0 || reads_expected.size() != 0)
      fail("entries or refills left open at the end");
    if (frame_starts.size() != 0)
      fail($sformatf("frame %0d started without its frame edge", frame_starts[0].frame_index));
    if (planned_errors.size() != 0)
      fail($sformatf("planned read error at %08h never read", planned_errors[0].address));
    if (pixels_checked == 0)
      fail("no pixel was checked");
    $display("note: %0d entries, %0d configuration beats, %0d pixels, %0d reads, %0d read beats in %0d cycles",
             entries_accepted, configs_accepted, pixels_checked, reads_issued, beats_returned, cycle);
    if (errors != 0)
      $fatal(1, "BENCH FAIL test=%s %0d errors", test_name, errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
