// ============================================================================
// tsu_tb.sv : self-checking top-level testbench of tsu_top
// ============================================================================
module tsu_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tsu_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          clk;
  logic          rst_n;
  logic          apb_pclk;
  logic          apb_presetn;
  logic [31:0]   smem_req;
  logic [351:0]  smem_addr;
  logic [31:0]   smem_gnt;
  logic [1247:0] smem_rdata;
  logic          fab_valid;
  logic [40:0]   fab_addr;
  logic [1151:0] fab_data;
  logic          fab_credit;
  logic          desc_valid;
  logic [127:0]  desc_data;
  logic          desc_ready;
  logic          desc_done;
  logic [7:0]    desc_done_tag;
  logic          desc_done_error;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic [79:0]   scan_in;
  logic [79:0]   scan_out;

  tsu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .smem_req        (smem_req),
    .smem_addr       (smem_addr),
    .smem_gnt        (smem_gnt),
    .smem_rdata      (smem_rdata),
    .fab_valid       (fab_valid),
    .fab_addr        (fab_addr),
    .fab_data        (fab_data),
    .fab_credit      (fab_credit),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .desc_done       (desc_done),
    .desc_done_tag   (desc_done_tag),
    .desc_done_error (desc_done_error),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tsu_smem_model u_smem (
    .clk        (clk),
    .rst_n      (rst_n),
    .smem_req   (smem_req),
    .smem_addr  (smem_addr),
    .smem_gnt   (smem_gnt),
    .smem_rdata (smem_rdata)
  );

  tsu_fabric_model u_fabric (
    .clk        (clk),
    .rst_n      (rst_n),
    .fab_valid  (fab_valid),
    .fab_credit (fab_credit)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_CREDITS       = 12'h00C;
  localparam logic [11:0] REG_ECC_CORR      = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORR    = 12'h014;
  localparam logic [11:0] REG_DONE_COUNT    = 12'h018;
  localparam logic [11:0] REG_MALFORMED     = 12'h01C;
  localparam logic [31:0] ID_VALUE          = 32'h5453_5501;
  localparam int          LATENCY_LIMIT     = 28;
  localparam int          SNAPSHOT_LIMIT    = 12;
  localparam int          CORE_RESET_CYCLES = 16;
  localparam int          APB_RESET_CYCLES  = 4;
  localparam int          REFUSAL_BATCH     = 24;

  // The slowest refusal batch measured on the RTL took 1,672 cycles (every
  // bank refused in one cycle of three), and the limit keeps about a fifth
  // more. It was set at a third over the 1,469 cycles of the fixed retry
  // schedule. The specification states no completion time under refusals.
  localparam int          REFUSAL_LIMIT     = 2000;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns;
  real    drive_delay_ns;
  longint apb_cycle;

  real full_period_ns;

  initial begin
    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    full_period_ns = period_ns;
    drive_delay_ns = period_ns / 16.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A new period takes effect at the next clock edge
  task automatic set_core_period(real period);
    @(posedge clk);
    period_ns      = period;
    drive_delay_ns = period / 16.0;
  endtask

  real apb_half_ns;
  bit  apb_locked;

  // Locked, apb_pclk runs at exactly 15 clk periods and rises a quarter
  // period after a clk edge, so that both domains meet at the same phase in
  // every trial of a run.
  initial begin
    apb_half_ns = 5.0;
    apb_locked  = 1'b0;
    apb_pclk    = 1'b0;
    forever begin
      if (apb_locked) begin
        @(posedge clk);
        #(period_ns / 4.0);
        apb_pclk = 1'b1;
        repeat (7) @(posedge clk);
        @(negedge clk);
        #(period_ns / 4.0);
        apb_pclk = 1'b0;
        repeat (7) @(posedge clk);
      end else begin
        #(apb_half_ns) apb_pclk = ~apb_pclk;
      end
    end
  end

  initial begin
    cycle     = 0;
    apb_cycle = 0;
  end

  always @(posedge clk)      cycle++;
  always @(posedge apb_pclk) apb_cycle++;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  typedef struct {
    bit           valid;
    logic [127:0] descriptor;
    bit           malformed;
    bit           error;
    int           next_line;
    longint       accept_cycle;
    longint       first_line_cycle;
    longint       last_line_cycle;
    bit           latency_ok;
    longint       order;
    longint       start_cycle;
  } flight_t;

  flight_t      flight        [256];
  line_t        expected      [256][LINES];
  bit           tag_reserved  [256];
  int           tile_reserved [TILES];
  int           address_owner [logic [40:0]];
  logic [127:0] send_queue    [$];
  int           awaiting_done [$];
  int           start_order   [$];
  int           tile_owner    [TILES];
  longint       accept_sequence;
  longint       starts_out_of_order;
  int           start_overtake_worst;
  longint       last_line_seen;
  int           next_tag;
  int           inflight_count;
  bit           presenting;
  int           desc_gap_pct;
  bit           unique_tiles;

  longint accepted_total;
  longint done_total;
  longint done_error_total;
  longint malformed_accepted;
  longint malformed_done;
  longint lines_total;
  longint last_done_cycle;
  longint done_history [4096];
  int     inflight_history [4096];
  longint last_progress;
  bit     stall_watch;

  // Latency
  bit     latency_check;
  longint latency_from_cycle;
  int     latency_worst;
  int     latency_count;

  // Reset tracking of the clk domain
  longint reset_low_cycle;
  longint release_start;
  int     release_cycle;
  bit     first_reset_done;
  bit     core_low;
  bit     check_first_accept;
  longint expect_accept_cycle;

  // Reset tracking of the APB domain
  longint apb_reset_low_cycle;
  bit     apb_first_reset_done;

  // Ready and quiet checks
  bit     idle_quiet;
  bit     reset_value_reported;
  bit     apb_reset_value_reported;

  initial begin
    for (int t = 0; t < 256; t++) begin
      flight[t].valid = 1'b0;
      tag_reserved[t] = 1'b0;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_reserved[t]   = 0;
      tile_active[t]     = 0;
      tile_read_mask[t]  = '0;
      tile_last_read[t]  = -1;
      tile_first_read[t] = -1;
      tile_unique[t]     = 1'b0;
      for (int m = 0; m < 4; m++) tile_mode_count[t][m] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      done_history[i]     = 0;
      inflight_history[i] = 0;
    end
    next_tag            = 0;
    accept_sequence     = 0;
    starts_out_of_order = 0;
    start_overtake_worst = 0;
    last_line_seen      = -1;
    inflight_count      = 0;
    presenting          = 1'b0;
    desc_gap_pct        = 0;
    unique_tiles        = 1'b1;
    accepted_total      = 0;
    done_total          = 0;
    done_error_total    = 0;
    malformed_accepted  = 0;
    malformed_done      = 0;
    lines_total         = 0;
    last_done_cycle     = -1;
    last_progress       = 0;
    stall_watch         = 1'b1;
    latency_check       = 1'b0;
    latency_from_cycle  = 0;
    latency_worst       = -1000;
    latency_count       = 0;
    reset_low_cycle     = -1;
    release_start       = -1;
    release_cycle       = -1;
    first_reset_done    = 1'b0;
    core_low            = 1'b0;
    check_first_accept  = 1'b0;
    expect_accept_cycle = -1;
    apb_reset_low_cycle = -1;
    apb_first_reset_done = 1'b0;
    idle_quiet          = 1'b0;
    reset_value_reported     = 1'b0;
    apb_reset_value_reported = 1'b0;
    tiles_started       = 0;
    last_tile_start     = -1;
    core_in_reset       = 1'b1;
  end

  // ==========================================================================
  // Descriptor generation
  // ==========================================================================
  function automatic int pick_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (next_tag + i) % 256;
      if (!tag_reserved[tag] && !flight[tag].valid) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    fail("bench ran out of tags");
    return 0;
  endfunction

  int tile_range;
  initial tile_range = TILES;

  function automatic int pick_tile();
    int tile;
    tile = $urandom_range(tile_range - 1, 0);
    if (!unique_tiles) return tile;
    for (int i = 0; i < tile_range; i++) begin
      if (tile_reserved[(tile + i) % tile_range] == 0) return (tile + i) % tile_range;
    end
    return tile;
  endfunction

  function automatic logic [15:0] pick_pitch();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 45) return 16'd1;
    if (choice < 55) return 16'd0;
    if (choice < 65) return 16'hFFFF;
    if (choice < 75) return 16'd16;
    return 16'($urandom);
  endfunction

  function automatic logic [40:0] pick_dst();
    logic [40:0] dst;
    dst = {9'($urandom), $urandom};
    if ($urandom_range(9, 0) == 0) dst = 41'h1FF_FFFF_FFF0 + 41'($urandom_range(15, 0));
    return dst;
  endfunction

  // Builds a descriptor with a free tag, a free tile when asked and lines that
  // no other descriptor in flight writes, and reserves them.
  function automatic logic [127:0] new_descriptor(int mode, bit malformed);
    logic [127:0] descriptor;
    logic [40:0]  dst;
    logic [15:0]  pitch;
    bit           clash;
    int           tag;
    int           tile;

    tag  = pick_tag();
    tile = pick_tile();
    for (int attempt = 0; attempt < 100; attempt++) begin
      dst   = pick_dst();
      pitch = pick_pitch();
      descriptor = make_descriptor(2'(mode), 8'(tag), 7'(tile), dst, pitch);
      clash = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        if (address_owner.exists(line_address(descriptor, l))) clash = 1'b1;
      end
      if (!clash) break;
    end
    if (malformed) begin
      descriptor = spoil_descriptor(descriptor);
    end else begin
      for (int l = 0; l < LINES; l++) address_owner[line_address(descriptor, l)] = tag;
      tile_reserved[tile]++;
    end
    tag_reserved[tag] = 1'b1;
    return descriptor;
  endfunction

  function automatic void release_descriptor(logic [127:0] descriptor);
    int tag;
    tag = int'(descriptor[15:8]);
    tag_reserved[tag] = 1'b0;
    if (!descriptor_malformed(descriptor)) begin
      for (int l = 0; l < LINES; l++) begin
        if (address_owner.exists(line_address(descriptor, l))) address_owner.delete(line_address(descriptor, l));
      end
      tile_reserved[int'(descriptor[22:16])]--;
    end
  endfunction

  function automatic void queue_descriptor(int mode, bit malformed);
    send_queue.push_back(new_descriptor(mode, malformed));
  endfunction

  function automatic int outstanding();
    return send_queue.size() + inflight_count;
  endfunction

  // ==========================================================================
  // Descriptor driver
  // ==========================================================================
  initial begin
    desc_valid = 1'b0;
    desc_data  = '0;
  end

  always @(posedge clk) begin
    #(drive_delay_ns);
    if (!presenting && send_queue.size() > 0) begin
      if (!(desc_gap_pct > 0 && $urandom_range(99, 0) < desc_gap_pct)) presenting = 1'b1;
    end
    desc_valid = presenting;
    desc_data  = presenting ? send_queue[0] : {$urandom, $urandom, $urandom, $urandom};
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void accept_descriptor(logic [127:0] descriptor);
    int tag;
    int tile;
    int mode;

    tag  = int'(descriptor[15:8]);
    tile = int'(descriptor[22:16]);
    mode = int'(descriptor[1:0]);
    if (flight[tag].valid) fail($sformatf("bench reused tag 0x%02h while in flight", tag));
    flight[tag].valid            = 1'b1;
    flight[tag].descriptor       = descriptor;
    flight[tag].malformed        = descriptor_malformed(descriptor);
    flight[tag].next_line        = 0;
    flight[tag].accept_cycle     = cycle;
    flight[tag].first_line_cycle = -1;
    flight[tag].last_line_cycle  = -1;
    flight[tag].latency_ok       = 1'b0;
    flight[tag].order         = accept_sequence++;
    flight[tag].start_cycle      = -1;
    inflight_count++;
    accepted_total++;
    if (flight[tag].malformed) begin
      flight[tag].error = 1'b1;
      malformed_accepted++;
      return;
    end

    flight[tag].error = reference_tile(descriptor);
    for (int l = 0; l < LINES; l++) expected[tag][l] = reference_line[l];

    // A tile read by one descriptor alone gives a measurable latency
    if (tile_active[tile] == 0) begin
      tile_read_mask[tile]  = '0;
      tile_last_read[tile]  = -1;
      tile_first_read[tile] = -1;
      tile_unique[tile]     = 1'b1;
      tile_owner[tile]      = tag;
      flight[tag].latency_ok = 1'b1;
      start_order.push_back(tag);
    end else begin
      tile_unique[tile] = 1'b0;
    end
    tile_active[tile]++;
    tile_mode_count[tile][mode]++;
  endfunction

  function automatic void retire_descriptor(int tag);
    int tile;
    tile = int'(flight[tag].descriptor[22:16]);
    if (!flight[tag].malformed) begin
      tile_active[tile]--;
      tile_mode_count[tile][int'(flight[tag].descriptor[1:0])]--;
    end
    release_descriptor(flight[tag].descriptor);
    flight[tag].valid = 1'b0;
    inflight_count--;
  endfunction

  // Queued and running descriptors are dropped by a reset of the clk domain
  function automatic void drop_all();
    int dropped;
    dropped = 0;
    for (int t = 0; t < 256; t++) begin
      if (flight[t].valid) begin
        retire_descriptor(t);
        dropped++;
      end
    end
    awaiting_done.delete();
    start_order.delete();
    if (dropped > 0) $display("[cycle %0d] reset dropped %0d descriptors in flight", cycle, dropped);
  endfunction

  function automatic string describe(int tag);
    logic [127:0] d;
    d = flight[tag].descriptor;
    return $sformatf("tag 0x%02h mode %0d tile %0d dst 0x%011h pitch 0x%04h", tag, d[1:0], d[22:16], d[72:32], d[95:80]);
  endfunction

  function automatic void check_line();
    int          tag;
    int          line;
    int          tile;
    int          latency;
    logic [71:0] got;
    logic [71:0] want;
    int          shown;

    lines_total++;
    last_line_seen = cycle;
    last_progress = cycle;
    if (!address_owner.exists(fab_addr)) begin
      fail($sformatf("fab_valid with fab_addr 0x%011h, which no descriptor in flight writes", fab_addr));
      return;
    end
    tag = address_owner[fab_addr];
    if (!flight[tag].valid) begin
      fail($sformatf("fab_addr 0x%011h belongs to %s, which is not yet accepted", fab_addr, describe(tag)));
      return;
    end
    line = flight[tag].next_line;
    if (line >= LINES) begin
      fail($sformatf("line 17 at fab_addr 0x%011h for %s", fab_addr, describe(tag)));
      return;
    end
    if (line_address(flight[tag].descriptor, line) != fab_addr) begin
      fail($sformatf("out of order: fab_addr 0x%011h, expected line %0d at 0x%011h for %s", fab_addr, line,
                     line_address(flight[tag].descriptor, line), describe(tag)));
    end

    // Words with check bits, poisoned or not
    if (fab_data !== expected[tag][line]) begin
      shown = 0;
      for (int w = 0; w < 16; w++) begin
        got  = fab_data[72 * w +: 72];
        want = expected[tag][line][72 * w +: 72];
        if (got !== want && shown < 4) begin
          string kind;
          kind = (want[71:64] == fab_check(want[63:0])) ? "clean" : "poisoned";
          fail($sformatf("line %0d word %0d of %s: got data 0x%016h check 0x%02h, expected data 0x%016h check 0x%02h (%s)",
                         line, w, describe(tag), got[63:0], got[71:64], want[63:0], want[71:64], kind));
          shown++;
        end
      end
    end

    // First line latency
    if (line == 0) begin
      flight[tag].first_line_cycle = cycle;
      tile = int'(flight[tag].descriptor[22:16]);
      if (flight[tag].latency_ok && tile_unique[tile] && tile_last_read[tile] >= 0) begin
        latency = int'(cycle - tile_last_read[tile]);
        if (latency_check && flight[tag].accept_cycle >= latency_from_cycle) begin
          latency_count++;
          if (latency > latency_worst) latency_worst = latency;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("first line of %s left %0d cycles after the tile's last read word (cycle %0d), limit %0d",
                           describe(tag), latency, tile_last_read[tile], LATENCY_LIMIT));
          end
        end
      end
    end

    flight[tag].next_line++;
    if (flight[tag].next_line == LINES) begin
      flight[tag].last_line_cycle = cycle;
      awaiting_done.push_back(tag);
    end
  endfunction

  function automatic void check_done();
    int tag;
    tag = int'(desc_done_tag);
    last_progress = cycle;
    if (!flight[tag].valid) begin
      fail($sformatf("desc_done with tag 0x%02h, which is not in flight (error %0b)", tag, desc_done_error));
      return;
    end
    if (flight[tag].malformed) begin
      malformed_done++;
      if (desc_done_error !== 1'b1) fail($sformatf("malformed descriptor 0x%032h completed without desc_done_error", flight[tag].descriptor));
      if (flight[tag].next_line != 0) fail($sformatf("malformed descriptor %s wrote %0d lines", describe(tag), flight[tag].next_line));
    end else begin
      if (flight[tag].next_line != LINES) begin
        fail($sformatf("desc_done for %s after %0d of its 16 lines", describe(tag), flight[tag].next_line));
      end else if (cycle - flight[tag].last_line_cycle > 8) begin
        fail($sformatf("desc_done for %s %0d cycles after its last line, limit 8", describe(tag), cycle - flight[tag].last_line_cycle));
      end
      if (desc_done_error !== flight[tag].error) begin
        fail($sformatf("desc_done_error %0b for %s, expected %0b", desc_done_error, describe(tag), flight[tag].error));
      end
    end
    for (int i = 0; i < awaiting_done.size(); i++) begin
      if (awaiting_done[i] == tag) begin
        awaiting_done.delete(i);
        break;
      end
    end
    done_total++;
    last_done_cycle = cycle;
    if (desc_done_error) done_error_total++;
    retire_descriptor(tag);
  endfunction

  // ==========================================================================
  // Monitor of the clk domain
  // ==========================================================================
  always @(negedge clk) begin
    bit quiet;

    // Reset phases
    if (!rst_n) begin
      if (!core_low) begin
        reset_low_cycle      = cycle;
        reset_value_reported = 1'b0;
      end
      core_low      = 1'b1;
      release_start = -1;
      release_cycle = -1;
      core_in_reset = 1'b1;
    end else begin
      if (core_low) begin
        core_low      = 1'b0;
        release_start = cycle;
        if (check_first_accept && send_queue.size() > 0) expect_accept_cycle = cycle + 8;
        check_first_accept = 1'b0;
      end
      if (release_start >= 0) release_cycle = int'(cycle - release_start);
    end
    if (reset_low_cycle >= 0 && cycle == reset_low_cycle + 3) begin
      drop_all();
      u_smem.clear_counts();
      done_total       = 0;
      malformed_done   = 0;
      first_reset_done = 1'b1;
      for (int i = 0; i < 4096; i++) done_history[i] = 0;
    end
    if (release_cycle >= 8) core_in_reset = 1'b0;

    // Outputs at their reset values from the third reset cycle to release cycle 7
    quiet = (reset_low_cycle >= 0 && cycle >= reset_low_cycle + 3 && (release_cycle < 0 || release_cycle < 8));
    if (quiet) begin
      if (desc_ready !== 1'b0) fail($sformatf("desc_ready %b in reset (release cycle %0d)", desc_ready, release_cycle));
      if (fab_valid !== 1'b0)  fail($sformatf("fab_valid %b in reset (release cycle %0d)", fab_valid, release_cycle));
      if (smem_req !== '0)     fail($sformatf("smem_req 0x%08h in reset (release cycle %0d)", smem_req, release_cycle));
      if (desc_done !== 1'b0)  fail($sformatf("desc_done %b in reset (release cycle %0d)", desc_done, release_cycle));
      if (!reset_value_reported && (desc_done_tag !== '0 || desc_done_error !== 1'b0)) begin
        reset_value_reported = 1'b1;
        fail($sformatf("desc_done_tag 0x%02h desc_done_error %b in reset (release cycle %0d), reset value 0",
                       desc_done_tag, desc_done_error, release_cycle));
      end
    end

    // Control outputs known once reset has acted
    if (first_reset_done && cycle >= reset_low_cycle + 3) begin
      if ($isunknown({desc_ready, fab_valid, desc_done, smem_req})) begin
        fail($sformatf("unknown control output: desc_ready %b fab_valid %b desc_done %b smem_req %b",
                       desc_ready, fab_valid, desc_done, smem_req));
      end
      if (fab_valid === 1'b1 && $isunknown({fab_addr, fab_data})) fail("unknown fab_addr or fab_data with fab_valid");
      if (desc_done === 1'b1 && $isunknown({desc_done_tag, desc_done_error})) fail("unknown completion tag or error");
      if ($isunknown(smem_addr & {{11{smem_req[31]}}, {11{smem_req[30]}}, {11{smem_req[29]}}, {11{smem_req[28]}},
                                  {11{smem_req[27]}}, {11{smem_req[26]}}, {11{smem_req[25]}}, {11{smem_req[24]}},
                                  {11{smem_req[23]}}, {11{smem_req[22]}}, {11{smem_req[21]}}, {11{smem_req[20]}},
                                  {11{smem_req[19]}}, {11{smem_req[18]}}, {11{smem_req[17]}}, {11{smem_req[16]}},
                                  {11{smem_req[15]}}, {11{smem_req[14]}}, {11{smem_req[13]}}, {11{smem_req[12]}},
                                  {11{smem_req[11]}}, {11{smem_req[10]}}, {11{smem_req[9]}},  {11{smem_req[8]}},
                                  {11{smem_req[7]}},  {11{smem_req[6]}},  {11{smem_req[5]}},  {11{smem_req[4]}},
                                  {11{smem_req[3]}},  {11{smem_req[2]}},  {11{smem_req[1]}},  {11{smem_req[0]}}})) begin
        fail("unknown smem_addr on a requested bank");
      end
    end

    // Accepted descriptor
    if (desc_valid && desc_ready === 1'b1) begin
      logic [127:0] descriptor;
      descriptor = send_queue.pop_front();
      presenting = 1'b0;
      if (descriptor !== desc_data) fail("bench drove a descriptor other than the head of its queue");
      if (expect_accept_cycle >= 0) begin
        if (cycle != expect_accept_cycle) begin
          fail($sformatf("first descriptor after reset accepted in cycle %0d, expected release cycle 8 (cycle %0d)",
                         cycle, expect_accept_cycle));
        end
        expect_accept_cycle = -1;
      end
      accept_descriptor(descriptor);
      last_progress = cycle;
    end

    // Ready whenever the queue has room
    if (rst_n && release_cycle >= 8 && desc_ready === 1'b0 && inflight_count < 120) begin
      fail($sformatf("desc_ready low with %0d descriptors in flight, queue has room", inflight_count));
    end
    if (expect_accept_cycle >= 0 && cycle > expect_accept_cycle) begin
      fail($sformatf("descriptor offered from reset not accepted by release cycle 8 (cycle %0d)", expect_accept_cycle));
      expect_accept_cycle = -1;
    end

    // Lines and completions
    // A netlist starts from a random state, so outputs count only once reset has acted
    if (reset_low_cycle >= 0 && cycle >= reset_low_cycle + 3) begin
      if (fab_valid === 1'b1) check_line();
      if (desc_done === 1'b1) check_done();
    end
    for (int i = 0; i < awaiting_done.size(); i++) begin
      int tag;
      tag = awaiting_done[i];
      if (cycle - flight[tag].last_line_cycle > 8) begin
        fail($sformatf("no desc_done for %s within 8 cycles of its last line", describe(tag)));
        awaiting_done.delete(i);
        break;
      end
    end

    // Nothing moves in an idle window
    if (idle_quiet) begin
      if (smem_req !== '0 || fab_valid !== 1'b0 || desc_done !== 1'b0) begin
        fail($sformatf("activity in the idle window: smem_req 0x%08h fab_valid %b desc_done %b", smem_req, fab_valid, desc_done));
      end
    end

    done_history[cycle % 4096] = done_total;
    inflight_history[cycle % 4096] = inflight_count + send_queue.size();
    if (smem_req != '0) last_progress = cycle;
    if (stall_watch && inflight_count > 0 && cycle - last_progress > 6000) begin
      fail($sformatf("no progress for 6000 cycles with %0d descriptors in flight", inflight_count));
      last_progress = cycle;
    end
  end

  // Descriptors accepted earlier and not yet reading when a later one starts
  function automatic void note_start(int tag);
    int overtaken;
    overtaken = 0;
    flight[tag].start_cycle = cycle;
    foreach (start_order[i]) begin
      int other;
      other = start_order[i];
      if (flight[other].valid && !flight[other].malformed && flight[other].start_cycle < 0 &&
          flight[other].order < flight[tag].order &&
          tile_unique[int'(flight[other].descriptor[22:16])]) overtaken++;
    end
    if (overtaken > 0) begin
      starts_out_of_order++;
      if (overtaken > start_overtake_worst) start_overtake_worst = overtaken;
    end
    for (int i = start_order.size() - 1; i >= 0; i--) begin
      if (!flight[start_order[i]].valid || flight[start_order[i]].start_cycle >= 0) start_order.delete(i);
    end
  endfunction

  // Requests and tile starts
  always @(negedge clk) begin
    for (int b = 0; b < 32; b++) begin
      if (smem_req[b] === 1'b1) begin
        int tile;
        tile = int'(smem_addr[11 * b + 4 +: 7]);
        if (tile_active[tile] > 0 && tile_first_read[tile] < 0) begin
          tile_first_read[tile] = cycle;
          tiles_started++;
          last_tile_start = cycle;
          if (tile_unique[tile] && flight[tile_owner[tile]].valid) note_start(tile_owner[tile]);
        end
      end
    end
  end

  // ==========================================================================
  // Monitor of the APB domain
  // ==========================================================================
  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      if (apb_reset_low_cycle < 0) apb_reset_low_cycle = apb_cycle;
      if (apb_cycle >= apb_reset_low_cycle + 3) begin
        apb_first_reset_done = 1'b1;
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b during apb_presetn", apb_pready));
        if (apb_prdata !== '0 || apb_pslverr !== 1'b0) begin
          if (!apb_reset_value_reported) fail($sformatf("apb_prdata 0x%08h apb_pslverr %b during apb_presetn, reset value 0", apb_prdata, apb_pslverr));
        apb_reset_value_reported = 1'b1;
        end
      end
    end else begin
      apb_reset_low_cycle      = -1;
      apb_reset_value_reported = 1'b0;
    end
    if (apb_first_reset_done && $isunknown(apb_pready)) fail("apb_pready unknown after reset");
    if (apb_first_reset_done && apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr})) begin
      fail("apb_prdata or apb_pslverr unknown with apb_pready");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset(int length);
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length);
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (length) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  task automatic wait_release();
    while (core_in_reset || release_cycle < 8) @(negedge clk);
  endtask

  // Credits of the fabric all delivered and usable
  task automatic wait_credits_settled();
    int guard;
    guard = 0;
    while (u_fabric.outstanding() > 0 || u_fabric.usable != u_fabric.held) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail("fabric credits did not settle");
        break;
      end
    end
  endtask

  task automatic wait_drain(int limit = 30000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || inflight_count > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain timed out: %0d queued in the bench, %0d in flight", send_queue.size(), inflight_count));
        for (int t = 0; t < 256; t++) begin
          if (flight[t].valid) $display("  in flight: %s, %0d lines seen", describe(t), flight[t].next_line);
        end
        break;
      end
    end
  endtask

  // ==========================================================================
  // APB driver
  // ==========================================================================
  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    int          cycles;
    bit          aborted;
    longint      start_cycle;
    longint      end_cycle;
  } apb_result_t;

  int apb_transfers;

  initial begin
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    apb_transfers = 0;
  end

  function automatic bit clk_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word >= REG_STATUS && word <= REG_MALFORMED;
  endfunction

  // With keep set the bus stays selected and the next transfer's setup
  // phase follows the access phase directly.
  bit apb_keep;
  initial apb_keep = 1'b0;

  // The snapshot bound holds only while clk runs at its full rate
  bit snapshot_timed;
  initial snapshot_timed = 1'b1;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output apb_result_t result);
    result.aborted = 1'b0;
    result.slverr  = 1'b0;
    result.rdata   = '0;
    if (!apb_keep || !apb_psel) @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    result.start_cycle = cycle;
    result.cycles      = 1;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    result.cycles = 2;
    forever begin
      @(negedge apb_pclk);
      if (!apb_presetn) begin
        result.aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        result.rdata  = apb_prdata;
        result.slverr = apb_pslverr;
        break;
      end
      if (result.cycles >= 64) begin
        fail($sformatf("APB %s of 0x%03h not answered in 64 apb_pclk cycles", write ? "write" : "read", address));
        result.aborted = 1'b1;
        break;
      end
      @(posedge apb_pclk);
      #1.0;
      if (!apb_presetn) begin
        result.aborted = 1'b1;
        break;
      end
      result.cycles++;
    end
    result.end_cycle = cycle;
    if (result.aborted) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    @(posedge apb_pclk);
    apb_transfers++;
    if (!apb_keep) begin
      #1.0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = 12'($urandom);
      apb_pwdata  = $urandom;
    end

    // Snapshot timing while clk runs
    if (snapshot_timed && clk_register(address) && result.cycles > SNAPSHOT_LIMIT) begin
      fail($sformatf("APB %s of 0x%03h took %0d apb_pclk cycles, limit %0d", write ? "write" : "read", address,
                     result.cycles, SNAPSHOT_LIMIT));
    end
    if (result.slverr && !write && result.rdata !== 32'd0) begin
      fail($sformatf("APB read of 0x%03h with apb_pslverr returned 0x%08h, expected 0", address, result.rdata));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output apb_result_t result);
    apb_transfer(1'b0, address, 32'd0, result);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output apb_result_t result);
    apb_transfer(1'b1, address, data, result);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, bit slverr = 1'b0, string note = "");
    apb_result_t result;
    apb_read(address, result);
    if (result.aborted) begin
      fail($sformatf("APB read of 0x%03h aborted %s", address, note));
    end else if (result.slverr !== slverr || result.rdata !== value) begin
      fail($sformatf("APB read of 0x%03h %s: got 0x%08h pslverr %0b, expected 0x%08h pslverr %0b",
                     address, note, result.rdata, result.slverr, value, slverr));
    end
  endtask

  task automatic apb_write_expect(logic [11:0] address, logic [31:0] data, bit slverr, string note = "");
    apb_result_t result;
    apb_write(address, data, result);
    if (result.aborted) begin
      fail($sformatf("APB write of 0x%03h aborted %s", address, note));
    end else if (result.slverr !== slverr) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h %s: pslverr %0b, expected %0b", data, address, note, result.slverr, slverr));
    end
  endtask

  // Counters read during traffic lie between their values at the ends of the
  // transfer, allowing for the unit's own pipeline before the count.
  task automatic apb_check_counter(logic [11:0] address, string note = "");
    apb_result_t result;
    longint      low;
    longint      high;
    apb_read(address, result);
    if (result.aborted) return;
    wait_cycles(12);
    if (result.slverr) begin
      fail($sformatf("APB read of 0x%03h %s: apb_pslverr outside reset", address, note));
      return;
    end
    case (address)
      REG_DONE_COUNT: begin
        low  = done_history[(result.start_cycle - 12) % 4096];
        high = done_history[(result.end_cycle + 10) % 4096];
      end
      REG_ECC_CORR: begin
        low  = u_smem.corrected_history[(result.start_cycle - 64) % 1024];
        high = u_smem.corrected_history[result.end_cycle % 1024];
      end
      REG_ECC_UNCORR: begin
        low  = u_smem.uncorrectable_history[(result.start_cycle - 64) % 1024];
        high = u_smem.uncorrectable_history[result.end_cycle % 1024];
      end
      default: begin
        low  = 0;
        high = 0;
      end
    endcase
    if (result.rdata < low || result.rdata > high) begin
      fail($sformatf("APB read of 0x%03h %s during traffic: 0x%08h outside the bounds [%0d, %0d] seen over the transfer",
                     address, note, result.rdata, low, high));
    end
  endtask

  // Exact registers once the unit is idle
  task automatic check_idle_registers(string note);
    apb_expect(REG_STATUS, 32'd0, 1'b0, {note, " STATUS"});
    apb_expect(REG_CREDITS, 32'(u_fabric.held), 1'b0, {note, " CREDITS"});
    apb_expect(REG_ECC_CORR, 32'(u_smem.expected_corrected), 1'b0, {note, " ECC_CORRECTED"});
    apb_expect(REG_ECC_UNCORR, 32'(u_smem.expected_uncorrectable), 1'b0, {note, " ECC_UNCORRECTABLE"});
    apb_expect(REG_DONE_COUNT, 32'(done_total), 1'b0, {note, " DONE_COUNT"});
    apb_expect(REG_MALFORMED, 32'(malformed_done_count()), 1'b0, {note, " MALFORMED_COUNT"});
  endtask

  function automatic longint malformed_done_count();
    return malformed_done;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================
  int     feed_limit;
  int     feed_malformed_pct;
  int     feed_mode;
  bit     feeding;
  longint fed;

  initial begin
    feed_limit         = 24;
    feed_malformed_pct = 0;
    feed_mode          = -1;
    feeding            = 1'b0;
    fed                = 0;
  end

  always @(negedge clk) begin
    if (feeding && outstanding() < feed_limit && send_queue.size() < 2) begin
      int mode;
      // A random mode, so that every slice meets every mode
      mode = (feed_mode >= 0) ? feed_mode : $urandom_range(3, 0);
      queue_descriptor(mode, feed_malformed_pct > 0 && $urandom_range(99, 0) < feed_malformed_pct);
      fed++;
    end
  end

  task automatic send(int count, int mode = -1, bit malformed = 1'b0);
    for (int i = 0; i < count; i++) begin
      queue_descriptor(mode >= 0 ? mode : $urandom_range(3, 0), malformed);
    end
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  task automatic power_on(int credits);
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    u_fabric.initial_credits = credits;
    repeat (8) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    wait_release();
    wait_credits_settled();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  string test_name;
  string run_names [$];
  int    seed;
  real   watchdog_us;

  // A comma-separated list of runs follows each other in one simulation,
  // because sign-off takes at most twelve runs of the bench.
  function automatic void split_runs(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == 8'h2C) begin
        run_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    longint window_lines;
    longint window_cycles;
    real    busy_start;
    real    busy_end;
    real    idle_start;
    real    idle_end;
    real    bytes_per_cycle;

    power_on(96);
    latency_check      = 1'b1;
    latency_from_cycle = cycle;
    feed_limit         = 24;
    feeding            = 1'b1;

    // Warm-up, then the sustained window
    while (lines_total == 0) @(negedge clk);
    wait_cycles(400);
    window_cycles = 1600;
    window_lines  = lines_total;
    busy_start    = $realtime;
    wait_cycles(int'(window_cycles));
    busy_end      = $realtime;
    window_lines  = lines_total - window_lines;
    feeding       = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after the workload");

    bytes_per_cycle = 128.0 * real'(window_lines) / real'(window_cycles);
    if (window_lines < window_cycles) begin
      fail($sformatf("sustained window carried %0d lines in %0d cycles, %0.2f B per cycle, expected 128",
                     window_lines, window_cycles, bytes_per_cycle));
    end

    // Each mode alone
    for (int mode = 0; mode < 4; mode++) begin
      longint lines;
      feed_mode = mode;
      feeding   = 1'b1;
      wait_cycles(300);
      lines = lines_total;
      wait_cycles(400);
      lines = lines_total - lines;
      $display("tsu_tb: mode %0d alone carried %0d lines in 400 cycles", mode, lines);
      if (lines < 400) fail($sformatf("mode %0d alone carried %0d lines in 400 cycles, expected 400", mode, lines));
    end
    feeding   = 1'b0;
    feed_mode = -1;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after each mode alone");
    if (latency_count < 50) fail($sformatf("only %0d tiles gave a latency", latency_count));

    // Idle window with clocks running
    wait_cycles(50);
    idle_quiet = 1'b1;
    idle_start = $realtime;
    #2100.0;
    idle_end   = $realtime;
    idle_quiet = 1'b0;

    $display("FIGURE sustained_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE first_line_latency_cycles %0d", latency_worst);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("tsu_tb: latency measured on %0d tiles", latency_count);
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================
  task automatic run_idle();
    u_fabric.junk_in_reset = 1'b1;
    u_fabric.withhold_pct  = 80;
    power_on(40);
    u_fabric.withhold_pct  = 0;

    // Nothing moves after reset
    idle_quiet = 1'b1;
    wait_cycles(1500);
    idle_quiet = 1'b0;
    apb_expect(REG_ID, ID_VALUE, 1'b0, "after reset");
    apb_expect(REG_CTRL, 32'd1, 1'b0, "after reset");
    check_idle_registers("after reset");

    // One descriptor at a time, then four at once, each after idle time
    for (int i = 0; i < 6; i++) begin
      send(1, i % 4);
      wait_drain();
      wait_cycles(300);
    end
    send(4);
    wait_drain();
    wait_cycles(600);
    send(4);
    wait_drain();

    // Credits returned while idle
    u_fabric.auto_return = 1'b0;
    u_fabric.withhold_pct = 50;
    u_fabric.give(23);
    wait_credits_settled();
    u_fabric.withhold_pct = 0;
    wait_cycles(20);
    check_idle_registers("after credits returned while idle");
    u_fabric.auto_return = 1'b1;
    send(8);
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after more credits");

    // The full count of 255 credits
    u_fabric.give(255 - u_fabric.held);
    wait_credits_settled();
    check_idle_registers("holding 255 credits");
    send(20);
    wait_drain();
    wait_credits_settled();
    check_idle_registers("at the end");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  task automatic reset_mid_traffic(int length);
    fork
      core_reset(length);
    join_none
    while (rst_n) @(negedge clk);
    wait_cycles(3);
    check_first_accept = 1'b1;
    if (send_queue.size() == 0) send(1);
    while (!rst_n) @(negedge clk);
    wait_release();
  endtask

  task automatic run_reset_core();
    apb_result_t result;
    longint      done_before;
    longint      started;
    int          errors;

    power_on(48);

    // Idle reset, then an access in the first cycle after it
    send(6);
    wait_drain();
    wait_credits_settled();
    u_fabric.junk_in_reset = 1'b1;
    reset_mid_traffic(CORE_RESET_CYCLES);
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after an idle reset");

    // Resets in mid-traffic
    feed_malformed_pct = 5;
    for (int i = 0; i < 6; i++) begin
      u_fabric.withhold_pct = (i % 2) ? 30 : 0;
      u_smem.withhold_pct   = (i % 3 == 2) ? 10 : 0;
      feeding = 1'b1;
      wait_cycles($urandom_range(600, 80));
      reset_mid_traffic(CORE_RESET_CYCLES);
      wait_cycles($urandom_range(300, 50));
      feeding = 1'b0;
      wait_drain();
      u_fabric.withhold_pct = 0;
      wait_credits_settled();
      check_idle_registers($sformatf("after mid-traffic reset %0d", i));
    end
    feed_malformed_pct = 0;
    u_smem.withhold_pct = 0;

    // rst_n alone in each cycle of a snapshot read
    send(3);
    wait_drain();
    wait_credits_settled();
    for (int k = 0; k < 14; k++) begin
      done_before = done_total;
      fork
        begin
          apb_read(REG_DONE_COUNT, result);
        end
        begin
          wait_apb_cycles(k / 2);
          wait_cycles(k % 2 ? 7 : 0);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (result.aborted) begin
        fail($sformatf("read of DONE_COUNT with rst_n at step %0d aborted", k));
      end else if (!result.slverr && result.rdata != 32'(done_before) && result.rdata != 32'd0) begin
        fail($sformatf("read of DONE_COUNT with rst_n at step %0d returned 0x%08h, expected %0d or 0", k, result.rdata, done_before));
      end
      apb_read(REG_CREDITS, result);
      if (!result.slverr && result.rdata > 32'(u_fabric.counted_pulses)) begin
        fail($sformatf("CREDITS read right after rst_n gave %0d, more than the %0d credits returned", result.rdata, u_fabric.counted_pulses));
      end
      wait_release();
      wait_credits_settled();
      check_idle_registers($sformatf("after rst_n at snapshot step %0d", k));
      send(1);
      wait_drain();
    end

    // rst_n alone starting at each clk cycle around the request of a
    // snapshot read, with apb_pclk at 40 MHz. A reset of minimum length can
    // then fall between two apb_pclk edges unseen by the APB side, and the
    // read must still end with an error or with a snapshot taken before it.
    apb_half_ns = 12.5;
    errors = 0;
    for (int k = 0; k < 40; k++) begin
      done_before = done_total;
      fork
        begin
          apb_read(REG_DONE_COUNT, result);
        end
        begin
          @(posedge apb_pclk);
          #60.0;
          wait_cycles(k);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (result.aborted) begin
        fail($sformatf("read of DONE_COUNT at 40 MHz with rst_n at step %0d aborted", k));
      end else if (!result.slverr && result.rdata != 32'(done_before) && result.rdata != 32'd0) begin
        fail($sformatf("read of DONE_COUNT at 40 MHz with rst_n at step %0d returned 0x%08h, expected %0d or 0",
                       k, result.rdata, done_before));
      end
      if (result.slverr) errors++;
      wait_release();
      wait_credits_settled();
      apb_expect(REG_DONE_COUNT, 32'd0, 1'b0, $sformatf("after rst_n at 40 MHz step %0d", k));
      send(1);
      wait_drain();
    end
    $display("tsu_tb: %0d of 40 reads at 40 MHz ended with an error", errors);
    apb_half_ns = 5.0;
    wait_credits_settled();
    check_idle_registers("after rst_n in snapshot reads at 40 MHz");

    // DISPATCH_EN is kept through rst_n
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "clearing DISPATCH_EN");
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    wait_credits_settled();
    apb_expect(REG_CTRL, 32'd0, 1'b0, "after rst_n with DISPATCH_EN clear");
    started = tiles_started;
    send(2);
    wait_cycles(400);
    if (tiles_started != started) fail("a tile started with DISPATCH_EN clear after rst_n");
    apb_expect(REG_STATUS, 32'd2, 1'b0, "with two descriptors held by DISPATCH_EN");
    apb_write_expect(REG_CTRL, 32'd1, 1'b0, "setting DISPATCH_EN");
    wait_drain();
    wait_credits_settled();
    check_idle_registers("at the end");
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================
  task automatic run_reset_apb();
    apb_result_t result;
    longint      started;
    longint      malformed;

    power_on(64);
    u_fabric.withhold_pct = 20;
    send(3, -1, 1'b1);
    wait_drain();
    malformed = malformed_done_count();

    // DISPATCH_EN returns to 1 by apb_presetn alone
    feeding = 1'b1;
    wait_cycles(300);
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "clearing DISPATCH_EN");
    wait_cycles(200);
    started = tiles_started;
    wait_cycles(300);
    if (tiles_started != started) fail("tiles started with DISPATCH_EN clear");
    apb_reset(APB_RESET_CYCLES);
    apb_expect(REG_CTRL, 32'd1, 1'b0, "in the first cycle after apb_presetn");
    wait_cycles(200);
    if (tiles_started == started) fail("no tile started after apb_presetn set DISPATCH_EN");

    // apb_presetn in each cycle of a snapshot read, traffic running
    for (int k = 0; k < 14; k++) begin
      fork
        begin
          apb_read(REG_DONE_COUNT, result);
        end
        begin
          wait_apb_cycles(k);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      apb_expect(REG_MALFORMED, 32'(malformed), 1'b0, $sformatf("first read after apb_presetn at step %0d", k));
      apb_expect(REG_ID, ID_VALUE, 1'b0, $sformatf("after apb_presetn at step %0d", k));
      apb_check_counter(REG_DONE_COUNT, $sformatf("after apb_presetn at step %0d", k));
      wait_cycles($urandom_range(100, 0));
    end
    feeding = 1'b0;
    wait_drain();
    u_fabric.withhold_pct = 0;
    wait_credits_settled();

    // Idle apb_presetn
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "clearing DISPATCH_EN");
    apb_reset(APB_RESET_CYCLES);
    apb_expect(REG_STATUS, 32'd0, 1'b0, "first read after an idle apb_presetn");
    apb_expect(REG_CTRL, 32'd1, 1'b0, "after an idle apb_presetn");
    check_idle_registers("at the end");
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================
  task automatic run_reset_both();
    apb_result_t result;
    int          order;
    int          offset;

    power_on(64);
    for (int k = 0; k < 12; k++) begin
      // Random state
      u_fabric.withhold_pct = $urandom_range(2, 0) * 30;
      u_smem.withhold_pct   = $urandom_range(1, 0) * 10;
      feed_malformed_pct    = 10;
      desc_gap_pct          = $urandom_range(1, 0) * 40;
      feeding               = 1'b1;
      wait_cycles($urandom_range(500, 30));

      // Both resets at their minimum lengths, in either order
      order  = k % 3;
      offset = $urandom_range(20, 0);
      fork
        begin
          apb_read(REG_ECC_CORR, result);
        end
        begin
          wait_apb_cycles(k);
          fork
            begin
              if (order == 1) wait_cycles(offset);
              core_reset(CORE_RESET_CYCLES);
            end
            begin
              if (order == 2) wait_cycles(offset);
              apb_reset(APB_RESET_CYCLES);
            end
          join
        end
      join
      check_first_accept = (send_queue.size() > 0) && (rst_n == 1'b0);
      apb_expect(REG_ID, ID_VALUE, 1'b0, $sformatf("first read after both resets, step %0d", k));
      apb_expect(REG_CTRL, 32'd1, 1'b0, $sformatf("after both resets, step %0d", k));
      wait_release();
      u_smem.withhold_pct = 0;
      wait_cycles($urandom_range(300, 50));
      feeding = 1'b0;
      wait_drain();
      u_fabric.withhold_pct = 0;
      wait_credits_settled();
      check_idle_registers($sformatf("after both resets, step %0d", k));
    end
    feed_malformed_pct = 0;
    desc_gap_pct       = 0;
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    apb_result_t result;
    int          held;
    longint      seen;
    longint      start;
    longint      gap_end;
    longint      started;
    longint      tiles_before;
    longint      lines_before;
    longint      owed;
    longint      lowest;
    longint      highest;
    longint      buffered;

    power_on(64);
    tiles_before = tiles_started;
    lines_before = lines_total;
    feed_limit = 24;
    feeding    = 1'b1;
    wait_cycles(300);

    // Credits withheld from each phase of a tile
    for (int phase = 0; phase < 64; phase += 3) begin
      seen = tiles_started;
      while (tiles_started == seen) @(negedge clk);
      start = last_tile_start;
      while (cycle < start + phase) @(negedge clk);
      u_fabric.stop = 1'b1;
      wait_cycles($urandom_range(160, 4));
      u_fabric.stop = 1'b0;
      wait_cycles($urandom_range(60, 0));
    end

    // Full line buffer
    // Every line owed (lines of started tiles less lines sent) must reach the
    // buffer until fewer than 24 of its 64 lines are free, so it holds exactly
    // the lines owed up to 40, and otherwise at least 41 and at most 64.
    u_fabric.stop = 1'b1;
    stall_watch   = 1'b0;
    wait_cycles(1500);
    apb_read(REG_STATUS, result);
    buffered = result.rdata[22:16];
    owed     = LINES * (tiles_started - tiles_before) - (lines_total - lines_before);
    lowest   = (owed > 40) ? 41 : owed;
    highest  = (owed > 64) ? 64 : owed;
    $display("tsu_tb: STATUS 0x%08h with credits withheld, %0d lines owed", result.rdata, owed);
    if (result.slverr || buffered > highest || buffered < lowest || result.rdata[31:23] != 0 || result.rdata[15:12] != 0) begin
      fail($sformatf("STATUS 0x%08h with credits withheld and %0d lines owed, expected %0d to %0d lines in the buffer",
                     result.rdata, owed, lowest, highest));
    end
    apb_expect(REG_CREDITS, 32'(u_fabric.held), 1'b0, "with credits withheld");
    u_fabric.stop = 1'b0;
    stall_watch   = 1'b1;
    feeding       = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after a full line buffer");

    // No tile starts while the buffer holds more than 8 lines
    u_fabric.auto_return = 1'b0;
    u_fabric.initial_credits = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    stall_watch = 1'b0;
    send(3);
    wait_cycles(700);
    apb_expect(REG_STATUS, 32'd48 << 16, 1'b0, "with 48 lines held");
    apb_expect(REG_CREDITS, 32'd0, 1'b0, "with 48 lines held");
    started = tiles_started;
    send(2);
    wait_cycles(300);
    if (tiles_started != started) fail("a tile started with 48 lines in the buffer");
    u_fabric.give(39);
    wait_credits_settled();
    wait_cycles(300);
    if (tiles_started != started) fail("a tile started with 9 lines in the buffer");
    apb_expect(REG_STATUS, (32'd9 << 16) | 32'd2, 1'b0, "with 9 lines held and two descriptors waiting");
    u_fabric.give(1);
    while (fab_credit !== 1'b1) @(negedge clk);
    start = cycle;
    while (last_line_seen <= start && cycle < start + 50) @(negedge clk);
    wait_cycles(1);
    $display("tsu_tb: a credit returned in cycle %0d carried a waiting line in cycle %0d, %0d cycles later",
             start, last_line_seen, last_line_seen - start);
    wait_credits_settled();
    start = cycle;
    while (tiles_started == started && cycle < start + 200) @(negedge clk);
    if (tiles_started == started) fail("no tile started within 200 cycles of the buffer falling to 8 lines");
    u_fabric.auto_return = 1'b1;
    u_fabric.give(8);
    stall_watch = 1'b1;
    wait_drain();
    wait_credits_settled();

    // Latency at full load well after a credit gap
    u_fabric.stop = 1'b1;
    feeding = 1'b1;
    stall_watch = 1'b0;
    u_fabric.give(64);
    wait_cycles(400);
    u_fabric.stop = 1'b0;
    stall_watch = 1'b1;
    gap_end = cycle;
    latency_check      = 1'b1;
    latency_from_cycle = gap_end + 500;
    wait_cycles(1500);
    feeding = 1'b0;
    wait_drain();
    if (latency_count < 20) fail($sformatf("only %0d tiles gave a latency after the credit gap", latency_count));
    $display("tsu_tb: worst first-line latency after the credit gap %0d cycles over %0d tiles", latency_worst, latency_count);
    wait_credits_settled();
    check_idle_registers("after the credit gap");
    latency_check = 1'b0;

    // A gather that resumes after a pause stops again at the next line
    // boundary. Three tiles fill the buffer past the pause threshold while
    // the fourth, sent after their reads began, waits in slice 3 with its
    // staging half read in and no refill of that half pending.
    u_fabric.auto_return     = 1'b0;
    u_fabric.initial_credits = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    stall_watch = 1'b0;
    started = tiles_started;
    send(3);
    while (tiles_started < started + 3) @(negedge clk);
    wait_cycles(60);
    send(1);
    wait_cycles(600);
    apb_read(REG_STATUS, result);
    held = int'(result.rdata[22:16]);
    $display("tsu_tb: STATUS 0x%08h with three tiles held and slice 3 paused", result.rdata);
    if (result.slverr || held < 48 || result.rdata[11:8] != 4'b1000 || result.rdata[7:0] != 8'd0) begin
      fail($sformatf("STATUS 0x%08h with three tiles held, expected 48 lines or more and slice 3 alone busy", result.rdata));
    end

    // Draining to 40 lines ends the pause. The first new line pauses again,
    // and at most three lines already started may follow it.
    u_fabric.give(held - 40);
    wait_credits_settled();
    wait_cycles(300);
    apb_read(REG_STATUS, result);
    $display("tsu_tb: STATUS 0x%08h after the pause ended at 40 lines", result.rdata);
    if (result.slverr || result.rdata[22:16] > 7'd44 || result.rdata[22:16] < 7'd41 || result.rdata[11:8] != 4'b1000) begin
      fail($sformatf("STATUS 0x%08h after draining to 40 lines, expected 41 to 44 lines and slice 3 still paused", result.rdata));
    end
    u_fabric.auto_return = 1'b1;
    u_fabric.give(16);
    stall_watch = 1'b1;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("at the end");
  endtask

  // ==========================================================================
  // Run: grants
  // ==========================================================================
  task automatic inject_errors(int count, int max_kind);
    for (int i = 0; i < count; i++) begin
      inject_error($urandom_range(BANKS - 1, 0), $urandom_range(BANK_WORDS - 1, 0), $urandom_range(max_kind, 1));
    end
  endtask

  task automatic run_grants();
    power_on(64);
    inject_errors(600, 2);
    inject_errors(40, 3);
    feeding = 1'b1;

    u_smem.withhold_pct = 5;
    wait_cycles(800);
    u_smem.withhold_pct = 30;
    wait_cycles(800);
    u_smem.withhold_pct = 70;
    wait_cycles(600);
    u_smem.withhold_pct = 0;
    for (int i = 0; i < 4; i++) begin
      u_smem.refused_bank = $urandom_range(31, 0);
      u_smem.burst_refuse = 1'b1;
      wait_cycles($urandom_range(200, 40));
      u_smem.burst_refuse = 1'b0;
      wait_cycles($urandom_range(100, 0));
    end
    u_smem.spurious_pct = 5;
    u_smem.withhold_pct = 10;
    wait_cycles(800);
    u_smem.spurious_pct = 0;
    u_smem.withhold_pct = 0;
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after withheld and spurious grants");

    // Dense uncorrectable words with refused grants. A repair rotation ORs
    // into the poison flag of its own staging word only, and a flag taken
    // from another word shows as a wrong poison mark on an output word.
    fill_image();
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 32 * 16; a++) begin
        int draw;
        draw = $urandom_range(99, 0);
        if (draw < 10)      inject_error(b, a, 3);
        else if (draw < 25) inject_error(b, a, 1);
      end
    end
    u_smem.clear_counts();
    apb_write_expect(REG_ECC_CORR, 32'd0, 1'b0, "clearing ECC_CORRECTED");
    apb_write_expect(REG_ECC_UNCORR, 32'd0, 1'b0, "clearing ECC_UNCORRECTABLE");
    tile_range = 32;
    fed = 0;
    u_smem.withhold_pct = 10;
    feeding = 1'b1;
    wait_cycles(6000);
    feeding = 1'b0;
    u_smem.withhold_pct = 0;
    wait_drain();
    tile_range = TILES;
    wait_credits_settled();
    check_idle_registers("after dense errors with refused grants");
    $display("tsu_tb: %0d descriptors with dense errors and refused grants", fed);
    $display("tsu_tb: %0d words granted, %0d refused, %0d spurious grants", u_smem.granted_words, u_smem.refused_words, u_smem.spurious_grants);
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================
  task automatic run_ecc();
    apb_result_t result;
    int          banks [4];
    longint      clear_low;
    longint      clear_high;

    power_on(64);

    // Correctable and uncorrectable words
    inject_errors(1500, 2);
    inject_errors(150, 3);
    feeding = 1'b1;
    wait_cycles(1200);
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after random errors");
    if (done_error_total == 0) fail("no descriptor completed with an error");

    // Clears
    apb_write_expect(REG_ECC_CORR, $urandom, 1'b0, "clearing ECC_CORRECTED");
    u_smem.expected_corrected = 0;
    apb_expect(REG_ECC_CORR, 32'd0, 1'b0, "after a clear");
    apb_expect(REG_ECC_UNCORR, 32'(u_smem.expected_uncorrectable), 1'b0, "after clearing the other counter");
    apb_write_expect(REG_ECC_UNCORR, 32'd0, 1'b0, "clearing ECC_UNCORRECTABLE");
    u_smem.expected_uncorrectable = 0;
    check_idle_registers("after both clears");

    // Persistent single-bit error in four banks at full rate
    fill_image();
    for (int g = 0; g < 4; g++) begin
      banks[g] = 8 * g + $urandom_range(7, 0);
      flip_mask[banks[g]][$urandom_range(38, 0)] = 1'b1;
    end
    stuck_mask[(banks[0] + 3) % 32][$urandom_range(31, 0)] = 1'b1;
    stuck_value[(banks[0] + 3) % 32] = {39{1'($urandom)}};
    feeding = 1'b1;
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      apb_check_counter(REG_ECC_CORR, $sformatf("at full rate, read %0d", i));
      apb_check_counter(REG_ECC_UNCORR, $sformatf("at full rate, read %0d", i));
    end

    // A clear at full rate keeps only the words counted after it
    apb_write(REG_ECC_CORR, 32'd0, result);
    clear_low  = u_smem.corrected_history[(result.end_cycle + 2) % 1024];
    clear_high = u_smem.corrected_history[(result.start_cycle - 64) % 1024];
    wait_cycles(400);
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    apb_read(REG_ECC_CORR, result);
    if (result.slverr || result.rdata > u_smem.expected_corrected - clear_high || result.rdata < u_smem.expected_corrected - clear_low) begin
      fail($sformatf("ECC_CORRECTED 0x%08h after a clear at full rate, expected %0d to %0d words counted after the clear",
                     result.rdata, u_smem.expected_corrected - clear_low, u_smem.expected_corrected - clear_high));
    end
    $display("tsu_tb: ECC_CORRECTED %0d after a clear at full rate, %0d in all", result.rdata, u_smem.expected_corrected);
    u_smem.expected_corrected = result.rdata;
    check_idle_registers("after persistent errors");
    feeding = 1'b1;
    wait_cycles(600);
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after persistent errors and a clear");
    if (u_smem.corrected_history[cycle % 1024] < 1000) fail($sformatf("only %0d corrected words at full rate", u_smem.expected_corrected));

    // Persistent error meeting a second error gives uncorrectable words
    for (int i = 0; i < 200; i++) begin
      inject_error(banks[$urandom_range(3, 0)], $urandom_range(BANK_WORDS - 1, 0), 1);
    end
    feeding = 1'b1;
    wait_cycles(500);
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after persistent and added errors");
    for (int b = 0; b < BANKS; b++) begin
      flip_mask[b]  = '0;
      stuck_mask[b] = '0;
    end

    // Dense errors, so that every poison bit and corrector is told apart
    fill_image();
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 32 * 16; a++) begin
        int draw;
        draw = $urandom_range(99, 0);
        if (draw < 12)      inject_error(b, a, 3);
        else if (draw < 32) inject_error(b, a, 1);
        else if (draw < 38) inject_error(b, a, 2);
      end
    end
    u_smem.clear_counts();
    apb_write_expect(REG_ECC_CORR, 32'd0, 1'b0, "clearing ECC_CORRECTED");
    apb_write_expect(REG_ECC_UNCORR, 32'd0, 1'b0, "clearing ECC_UNCORRECTABLE");
    tile_range = 32;
    feeding = 1'b1;
    wait_cycles(1200);
    feeding = 1'b0;
    wait_drain();
    tile_range = TILES;
    wait_credits_settled();
    check_idle_registers("after dense errors");
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================
  task automatic run_apb();
    apb_result_t result;
    logic [11:0] address;
    longint      started;
    logic [11:0] unlisted [6] = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] clk_regs [6] = '{REG_STATUS, REG_CREDITS, REG_ECC_CORR, REG_ECC_UNCORR, REG_DONE_COUNT, REG_MALFORMED};

    // Reset values
    apb_presetn = 1'b0;
    rst_n       = 1'b0;
    u_fabric.initial_credits = 64;
    repeat (6) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    apb_expect(REG_ID, ID_VALUE, 1'b0, "first read after apb_presetn, rst_n low");
    apb_expect(REG_CTRL, 32'd1, 1'b0, "reset value");
    foreach (clk_regs[i]) apb_expect(clk_regs[i], 32'd0, 1'b1, "with rst_n low");
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    wait_release();
    wait_credits_settled();
    check_idle_registers("after reset");

    // Address decoding and access rules
    for (int low = 1; low < 4; low++) apb_expect(REG_ID | 12'(low), ID_VALUE, 1'b0, "with paddr[1:0] set");
    apb_write_expect(REG_CTRL, 32'hFFFF_FFFE, 1'b0, "of all ones but bit 0");
    apb_expect(REG_CTRL, 32'd0, 1'b0, "after writing 0xFFFFFFFE");
    apb_write_expect(REG_CTRL | 12'd3, 32'hFFFF_FFFF, 1'b0, "of all ones");
    apb_expect(REG_CTRL, 32'd1, 1'b0, "after writing all ones");
    apb_write_expect(REG_ID, 32'h0, 1'b1, "to the read-only ID");
    foreach (clk_regs[i]) begin
      if (clk_regs[i] != REG_ECC_CORR && clk_regs[i] != REG_ECC_UNCORR) begin
        apb_write_expect(clk_regs[i], 32'hFFFF_FFFF, 1'b1, "to a read-only register");
      end
    end
    foreach (unlisted[i]) begin
      apb_expect(unlisted[i], 32'd0, 1'b1, "of an unlisted offset");
      apb_write_expect(unlisted[i], $urandom, 1'b1, "to an unlisted offset");
    end
    apb_expect(REG_ID, ID_VALUE, 1'b0, "after writes to read-only and unlisted offsets");
    apb_expect(REG_CTRL, 32'd1, 1'b0, "after writes to read-only and unlisted offsets");
    check_idle_registers("after writes to read-only and unlisted offsets");

    // Back-to-back transfers across both domains
    apb_keep = 1'b1;
    apb_expect(REG_ID, ID_VALUE, 1'b0, "back to back");
    apb_expect(REG_CREDITS, 32'(u_fabric.held), 1'b0, "back to back");
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "back to back");
    apb_expect(REG_CTRL, 32'd0, 1'b0, "back to back");
    apb_expect(REG_DONE_COUNT, 32'(done_total), 1'b0, "back to back");
    apb_write_expect(REG_STATUS, 32'd1, 1'b1, "back to back");
    apb_expect(REG_MALFORMED, 32'(malformed_done_count()), 1'b0, "back to back");
    apb_expect(12'h030, 32'd0, 1'b1, "back to back");
    apb_write_expect(REG_CTRL, 32'd1, 1'b0, "back to back");
    apb_keep = 1'b0;
    apb_expect(REG_CTRL, 32'd1, 1'b0, "after back-to-back transfers");

    // Every register during traffic
    inject_errors(800, 2);
    inject_errors(30, 3);
    feed_malformed_pct = 10;
    u_fabric.withhold_pct = 15;
    feeding = 1'b1;
    for (int i = 0; i < 40; i++) begin
      address = clk_regs[$urandom_range(5, 0)];
      case (address)
        REG_ECC_CORR, REG_ECC_UNCORR, REG_DONE_COUNT: apb_check_counter(address, "during traffic");
        REG_STATUS: begin
          int most;
          apb_read(address, result);
          most = 0;
          for (longint c = result.start_cycle - 16; c <= result.end_cycle; c++) begin
            if (inflight_history[c % 4096] > most) most = inflight_history[c % 4096];
          end
          if (result.slverr || result.rdata[7:0] > 8'(most) || result.rdata[22:16] > 64 ||
              result.rdata[15:12] != 0 || result.rdata[31:23] != 0) begin
            fail($sformatf("STATUS 0x%08h pslverr %0b during traffic, at most %0d descriptors in flight over the transfer",
                           result.rdata, result.slverr, most));
          end
        end
        REG_CREDITS: begin
          int most;
          apb_read(address, result);
          most = u_fabric.held_max(result.start_cycle - 16, result.end_cycle);
          if (result.slverr || result.rdata > 32'(most)) begin
            fail($sformatf("CREDITS 0x%08h pslverr %0b during traffic, the unit held at most %0d over the transfer",
                           result.rdata, result.slverr, most));
          end
        end
        default: begin
          apb_read(address, result);
          if (result.slverr || result.rdata > 32'(malformed_done_count())) begin
            fail($sformatf("MALFORMED_COUNT 0x%08h pslverr %0b during traffic, %0d completed", result.rdata, result.slverr, malformed_done_count()));
          end
        end
      endcase
      if (i % 8 == 3) apb_expect(REG_ID, ID_VALUE, 1'b0, "during traffic");
      if (i % 8 == 5) apb_expect(REG_CTRL, 32'd1, 1'b0, "during traffic");
    end

    // DISPATCH_EN cleared during traffic
    feed_malformed_pct = 0;
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "clearing DISPATCH_EN in traffic");
    wait_cycles(200);
    started = tiles_started;
    feeding = 1'b0;
    stall_watch = 1'b0;
    wait_cycles(600);
    if (tiles_started != started) fail("a tile started with DISPATCH_EN clear");
    u_fabric.withhold_pct = 0;
    wait_cycles(200);
    apb_expect(REG_STATUS, 32'(inflight_count), 1'b0, "with DISPATCH_EN clear and the slices drained");
    apb_write_expect(REG_CTRL, 32'd1, 1'b0, "setting DISPATCH_EN");
    stall_watch = 1'b1;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after DISPATCH_EN traffic");

    // Reads and writes while rst_n alone is low
    feeding = 1'b1;
    wait_cycles(400);
    fork
      begin
        @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1'b0;
      end
    join
    wait_apb_cycles(4);
    foreach (clk_regs[i]) apb_expect(clk_regs[i], 32'd0, 1'b1, "with rst_n low");
    apb_write_expect(REG_ECC_CORR, 32'd0, 1'b1, "with rst_n low");
    apb_write_expect(REG_ECC_UNCORR, 32'd0, 1'b1, "with rst_n low");
    apb_expect(REG_ID, ID_VALUE, 1'b0, "with rst_n low");
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "with rst_n low");
    apb_expect(REG_CTRL, 32'd0, 1'b0, "with rst_n low");
    apb_write_expect(REG_CTRL, 32'd1, 1'b0, "with rst_n low");
    check_first_accept = 1'b1;
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    apb_check_counter(REG_DONE_COUNT, "in the first cycle after rst_n");
    wait_release();
    u_fabric.withhold_pct = 0;
    wait_cycles(400);
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after rst_n alone");

    // Snapshot reads back to back with clk at the 100 MHz shift rate. The
    // acknowledge of one read is then still high when the next one arrives,
    // and the next read must wait for it to fall.
    set_core_period(10.0);
    snapshot_timed = 1'b0;
    apb_keep = 1'b1;
    apb_expect(REG_DONE_COUNT, 32'(done_total), 1'b0, "back to back with a slow clk");
    apb_expect(REG_CREDITS, 32'(u_fabric.held), 1'b0, "back to back with a slow clk");
    apb_expect(REG_STATUS, 32'd0, 1'b0, "back to back with a slow clk");
    apb_write_expect(REG_ECC_CORR, 32'd0, 1'b0, "back to back with a slow clk");
    u_smem.expected_corrected = 0;
    apb_expect(REG_ECC_CORR, 32'd0, 1'b0, "back to back with a slow clk");
    apb_expect(REG_ECC_UNCORR, 32'(u_smem.expected_uncorrectable), 1'b0, "back to back with a slow clk");
    apb_write_expect(REG_ECC_UNCORR, 32'd0, 1'b0, "back to back with a slow clk");
    u_smem.expected_uncorrectable = 0;
    apb_expect(REG_MALFORMED, 32'(malformed_done_count()), 1'b0, "back to back with a slow clk");
    apb_keep = 1'b0;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // Traffic and reads at the slow clk
    send(4);
    send(1, -1, 1'b1);
    wait_drain();
    wait_credits_settled();
    check_idle_registers("with a slow clk");
    set_core_period(full_period_ns);
    snapshot_timed = 1'b1;
    wait_cycles(20);
    check_idle_registers("at the end");
  endtask

  // ==========================================================================
  // Run: queue
  // ==========================================================================
  task automatic run_queue();
    longint accepted;
    longint started;

    power_on(64);
    unique_tiles = 1'b0;

    // Full queue with dispatch held
    apb_write_expect(REG_CTRL, 32'd0, 1'b0, "clearing DISPATCH_EN");
    started = tiles_started;
    accepted = accepted_total;
    send(140);
    wait_cycles(400);
    accepted = accepted_total - accepted;
    $display("tsu_tb: queue took %0d descriptors with DISPATCH_EN clear", accepted);
    if (accepted < 128) fail($sformatf("queue took only %0d descriptors, expected at least 128", accepted));
    if (desc_ready !== 1'b0) fail("desc_ready high with the queue full");
    if (tiles_started != started) fail("a tile started with DISPATCH_EN clear");
    apb_expect(REG_STATUS, 32'(accepted), 1'b0, "with the queue full");
    apb_write_expect(REG_CTRL, 32'd1, 1'b0, "setting DISPATCH_EN");
    wait_drain(40000);
    wait_credits_settled();
    check_idle_registers("after a full queue");

    // Empty queue between descriptors
    unique_tiles = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send(1, i);
      wait_drain();
    end

    // Malformed descriptors among well-formed ones
    send(10, -1, 1'b1);
    wait_drain();
    feed_malformed_pct = 30;
    feeding = 1'b1;
    wait_cycles(1000);
    feeding = 1'b0;
    feed_malformed_pct = 0;
    wait_drain();
    for (int i = 0; i < 6; i++) begin
      send(1, -1, 1'b1);
      send(1);
    end
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after malformed descriptors");
    if (malformed_done_count() < 20) fail($sformatf("only %0d malformed descriptors completed", malformed_done_count()));
  endtask

  // ==========================================================================
  // Run: mixed
  // ==========================================================================
  task automatic run_mixed();
    power_on(64);
    inject_errors(400, 2);
    inject_errors(20, 3);
    feed_malformed_pct = 5;
    feeding = 1'b1;
    for (int i = 0; i < 12; i++) begin
      u_fabric.withhold_pct = $urandom_range(4, 0) * 15;
      u_smem.withhold_pct   = $urandom_range(3, 0) * 8;
      desc_gap_pct          = $urandom_range(2, 0) * 30;
      feed_limit            = $urandom_range(30, 4);
      wait_cycles($urandom_range(500, 100));
      apb_check_counter(REG_DONE_COUNT, "in mixed traffic");
      if (i % 4 == 1) begin
        apb_write_expect(REG_CTRL, 32'd0, 1'b0, "in mixed traffic");
        wait_cycles($urandom_range(300, 0));
        apb_write_expect(REG_CTRL, 32'd1, 1'b0, "in mixed traffic");
      end
    end
    u_fabric.withhold_pct = 0;
    u_smem.withhold_pct   = 0;
    desc_gap_pct          = 0;
    feed_malformed_pct    = 0;
    feeding = 1'b0;
    wait_drain();
    wait_credits_settled();
    check_idle_registers("at the end");
  endtask

  // ==========================================================================
  // Run: refusal
  // ==========================================================================
  // A batch starts from rst_n, so that the pattern meets the read
  // scheduler's rotation at the same point whenever the phase is the same.
  task automatic refusal_batch(string name, logic [31:0] banks, int period, int phase, inout int worst, inout int missed);
    longint origin;
    longint finish;
    string  label;

    u_smem.arm_pattern('0, 0, 0);
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    wait_credits_settled();

    u_smem.arm_pattern(banks, period, phase);
    send(REFUSAL_BATCH);
    while (u_smem.refuse_origin < 0) @(negedge clk);
    origin = u_smem.refuse_origin;
    while (done_total < REFUSAL_BATCH && cycle - origin <= REFUSAL_LIMIT) @(negedge clk);
    wait_cycles(1);

    label = $sformatf("%s_mod%0d_phase%0d", name, period, phase);
    if (done_total < REFUSAL_BATCH) begin
      fail($sformatf("refusal pattern %s: %0d of %0d descriptors completed within %0d cycles of the first request",
                     label, done_total, REFUSAL_BATCH, REFUSAL_LIMIT));
      for (int t = 0; t < 256; t++) begin
        if (flight[t].valid) $display("  in flight: %s, %0d lines seen", describe(t), flight[t].next_line);
      end
      missed++;
    end else begin
      finish = last_done_cycle - origin;
      $display("FIGURE refusal_%s_cycles %0d", label, finish);
      if (finish > worst) worst = int'(finish);
    end
    u_smem.arm_pattern('0, 0, 0);
  endtask

  task automatic run_refusal();
    int worst;
    int missed;

    // A hanging batch reports once, and every batch is run
    error_limit = 100;
    power_on(96);
    worst  = 0;
    missed = 0;

    // Every bank refused
    for (int phase = 0; phase < 3; phase++) refusal_batch("all", '1, 3, phase, worst, missed);

    // One bank refused at periods of 3, 6 and 12
    for (int phase = 0; phase < 3; phase++)  refusal_batch("bank30", 32'd1 << 30, 3, phase, worst, missed);
    for (int phase = 0; phase < 6; phase++)  refusal_batch("bank7", 32'd1 << 7, 6, phase, worst, missed);
    for (int phase = 0; phase < 12; phase++) refusal_batch("bank10", 32'd1 << 10, 12, phase, worst, missed);

    // One bank refused at periods of 4 and 2
    for (int phase = 0; phase < 4; phase++) refusal_batch("bank23", 32'd1 << 23, 4, phase, worst, missed);
    for (int phase = 0; phase < 2; phase++) refusal_batch("bank8", 32'd1 << 8, 2, phase, worst, missed);

    if (missed == 0) begin
      $display("FIGURE refusal_worst_cycles %0d", worst);
    end else begin
      $display("tsu_tb: %0d of 30 refusal patterns left descriptors incomplete", missed);
    end

    // All grants given again
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    wait_credits_settled();
    send(8);
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after the refusal patterns");
    $display("tsu_tb: %0d words granted, %0d refused", u_smem.granted_words, u_smem.refused_words);
  endtask

  // ==========================================================================
  // Runs: refusal_window and refusal_sparse
  // ==========================================================================
  // One bank follows a pattern of period P counted from release cycle 0, and
  // every other bank is always granted. A batch must complete within its
  // limit, counted from the first request. The least time of a batch is the
  // pattern bank's 16 words of each tile at one word in every cycle in which
  // the pattern grants that bank. Window batches are allowed four times it
  // and sparse batches eight times it, because the last words of a sparse
  // batch are asked for by one slice alone. The slowest batches measured on
  // the RTL took 1.61 times their least time (window, 832 cycles) and 2.13
  // times (sparse, period 400, 54,531 cycles).
  localparam int WINDOW_FACTOR = 4;
  localparam int SPARSE_FACTOR = 8;

  // Periods above 37 run one descriptor a slice, because each tile needs at
  // least 16 P cycles there.
  localparam int SPARSE_COUNT  = 4;

  function automatic longint pattern_least(int count, int period, int granted);
    return (longint'(16 * count) * period + granted - 1) / granted;
  endfunction

  task automatic pattern_batch(string label, int bank, int period, int residues [$], bit granted, int count,
                               longint limit, inout longint worst, inout int missed);
    longint first_request;
    longint finish;

    u_smem.arm_pattern('0, 0, 0);
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    u_smem.arm_residues(32'd1 << bank, period, residues, granted, release_start);

    // Offered from release cycle 10, back to back
    while (cycle < release_start + 9) @(negedge clk);
    send(count);
    while (smem_req == '0) @(negedge clk);
    first_request = cycle;
    $display("tsu_tb: %s first request in release cycle %0d", label, first_request - release_start);
    while (done_total < count && cycle - first_request <= limit) @(negedge clk);
    wait_cycles(1);

    if (done_total < count) begin
      fail($sformatf("refusal pattern %s: %0d of %0d descriptors completed within %0d cycles of the first request",
                     label, done_total, count, limit));
      for (int t = 0; t < 256; t++) begin
        if (flight[t].valid) begin
          $display("  in flight: %s, %0d lines seen, %0d of 512 words granted", describe(t), flight[t].next_line,
                   $countones(tile_read_mask[int'(flight[t].descriptor[22:16])]));
        end
      end
      missed++;
    end else begin
      finish = last_done_cycle - first_request;
      $display("FIGURE refusal_%s_cycles %0d", label, finish);
      if (finish > worst) worst = finish;
    end
    u_smem.arm_pattern('0, 0, 0);
  endtask

  // All grants given again, and the registers
  task automatic pattern_recover(string note);
    core_reset(CORE_RESET_CYCLES);
    wait_release();
    wait_credits_settled();
    send(8);
    wait_drain();
    wait_credits_settled();
    check_idle_registers(note);
    $display("tsu_tb: %0d words granted, %0d refused", u_smem.granted_words, u_smem.refused_words);
  endtask

  // Bank refused in cycles r with ((r - 36) mod 31) mod 4 = a
  task automatic run_refusal_window();
    int     banks [4] = '{0, 16, 17, 18};
    int     residues [$];
    int     refused;
    longint limit;
    longint worst;
    int     missed;

    error_limit = 100;
    power_on(96);
    worst  = 0;
    missed = 0;

    for (int a = 0; a < 4; a++) begin
      residues.delete();
      for (int r = 0; r < 31; r++) begin
        if (((r - 36) % 31 + 31) % 31 % 4 == a) residues.push_back(r);
      end
      refused = residues.size();
      limit = WINDOW_FACTOR * pattern_least(REFUSAL_BATCH, 31, 31 - refused);
      $display("tsu_tb: window a=%0d refuses %0d of 31 cycles, limit %0d cycles", a, refused, limit);
      foreach (banks[i]) begin
        pattern_batch($sformatf("window_bank%0d_a%0d", banks[i], a), banks[i], 31, residues, 1'b0, REFUSAL_BATCH,
                      limit, worst, missed);
      end
    end

    if (missed == 0) begin
      $display("FIGURE refusal_window_worst_cycles %0d", worst);
    end else begin
      $display("tsu_tb: %0d of 16 window patterns left descriptors incomplete", missed);
    end
    pattern_recover("after the window patterns");
  endtask

  // Bank granted in one cycle of each period
  task automatic sparse_batch(int bank, int period, int phase, int count, inout longint worst, inout int missed);
    int     residues [$];
    longint limit;

    residues.push_back(phase);
    limit = SPARSE_FACTOR * pattern_least(count, period, 1);
    $display("tsu_tb: bank %0d granted in cycle %0d of %0d, %0d descriptors, limit %0d cycles", bank, phase, period,
             count, limit);
    pattern_batch($sformatf("sparse_bank%0d_mod%0d_grant%0d", bank, period, phase), bank, period, residues, 1'b1,
                  count, limit, worst, missed);
  endtask

  task automatic run_refusal_sparse();
    int     banks   [4]  = '{3, 4, 8, 19};
    int     phases  [4][3] = '{'{0, 13, 26}, '{7, 20, 33}, '{2, 15, 28}, '{9, 22, 35}};
    int     periods [11] = '{31, 37, 62, 74, 93, 111, 124, 148, 257, 400, 600};
    int     others  [11] = '{5, 11, 14, 22, 27, 30, 1, 24, 13, 6, 31};
    int     count;
    longint worst;
    int     missed;
    int     batches;

    error_limit = 100;
    power_on(96);
    worst   = 0;
    missed  = 0;
    batches = 0;

    // Period 37, full batches
    foreach (banks[i]) begin
      for (int j = 0; j < 3; j++) begin
        sparse_batch(banks[i], 37, phases[i][j], REFUSAL_BATCH, worst, missed);
        batches++;
      end
    end

    // Periods from 31 to 600
    foreach (periods[i]) begin
      count = (periods[i] <= 37) ? REFUSAL_BATCH : SPARSE_COUNT;
      sparse_batch(others[i], periods[i], (7 * i + 3) % periods[i], count, worst, missed);
      batches++;
    end

    if (missed == 0) begin
      $display("FIGURE refusal_sparse_worst_cycles %0d", worst);
    end else begin
      $display("tsu_tb: %0d of %0d sparse patterns left descriptors incomplete", missed, batches);
    end
    pattern_recover("after the sparse patterns");
  endtask

  // ==========================================================================
  // Run: reset_snapshot
  // ==========================================================================
  // The read's setup phase starts at apb_pclk edge E, the third after the
  // release of rst_n, and its access phase at E+1.
  localparam int SNAPSHOT_READ_EDGE = 3;
  localparam int SNAPSHOT_RESET_LOW = 20;

  // Both domains start from reset, released at a fixed phase of apb_pclk.
  // With offset >= 0, rst_n falls offset clk cycles after E.
  task automatic snapshot_trial(int offset, output apb_result_t result, output longint setup_cycle,
                                output longint release_at);
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES + 1) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    release_at = cycle;

    repeat (SNAPSHOT_READ_EDGE) @(negedge apb_pclk);
    fork
      begin
        apb_read(REG_CREDITS, result);
      end
      begin
        @(posedge apb_pclk);
        setup_cycle = cycle;
        if (offset >= 0) begin
          repeat (offset) @(posedge clk);
          #(drive_delay_ns);
          rst_n = 1'b0;
          repeat (SNAPSHOT_RESET_LOW) @(posedge clk);
          #(drive_delay_ns);
          rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic run_reset_snapshot();
    apb_result_t result;
    longint      setup_cycle;
    longint      release_at;
    longint      reference_setup;
    logic [31:0] snapshot;
    longint      counted;
    longint      ready_offset;
    int          first_judged;
    int          judged;
    int          most;

    // Credits every cycle from release cycle 10, and no descriptor
    apb_locked               = 1'b1;
    u_fabric.initial_credits = 200;
    u_fabric.initial_delay   = 2;

    // Reference read without a reset
    snapshot_trial(-1, result, setup_cycle, release_at);
    reference_setup = setup_cycle - release_at;
    snapshot        = result.rdata;
    ready_offset    = result.end_cycle - setup_cycle;
    if (result.aborted || result.slverr || snapshot == 32'd0 ||
        snapshot < 32'(u_fabric.held_history[(setup_cycle - 4) % 1024]) ||
        snapshot > 32'(u_fabric.held_history[result.end_cycle % 1024])) begin
      fail($sformatf("reference read of CREDITS: 0x%08h pslverr %0b, the unit held %0d at E and %0d at apb_pready",
                     result.rdata, result.slverr, u_fabric.held_history[setup_cycle % 1024],
                     u_fabric.held_history[result.end_cycle % 1024]));
    end else begin
      // The count includes a pulse of cycle t by t+4 at the latest, the first
      // cycle in which a transfer may use it. A snapshot equal to the count
      // after the pulse of cycle counted is therefore taken by counted+4.
      counted = setup_cycle - 4;
      while (u_fabric.held_history[counted % 1024] < snapshot) counted++;
      first_judged = int'(counted + 5 - setup_cycle);
      $display("tsu_tb: CREDITS read with E in release cycle %0d returned %0d, the unit's count reached it by cycle E+%0d, apb_pready seen at E+%0d",
               reference_setup, snapshot, counted + 4 - setup_cycle, ready_offset);

      // rst_n from E to apb_pready. A read whose snapshot was taken before the
      // reset began returns that snapshot.
      judged = 0;
      for (int offset = 0; offset <= int'(ready_offset); offset++) begin
        snapshot_trial(offset, result, setup_cycle, release_at);
        if (setup_cycle - release_at != reference_setup) begin
          fail($sformatf("setup edge in release cycle %0d, expected %0d as in the reference read",
                         setup_cycle - release_at, reference_setup));
        end
        if (result.aborted) begin
          fail($sformatf("CREDITS read with rst_n asserted %0d cycles after E aborted", offset));
        end else if (offset >= first_judged) begin
          judged++;
          if (result.slverr !== 1'b0 || result.rdata !== snapshot) begin
            fail($sformatf("CREDITS read with rst_n asserted %0d cycles after E: 0x%08h pslverr %0b, expected the snapshot %0d with pslverr 0",
                           offset, result.rdata, result.slverr, snapshot));
          end
        end else begin
          // A request that reaches the clk domain up to two cycles after rst_n
          // is sampled low can still take its snapshot. The count is two
          // registers behind fab_credit, so it may then hold the pulse of the
          // cycle in which rst_n fell as well.
          most = u_fabric.held_max(setup_cycle - 16, result.end_cycle) + int'(u_fabric.reset_entry_pulse);
          if (!result.slverr && result.rdata > 32'(most)) begin
            fail($sformatf("CREDITS read with rst_n asserted %0d cycles after E returned %0d, more than the %0d that the unit could count before its reset",
                           offset, result.rdata, most));
          end
        end
        wait_release();
      end
      $display("tsu_tb: rst_n swept from E to E+%0d, the snapshot judged from E+%0d (%0d reads)", ready_offset, first_judged, judged);
      if (judged == 0) fail("no read of the sweep had its snapshot before the reset");
    end

    // Traffic after the sweep
    wait_credits_settled();
    send(4);
    wait_drain();
    wait_credits_settled();
    check_idle_registers("after the snapshot sweep");
    apb_locked             = 1'b0;
    u_fabric.initial_delay = 0;
  endtask

  initial begin
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    error_count = 0;
    $timeformat(-9, 1, " ns", 0);
    init_codes();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fill_image();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_runs(test_name);
    watchdog_us = 200.0;
    foreach (run_names[i]) begin
      if (run_names[i] == "refusal_sparse") watchdog_us += 2000.0;
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("tsu_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    foreach (run_names[i]) begin
      case (run_names[i])
        "workload":       run_workload();
        "idle":           run_idle();
        "reset_core":     run_reset_core();
        "reset_apb":      run_reset_apb();
        "reset_both":     run_reset_both();
        "backpressure":   run_backpressure();
        "grants":         run_grants();
        "ecc":            run_ecc();
        "apb":            run_apb();
        "queue":          run_queue();
        "mixed":          run_mixed();
        "refusal":        run_refusal();
        "refusal_window": run_refusal_window();
        "refusal_sparse": run_refusal_sparse();
        "reset_snapshot": run_reset_snapshot();
        default:          fail($sformatf("unknown test %s", run_names[i]));
      endcase
    end

    $display("tsu_tb: %0d tile starts came ahead of a descriptor accepted earlier (at most %0d overtaken)",
             starts_out_of_order, start_overtake_worst);
    if (error_count == 0) begin
      $display("tsu_tb: %0d descriptors accepted, %0d completed, %0d lines, %0d APB transfers, %0d cycles",
               accepted_total, done_total, lines_total, apb_transfers, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

  // Watchdog of every run
  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0.1f us", test_name, watchdog_us);
    $finish;
  end

endmodule
