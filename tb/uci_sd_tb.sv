// -----------------------------------------------------------------------------
// uci_sd_tb.sv
// Self-checking top-level testbench of uci_sd
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module uci_sd_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          ENGINE_COUNT  = 3;
  localparam logic [63:0] ENGINE_FIELD  = 64'h0000_6000_0000_0000;
  localparam logic [27:0] NO_LEAF       = 28'hFFF_FFFF;
  localparam logic [31:0] ID_VALUE      = 32'h5344_0103;
  localparam logic [31:0] RADIUS_RESET  = 32'h0FFF_FFFF;
  localparam logic [31:0] CAP_RESET     = 32'h0000_0400;

  // Case files, read from the project root
  localparam string       CASES         = "tests/cases/";

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_RADIUS_INIT    = 12'h004;
  localparam logic [11:0] ADDR_CYCLE_CAP      = 12'h008;
  localparam logic [11:0] ADDR_ENGINE_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_OCC_ACCEPTED   = 12'h010;
  localparam logic [11:0] ADDR_RESULTS_SENT   = 12'h014;
  localparam logic [11:0] ADDR_CAPPED_RESULTS = 12'h018;
  localparam logic [11:0] ADDR_ERRORED        = 12'h01C;
  localparam logic [11:0] ADDR_DROPPED_BEATS  = 12'h020;
  localparam logic [11:0] ADDR_TABLE          = 12'h400;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 1;
  localparam int RESP_ABORTED = 2;

  localparam int SEND_AS_IS      = 0;
  localparam int SEND_BAD_K      = 1;
  localparam int SEND_EARLY_LAST = 2;
  localparam int SEND_NO_LAST    = 3;
  localparam int SEND_ONE_BEAT   = 4;

  localparam int BEAT_FIRST    = 1;
  localparam int BEAT_UNIT_END = 2;
  localparam int BEAT_JUNK     = 4;

  localparam int TAG_ACCEPTED  = 1;
  localparam int TAG_RECEIVED  = 2;
  localparam int TAG_DROPPED   = 3;

  localparam int STORE_BEATS   = 16384;
  localparam int STORE_OCC     = 1024;
  localparam int FILE_BEATS    = 4096;
  localparam int FILE_OCC      = 512;

  // Slack of the slot assignment check, in clk_core cycles
  localparam longint RESULT_LATENCY_MAX = 24;
  localparam longint COPY_SLACK         = 40;

  localparam real PCLK_HALF   = 5.0;
  localparam real PCLK_OFFSET = 3.37;

  // ===========================================================================
  // Ports and instance
  // ===========================================================================

  logic         clk_core        = 1'b0;
  logic         rst_core_n      = 1'b0;
  logic         pclk            = 1'b0;
  logic         presetn         = 1'b0;
  logic [255:0] occ_tdata       = '0;
  logic [19:0]  occ_tuser       = '0;
  logic         occ_tlast       = 1'b0;
  logic         occ_tvalid      = 1'b0;
  logic         occ_tready;
  logic [63:0]  chain_in_data   = '0;
  logic         chain_in_valid  = 1'b0;
  logic         chain_in_ready;
  logic [63:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_ready = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [31:0]  apb_pwdata      = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  logic [15:0]  scan_out;

  uci_sd dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .occ_tdata       (occ_tdata),
    .occ_tuser       (occ_tuser),
    .occ_tlast       (occ_tlast),
    .occ_tvalid      (occ_tvalid),
    .occ_tready      (occ_tready),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================

  string  test_name    = "";
  real    core_period  = 1.01725;
  real    core_half    = 0.508625;
  int     error_count  = 0;
  longint core_cycle   = 0;
  bit     monitors_on  = 1'b0;
  bit     apb_monitor_on = 1'b0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("[%0.3f ns] CHECK FAILED (%s): %s", $realtime, test_name, message);
    error_count++;
    if (error_count >= 25) begin
      $display("too many failed checks, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string result_text(input logic [63:0] word);
    return $sformatf("tag %04h no_leaf %0d engine %0d K %0d error %0d cap %0d metric %07h bits %03h",
                     word[63:48], word[47], word[46:45], word[44:41], word[40], word[39],
                     word[38:11], word[10:0]);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // pclk is offset so that its edges never line up with clk_core
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_half = core_period / 2.0;
    end
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  int  core_resets        = 0;
  int  apb_resets         = 0;
  int  edges_since_fall   = 1000;
  int  edges_low          = 0;
  int  edges_since_rise   = 1000;
  int  last_low_run       = 0;
  bit  drop_pending       = 1'b0;

  always @(negedge rst_core_n) begin
    core_resets++;
    edges_since_fall = 0;
    drop_pending = 1'b1;
  end

  always @(negedge presetn) begin
    apb_resets++;
  end

  always @(posedge clk_core) begin
    if (edges_since_fall < 1000) begin
      edges_since_fall <= edges_since_fall + 1;
    end
    if (!rst_core_n) begin
      edges_low        <= edges_low + 1;
      last_low_run     <= edges_low + 1;
      edges_since_rise <= 0;
    end else begin
      edges_low <= 0;
      if (edges_since_rise < 1000) begin
        edges_since_rise <= edges_since_rise + 1;
      end
    end
  end

  // ===========================================================================
  // Case storage
  // ===========================================================================

  logic [279:0] store_beat [STORE_BEATS];
  int           store_beat_count = 0;
  int           lib_first   [STORE_OCC];
  int           lib_length  [STORE_OCC];
  int           lib_dropped [STORE_OCC];
  logic [63:0]  lib_expect  [STORE_OCC];
  logic [63:0]  lib_alt     [STORE_OCC];
  logic [31:0]  lib_cycles  [STORE_OCC];
  int           lib_count = 0;

  logic [31:0]  table_word  [256];
  logic [31:0]  file_cfg    [8];
  logic [279:0] file_beat   [FILE_BEATS];
  logic [63:0]  file_expect [FILE_OCC];
  logic [63:0]  file_alt    [FILE_OCC];
  logic [31:0]  file_cycles [FILE_OCC];

  // Results of one occasion at every cap from 0 to 1024, from NAME.caps.memh
  logic [63:0]  cap_results [1025];
  int           cap_results_occasion = -1;

  int           set_first   [string];
  int           set_size    [string];
  logic [31:0]  set_radius  [string];
  logic [31:0]  set_cap     [string];
  logic [31:0]  set_write_address [string];
  logic [31:0]  set_write_value   [string];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_table(input string file = "table.memh");
    string path;
    path = {CASES, file};
    for (int i = 0; i < 256; i++) begin
      table_word[i] = 32'hDEAD_BEEF;
    end
    if (!file_present(path)) begin
      fail({"cannot open ", path});
      finish_run();
    end
    $readmemh(path, table_word);
  endtask

  // Splits a case set into occasions by the framing rules of the stream
  task automatic load_set(input string name, input string folder = "");
    string base;
    int    occasions;
    int    beats;
    int    dropped_total;
    int    error_total;
    int    b;
    base = {CASES, folder, name};
    if (!file_present({base, ".cfg.memh"}) || !file_present({base, ".beats.memh"}) ||
        !file_present({base, ".expect.memh"}) || !file_present({base, ".cycles.memh"})) begin
      fail({"case set ", name, " is missing or incomplete in ", CASES});
      finish_run();
    end
    for (int i = 0; i < 8; i++) begin
      file_cfg[i] = 32'hFFFF_FFFF;
    end
    $readmemh({base, ".cfg.memh"}, file_cfg);
    occasions = int'(file_cfg[2]);
    beats     = int'(file_cfg[3]);
    if (occasions <= 0 || occasions > FILE_OCC || beats <= 0 || beats > FILE_BEATS ||
        lib_count + occasions > STORE_OCC || store_beat_count + beats > STORE_BEATS) begin
      fail($sformatf("case set %s has an unusable size (%0d occasions, %0d beats)", name,
                     occasions, beats));
      finish_run();
    end
    $readmemh({base, ".beats.memh"}, file_beat, 0, beats - 1);
    $readmemh({base, ".expect.memh"}, file_expect, 0, occasions - 1);
    $readmemh({base, ".cycles.memh"}, file_cycles, 0, occasions - 1);

    // A set with an APB write gives the results after the write as well
    if (file_cfg[6] !== 32'hFFFF_FFFF) begin
      if (!file_present({base, ".alt.memh"})) begin
        fail({"case set ", name, " has a write but no alt.memh"});
        finish_run();
      end
      $readmemh({base, ".alt.memh"}, file_alt, 0, occasions - 1);
      set_write_address[name] = file_cfg[6];
      set_write_value[name]   = file_cfg[7];
    end

    // A set may give its first occasion at every cap
    if (file_present({base, ".caps.memh"})) begin
      for (int c = 0; c <= 1024; c++) begin
        cap_results[c] = 64'hx;
      end
      $readmemh({base, ".caps.memh"}, cap_results);
      cap_results_occasion = lib_count;
    end

    set_first[name]  = lib_count;
    set_size[name]   = occasions;
    set_radius[name] = file_cfg[0];
    set_cap[name]    = file_cfg[1];

    b = 0;
    dropped_total = 0;
    error_total = 0;
    for (int n = 0; n < occasions; n++) begin
      int first;
      int index;
      int junk;
      if (b >= beats) begin
        fail($sformatf("case set %s ends before occasion %0d", name, n));
        finish_run();
      end
      first = b;
      index = 0;
      junk = 0;
      while (1) begin
        logic last;
        last = file_beat[b][276];
        b++;
        if (last) begin
          break;
        end
        if (index == 57) begin
          while (b < beats) begin
            junk++;
            b++;
            if (file_beat[b - 1][276]) begin
              break;
            end
          end
          break;
        end
        index++;
        if (b >= beats) begin
          break;
        end
      end
      if (file_expect[n][63:48] != file_beat[first][271:256]) begin
        fail($sformatf("case set %s occasion %0d: expected tag %04h differs from the stream tag %04h",
                       name, n, file_expect[n][63:48], file_beat[first][271:256]));
      end
      lib_first[lib_count]   = store_beat_count + first;
      lib_length[lib_count]  = b - first;
      lib_dropped[lib_count] = junk;
      lib_expect[lib_count]  = file_expect[n] & ~ENGINE_FIELD;
      lib_alt[lib_count]     = set_write_address.exists(name) ? file_alt[n] & ~ENGINE_FIELD : 64'hx;
      lib_cycles[lib_count]  = file_cycles[n];
      lib_count++;
      dropped_total += junk;
      if (file_expect[n][40]) begin
        error_total++;
      end
    end
    if (b != beats) begin
      fail($sformatf("case set %s: framing ends at beat %0d of %0d", name, b, beats));
    end
    if (dropped_total != int'(file_cfg[4]) || error_total != int'(file_cfg[5])) begin
      fail($sformatf("case set %s: framing gives %0d dropped beats and %0d errors, the set states %0d and %0d",
                     name, dropped_total, error_total, file_cfg[4], file_cfg[5]));
    end
    for (int i = 0; i < beats; i++) begin
      store_beat[store_beat_count + i] = file_beat[i];
    end
    store_beat_count += beats;

    if (cap_results_occasion == set_first[name]) begin
      for (int c = 0; c <= 1024; c++) begin
        if ($isunknown(cap_results[c]) || cap_results[c][63:48] != file_expect[0][63:48]) begin
          fail($sformatf("case set %s: line %0d of caps.memh is missing or not of occasion 0", name, c));
          finish_run();
        end
      end
      if (file_cfg[1] > 32'd1024 || cap_results[file_cfg[1]] !== file_expect[0]) begin
        fail($sformatf("case set %s: caps.memh at the set's cap differs from occasion 0", name));
        finish_run();
      end
      for (int c = 0; c <= 1024; c++) begin
        cap_results[c] &= ~ENGINE_FIELD;
      end
    end
  endtask

  function automatic int occasion_k(input int occasion);
    return int'(store_beat[lib_first[occasion]][275:272]);
  endfunction

  function automatic bit occasion_capped(input int occasion);
    return lib_expect[occasion][39];
  endfunction

  // ===========================================================================
  // Expected results, by tag
  // ===========================================================================

  logic [63:0] exp_word    [int];
  int          exp_state   [int];
  longint      exp_accept  [int];
  longint      exp_bound   [int];
  longint      exp_result  [int];
  longint      exp_last    [int];
  int          exp_cycles  [int];
  int          exp_engine  [int];
  logic [63:0] exp_other   [int];
  logic [63:0] exp_got     [int];
  bit          exp_open    [int];
  bit          exp_took_other [int];
  int          next_tag      = 1;
  int          outstanding   = 0;

  // Counts since the last core reset, compared with the counters
  int          count_accepted = 0;
  int          count_errored  = 0;
  int          count_dropped  = 0;
  int          count_sent     = 0;
  int          count_capped   = 0;

  int          accept_log [$];
  longint      engine_last_result [ENGINE_COUNT];
  int          engine_last_tag    [ENGINE_COUNT];
  int          engine_results     [ENGINE_COUNT];
  int          engine_shared      [ENGINE_COUNT];
  longint      engine_interval_max = 0;
  longint      junk_accepted [$];

  function automatic logic [63:0] error_result(input int tag, input int k);
    return {tag[15:0], 1'b0, 2'b00, k[3:0], 1'b1, 1'b0, NO_LEAF, 11'd0};
  endfunction

  function automatic logic [63:0] no_leaf_result(input int tag, input int k, input bit capped);
    return {tag[15:0], 1'b1, 2'b00, k[3:0], 1'b0, capped, NO_LEAF, 11'd0};
  endfunction

  function automatic void clear_engine_history();
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      engine_last_result[e] = -1;
      engine_last_tag[e]    = -1;
      engine_results[e]     = 0;
      engine_shared[e]      = 0;
    end
  endfunction

  // Occasions still in the macro when the core reset acts are dropped
  function automatic void drop_in_flight();
    foreach (exp_state[tag]) begin
      if (exp_state[tag] == TAG_ACCEPTED) begin
        exp_state[tag] = TAG_DROPPED;
        outstanding--;
      end
    end
    accept_log.delete();
    clear_engine_history();
  endfunction

  // ===========================================================================
  // Occasion stream source
  // ===========================================================================

  logic [279:0] source_beat [$];
  int           source_info [$];
  int           source_gap  [$];
  bit           source_take       = 1'b0;
  int           source_wait       = -1;
  bit           source_midway     = 1'b0;
  int           source_resets     = 0;
  int           source_beat_index = 0;
  int           source_tag        = 0;
  int           source_gap_max    = 0;
  bit           source_scramble   = 1'b1;
  bit           stall_check       = 1'b1;
  bit           stream_direct     = 1'b0;

  task automatic retire_beat();
    int tag;
    int info;
    info = source_info.pop_front();
    void'(source_beat.pop_front());
    void'(source_gap.pop_front());
    tag = info >>> 8;
    if ((info & BEAT_FIRST) != 0) begin
      exp_state[tag]  = TAG_ACCEPTED;
      exp_accept[tag] = core_cycle + 1;
      exp_bound[tag]  = core_cycle + 8;
      accept_log.push_back(tag);
      count_accepted++;
      if (exp_word[tag][40]) begin
        count_errored++;
      end
      source_midway = 1'b1;
      source_beat_index = 0;
      source_tag = tag;
    end else begin
      source_beat_index++;
    end
    if (source_beat_index == 3) begin
      exp_bound[tag] = core_cycle + 3;
    end
    if ((info & BEAT_JUNK) != 0) begin
      count_dropped++;
      junk_accepted.push_back(core_cycle + 1);
    end
    if ((info & BEAT_UNIT_END) != 0) begin
      source_midway = 1'b0;
      exp_last[tag] = core_cycle;
    end
  endtask

  // Abandons the occasion in progress, as the source must on a core reset
  task automatic abandon_occasion();
    if (source_midway) begin
      while (source_info.size() > 0 && (source_info[0] & BEAT_FIRST) == 0) begin
        void'(source_info.pop_front());
        void'(source_beat.pop_front());
        void'(source_gap.pop_front());
      end
      source_midway = 1'b0;
    end
  endtask

  always @(negedge clk_core) begin
    if (source_take) begin
      retire_beat();
      occ_tvalid = 1'b0;
    end
    source_take = 1'b0;

    // A run that drives the stream port itself keeps it through a reset
    if (!stream_direct && (!rst_core_n || source_resets != core_resets)) begin
      source_resets = core_resets;
      abandon_occasion();
      occ_tvalid = 1'b0;
      source_wait = -1;
    end

    if (rst_core_n && !occ_tvalid && source_beat.size() > 0) begin
      if (source_wait < 0) begin
        source_wait = source_gap[0];
      end
      if (source_wait > 0) begin
        source_wait--;
      end else begin
        occ_tdata  = source_beat[0][255:0];
        occ_tuser  = source_beat[0][275:256];
        occ_tlast  = source_beat[0][276];
        occ_tvalid = 1'b1;
        source_wait = -1;
      end
    end
    if (!occ_tvalid) begin
      occ_tdata = {8{$urandom}};
      occ_tuser = 20'($urandom);
      occ_tlast = 1'($urandom);
    end
    source_take = !stream_direct && occ_tvalid && occ_tready;

    // Only a first beat may wait, and the beats that the skid buffer took behind it
    if (stall_check && monitors_on && occ_tvalid && !occ_tready && rst_core_n &&
        edges_since_rise > 4 && source_midway && source_beat_index >= 3) begin
      fail($sformatf("occ_tready low on beat %0d of the occasion with tag %04h",
                     source_beat_index + 1, source_tag));
    end
  end

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag++;
    if (next_tag >= 16'h8000) begin
      next_tag = 1;
    end
    return tag;
  endfunction

  function automatic int pick_gap();
    if (source_gap_max == 0) begin
      return 0;
    end
    if ($urandom_range(0, 3) != 0) begin
      return 0;
    end
    return int'($urandom_range(1, source_gap_max));
  endfunction

  function automatic void push_beat(input logic [279:0] beat, input int tag, input int flags,
                                    input int gap);
    source_beat.push_back(beat);
    source_info.push_back((tag << 8) | flags);
    source_gap.push_back(gap);
  endfunction

  // Queues one occasion of the library with a fresh tag; returns the tag
  function automatic int send(input int occasion, input int kind = SEND_AS_IS,
                              input int argument = 0, input int first_gap = -1);
    int          tag;
    int          k;
    int          length;
    logic [63:0] expected;
    tag = take_tag();
    k = occasion_k(occasion);
    length = lib_length[occasion];
    expected = lib_expect[occasion];
    expected[63:48] = 16'(tag);
    case (kind)
      SEND_BAD_K: begin
        k = argument;
        expected = error_result(tag, k);
      end
      SEND_EARLY_LAST: begin
        length = argument + 1;
        expected = error_result(tag, k);
      end
      SEND_NO_LAST: begin
        length = 58;
        expected = error_result(tag, k);
      end
      SEND_ONE_BEAT: begin
        k = argument;
        length = 1;
        expected = error_result(tag, k);
      end
      default: begin
      end
    endcase
    exp_word[tag]   = expected;
    exp_state[tag]  = 0;
    exp_accept[tag] = -1;
    exp_bound[tag]  = -1;
    exp_result[tag] = -1;
    exp_last[tag]   = -1;
    exp_cycles[tag] = (kind == SEND_AS_IS) ? int'(lib_cycles[occasion]) : -1;
    exp_engine[tag] = -1;
    exp_other.delete(tag);
    exp_open.delete(tag);
    exp_took_other[tag] = 1'b0;
    outstanding++;

    for (int b = 0; b < length; b++) begin
      logic [279:0] beat;
      int           flags;
      int           gap;
      beat = store_beat[lib_first[occasion] + b];
      flags = 0;
      gap = pick_gap();
      if (b == 0) begin
        beat[271:256] = 16'(tag);
        beat[275:272] = 4'(k);
        flags = BEAT_FIRST;
        if (first_gap >= 0) begin
          gap = first_gap;
        end
      end else if (source_scramble) begin
        beat[275:256] = 20'($urandom);
      end
      if (kind == SEND_AS_IS && b >= lib_length[occasion] - lib_dropped[occasion]) begin
        flags |= BEAT_JUNK;
      end
      if (kind == SEND_EARLY_LAST || kind == SEND_ONE_BEAT) begin
        beat[276] = (b == length - 1);
      end
      if (kind == SEND_NO_LAST) begin
        beat[276] = 1'b0;
      end
      if (b == length - 1 && (kind != SEND_NO_LAST)) begin
        flags |= BEAT_UNIT_END;
      end
      push_beat(beat, tag, flags, gap);
    end

    if (kind == SEND_NO_LAST) begin
      for (int j = 0; j < argument; j++) begin
        logic [279:0] junk;
        junk = {3'b000, 1'b0, 20'($urandom), {8{$urandom}}};
        junk[276] = (j == argument - 1);
        push_beat(junk, tag, BEAT_JUNK | ((j == argument - 1) ? BEAT_UNIT_END : 0), pick_gap());
      end
    end
    return tag;
  endfunction

  // Expected result for an occasion searched with CYCLE_CAP 0 or RADIUS_INIT 0
  function automatic void expect_no_leaf(input int tag, input bit capped);
    exp_word[tag] = no_leaf_result(tag, int'(exp_word[tag][44:41]), capped);
    exp_cycles[tag] = -1;
  endfunction

  // ===========================================================================
  // Result chain input source
  // ===========================================================================

  logic [63:0] pass_queue    [$];
  int          pass_gap      [$];
  logic [63:0] pass_inside   [$];
  longint      pass_taken_at [int];
  logic [63:0] pass_lost     [int];
  bit          pass_take       = 1'b0;
  int          pass_wait       = -1;
  int          pass_sequence   = 0;
  int          pass_sent       = 0;
  int          pass_received   = 0;
  int          pass_latency_check = 0;
  int          pass_flag_set   = 0;
  int          pass_flag_clear = 0;

  // Bit 47 is set on every other passing word, and every other pair carries
  // error 0 and an all-ones metric, so a flag formed again in this copy shows
  function automatic void send_passing(input int gap);
    logic [63:0] word;
    word = {1'b1, 15'(pass_sequence), 16'($urandom), 32'($urandom)};
    word[47] = pass_sequence[0];
    if (pass_sequence[1]) begin
      word[40] = 1'b0;
      word[38:11] = NO_LEAF;
    end
    pass_sequence++;
    pass_queue.push_back(word);
    pass_gap.push_back(gap);
  endfunction

  task automatic drive_passing();
    if (pass_take) begin
      logic [63:0] word;
      word = pass_queue.pop_front();
      void'(pass_gap.pop_front());
      pass_inside.push_back(word);
      pass_taken_at[int'(word[62:48])] = core_cycle;
      pass_sent++;
      chain_in_valid = 1'b0;
    end
    pass_take = 1'b0;
    if (!chain_in_valid && pass_queue.size() > 0) begin
      if (pass_wait < 0) begin
        pass_wait = pass_gap[0];
      end
      if (pass_wait > 0) begin
        pass_wait--;
      end else begin
        chain_in_data  = pass_queue[0];
        chain_in_valid = 1'b1;
        pass_wait = -1;
      end
    end
    if (!chain_in_valid) begin
      chain_in_data = {$urandom, $urandom};
    end
    pass_take = chain_in_valid && chain_in_ready;
  endtask

  // ===========================================================================
  // Result chain output monitor
  // ===========================================================================

  int          out_ready_mode    = 0;
  int          out_ready_percent = 50;
  int          out_ready_period  = 15;
  bit          out_last_valid    = 1'b0;
  bit          out_last_ready    = 1'b0;
  logic [63:0] out_last_data     = '0;
  int          out_last_resets   = 0;
  int          out_kinds [$];
  bit          out_passing_waits [$];

  task automatic take_local(input logic [63:0] word, input longint cycle);
    int tag;
    int engine;
    tag = int'(word[63:48]);
    engine = int'(word[46:45]);
    if (!exp_state.exists(tag)) begin
      fail({"unexpected result: ", result_text(word)});
      return;
    end
    case (exp_state[tag])
      TAG_RECEIVED: begin
        fail({"duplicate result: ", result_text(word)});
        return;
      end
      TAG_DROPPED: begin
        fail({"result of an occasion dropped by a core reset came out afterwards: ",
              result_text(word)});
        return;
      end
      TAG_ACCEPTED: begin
      end
      default: begin
        fail({"result of an occasion whose first beat was never accepted: ", result_text(word)});
        return;
      end
    endcase
    if (exp_open.exists(tag)) begin
      // judged by the phase that sent it
    end else if (exp_other.exists(tag) && (word & ~ENGINE_FIELD) === (exp_other[tag] & ~ENGINE_FIELD)) begin
      exp_took_other[tag] = 1'b1;
    end else if ((word & ~ENGINE_FIELD) !== (exp_word[tag] & ~ENGINE_FIELD)) begin
      if (exp_other.exists(tag)) begin
        fail($sformatf("wrong result\n    got      %s\n    expected %s\n    or       %s",
                       result_text(word), result_text(exp_word[tag]), result_text(exp_other[tag])));
      end else begin
        fail($sformatf("wrong result\n    got      %s\n    expected %s", result_text(word),
                       result_text(exp_word[tag])));
      end
    end
    if (word[40] && engine != 0) begin
      fail({"error result with a nonzero engine field: ", result_text(word)});
    end
    if (word[47] !== (!word[40] && word[38:11] === NO_LEAF)) begin
      fail({"no_leaf does not follow the error and metric fields: ", result_text(word)});
    end
    exp_state[tag]  = TAG_RECEIVED;
    exp_result[tag] = cycle;
    exp_engine[tag] = engine;
    exp_got[tag]    = word;
    outstanding--;
    count_sent++;
    if (word[39]) begin
      count_capped++;
    end
    if (!word[40]) begin
      // An engine searches its two slots in load order and has one result register
      if (engine_last_tag[engine] >= 0 && exp_accept[tag] < exp_accept[engine_last_tag[engine]]) begin
        fail($sformatf("engine %0d sent tag %04h (first beat in cycle %0d) after tag %04h (first beat in cycle %0d)",
                       engine, tag, exp_accept[tag], engine_last_tag[engine],
                       exp_accept[engine_last_tag[engine]]));
      end
      if (engine_last_result[engine] >= 0 && exp_accept[tag] < engine_last_result[engine]) begin
        engine_shared[engine]++;
      end
      if (engine_last_result[engine] >= 0 && exp_accept[tag] < engine_last_result[engine] &&
          cycle - engine_last_result[engine] > engine_interval_max) begin
        engine_interval_max = cycle - engine_last_result[engine];
      end
      engine_last_result[engine] = cycle;
      engine_last_tag[engine] = tag;
      engine_results[engine]++;
    end
  endtask

  task automatic take_passing(input logic [63:0] word, input longint cycle);
    int sequence_number;
    sequence_number = int'(word[62:48]);
    if (pass_inside.size() > 0 && pass_inside[0] === word) begin
      void'(pass_inside.pop_front());
      pass_received++;
      if (word[47]) begin
        pass_flag_set++;
      end else begin
        pass_flag_clear++;
      end
      if (pass_latency_check > 0 && cycle - pass_taken_at[sequence_number] != 1) begin
        fail($sformatf("passing word %0d left chain_out %0d cycles after it was taken, not one",
                       sequence_number, cycle - pass_taken_at[sequence_number]));
      end
    end else if (pass_lost.exists(sequence_number)) begin
      fail($sformatf("passing word %0d was in the chain stage at a core reset and came out afterwards",
                     sequence_number));
    end else if (pass_inside.size() > 0) begin
      fail($sformatf("passing word out of order or altered: got %016h, next in order %016h",
                     word, pass_inside[0]));
    end else begin
      fail($sformatf("passing word %016h that was never taken on chain_in", word));
    end
  endtask

  task automatic watch_chain_out();
    if (drop_pending && edges_since_fall >= 3) begin
      drop_pending = 1'b0;
      drop_in_flight();
      foreach (pass_inside[i]) begin
        pass_lost[int'(pass_inside[i][62:48])] = pass_inside[i];
      end
      pass_inside.delete();
    end

    if (monitors_on) begin
      // A core reset may drop the stalled word, so the hold is not judged around one
      if (out_last_valid && !out_last_ready && out_last_resets == core_resets && rst_core_n &&
          edges_since_fall > 6 && edges_since_rise > 3 &&
          (!chain_out_valid || chain_out_data !== out_last_data)) begin
        fail("chain_out_data or chain_out_valid changed while chain_out_ready was low");
      end
      if (!rst_core_n && edges_low >= 3 && (occ_tready || chain_in_ready || chain_out_valid)) begin
        fail($sformatf("%0d cycles into a core reset: occ_tready %0b chain_in_ready %0b chain_out_valid %0b",
                       edges_low, occ_tready, chain_in_ready, chain_out_valid));
      end
      if (rst_core_n && edges_since_rise >= 1 && edges_since_rise <= 2 && last_low_run >= 2 &&
          (occ_tready || chain_in_ready || chain_out_valid)) begin
        fail($sformatf("%0d cycle(s) after a core reset: occ_tready %0b chain_in_ready %0b chain_out_valid %0b",
                       edges_since_rise, occ_tready, chain_in_ready, chain_out_valid));
      end
    end

    case (out_ready_mode)
      0: chain_out_ready = 1'b1;
      1: chain_out_ready = ($urandom_range(0, 99) < out_ready_percent);
      3: chain_out_ready = (core_cycle % out_ready_period) == 0;
      default: chain_out_ready = 1'b0;
    endcase

    // Each word that leaves is logged with whether a passing word waited on chain_in
    if (monitors_on && chain_out_valid && chain_out_ready) begin
      out_passing_waits.push_back(chain_in_valid);
      if (chain_out_data[63]) begin
        out_kinds.push_back(1);
        take_passing(chain_out_data, core_cycle + 1);
      end else begin
        out_kinds.push_back(0);
        take_local(chain_out_data, core_cycle + 1);
      end
    end
    out_last_valid  = chain_out_valid;
    out_last_ready  = chain_out_ready;
    out_last_data   = chain_out_data;
    out_last_resets = core_resets;
  endtask

  // A passing word leaves chain_out one cycle after chain_in took it, so
  // the monitor meets it on the same falling edge on which the driver books
  // it. One process runs both in that order, because the order of two
  // processes on one edge is the simulator's choice.
  always @(negedge clk_core) begin
    drive_passing();
    watch_chain_out();
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  real    apb_access_start = 0.0;
  int     apb_accesses     = 0;
  int     apb_last_waits   = 0;
  longint apb_phase_cycle  = 0;
  longint apb_ready_cycle  = 0;

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
  endtask

  // The master abandons an access when presetn falls, unless through_reset is
  // set. With keep_select the next access follows without an idle cycle.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int response,
                            input bit keep_select = 1'b0, input bit through_reset = 1'b0);
    int resets;
    int waits;
    read_data = '0;
    response = RESP_ABORTED;
    @(negedge pclk);
    resets = apb_resets;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom;
    @(negedge pclk);
    if (through_reset) begin
      resets = apb_resets;
    end
    if (apb_resets != resets) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    apb_access_start = $realtime;
    apb_phase_cycle = core_cycle;
    apb_accesses++;
    waits = 0;
    while (1) begin
      @(negedge pclk);
      if (apb_resets != resets) begin
        apb_idle();
        return;
      end
      if (apb_pready) begin
        apb_ready_cycle = core_cycle;
        read_data = apb_prdata;
        response = apb_pslverr ? RESP_SLVERR : RESP_OKAY;
        apb_last_waits = waits;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s at %03h: no apb_pready in 400 pclk cycles",
                       write ? "write" : "read", address));
        apb_idle();
        return;
      end
    end
    if (!keep_select) begin
      @(negedge pclk);
      apb_idle();
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input int expected_response = RESP_OKAY);
    logic [31:0] unused;
    int          response;
    apb_access(1'b1, address, data, unused, response);
    if (response != expected_response) begin
      fail($sformatf("APB write %08h at %03h ended with response %0d, expected %0d",
                     data, address, response, expected_response));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input int expected_response = RESP_OKAY);
    int response;
    apb_access(1'b0, address, '0, data, response);
    if (response != expected_response) begin
      fail($sformatf("APB read at %03h ended with response %0d, expected %0d",
                     address, response, expected_response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end
  endtask

  // ID, read as the first access after a reset
  task automatic check_id(input string where);
    check_register(ADDR_ID, ID_VALUE, {"ID, first access after ", where});
  endtask

  // Protocol of the responses, checked after the master has driven the cycle
  always @(negedge pclk) begin
    #1;
    if (apb_monitor_on && apb_pready && !(apb_psel && apb_penable)) begin
      fail($sformatf("apb_pready high outside an access phase (psel %0b penable %0b)", apb_psel,
                     apb_penable));
    end
  end

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // Waits until every queued occasion has its result, then watches for extras
  task automatic wait_results(input int limit, input int settle = 100);
    int cycles;
    cycles = 0;
    while ((outstanding > 0 || source_beat.size() > 0) && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (outstanding > 0 || source_beat.size() > 0) begin
      int shown;
      shown = 0;
      fail($sformatf("%0d result(s) missing and %0d beat(s) unsent after %0d cycles",
                     outstanding, source_beat.size(), limit));
      foreach (exp_state[tag]) begin
        if ((exp_state[tag] == 0 || exp_state[tag] == TAG_ACCEPTED) && shown < 8) begin
          note($sformatf("  missing: %s (state %0d)", result_text(exp_word[tag]), exp_state[tag]));
          shown++;
        end
      end
      finish_run();
    end
    core_cycles(settle);
  endtask

  task automatic wait_passing(input int limit);
    int cycles;
    cycles = 0;
    while ((pass_queue.size() > 0 || pass_inside.size() > 0) && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (pass_queue.size() > 0 || pass_inside.size() > 0) begin
      fail($sformatf("%0d passing word(s) lost or stuck, %0d not taken", pass_inside.size(),
                     pass_queue.size()));
    end
  endtask

  task automatic load_table_words(input int k);
    int base;
    logic [31:0] unused;
    int response;
    base = (k - 3) * 24;
    for (int i = 0; i < k; i++) begin
      apb_access(1'b1, ADDR_TABLE + 12'((base + i) * 4), table_word[base + i], unused, response,
                 1'b1);
      if (response != RESP_OKAY) begin
        fail($sformatf("table write of word %0d ended with response %0d", base + i, response));
      end
      apb_access(1'b1, ADDR_TABLE + 12'((base + 12 + i) * 4), table_word[base + 12 + i], unused,
                 response, i == k - 1);
      if (response != RESP_OKAY) begin
        fail($sformatf("table write of word %0d ended with response %0d", base + 12 + i, response));
      end
    end
    pclk_cycles(1);
    apb_idle();
  endtask

  task automatic configure(input logic [31:0] radius, input logic [31:0] cap);
    apb_write(ADDR_RADIUS_INIT, radius);
    apb_write(ADDR_CYCLE_CAP, cap);
    check_register(ADDR_RADIUS_INIT, radius & 32'h0FFF_FFFF, "RADIUS_INIT");
    check_register(ADDR_CYCLE_CAP, (cap > 32'd1024) ? 32'd1024 : cap, "CYCLE_CAP");
  endtask

  task automatic configure_for(input string name);
    configure(set_radius[name], set_cap[name]);
  endtask

  task automatic check_counters(input string where);
    check_register(ADDR_OCC_ACCEPTED, 32'(count_accepted), {"OCC_ACCEPTED ", where});
    check_register(ADDR_RESULTS_SENT, 32'(count_sent), {"RESULTS_SENT ", where});
    check_register(ADDR_CAPPED_RESULTS, 32'(count_capped), {"CAPPED_RESULTS ", where});
    check_register(ADDR_ERRORED, 32'(count_errored), {"ERRORED_OCCASIONS ", where});
    check_register(ADDR_DROPPED_BEATS, 32'(count_dropped), {"DROPPED_BEATS ", where});
  endtask

  task automatic check_idle_status(input string where);
    check_register(ADDR_ENGINE_STATUS, 32'h0, {"ENGINE_STATUS ", where});
  endtask

  function automatic void zero_counts();
    count_accepted = 0;
    count_errored  = 0;
    count_dropped  = 0;
    count_sent     = 0;
    count_capped   = 0;
  endfunction

  always @(posedge rst_core_n) begin
    zero_counts();
  end

  // Pulses rst_core_n low for the given time, starting after a delay
  task automatic pulse_core_reset(input real delay, input real width);
    #(delay);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real delay, input real width);
    #(delay);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  // Core reset while idle, with both clocks running
  task automatic core_reset(input real width = 12.3);
    @(negedge clk_core);
    #0.29;
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    core_cycles(6);
    check_id("a core reset");
  endtask

  // ===========================================================================
  // Engine checks
  // ===========================================================================

  // An occasion searched by an otherwise idle engine gives its result a fixed
  // number of cycles after its last beat plus its search cycles. Results that
  // met another local result at the chain stage are left out.
  longint timing_lowest  = 1 << 30;
  longint timing_highest = -(1 << 30);

  task automatic check_result_timing(input string phase);
    int counted;
    counted = 0;
    foreach (accept_log[j]) begin
      int     tag;
      bit     alone;
      longint overhead;
      tag = accept_log[j];
      if (exp_state[tag] != TAG_RECEIVED || exp_word[tag][40] || exp_cycles[tag] < 0 ||
          exp_last[tag] < 0) begin
        continue;
      end
      alone = 1'b1;
      foreach (accept_log[i]) begin
        int other;
        other = accept_log[i];
        if (i != j && exp_state[other] == TAG_RECEIVED) begin
          if (exp_engine[other] == exp_engine[tag] && exp_result[other] > exp_last[tag] - 4 &&
              exp_accept[other] < exp_result[tag]) begin
            alone = 1'b0;
          end
          if (exp_result[other] >= exp_result[tag] - 2 && exp_result[other] <= exp_result[tag] + 2) begin
            alone = 1'b0;
          end
        end
      end
      if (!alone) begin
        continue;
      end
      overhead = exp_result[tag] - exp_last[tag] - exp_cycles[tag];
      counted++;
      if (overhead < timing_lowest) begin
        timing_lowest = overhead;
      end
      if (overhead > timing_highest) begin
        timing_highest = overhead;
      end
    end
    if (counted > 0) begin
      note($sformatf("%s: %0d occasion(s) alone on an engine, result %0d to %0d cycles after the last beat and the search cycles",
                     phase, counted, timing_lowest, timing_highest));
      if (timing_highest != timing_lowest) begin
        fail($sformatf("%s: result latency of idle engines varies by %0d cycles beyond the search cycles",
                       phase, timing_highest - timing_lowest));
      end
    end
  endtask

  // Replays the assignment rule at each first beat of accept_log from the
  // occupancy seen at the result port. States that the port cannot time
  // exactly are tried both ways.
  task automatic check_assignment(input string phase);
    int checked;
    int unsure;
    checked = 0;
    unsure = 0;
    for (int j = 0; j < accept_log.size(); j++) begin
      int     tag;
      longint earliest;
      longint latest;
      int     busy [ENGINE_COUNT];
      int     doubt_engine [$];
      int     doubt_kind [$];
      int     allowed;
      tag = accept_log[j];
      if (exp_state[tag] != TAG_RECEIVED || exp_word[tag][40]) begin
        continue;
      end
      earliest = exp_accept[tag];
      latest = exp_bound[tag] + 2;
      for (int e = 0; e < ENGINE_COUNT; e++) begin
        busy[e] = 0;
      end
      for (int i = 0; i < j; i++) begin
        int     other;
        int     engine;
        longint result_cycle;
        other = accept_log[i];
        if (exp_state[other] != TAG_RECEIVED || exp_word[other][40]) begin
          continue;
        end
        engine = exp_engine[other];
        result_cycle = exp_result[other];
        if (result_cycle - RESULT_LATENCY_MAX > latest) begin
          busy[engine]++;
        end else if (result_cycle + 1 >= earliest) begin
          doubt_engine.push_back(engine);
          doubt_kind.push_back(0);
        end
        if (exp_accept[other] + 2 * int'(exp_word[other][44:41]) + COPY_SLACK >= earliest) begin
          doubt_engine.push_back(engine);
          doubt_kind.push_back(1);
        end
      end
      if (doubt_engine.size() > 10) begin
        unsure++;
        continue;
      end
      allowed = 0;
      for (int combo = 0; combo < (1 << doubt_engine.size()); combo++) begin
        int slots [ENGINE_COUNT];
        bit copying [ENGINE_COUNT];
        int choice;
        for (int e = 0; e < ENGINE_COUNT; e++) begin
          slots[e] = busy[e];
          copying[e] = 1'b0;
        end
        for (int m = 0; m < doubt_engine.size(); m++) begin
          if (combo[m]) begin
            if (doubt_kind[m] == 0) begin
              slots[doubt_engine[m]]++;
            end else begin
              copying[doubt_engine[m]] = 1'b1;
            end
          end
        end
        choice = -1;
        for (int e = 0; e < ENGINE_COUNT && choice < 0; e++) begin
          if (slots[e] == 0 && !copying[e]) begin
            choice = e;
          end
        end
        for (int e = 0; e < ENGINE_COUNT && choice < 0; e++) begin
          if (slots[e] == 1 && !copying[e]) begin
            choice = e;
          end
        end
        if (choice >= 0) begin
          allowed |= 1 << choice;
        end
      end
      if (((allowed >> exp_engine[tag]) & 1) == 0) begin
        fail($sformatf("%s: occasion with tag %04h went to engine %0d, the assignment rule allows engines %b",
                       phase, tag, exp_engine[tag], allowed[ENGINE_COUNT-1:0]));
      end
      checked++;
    end
    note($sformatf("%s: engine assignment checked for %0d occasions, %0d too uncertain to judge",
                   phase, checked, unsure));
    check_result_timing(phase);
    accept_log.delete();
  endtask

  task automatic check_engines_used(input string phase, input int minimum_engines);
    int used;
    used = 0;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (engine_results[e] > 0) begin
        used++;
      end
    end
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      note($sformatf("%s: %0d result(s) from engine %0d", phase, engine_results[e], e));
    end
    if (used < minimum_engines) begin
      fail($sformatf("%s: only %0d engine(s) searched, expected %0d", phase, used,
                     minimum_engines));
    end
  endtask

  function automatic int engine_of(input int tag);
    return exp_engine[tag];
  endfunction

  // ===========================================================================
  // Run helpers
  // ===========================================================================

  int loaded_k = 0;
  int exp_library [int];

  task automatic load_table_for(input string name);
    for (int i = 0; i < set_size[name]; i++) begin
      int k;
      k = occasion_k(set_first[name] + i);
      if (k >= 3 && k <= 11 && ((loaded_k >> k) & 1) == 0) begin
        load_table_words(k);
        loaded_k |= 1 << k;
      end
    end
  endtask

  task automatic load_table_k(input int k);
    if (((loaded_k >> k) & 1) == 0) begin
      load_table_words(k);
      loaded_k |= 1 << k;
    end
  endtask

  task automatic require_same_config(input string first, input string second);
    if (set_radius[first] != set_radius[second] || set_cap[first] != set_cap[second]) begin
      fail($sformatf("case sets %s and %s need different RADIUS_INIT or CYCLE_CAP", first, second));
      finish_run();
    end
  endtask

  task automatic require_reset_config(input string name);
    if (set_radius[name] != RADIUS_RESET || set_cap[name] != CAP_RESET) begin
      fail($sformatf("case set %s does not use the reset values of RADIUS_INIT and CYCLE_CAP", name));
      finish_run();
    end
  endtask

  function automatic int send_tracked(input int occasion, input int kind = SEND_AS_IS,
                                      input int argument = 0, input int first_gap = -1);
    int tag;
    tag = send(occasion, kind, argument, first_gap);
    exp_library[tag] = occasion;
    return tag;
  endfunction

  task automatic send_set(input string name);
    for (int i = 0; i < set_size[name]; i++) begin
      void'(send_tracked(set_first[name] + i));
    end
  endtask

  // First occasion of a set with the given K and an exact, uncapped result
  function automatic int find_occasion(input string name, input int k, input int skip = 0);
    for (int i = 0; i < set_size[name]; i++) begin
      int occasion;
      occasion = set_first[name] + i;
      if (occasion_k(occasion) == k && !lib_expect[occasion][40] && lib_length[occasion] == 58) begin
        if (skip == 0) begin
          return occasion;
        end
        skip--;
      end
    end
    fail($sformatf("case set %s has no occasion with K = %0d", name, k));
    finish_run();
    return 0;
  endfunction

  // Sends again the occasions that a core reset dropped, with new tags
  task automatic resend_dropped();
    int dropped [$];
    foreach (exp_state[tag]) begin
      if (exp_state[tag] == TAG_DROPPED && exp_library.exists(tag)) begin
        dropped.push_back(tag);
      end
    end
    foreach (dropped[i]) begin
      void'(send_tracked(exp_library[dropped[i]]));
      exp_library.delete(dropped[i]);
    end
    note($sformatf("%0d occasion(s) dropped by the core reset sent again", dropped.size()));
  endtask

  function automatic int longest_search(input string name);
    int longest;
    longest = 0;
    for (int i = 0; i < set_size[name]; i++) begin
      if (int'(lib_cycles[set_first[name] + i]) > longest) begin
        longest = int'(lib_cycles[set_first[name] + i]);
      end
    end
    return longest;
  endfunction

  task automatic check_status_bits(input logic [31:0] status, input string where);
    if (status[31:4 * ENGINE_COUNT] != 0) begin
      fail($sformatf("ENGINE_STATUS %08h %s: bits above the engines are set", status, where));
    end
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (status[4 * e + 2] && status[4 * e +: 2] == 2'b00) begin
        fail($sformatf("ENGINE_STATUS %08h %s: engine %0d searching with no slot busy", status,
                       where, e));
      end
    end
  endtask

  task automatic wait_accepted(input int tag, input int limit);
    int cycles;
    cycles = 0;
    while (exp_state[tag] == 0 && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (exp_state[tag] == 0) begin
      fail($sformatf("first beat of the occasion with tag %04h not accepted in %0d cycles", tag,
                     limit));
      finish_run();
    end
  endtask

  // ===========================================================================
  // Concurrent requests
  // ===========================================================================

  // Steps of the write sweeps. The offset moves one clk_core cycle every two
  // steps, so that each offset sees a write in both directions.
  localparam int TABLE_SWEEP_STEPS    = 80;
  localparam int REGISTER_SWEEP_STEPS = 80;

  // K = 11 steps of the table write sweep, one clk_core cycle apart, and the
  // writes that measure the same table write on an idle macro
  localparam int ELEVEN_SWEEP_STEPS = 25;
  localparam int IDLE_TABLE_WRITES  = 24;

  // Slack between a counter event and the port that shows it, in clk_core cycles
  localparam longint COUNTER_SLACK = 3;

  // Result expected with the value that a register or table word holds, or with
  // the value being written. exp_took_other tells which one came back.
  function automatic void expect_either(input int tag, input int occasion, input bit holds_written);
    logic [63:0] set_value;
    logic [63:0] written;
    set_value = lib_expect[occasion];
    written   = lib_alt[occasion];
    set_value[63:48] = 16'(tag);
    written[63:48]   = 16'(tag);
    exp_word[tag]   = holds_written ? written : set_value;
    exp_other[tag]  = holds_written ? set_value : written;
    exp_cycles[tag] = -1;
  endfunction

  function automatic void expect_written(input int tag, input int occasion);
    exp_word[tag] = lib_alt[occasion];
    exp_word[tag][63:48] = 16'(tag);
    exp_cycles[tag] = -1;
  endfunction

  task automatic wait_last_beat(input int tag, input int limit);
    int cycles;
    cycles = 0;
    while (exp_last[tag] < 0 && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (exp_last[tag] < 0) begin
      fail($sformatf("last beat of the occasion with tag %04h not taken in %0d cycles", tag, limit));
      finish_run();
    end
  endtask

  task automatic wait_result_of(input int tag, input int limit);
    int cycles;
    cycles = 0;
    while (exp_state[tag] != TAG_RECEIVED && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (exp_state[tag] != TAG_RECEIVED) begin
      fail($sformatf("no result for the occasion with tag %04h in %0d cycles", tag, limit));
      finish_run();
    end
  endtask

  // Prints which value each step of a write sweep saw, by offset of the
  // occasion from the write's access phase, and fails unless both were seen
  task automatic judge_write_sweep(input string phase, input int tags [$], input longint offsets [$]);
    longint lowest;
    longint highest;
    int     seen [longint];
    int     before_count;
    int     written_count;
    longint last_before;
    longint first_written;
    string  pattern;
    lowest = offsets[0];
    highest = offsets[0];
    before_count = 0;
    written_count = 0;
    last_before = -1000;
    first_written = 1000;
    foreach (tags[i]) begin
      if (exp_state[tags[i]] != TAG_RECEIVED) begin
        continue;
      end
      lowest  = offsets[i] < lowest ? offsets[i] : lowest;
      highest = offsets[i] > highest ? offsets[i] : highest;
      if (!seen.exists(offsets[i])) begin
        seen[offsets[i]] = 0;
      end
      if (exp_took_other[tags[i]]) begin
        seen[offsets[i]] |= 2;
        written_count++;
        first_written = offsets[i] < first_written ? offsets[i] : first_written;
      end else begin
        seen[offsets[i]] |= 1;
        before_count++;
        last_before = offsets[i] > last_before ? offsets[i] : last_before;
      end
    end
    pattern = "";
    for (longint d = lowest; d <= highest; d++) begin
      if (!seen.exists(d)) begin
        pattern = {pattern, "."};
      end else begin
        case (seen[d])
          1: pattern = {pattern, "o"};
          2: pattern = {pattern, "n"};
          default: pattern = {pattern, "x"};
        endcase
      end
    end
    note($sformatf("%s: offsets %0d to %0d cycles, o value before the write, n value written:", phase,
                   lowest, highest));
    note($sformatf("  %s", pattern));
    note($sformatf("  %0d step(s) with the value before, %0d with the value written; last before at %0d, first written at %0d",
                   before_count, written_count, last_before, first_written));
    if (before_count == 0 || written_count == 0) begin
      fail($sformatf("%s: the sweep never saw %s, so it did not cross the write", phase,
                     before_count == 0 ? string'("the value before the write") : string'("the value written")));
    end
  endtask

  // Prints the most pclk wait states of the table write at each offset, and
  // fails on a step that waited more than one over the same write on an idle
  // macro. Round robin delays the write by at most one clk_core cycle behind one
  // copying engine, which moves apb_pready by at most one pclk cycle.
  task automatic judge_write_waits(input string phase, input longint offsets [$], input int waits [$],
                                   input int idle_waits);
    longint lowest;
    longint highest;
    int     most [longint];
    int     over;
    int     worst;
    string  pattern;
    lowest = offsets[0];
    highest = offsets[0];
    over = 0;
    worst = -1;
    foreach (offsets[i]) begin
      lowest  = offsets[i] < lowest ? offsets[i] : lowest;
      highest = offsets[i] > highest ? offsets[i] : highest;
      if (!most.exists(offsets[i]) || waits[i] > most[offsets[i]]) begin
        most[offsets[i]] = waits[i];
      end
      if (waits[i] > idle_waits + 1) begin
        over++;
        if (worst < 0 || waits[i] > waits[worst]) begin
          worst = i;
        end
      end
    end
    pattern = "";
    for (longint d = lowest; d <= highest; d++) begin
      if (!most.exists(d)) begin
        pattern = {pattern, "."};
      end else begin
        pattern = {pattern, most[d] > 9 ? string'("+") : $sformatf("%0d", most[d])};
      end
    end
    note($sformatf("%s: most pclk wait states by offset %0d to %0d, %0d on an idle macro:", phase,
                   lowest, highest, idle_waits));
    note($sformatf("  %s", pattern));
    if (over > 0) begin
      fail($sformatf("%s: %0d step(s) waited more than %0d pclk cycles, one over the same write on an idle macro; worst %0d at offset %0d, so the bridge waited longer than one clk_core cycle behind the copy",
                     phase, over, idle_waits + 1, waits[worst], offsets[worst]));
    end
  endtask

  // APB write of a table word swept in clk_core steps over the copy of the word
  // into an engine, with the first beat from about 13 cycles before the
  // write's access phase to 27 after it. Each step writes the other of the two values,
  // and an occasion that starts after the write must use the value written.
  task automatic sweep_table_write();
    string       name;
    logic [11:0] address;
    logic [31:0] values [2];
    int          first;
    int          count;
    int          holds;
    int          tags [$];
    longint      offsets [$];
    longint      phases [$];
    int          waits [$];
    int          gaps [$];
    int          idle_low;
    int          idle_high;
    int          eleven;
    int          crossing;
    longint      eleven_offsets [$];
    int          eleven_waits [$];
    name = "table_write";
    load_set(name);
    if (!set_write_address.exists(name) || set_write_address[name] < 32'h400) begin
      fail("case set table_write has no table write");
      finish_run();
    end
    load_set("k_all");
    require_same_config(name, "k_all");
    load_table_for(name);
    load_table_k(11);
    configure_for(name);
    address = 12'(set_write_address[name]);
    values = '{table_word[int'(address[9:2])], set_write_value[name]};
    first = set_first[name];
    count = set_size[name];
    eleven = find_occasion("k_all", 11);
    check_register(address, values[0], "table word before the write sweep");
    source_gap_max = 0;
    holds = 0;

    // Same write on an idle macro
    idle_low = 1000;
    idle_high = 0;
    for (int i = 0; i < IDLE_TABLE_WRITES; i++) begin
      pclk_cycles(3 + i % 4);
      apb_write(address, values[0]);
      idle_low = apb_last_waits < idle_low ? apb_last_waits : idle_low;
      idle_high = apb_last_waits > idle_high ? apb_last_waits : idle_high;
    end
    note($sformatf("table write over a copy: %0d to %0d pclk wait states on an idle macro (%0d writes)",
                   idle_low, idle_high, IDLE_TABLE_WRITES));

    for (int step = 0; step < TABLE_SWEEP_STEPS; step++) begin
      int occasion;
      int later;
      int tag;
      int gap;
      occasion = first + step % count;
      gap = 5 + step / 2;
      @(negedge pclk);
      fork
        apb_write(address, values[1 - holds]);
        begin
          tag = send(occasion, SEND_AS_IS, 0, gap);
          expect_either(tag, occasion, holds == 1);
        end
      join
      phases.push_back(apb_phase_cycle);
      waits.push_back(apb_last_waits);
      gaps.push_back(gap);
      tags.push_back(tag);

      later = send(first + (step + 1) % count, SEND_AS_IS, 0, 0);
      if (holds == 0) begin
        expect_written(later, first + (step + 1) % count);
      end
      holds = 1 - holds;
      wait_last_beat(later, 2000);
    end
    wait_results(20000, 20);

    foreach (tags[i]) begin
      offsets.push_back(exp_accept[tags[i]] - phases[i]);
    end
    judge_write_sweep("table write over a copy (offset of the first beat)", tags, offsets);
    judge_write_waits("table write over a K = 7 copy", offsets, waits, idle_high);
    if (holds == 1) begin
      apb_write(address, values[0]);
    end

    // K = 11 steps over a 22-word copy, too long for a write that waits behind
    // it to stay within one pclk cycle. They are placed around the first K = 7
    // step that saw the written value, whose word is the eleventh of its copy,
    // and reach 12 cycles to each side. The write keeps the word's value, so the
    // K = 11 results stay exact.
    crossing = -1;
    foreach (tags[i]) begin
      if (exp_took_other[tags[i]] && (crossing < 0 || offsets[i] < offsets[crossing])) begin
        crossing = i;
      end
    end
    if (crossing < 0 || gaps[crossing] < 12) begin
      fail("table write over a copy: no place for the K = 11 steps, since the K = 7 steps saw the written value too early or never");
      finish_run();
    end
    for (int step = 0; step < ELEVEN_SWEEP_STEPS; step++) begin
      int     tag;
      longint phase;
      @(negedge pclk);
      fork
        apb_write(address, values[0]);
        tag = send_tracked(eleven, SEND_AS_IS, 0, gaps[crossing] - 12 + step);
      join
      phase = apb_phase_cycle;
      eleven_waits.push_back(apb_last_waits);
      wait_last_beat(tag, 2000);
      eleven_offsets.push_back(exp_accept[tag] - phase);
    end
    wait_results(20000, 20);
    judge_write_waits("table write over a K = 11 copy", eleven_offsets, eleven_waits, idle_high);
    check_register(address, values[0], "table word after the write sweep");
  endtask

  // APB write of RADIUS_INIT or CYCLE_CAP swept in clk_core steps over the start
  // of short searches on an idle engine. The write's access phase starts seven
  // pclk cycles into the step, and the occasion's last beat is moved from about
  // 12 cycles before it to 27 after it.
  task automatic sweep_register_write(input string name, input logic [11:0] address);
    logic [31:0] values [2];
    int          short_ones [$];
    int          holds;
    int          tags [$];
    longint      offsets [$];
    longint      phases [$];
    if (!set_write_address.exists(name) || set_write_address[name] != 32'(address)) begin
      fail($sformatf("case set %s has no write at %03h", name, address));
      finish_run();
    end
    values = '{address == ADDR_RADIUS_INIT ? set_radius[name] : set_cap[name], set_write_value[name]};
    for (int i = 0; i < set_size[name]; i++) begin
      if (lib_cycles[set_first[name] + i] < 150) begin
        short_ones.push_back(set_first[name] + i);
      end
    end
    if (short_ones.size() == 0) begin
      fail($sformatf("case set %s has no short search", name));
      finish_run();
    end
    configure_for(name);
    source_gap_max = 0;
    holds = 0;

    for (int step = 0; step < REGISTER_SWEEP_STEPS; step++) begin
      int occasion;
      int tag;
      occasion = short_ones[step % short_ones.size()];
      @(negedge pclk);
      fork
        begin
          pclk_cycles(7);
          apb_write(address, values[1 - holds]);
        end
        begin
          tag = send(occasion, SEND_AS_IS, 0, 18 + step / 2);
          expect_either(tag, occasion, holds == 1);
        end
      join
      phases.push_back(apb_phase_cycle);
      tags.push_back(tag);
      holds = 1 - holds;
      wait_last_beat(tag, 2000);
    end
    wait_results(20000, 20);

    foreach (tags[i]) begin
      offsets.push_back(exp_last[tags[i]] - phases[i]);
    end
    judge_write_sweep($sformatf("%s write over a search start (offset of the last beat)",
                                address == ADDR_RADIUS_INIT ? string'("RADIUS_INIT") : string'("CYCLE_CAP")),
                      tags, offsets);
    configure_for(name);
  endtask

  // Writes that would change the result land inside long searches, which keep
  // the value read at their start. A search that starts after the write uses it.
  task automatic register_write_during_search(input string name, input logic [11:0] address);
    string  label;
    int     long_ones [$];
    int     short_one;
    int     delays [3];
    label = address == ADDR_RADIUS_INIT ? string'("RADIUS_INIT") : string'("CYCLE_CAP");
    short_one = -1;
    for (int i = 0; i < set_size[name]; i++) begin
      if (lib_cycles[set_first[name] + i] >= 150) begin
        long_ones.push_back(set_first[name] + i);
      end else if (short_one < 0) begin
        short_one = set_first[name] + i;
      end
    end
    if (long_ones.size() == 0 || short_one < 0) begin
      fail($sformatf("case set %s lacks a long or a short search", name));
      finish_run();
    end
    delays = '{40, 150, 250};
    source_gap_max = 0;

    foreach (delays[i]) begin
      int occasion;
      int tag;
      int later;
      occasion = long_ones[i % long_ones.size()];
      if (lib_cycles[occasion] < 32'(delays[i] + 120)) begin
        occasion = long_ones[long_ones.size() - 1];
      end
      configure_for(name);
      tag = send_tracked(occasion, SEND_AS_IS, 0, 0);
      wait_last_beat(tag, 2000);
      core_cycles(delays[i]);
      apb_write(address, set_write_value[name]);
      later = send(short_one, SEND_AS_IS, 0, 0);
      expect_written(later, short_one);
      wait_results(20000, 10);
      note($sformatf("%s write during a search: access phase %0d cycles after the last beat, apb_pready %0d cycles before the result",
                     label, apb_phase_cycle - exp_last[tag], exp_result[tag] - apb_ready_cycle));
      if (apb_phase_cycle - exp_last[tag] < 30 || exp_result[tag] - apb_ready_cycle < 10) begin
        fail($sformatf("%s write did not fall inside the search of tag %04h", label, tag));
      end
    end
    configure_for(name);
  endtask

  // Number of counter events seen at the ports by a cycle. An event is sure
  // once its port shows it, and possible from the earliest cycle in which it
  // can occur. An errored occasion may be counted from its first beat.
  function automatic int counter_events(input int counter, input bit possible, input longint cycle,
                                        input int tags [$], input longint junk_from);
    int count;
    count = 0;
    if (counter == 4) begin
      foreach (junk_accepted[i]) begin
        if (junk_accepted[i] >= junk_from && junk_accepted[i] <= cycle) begin
          count++;
        end
      end
      return count;
    end
    foreach (tags[i]) begin
      int     tag;
      longint at;
      tag = tags[i];
      case (counter)
        0: at = exp_accept[tag];
        1: at = exp_result[tag];
        2: at = exp_word[tag][39] ? exp_result[tag] : -1;
        default: at = !exp_word[tag][40] ? -1 : possible ? exp_accept[tag] : exp_result[tag];
      endcase
      if (at >= 0 && at <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Counters read back to back under stream, error and capped traffic. Each
  // value must lie between the events sure before the access and those
  // possible by its end, and never step back.
  task automatic read_counters_under_traffic();
    logic [11:0] address [5];
    string       names [5];
    int          base [5];
    int          tags [$];
    int          read_counter [$];
    logic [31:0] read_value [$];
    longint      read_start [$];
    longint      read_end [$];
    int          previous [5];
    longint      junk_from;
    int          reads;
    address = '{ADDR_OCC_ACCEPTED, ADDR_RESULTS_SENT, ADDR_CAPPED_RESULTS, ADDR_ERRORED,
                ADDR_DROPPED_BEATS};
    names = '{"OCC_ACCEPTED", "RESULTS_SENT", "CAPPED_RESULTS", "ERRORED_OCCASIONS", "DROPPED_BEATS"};
    load_set("errors");
    load_set("workload");
    require_same_config("errors", "workload");
    load_table_for("errors");
    load_table_for("workload");
    configure_for("errors");
    check_counters("before the counter traffic");
    base = '{count_accepted, count_sent, count_capped, count_errored, count_dropped};
    junk_from = core_cycle;
    source_gap_max = 2;
    out_ready_mode = 0;
    stall_check = 1'b0;
    tags.push_back(send_tracked(set_first["workload"]));
    for (int i = 0; i < set_size["errors"]; i++) begin
      tags.push_back(send_tracked(set_first["errors"] + i));
      if (i == set_size["errors"] / 2) begin
        tags.push_back(send_tracked(set_first["workload"] + 1));
      end
    end
    tags.push_back(send_tracked(set_first["workload"] + 2));

    fork
      wait_results(60000, 20);
      begin
        int counter;
        logic [31:0] value;
        counter = 0;
        while (outstanding > 0 || source_beat.size() > 0) begin
          apb_read(address[counter], value);
          read_counter.push_back(counter);
          read_value.push_back(value);
          read_start.push_back(apb_phase_cycle);
          read_end.push_back(apb_ready_cycle);
          counter = (counter + 1) % 5;
        end
      end
    join

    reads = 0;
    previous = '{-1, -1, -1, -1, -1};
    foreach (read_value[r]) begin
      int     c;
      longint sure;
      longint possible;
      c = read_counter[r];
      sure = base[c] + counter_events(c, 1'b0, read_start[r] - COUNTER_SLACK, tags, junk_from);
      possible = base[c] + counter_events(c, 1'b1, read_end[r] + COUNTER_SLACK, tags, junk_from);
      if (read_value[r] < sure || read_value[r] > possible) begin
        fail($sformatf("%s read %0d in cycles %0d to %0d, events at the ports %0d sure and %0d possible",
                       names[c], read_value[r], read_start[r], read_end[r], sure, possible));
      end
      if (previous[c] >= 0) begin
        longint since;
        since = possible - (base[c] + counter_events(c, 1'b0, read_start[previous[c]] - COUNTER_SLACK,
                                                     tags, junk_from));
        if (read_value[r] < read_value[previous[c]]) begin
          fail($sformatf("%s stepped back from %0d to %0d", names[c], read_value[previous[c]],
                         read_value[r]));
        end else if (read_value[r] - read_value[previous[c]] > since) begin
          fail($sformatf("%s stepped from %0d to %0d, by more than the %0d event(s) possible since the last read",
                         names[c], read_value[previous[c]], read_value[r], since));
        end
      end
      previous[c] = r;
      reads++;
    end
    stall_check = 1'b1;
    note($sformatf("counters under traffic: %0d reads, final counts %0d accepted, %0d sent, %0d capped, %0d errored, %0d dropped",
                   reads, count_accepted, count_sent, count_capped, count_errored, count_dropped));
    if (reads < 25) begin
      fail($sformatf("only %0d counter reads under traffic", reads));
    end
    check_counters("after the counter traffic");
  endtask

  // Error result of the loader and engine result ready in one cycle. The result
  // of each alone is a fixed number of cycles after its last beat, so the
  // errored occasion's gap is chosen for offsets of about -4 to 4 cycles
  // between those times. The paths to the chain stage need not be equally long, so the
  // cycle in which both are ready shows as the offset where their order turns.
  // The round robin favours the source after the last one taken, so each
  // offset is run after a lone error result and after a lone engine result.
  task automatic meet_error_and_engine_results();
    int     good;
    int     tag;
    longint engine_latency;
    longint error_latency [2];
    int     kinds [2];
    int     arguments [2];
    int     lengths [2];
    string  labels [2];
    string  primes [2];
    good = find_occasion("k_all", 3);
    kinds = '{SEND_BAD_K, SEND_EARLY_LAST};
    arguments = '{0, 3};
    lengths = '{58, 4};
    labels = '{"bad K", "occ_tlast on beat 3"};
    primes = '{"after an error result", "after an engine result"};
    source_gap_max = 0;
    out_ready_mode = 0;

    // Each result alone
    tag = send_tracked(good, SEND_AS_IS, 0, 0);
    wait_results(20000, 20);
    engine_latency = exp_result[tag] - exp_last[tag] - exp_cycles[tag];
    foreach (kinds[k]) begin
      tag = send_tracked(good, kinds[k], arguments[k], 0);
      wait_results(20000, 20);
      error_latency[k] = exp_result[tag] - exp_last[tag];
    end

    foreach (kinds[k]) begin
      foreach (primes[p]) begin
        bit    error_first;
        bit    engine_first;
        string orders;
        error_first = 1'b0;
        engine_first = 1'b0;
        orders = "";
        for (int target = -4; target <= 4; target++) begin
          int     engine_tag;
          int     error_tag;
          int     gap;
          longint offset;
          if (p == 0) begin
            void'(send_tracked(good, SEND_EARLY_LAST, 0, 0));
          end else begin
            void'(send_tracked(good, SEND_AS_IS, 0, 0));
          end
          wait_results(20000, 10);
          gap = target - lengths[k] - 1 - int'(error_latency[k]) + int'(engine_latency) +
                int'(lib_cycles[good]);
          if (gap < 0) begin
            fail($sformatf("error result of %s cannot be placed %0d cycles from an engine result", labels[k],
                           target));
            continue;
          end
          engine_tag = send_tracked(good, SEND_AS_IS, 0, 0);
          error_tag  = send_tracked(good, kinds[k], arguments[k], gap);
          wait_results(20000, 10);
          offset = (exp_last[error_tag] + error_latency[k]) -
                   (exp_last[engine_tag] + engine_latency + exp_cycles[engine_tag]);
          if (exp_result[error_tag] < exp_result[engine_tag]) begin
            error_first = 1'b1;
          end else begin
            engine_first = 1'b1;
          end
          orders = {orders, $sformatf(" %0d:%s+%0d+%0d", offset,
                                      exp_result[error_tag] < exp_result[engine_tag] ? "EL" : "LE",
                                      exp_result[error_tag] - exp_last[error_tag] - error_latency[k],
                                      exp_result[engine_tag] - exp_last[engine_tag] - engine_latency -
                                      exp_cycles[engine_tag])};
        end
        note($sformatf("error result (%s) against engine result %s, offset:order+error late+engine late (E error, L engine):",
                       labels[k], primes[p]));
        note($sformatf("  %s", orders));
        if (!error_first || !engine_first) begin
          fail($sformatf("error result (%s) %s always left %s the engine result, so the sweep never made them meet",
                         labels[k], primes[p], error_first ? string'("before") : string'("after")));
        end
      end
    end
    check_counters("after the meeting results");
  endtask

  // The next occasion after an occasion with a table copy goes to the engine of
  // that copy only if the copy has ended or been cancelled. Engines 1 and 2 each
  // search a capped occasion, so that engine 0 is the first choice with one slot
  // free, and a copy still running on it would send the next occasion elsewhere.
  task automatic copies_at_one_engine();
    int short_one;
    int eleven;
    int first_tag;
    int busy [2];
    int full_tag;
    int next_tag_of_full;
    int lengths [6];
    longint first_span;
    short_one = find_occasion("k_all", 3);
    eleven = find_occasion("k_all", 11);
    source_gap_max = 0;
    out_ready_mode = 0;
    first_tag = send_tracked(short_one, SEND_AS_IS, 0, 0);
    busy[0] = send_tracked(set_first["workload"], SEND_AS_IS, 0, 0);
    busy[1] = send_tracked(set_first["workload"] + 1, SEND_AS_IS, 0, 0);
    wait_result_of(first_tag, 2000);

    // A whole K = 11 occasion, its 22-word copy within its 58 beats
    full_tag = send_tracked(eleven, SEND_AS_IS, 0, 0);
    next_tag_of_full = send_tracked(short_one, SEND_AS_IS, 0, 0);
    wait_result_of(next_tag_of_full, 3000);
    if (engine_of(full_tag) != 0 || engine_of(next_tag_of_full) != 0) begin
      fail($sformatf("occasion after a whole K = 11 occasion on engine %0d went to engine %0d, not 0 (copy still running)",
                     engine_of(full_tag), engine_of(next_tag_of_full)));
    end
    if (exp_last[next_tag_of_full] - exp_last[full_tag] > 58) begin
      fail($sformatf("occasion after a whole K = 11 occasion ended %0d cycles after it, not 58",
                     exp_last[next_tag_of_full] - exp_last[full_tag]));
    end

    // K = 11 occasions ended early while their copy runs. The time from the
    // errored occasion's end to the next one's last beat must not depend on how
    // much of the copy was left. A one-beat occasion adds one cycle.
    lengths = '{2, 1, 3, 5, 9, 17};
    foreach (lengths[i]) begin
      int errored;
      int next_one;
      longint span;
      errored = send_tracked(eleven, SEND_EARLY_LAST, lengths[i] - 1, 0);
      next_one = send_tracked(short_one, SEND_AS_IS, 0, 0);
      wait_result_of(next_one, 3000);
      if (engine_of(next_one) != 0) begin
        fail($sformatf("occasion after a K = 11 occasion ended on beat %0d went to engine %0d, not 0 (copy not cancelled)",
                       lengths[i] - 1, engine_of(next_one)));
      end
      span = exp_last[next_one] - exp_last[errored] - (lengths[i] == 1 ? 1 : 0);
      if (i == 0) begin
        first_span = span;
      end else if (span != first_span) begin
        fail($sformatf("occasion after a K = 11 occasion ended on beat %0d took %0d cycles to its last beat, after one ended on beat 1 %0d",
                       lengths[i] - 1, exp_last[next_one] - exp_last[errored], first_span));
      end
    end
    note($sformatf("copies at one engine: the next occasion's last beat %0d cycles after an errored K = 11 occasion's end",
                   first_span));
    wait_results(20000, 20);
    if (engine_of(busy[0]) != 1 || engine_of(busy[1]) != 2) begin
      fail($sformatf("capped occasions went to engines %0d and %0d, not 1 and 2", engine_of(busy[0]),
                     engine_of(busy[1])));
    end
  endtask

  // Copies on two engines close together. Engine 0 holds a K = 9 search and a
  // waiting occasion, engines 1 and 2 a K = 9 search each. A K = 11 occasion
  // ended on its second beat, before any row is written, goes to engine 1, so
  // engine 1 stays open. The search on engine 0 ends near the next first beat,
  // which the gap moves. The next occasion goes to engine 0 once that slot is
  // free, else to engine 1, and never to engine 2, which only a copy still
  // running on engine 1 would allow.
  task automatic copies_at_two_engines();
    int short_one;
    int eleven;
    int nine;
    int other_nine;
    int lowest_gap [2];
    nine = find_occasion("k_all", 9);
    other_nine = find_occasion("errors", 9);
    short_one = find_occasion("k_all", 3);
    eleven = find_occasion("k_all", 11);
    if (lib_cycles[nine] < 150 || lib_cycles[nine] > 250 || lib_cycles[other_nine] < 150) begin
      fail("K = 9 occasions of k_all and errors do not search for 150 to 250 cycles");
      finish_run();
    end
    source_gap_max = 0;
    out_ready_mode = 0;
    lowest_gap = '{19, 14};

    // Second variant: two short K = 11 occasions back to back before the next one
    for (int variant = 0; variant < 2; variant++) begin
      string pattern;
      bit    seen [ENGINE_COUNT];
      int    first_zero;
      seen = '{0, 0, 0};
      pattern = "";
      first_zero = -1;
      for (int gap = lowest_gap[variant]; gap <= lowest_gap[variant] + 20; gap += variant + 1) begin
        int tags [4];
        int next_one;
        tags[0] = send_tracked(nine, SEND_AS_IS, 0, 0);
        tags[1] = send_tracked(other_nine, SEND_AS_IS, 0, 0);
        tags[2] = send_tracked(other_nine, SEND_AS_IS, 0, 0);
        tags[3] = send_tracked(short_one, SEND_AS_IS, 0, 0);
        void'(send_tracked(eleven, SEND_EARLY_LAST, 1, gap));
        if (variant == 1) begin
          void'(send_tracked(eleven, SEND_EARLY_LAST, 1, 0));
        end
        next_one = send_tracked(short_one, SEND_AS_IS, 0, 0);
        wait_results(20000, 10);
        if (engine_of(tags[0]) != 0 || engine_of(tags[1]) != 1 || engine_of(tags[2]) != 2 ||
            engine_of(tags[3]) != 0) begin
          fail($sformatf("copies on two engines, gap %0d: set-up occasions went to engines %0d %0d %0d %0d, not 0 1 2 0",
                         gap, engine_of(tags[0]), engine_of(tags[1]), engine_of(tags[2]),
                         engine_of(tags[3])));
        end
        if (engine_of(next_one) > 1) begin
          fail($sformatf("copies on two engines, gap %0d: next occasion went to engine %0d, so a cancelled copy on engine 1 still ran",
                         gap, engine_of(next_one)));
        end
        seen[engine_of(next_one)] = 1'b1;
        if (engine_of(next_one) == 0 && first_zero < 0) begin
          first_zero = gap;
        end
        pattern = {pattern, $sformatf("%0d", engine_of(next_one))};
      end
      note($sformatf("copies on two engines (%s): engine of the next occasion for gaps %0d to %0d in steps of %0d: %s",
                     variant == 0 ? string'("one short K = 11 occasion") : string'("two short K = 11 occasions"),
                     lowest_gap[variant], lowest_gap[variant] + 20, variant + 1, pattern));
      if (!seen[0] || !seen[1]) begin
        fail($sformatf("copies on two engines: the search end on engine 0 never fell %s the next first beat",
                       seen[0] ? string'("after") : string'("before")));
      end else begin
        note($sformatf("  first gap with engine 0: %0d; the short occasion before it went to engine 1", first_zero));
      end
    end
  endtask

  // Local and passing results both waiting while the output takes one word in
  // every 15 cycles. One-beat occasions with a bad K keep an error result
  // waiting, and chain_in offers a word in every cycle. At most two local
  // results may leave between two passing words while a passing word waits.
  localparam int TURN_WORDS = 30;

  task automatic turns_under_slow_output();
    int    release_index;
    int    locals_in_row;
    int    judged;
    int    local_count;
    int    passing_count;
    bit    failed;
    string order;
    source_gap_max = 0;
    out_ready_mode = 2;
    for (int i = 0; i < TURN_WORDS; i++) begin
      send_passing(0);
      void'(send_tracked(set_first["sparse"], SEND_ONE_BEAT, 12 + i % 4));
    end
    core_cycles(120);
    release_index = out_kinds.size();
    out_ready_mode = 3;
    wait_results(20000, 20);
    wait_passing(20000);
    out_ready_mode = 0;

    locals_in_row = 0;
    judged = 0;
    local_count = 0;
    passing_count = 0;
    failed = 1'b0;
    order = "";
    for (int i = release_index; i < out_kinds.size(); i++) begin
      order = {order, out_kinds[i] == 0 ? "L" : "P"};
      if (out_kinds[i] == 1) begin
        passing_count++;
        locals_in_row = 0;
        continue;
      end
      local_count++;
      locals_in_row++;
      if (out_passing_waits[i]) begin
        judged++;
        if (locals_in_row > 2 && !failed) begin
          failed = 1'b1;
          fail($sformatf("turns under a slow output: %0d local results in a row while a passing word waited on chain_in (order so far %s)",
                         locals_in_row, order));
        end
      end
    end
    note($sformatf("turns under a slow output: order %s", order));
    note($sformatf("  %0d local results left while a passing word waited", judged));
    if (local_count != TURN_WORDS || passing_count != TURN_WORDS) begin
      fail($sformatf("turns under a slow output: %0d local and %0d passing words left chain_out, %0d of each were sent",
                     local_count, passing_count, TURN_WORDS));
    end
    if (judged < TURN_WORDS / 2) begin
      fail($sformatf("turns under a slow output: only %0d local results left while a passing word waited",
                     judged));
    end
  endtask

  // A result held behind a stalled chain holds back its engine's next search.
  // The pair X then Y on engine 0, with engines 1 and 2 busy so that Y takes
  // the second slot, is run with chain_out_ready high and then with the chain
  // stage full. Y, capped at 1024 cycles, must give the same result and leave
  // as long after X as without the hold.
  task automatic held_search();
    int     first;
    int     second;
    int     others [2];
    int     tags [4];
    longint unheld_spacing;
    longint unheld_wait;
    longint release_cycle;
    int     engine;
    logic [31:0] status;
    load_set("k_all");
    load_set("capped");
    require_same_config("k_all", "capped");
    load_table_for("k_all");
    load_table_for("capped");
    configure_for("capped");
    first = find_occasion("k_all", 10);
    others = '{find_occasion("k_all", 9), find_occasion("k_all", 9)};
    second = -1;
    for (int i = 0; i < set_size["capped"]; i++) begin
      if (occasion_capped(set_first["capped"] + i) && second < 0) begin
        second = set_first["capped"] + i;
      end
    end
    if (second < 0 || lib_cycles[first] < 400) begin
      fail("k_all and capped have no long search followed by a capped one");
      finish_run();
    end
    source_gap_max = 0;

    // Without a hold
    out_ready_mode = 0;
    tags[0] = send_tracked(first, SEND_AS_IS, 0, 0);
    tags[1] = send_tracked(others[0], SEND_AS_IS, 0, 0);
    tags[2] = send_tracked(others[1], SEND_AS_IS, 0, 0);
    tags[3] = send_tracked(second, SEND_AS_IS, 0, 0);
    wait_results(20000, 20);
    engine = engine_of(tags[0]);
    if (engine_of(tags[3]) != engine) begin
      fail($sformatf("held search set-up: the capped occasion went to engine %0d, not %0d", engine_of(tags[3]),
                     engine));
    end
    unheld_spacing = exp_result[tags[3]] - exp_result[tags[0]];
    unheld_wait = exp_result[tags[0]] - exp_accept[tags[0]];

    // With the chain stage full of a passing word
    out_ready_mode = 2;
    send_passing(0);
    for (int cycles = 0; cycles < 100 && pass_inside.size() == 0; cycles++) begin
      @(negedge clk_core);
    end
    if (pass_inside.size() == 0) begin
      fail("held search: the passing word was not taken into the chain stage");
      finish_run();
    end
    tags[0] = send_tracked(first, SEND_AS_IS, 0, 0);
    tags[1] = send_tracked(others[0], SEND_AS_IS, 0, 0);
    tags[2] = send_tracked(others[1], SEND_AS_IS, 0, 0);
    tags[3] = send_tracked(second, SEND_AS_IS, 0, 0);
    wait_accepted(tags[0], 2000);
    while (core_cycle < exp_accept[tags[0]] + unheld_wait + 100) begin
      @(negedge clk_core);
    end
    apb_read(ADDR_ENGINE_STATUS, status);
    check_status_bits(status, "with a result held");
    if (!status[4 * engine + 3] || status[4 * engine + 2] || status[4 * engine +: 2] == 2'b00 ||
        status[4 * engine +: 2] == 2'b11) begin
      fail($sformatf("ENGINE_STATUS %08h with a result held: engine %0d should wait with one slot busy and not search",
                     status, engine));
    end
    core_cycles(100);
    release_cycle = core_cycle;
    out_ready_mode = 0;
    wait_results(20000, 20);
    wait_passing(2000);
    note($sformatf("held search: Y left %0d cycles after X without a hold and %0d with X held until %0d cycles after its search",
                   unheld_spacing, exp_result[tags[3]] - exp_result[tags[0]],
                   release_cycle - exp_accept[tags[0]] - unheld_wait));
    if (exp_result[tags[0]] <= release_cycle) begin
      fail("held search: the first result left before the chain was released");
    end
    if (exp_result[tags[3]] - exp_result[tags[0]] != unheld_spacing) begin
      fail($sformatf("held search: Y left %0d cycles after X, %0d without a hold",
                     exp_result[tags[3]] - exp_result[tags[0]], unheld_spacing));
    end
  endtask

  // ===========================================================================
  // Row writes beside a capped search
  // ===========================================================================

  // The K = 9 table of late_rows completes every row at level 8, so each K = 9
  // search issues rows in most cycles and runs to the cap. The first occasion
  // of the set (P) comes with its result at every cap.
  localparam int     ROW_ALLOWANCE   = 32;
  localparam longint RETIRE_LIMIT    = 1100;
  localparam int     EARLY_ENDS      = 24;
  localparam int     LATE_ROWS_K     = 9;
  localparam int     EARLY_BEATS [4] = '{1, 2, 29, 56};

  // Rows that the loader writes for an occasion with occ_tlast on beat
  // last_beat. Row r completes on beat (464 r + 463) / 256, and the row that
  // completes on the occ_tlast beat is not written.
  function automatic int rows_before(input int last_beat);
    int rows;
    rows = 0;
    for (int r = 0; r < 32; r++) begin
      if ((464 * r + 463) / 256 < last_beat) begin
        rows++;
      end
    end
    return rows;
  endfunction

  function automatic int send_early(input int occasion, input int last_beat);
    if (last_beat == 0) begin
      return send_tracked(occasion, SEND_ONE_BEAT, LATE_ROWS_K, 0);
    end
    return send_tracked(occasion, SEND_EARLY_LAST, last_beat, 0);
  endfunction

  // Result of P at the cap less the writes beyond the allowance
  function automatic void expect_cut(input int tag, input int extra);
    logic [63:0] word;
    word = cap_results[int'(CAP_RESET) - extra];
    word[63:48] = 16'(tag);
    exp_word[tag] = word;
    exp_cycles[tag] = -1;
  endfunction

  // P's span, and R, the first well-formed occasion after the early ends,
  // which must load into engine 0 during P's search. Its rows must all be
  // written before P ends, or the count of writes is not known.
  task automatic check_retire(input string phase, input int p, input int r);
    longint span;
    span = exp_result[p] - exp_last[p];
    note($sformatf("%s: P left %0d cycles after its last beat and %0d after its first; R went to engine %0d, first beat %0d cycles after P's, result %0d cycles after P's",
                   phase, span, exp_result[p] - exp_accept[p], engine_of(r),
                   exp_accept[r] - exp_accept[p], exp_result[r] - exp_result[p]));
    if (span > RETIRE_LIMIT) begin
      fail($sformatf("%s: P left %0d cycles after its last beat; the limit is %0d", phase, span,
                     RETIRE_LIMIT));
    end
    if (engine_of(r) != 0) begin
      fail($sformatf("%s: R went to engine %0d, not to the free slot of engine 0", phase,
                     engine_of(r)));
    end else if (exp_last[r] >= exp_result[p]) begin
      fail($sformatf("%s: R did not load during P's search; its last beat was taken %0d cycles after P's result",
                     phase, exp_last[r] - exp_result[p]));
    end else if (exp_last[r] + 2 * RESULT_LATENCY_MAX >= exp_result[p]) begin
      fail($sformatf("%s: R's last beat came only %0d cycles before P's result, too late to count its rows",
                     phase, exp_result[p] - exp_last[r]));
    end
    if (exp_result[r] - exp_result[p] > RETIRE_LIMIT) begin
      fail($sformatf("%s: R left %0d cycles after P; the limit is %0d", phase,
                     exp_result[r] - exp_result[p], RETIRE_LIMIT));
    end
  endtask

  // Longest interval between two results of one engine whose second occasion
  // had its first beat taken before the first result left
  task automatic check_intervals(input string phase);
    note($sformatf("%s: longest interval between two results of one engine %0d cycles", phase,
                   engine_interval_max));
    if (engine_interval_max > RETIRE_LIMIT) begin
      fail($sformatf("%s: an engine with an occasion waiting took %0d cycles between two results; the limit is %0d",
                     phase, engine_interval_max, RETIRE_LIMIT));
    end
  endtask

  // P searches on engine 0 and the next two occasions take engines 1 and 2.
  // Q, with occ_tlast on last_beat, takes the free slot of engine 0 during P's
  // search and ends with an error result. Nine well-formed occasions follow,
  // all with no idle cycle. Release 1.3 kept engine 0 closed after Q's rows,
  // so R waited for the end of P's search.
  task automatic early_end_beside_search(input int last_beat);
    string phase;
    int    first;
    int    p;
    int    q;
    int    others [$];
    int    extra;
    phase = $sformatf("early end on beat %0d beside a search", last_beat);
    first = set_first["late_rows"];
    accept_log.delete();
    engine_interval_max = 0;

    p = send_tracked(first, SEND_AS_IS, 0, 0);
    for (int i = 1; i <= 2; i++) begin
      others.push_back(send_tracked(first + i, SEND_AS_IS, 0, 0));
    end
    q = send_early(first + 3, last_beat);
    for (int i = 3; i < 12; i++) begin
      others.push_back(send_tracked(first + i, SEND_AS_IS, 0, 0));
    end

    // Engine 0 takes Q's rows and then the 32 of R during P's search. The
    // allowance covers 32 of them, so P stops as if capped at 1024 less the
    // rows of Q. This table finds no leaf in search cycles 992 to 1024, so
    // these four cases give the result of P alone.
    extra = rows_before(last_beat) + 32 - ROW_ALLOWANCE;
    expect_cut(p, extra);
    wait_results(20000, 20);

    if (exp_accept[q] - exp_accept[p] != 3 * 58) begin
      fail($sformatf("%s: Q's first beat was taken %0d cycles after P's, not 174, so the stream stalled",
                     phase, exp_accept[q] - exp_accept[p]));
    end
    check_retire(phase, p, others[2]);
    note($sformatf("%s: P expected at cap %0d", phase, int'(CAP_RESET) - extra));
    check_intervals(phase);
    check_assignment(phase);
  endtask

  // Search cycle in which P's result at the set's cap first shows a leaf
  // that lies in reach of early ends beside it, or 0
  function automatic int late_leaf_cycle();
    for (int c = 1000; c >= 640; c--) begin
      if (cap_results[c] !== cap_results[c - 1]) begin
        return c;
      end
    end
    return 0;
  endfunction

  // Several occasions in a row end early on engine 0 during P's search, with
  // rows beyond the allowance that cut P to the given cap. Well-formed
  // occasions follow. Each early end releases its slot before the next first
  // beat is taken, so rule 2 gives every one of them to engine 0, although an
  // error result does not show its engine.
  task automatic early_ends_in_a_row(input int cap);
    string phase;
    int    first;
    int    p;
    int    rows;
    int    left;
    int    beats [$];
    int    early [$];
    int    others [$];
    phase = $sformatf("early ends in a row to cap %0d", cap);
    first = set_first["late_rows"];
    accept_log.delete();
    engine_interval_max = 0;

    // Two ends without a row, then beat 56 (30 rows) and one end for the rest
    rows = int'(CAP_RESET) - cap;
    left = rows;
    beats = '{0, 1};
    while (left >= rows_before(56)) begin
      beats.push_back(56);
      left -= rows_before(56);
    end
    if (left > 0) begin
      int b;
      b = 1;
      while (rows_before(b) < left) begin
        b++;
      end
      beats.push_back(b);
    end

    p = send_tracked(first, SEND_AS_IS, 0, 0);
    for (int i = 1; i <= 2; i++) begin
      others.push_back(send_tracked(first + i, SEND_AS_IS, 0, 0));
    end
    foreach (beats[i]) begin
      early.push_back(send_early(first + 3 + i % 9, beats[i]));
    end
    for (int i = 3; i < 9; i++) begin
      others.push_back(send_tracked(first + i, SEND_AS_IS, 0, 0));
    end

    // Engine 0 takes the rows of the early ends and the 32 of R
    expect_cut(p, rows + 32 - ROW_ALLOWANCE);
    wait_results(20000, 20);

    check_retire(phase, p, others[2]);
    if (exp_accept[early[0]] <= exp_last[p] + 2 * RESULT_LATENCY_MAX) begin
      fail($sformatf("%s: the first early end came before P's search", phase));
    end
    note($sformatf("%s: %0d early ends with %0d rows, P expected at cap %0d", phase, early.size(),
                   rows, cap));
    check_intervals(phase);
    check_assignment(phase);
  endtask

  // Early ends on beat 56 back to back beside P and beyond its end. Each one
  // writes 30 rows, and the rows written before P stops cut it short. The
  // ports give the beat of each row but not the cycle in which P stops, so
  // the count is bounded by the rows completed up to P's result and up to
  // RESULT_LATENCY_MAX cycles earlier. Two writes can fall between two search
  // cycles, one of them in a stalled read, so P may stop up to two search
  // cycles past its reduced cap.
  task automatic capped_under_early_ends();
    string       phase;
    int          first;
    int          p;
    int          early [$];
    int          errors;
    int          rows_late;
    int          rows_early;
    int          cap_low;
    int          cap_high;
    logic [63:0] word_low;
    logic [63:0] word_high;
    phase = "capped search under early ends";
    first = set_first["late_rows"];
    accept_log.delete();
    engine_interval_max = 0;

    p = send_tracked(first, SEND_AS_IS, 0, 0);
    void'(send_tracked(first + 1, SEND_AS_IS, 0, 0));
    void'(send_tracked(first + 2, SEND_AS_IS, 0, 0));
    for (int i = 0; i < EARLY_ENDS; i++) begin
      early.push_back(send_early(first + i % 3, 56));
    end
    exp_open[p] = 1'b1;
    exp_cycles[p] = -1;
    wait_results(20000, 20);

    // Beat b of an early end was taken b - 56 cycles from its last beat
    rows_late = 0;
    rows_early = 0;
    foreach (early[i]) begin
      for (int r = 0; r < rows_before(56); r++) begin
        longint taken;
        taken = exp_last[early[i]] - (56 - (464 * r + 463) / 256);
        if (taken < exp_result[p]) begin
          rows_late++;
        end
        if (taken < exp_result[p] - RESULT_LATENCY_MAX) begin
          rows_early++;
        end
      end
    end
    cap_low = int'(CAP_RESET) - (rows_late > ROW_ALLOWANCE ? rows_late - ROW_ALLOWANCE : 0);
    cap_high = int'(CAP_RESET) - (rows_early > ROW_ALLOWANCE ? rows_early - ROW_ALLOWANCE : 0) + 2;
    if (cap_high > int'(CAP_RESET)) begin
      cap_high = int'(CAP_RESET);
    end
    word_low = cap_results[cap_low];
    word_high = cap_results[cap_high];
    note($sformatf("%s: P left %0d cycles after its last beat, with %0d to %0d rows written beside it, for a cap of %0d to %0d",
                   phase, exp_result[p] - exp_last[p], rows_early, rows_late, cap_low, cap_high));
    if (exp_result[p] - exp_last[p] > RETIRE_LIMIT) begin
      fail($sformatf("%s: P left %0d cycles after its last beat; the limit is %0d", phase,
                     exp_result[p] - exp_last[p], RETIRE_LIMIT));
    end
    for (int c = cap_low; c <= cap_high; c++) begin
      if (cap_results[c] !== word_low && cap_results[c] !== word_high) begin
        fail($sformatf("%s: P's result changes more than once between caps %0d and %0d, so it is not judged",
                       phase, cap_low, cap_high));
        break;
      end
    end
    if ((exp_got[p][47:0] & ~ENGINE_FIELD[47:0]) !== word_low[47:0] &&
        (exp_got[p][47:0] & ~ENGINE_FIELD[47:0]) !== word_high[47:0]) begin
      fail($sformatf("%s: P's result is not that of a cap from %0d to %0d\n    got      %s\n    cap %4d %s\n    cap %4d %s",
                     phase, cap_low, cap_high, result_text(exp_got[p]), cap_low, result_text(word_low),
                     cap_high, result_text(word_high)));
    end
    errors = 0;
    foreach (early[i]) begin
      if (exp_state[early[i]] == TAG_RECEIVED && exp_got[early[i]][40]) begin
        errors++;
      end
    end
    if (errors != EARLY_ENDS) begin
      fail($sformatf("%s: %0d error results for %0d early-ended occasions", phase, errors,
                     EARLY_ENDS));
    end
    check_intervals(phase);
    check_assignment(phase);
  endtask

  // Overlapping rst_core_n and presetn pulses that end in either order or
  // together. In the first cycle after both end a first beat and a chain word
  // are offered and an APB access starts its access phase.
  task automatic overlapping_resets();
    real core_fall [9];
    real apb_width [9];
    real rise_offset [9];
    real shift [9];
    core_fall   = '{1.3, 6.7, 1.3, 6.7, 1.3, 4.4, 6.7, 1.3, 2.9};
    apb_width   = '{31.1, 18.3, 12.0, 14.2, 22.4, 9.7, 16.6, 26.5, 11.3};
    rise_offset = '{-23.3, -7.9, -1.6, -0.3, 0.0, 0.0, 0.4, 2.2, 9.1};
    shift       = '{0.7, 3.9, 6.2, 8.8, 2.35, 5.5, 9.6, 4.1, 7.3};
    load_set("sparse");
    load_table_for("sparse");
    source_gap_max = 0;
    out_ready_mode = 0;
    foreach (core_fall[i]) begin
      real         apb_fall;
      real         apb_rise;
      real         core_rise;
      real         both_end;
      real         first_edge;
      longint      end_cycle;
      logic [31:0] value;
      logic [31:0] written;
      int          response;
      int          tag;
      int          sequence_number;
      int          waits;
      apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFF3);
      apb_write(ADDR_CYCLE_CAP, 32'h0000_03FF);
      apb_idle();
      written = 32'h0FFF_FFF0 | 32'(i % 8);

      // Pulses
      @(negedge pclk);
      #(shift[i]);
      apb_fall  = 3.1;
      apb_rise  = apb_fall + apb_width[i];
      core_rise = apb_rise + rise_offset[i];
      fork
        begin
          #(core_fall[i]);
          rst_core_n = 1'b0;
          #(core_rise - core_fall[i]);
          rst_core_n = 1'b1;
        end
        begin
          #(apb_fall);
          presetn = 1'b0;
          #(apb_rise - apb_fall);
          presetn = 1'b1;
        end
      join
      both_end = $realtime;
      end_cycle = core_cycle;

      // An access on every port in the first cycle after both resets
      tag = send_tracked(set_first["sparse"] + i % set_size["sparse"], SEND_AS_IS, 0, 0);
      sequence_number = pass_sequence;
      send_passing(0);
      first_edge = PCLK_OFFSET + 10.0 * $ceil((both_end - PCLK_OFFSET) / 10.0);
      if (both_end < first_edge - PCLK_HALF) begin
        @(negedge pclk);
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = i % 2 == 0;
      apb_paddr   = i % 2 == 0 ? ADDR_RADIUS_INIT : ADDR_ID;
      apb_pwdata  = written;
      @(negedge pclk);
      apb_penable = 1'b1;
      response = RESP_ABORTED;
      for (waits = 0; waits < 400; waits++) begin
        @(negedge pclk);
        if (apb_pready) begin
          response = apb_pslverr ? RESP_SLVERR : RESP_OKAY;
          value = apb_prdata;
          break;
        end
      end
      @(negedge pclk);
      apb_idle();

      if (response != RESP_OKAY || (i % 2 == 1 && value !== ID_VALUE)) begin
        fail($sformatf("both resets, core end %0.1f ns after the APB end: first %s ended with response %0d (prdata %08h)",
                       rise_offset[i], i % 2 == 0 ? string'("write") : string'("ID read"), response, value));
      end
      if (i % 2 == 0) begin
        check_register(ADDR_RADIUS_INIT, written, "RADIUS_INIT written right after both resets");
        apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFFF);
        check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFF, "RADIUS_INIT after a second write");
      end else begin
        check_register(ADDR_RADIUS_INIT, RADIUS_RESET, "RADIUS_INIT after both resets");
      end
      check_register(ADDR_CYCLE_CAP, CAP_RESET, "CYCLE_CAP after both resets");
      wait_results(20000, 10);
      wait_passing(2000);
      if (exp_accept[tag] - end_cycle > 8) begin
        fail($sformatf("both resets, core end %0.1f ns after the APB end: first beat taken %0d cycles after both ended",
                       rise_offset[i], exp_accept[tag] - end_cycle));
      end
      if (!pass_taken_at.exists(sequence_number) || pass_taken_at[sequence_number] - end_cycle > 8) begin
        fail($sformatf("both resets, core end %0.1f ns after the APB end: chain word not taken within 8 cycles",
                       rise_offset[i]));
      end
      note($sformatf("both resets, core end %0.1f ns after the APB end: first beat and chain word taken %0d and %0d cycles after both, %s with %0d wait states",
                     rise_offset[i], exp_accept[tag] - end_cycle,
                     pass_taken_at.exists(sequence_number) ? pass_taken_at[sequence_number] - end_cycle : -1,
                     i % 2 == 0 ? string'("write") : string'("ID read"), waits));
      check_counters($sformatf("after both resets (case %0d)", i));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_k_all();
    load_set("k_all");
    load_table_for("k_all");
    configure_for("k_all");
    source_gap_max = 3;
    send_set("k_all");
    wait_results(100000);
    check_assignment("k_all");
    check_counters("after k_all");
    check_idle_status("after k_all");
  endtask

  task automatic run_capped();
    string names [4];
    int    tag;
    load_set("capped");
    names = '{"cap_small", "cap_edge", "cap_end", "cap_zero"};
    foreach (names[n]) begin
      load_set(names[n]);
    end
    load_table_for("capped");
    foreach (names[n]) begin
      load_table_for(names[n]);
    end

    // CYCLE_CAP written above 1024 stores 1024
    apb_write(ADDR_RADIUS_INIT, set_radius["capped"]);
    if (set_cap["capped"] == 32'd1024) begin
      apb_write(ADDR_CYCLE_CAP, 32'h0000_07FF);
    end else begin
      apb_write(ADDR_CYCLE_CAP, set_cap["capped"]);
    end
    check_register(ADDR_CYCLE_CAP, set_cap["capped"], "CYCLE_CAP");
    send_set("capped");
    wait_results(100000);
    check_assignment("capped");

    foreach (names[n]) begin
      configure_for(names[n]);
      send_set(names[n]);
      wait_results(100000);
      check_assignment(names[n]);
    end

    // No decision at all with CYCLE_CAP 0
    configure(set_radius["capped"], 32'd0);
    for (int i = 0; i < 4 && i < set_size["capped"]; i++) begin
      tag = send_tracked(set_first["capped"] + i);
      expect_no_leaf(tag, 1'b1);
    end
    wait_results(20000);
    check_counters("after the capped runs");

    // CYCLE_CAP written at a search start and during a search
    load_set("cap_write");
    load_table_for("cap_write");
    accept_log.delete();
    sweep_register_write("cap_write", ADDR_CYCLE_CAP);
    register_write_during_search("cap_write", ADDR_CYCLE_CAP);
    check_assignment("cap_write");
    check_counters("after the CYCLE_CAP writes");
    check_idle_status("after the capped runs");
  endtask

  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] value;
    int          register_waits;
    int          table_waits;
    int          word;
    load_set("workload");
    load_table_for("workload");
    configure_for("workload");
    source_gap_max = 0;
    send_set("workload");

    // Table reads compete with the engines' copies for one cycle per copying engine
    register_waits = 0;
    table_waits = 0;
    fork
      wait_results(200000);
      begin
        while (outstanding > 0) begin
          pclk_cycles(int'($urandom_range(0, 3)));
          apb_read(ADDR_ENGINE_STATUS, status);
          check_status_bits(status, "under load");
          if (apb_last_waits > register_waits) begin
            register_waits = apb_last_waits;
          end
          word = 8 * 24 + int'($urandom_range(0, 10)) + 12 * int'($urandom_range(0, 1));
          apb_read(ADDR_TABLE + 12'(word * 4), value);
          if (value !== table_word[word]) begin
            fail($sformatf("table word %0d reads %08h under load, loaded %08h", word, value,
                           table_word[word]));
          end
          if (apb_last_waits > table_waits) begin
            table_waits = apb_last_waits;
          end
        end
      end
    join
    note($sformatf("wait states under load: register reads %0d, table reads %0d", register_waits,
                   table_waits));
    if (table_waits > register_waits + 1) begin
      fail($sformatf("table read took %0d wait states against %0d for a register read",
                     table_waits, register_waits));
    end
    $display("FIGURE engine_interval_cycles %0d", engine_interval_max);
    if (engine_interval_max == 0 || engine_interval_max > 1100) begin
      fail($sformatf("longest interval between two results of one engine is %0d cycles, the limit is 1100",
                     engine_interval_max));
    end
    check_assignment("workload");
    check_engines_used("workload", ENGINE_COUNT);
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      note($sformatf("workload: %0d result(s) of engine %0d loaded while its previous occasion was still in it",
                     engine_shared[e], e));
      if (engine_shared[e] == 0) begin
        fail($sformatf("workload: engine %0d never held two occasions, so its load order was not judged", e));
      end
    end
    check_counters("after the workload");
    check_idle_status("after the workload");
  endtask

  task automatic run_capped_load();
    int alone [$];
    int loaded [$];
    int capped_count;
    int leaf_cycle;
    load_set("capped");
    load_set("workload");
    require_same_config("capped", "workload");
    load_table_for("capped");
    load_table_for("workload");
    configure_for("capped");
    source_gap_max = 0;
    capped_count = set_size["capped"];

    // Alone: at most one occasion per engine, so no row write meets a search
    for (int i = 0; i < capped_count; i += ENGINE_COUNT) begin
      for (int j = i; j < i + ENGINE_COUNT && j < capped_count; j++) begin
        alone.push_back(send_tracked(set_first["capped"] + j));
      end
      wait_results(20000, 10);
    end
    check_assignment("capped occasions alone");

    // Under load: the second slot of every engine is written during its search
    for (int i = 0; i < capped_count; i += ENGINE_COUNT) begin
      for (int j = i; j < i + ENGINE_COUNT && j < capped_count; j++) begin
        loaded.push_back(send_tracked(set_first["capped"] + j));
      end
      for (int j = i; j < i + ENGINE_COUNT && j < set_size["workload"]; j++) begin
        void'(send_tracked(set_first["workload"] + j));
      end
    end
    wait_results(100000);
    check_assignment("capped occasions under load");

    for (int i = 0; i < capped_count; i++) begin
      logic [63:0] first;
      logic [63:0] second;
      first = exp_word[alone[i]];
      second = exp_word[loaded[i]];
      if (exp_state[alone[i]] == TAG_RECEIVED && exp_state[loaded[i]] == TAG_RECEIVED &&
          first[47:0] != second[47:0]) begin
        fail($sformatf("capped occasion %0d differs alone and under load", i));
      end
    end

    // Row writes beside a capped search
    load_set("late_rows", "late_rows/");
    if (cap_results_occasion != set_first["late_rows"]) begin
      fail("case set late_rows has no caps.memh");
      finish_run();
    end
    load_table("late_rows/table.memh");
    loaded_k = 0;
    load_table_for("late_rows");
    configure_for("late_rows");
    source_gap_max = 0;
    out_ready_mode = 0;
    foreach (EARLY_BEATS[i]) begin
      early_end_beside_search(EARLY_BEATS[i]);
    end
    leaf_cycle = late_leaf_cycle();
    if (leaf_cycle == 0) begin
      fail("late_rows: P gains no leaf between search cycles 640 and 1000 (caps.memh)");
    end else begin
      early_ends_in_a_row(leaf_cycle - 1);
      early_ends_in_a_row(leaf_cycle);
    end
    capped_under_early_ends();
    check_counters("after the capped load");
    check_idle_status("after the capped load");
  endtask

  // Results without a leaf among results with one and error results, sent
  // back to back so that each engine sends both kinds. The set is sent again
  // with CYCLE_CAP 0 and with RADIUS_INIT 0, where every search ends without a
  // leaf and the error results stay as they are.
  task automatic no_leaf_results();
    string name;
    int    tags [$];
    int    flagged [ENGINE_COUNT];
    int    found [ENGINE_COUNT];
    int    errors;
    int    tag;
    name = "no_leaf";
    load_set(name);
    load_table_for(name);
    configure_for(name);
    source_gap_max = 0;
    out_ready_mode = 0;

    // Beats dropped after a missing occ_tlast may wait, so the stall check is off as in errors
    stall_check = 1'b0;
    for (int i = 0; i < set_size[name]; i++) begin
      tags.push_back(send_tracked(set_first[name] + i));
    end
    wait_results(20000, 20);
    check_assignment(name);

    // Both kinds from every engine
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      flagged[e] = 0;
      found[e] = 0;
    end
    errors = 0;
    foreach (tags[i]) begin
      if (exp_state[tags[i]] != TAG_RECEIVED) begin
        continue;
      end
      if (exp_word[tags[i]][40]) begin
        errors++;
      end else if (exp_word[tags[i]][47]) begin
        flagged[engine_of(tags[i])]++;
      end else begin
        found[engine_of(tags[i])]++;
      end
    end
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      note($sformatf("%s: engine %0d sent %0d result(s) without a leaf and %0d with one", name, e,
                     flagged[e], found[e]));
      if (flagged[e] == 0 || found[e] == 0) begin
        fail($sformatf("%s: engine %0d did not send results both with and without a leaf", name, e));
      end
    end
    if (errors == 0) begin
      fail($sformatf("%s: no error result among the results", name));
    end

    // No decision with CYCLE_CAP 0
    configure(set_radius[name], 32'd0);
    for (int i = 0; i < set_size[name]; i++) begin
      tag = send_tracked(set_first[name] + i);
      if (!lib_expect[set_first[name] + i][40]) begin
        expect_no_leaf(tag, 1'b1);
      end
    end
    wait_results(20000, 20);

    // Root pruned with RADIUS_INIT 0
    configure(32'h0, set_cap[name]);
    for (int i = 0; i < set_size[name]; i++) begin
      tag = send_tracked(set_first[name] + i);
      if (!lib_expect[set_first[name] + i][40]) begin
        expect_no_leaf(tag, 1'b0);
      end
    end
    wait_results(20000, 20);
    check_assignment({name, " with CYCLE_CAP 0 and RADIUS_INIT 0"});
    stall_check = 1'b1;
    check_counters({"after the ", name, " set"});
  endtask

  task automatic run_special();
    string names [4];
    int    tag;
    int    tags [ENGINE_COUNT];
    names = '{"ties", "prune_all", "prune_small", "saturate"};
    foreach (names[n]) begin
      load_set(names[n]);
      load_table_for(names[n]);
    end
    foreach (names[n]) begin
      configure_for(names[n]);
      send_set(names[n]);
      wait_results(100000);
      check_assignment(names[n]);
    end

    // An initial radius of 0 prunes the root
    configure(32'h0, 32'd1024);
    for (int i = 0; i < 4 && i < set_size["saturate"]; i++) begin
      tag = send_tracked(set_first["saturate"] + i);
      expect_no_leaf(tag, 1'b0);
    end
    wait_results(20000);

    // Results without a leaf among others
    no_leaf_results();

    // Table with an empty last level at K = 11, in bursts of three that fill
    // slot 0 of every engine
    load_set("empty_leaf", "empty_leaf/");
    load_table("empty_leaf/table.memh");
    loaded_k = 0;
    load_table_for("empty_leaf");
    configure_for("empty_leaf");
    source_gap_max = 0;
    for (int i = 0; i + ENGINE_COUNT <= set_size["empty_leaf"]; i += ENGINE_COUNT) begin
      for (int e = 0; e < ENGINE_COUNT; e++) begin
        tags[e] = send_tracked(set_first["empty_leaf"] + i + e);
      end
      wait_results(20000, 20);
      for (int e = 0; e < ENGINE_COUNT; e++) begin
        if (engine_of(tags[e]) != e) begin
          fail($sformatf("occasion %0d of a burst went to engine %0d, not %0d", e,
                         engine_of(tags[e]), e));
        end
      end
    end
    check_assignment("empty_leaf");
    check_counters("after the special cases");

    // RADIUS_INIT written at a search start and during a search
    load_set("radius_write");
    load_table_for("radius_write");
    sweep_register_write("radius_write", ADDR_RADIUS_INIT);
    register_write_during_search("radius_write", ADDR_RADIUS_INIT);
    check_assignment("radius_write");
    check_counters("after the RADIUS_INIT writes");
    check_idle_status("after the special cases");
  endtask

  task automatic run_errors();
    int good_three;
    int good_four;
    int good_eleven;
    int bad_k [9];
    int early [9];
    int junk [9];
    load_set("errors");
    load_set("k_all");
    load_set("workload");
    require_same_config("errors", "k_all");
    require_same_config("errors", "workload");
    load_table_for("errors");
    for (int k = 3; k <= 5; k++) begin
      load_table_k(k);
    end
    load_table_k(11);
    configure_for("errors");
    stall_check = 1'b0;
    good_three  = find_occasion("k_all", 3);
    good_four   = find_occasion("k_all", 4);
    good_eleven = find_occasion("k_all", 11);
    source_gap_max = 2;

    // Generated set
    send_set("errors");
    wait_results(100000);
    check_counters("after the error set");

    // Runs of errored occasions longer than the slot count, each followed by good ones
    bad_k = '{0, 1, 2, 12, 13, 14, 15, 0, 12};
    early = '{0, 1, 2, 30, 56, 1, 17, 45, 1};
    junk  = '{1, 2, 3, 1, 4, 2, 1, 3, 2};
    foreach (bad_k[i]) begin
      void'(send_tracked(good_three, SEND_BAD_K, bad_k[i]));
    end
    void'(send_tracked(good_three));
    void'(send_tracked(good_four));
    foreach (early[i]) begin
      void'(send_tracked((i % 2 == 0) ? good_eleven : good_three, SEND_EARLY_LAST, early[i]));
    end
    void'(send_tracked(good_eleven));
    void'(send_tracked(good_three));
    foreach (junk[i]) begin
      void'(send_tracked((i % 2 == 0) ? good_four : good_eleven, SEND_NO_LAST, junk[i]));
    end
    void'(send_tracked(good_three));
    void'(send_tracked(good_three, SEND_BAD_K, 13));
    void'(send_tracked(good_four));
    wait_results(100000);
    check_counters("after the errored runs");

    // K = 11 ended on its second beat, then at once a K = 3 occasion
    for (int i = 0; i < 3; i++) begin
      void'(send_tracked(good_eleven, SEND_EARLY_LAST, 1));
      void'(send_tracked(find_occasion("k_all", 3 + i), SEND_AS_IS, 0, 0));
    end
    wait_results(20000);

    // Slot flags settle for three cycles after a start, which only an
    // occasion right after a one-beat occasion can see at the port
    source_gap_max = 0;
    begin
      int spans [2];
      int lengths [2];
      lengths = '{4, 1};
      foreach (lengths[i]) begin
        int bad;
        int good;
        bad = send_tracked(good_three, SEND_EARLY_LAST, lengths[i] - 1, 0);
        good = send_tracked(find_occasion("k_all", 3), SEND_AS_IS, 0, 0);
        wait_results(20000, 20);
        spans[i] = int'(exp_last[good] - exp_accept[good]);
      end
      if (spans[1] != spans[0] + 1) begin
        fail($sformatf("occasion after a one-beat occasion took %0d cycles, after a four-beat occasion %0d, not one more",
                       spans[1] + 1, spans[0] + 1));
      end
    end

    // The same with every other slot busy, so the released slot is reused
    source_gap_max = 0;
    for (int i = 0; i < 2 * ENGINE_COUNT - 1; i++) begin
      void'(send_tracked(set_first["workload"] + i));
    end
    void'(send_tracked(good_eleven, SEND_EARLY_LAST, 1, 0));
    void'(send_tracked(good_three, SEND_AS_IS, 0, 0));
    wait_results(100000);
    check_counters("after slot reuse");

    meet_error_and_engine_results();
    copies_at_one_engine();
    copies_at_two_engines();
    check_counters("after the table copies");
    check_idle_status("after the error runs");
  endtask

  task automatic run_chain();
    int tags [$];
    int first_local;
    int release_index;
    int run_length;
    int last_kind;
    int locals_seen;
    int waiting;
    logic [31:0] status;
    load_set("sparse");
    load_table_for("sparse");
    configure_for("sparse");

    // Latency through an idle stage
    out_ready_mode = 0;
    pass_latency_check = 1;
    for (int i = 0; i < 12; i++) begin
      send_passing(int'($urandom_range(2, 6)));
    end
    wait_passing(2000);
    core_cycles(4);
    pass_latency_check = 0;

    // Backpressure and passing traffic mixed with local results
    out_ready_mode = 1;
    out_ready_percent = 40;
    source_gap_max = 4;
    for (int i = 0; i < 60; i++) begin
      send_passing(int'($urandom_range(0, 5)));
    end
    send_set("sparse");
    wait_results(100000, 20);
    wait_passing(20000);
    out_ready_percent = 75;
    for (int i = 0; i < 40; i++) begin
      send_passing(int'($urandom_range(0, 1)));
    end
    send_set("sparse");
    wait_results(100000, 20);
    wait_passing(20000);

    // Turns: local and passing results both waiting behind a stalled output
    out_ready_mode = 2;
    source_gap_max = 0;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      void'(send_tracked(set_first["sparse"] + i));
    end
    for (int i = 0; i < 30; i++) begin
      send_passing(0);
    end
    core_cycles(longest_search("sparse") + 4 * 58 + 300);
    apb_read(ADDR_ENGINE_STATUS, status);
    check_status_bits(status, "with the output stalled");
    waiting = 0;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (status[4 * e + 3]) begin
        waiting++;
      end
    end
    begin
      if (waiting < 2) begin
        fail($sformatf("ENGINE_STATUS %08h with the output stalled: fewer than two results waiting",
                       status));
      end
    end
    release_index = out_kinds.size();
    out_ready_mode = 0;
    wait_results(20000, 20);
    wait_passing(20000);

    run_length = 0;
    last_kind = -1;
    locals_seen = 0;
    for (int i = release_index; i < out_kinds.size() && locals_seen < waiting; i++) begin
      if (out_kinds[i] == last_kind) begin
        run_length++;
      end else begin
        run_length = 1;
      end
      last_kind = out_kinds[i];
      if (out_kinds[i] == 0) begin
        locals_seen++;
      end
      if (run_length >= 3) begin
        string order;
        order = "";
        for (int m = release_index; m <= i; m++) begin
          order = {order, out_kinds[m] == 0 ? "L" : "P"};
        end
        fail($sformatf("%0d %s results in a row while both kinds were waiting (order %s, %0d results waiting)",
                       run_length, last_kind == 0 ? "local" : "passing", order, waiting));
        break;
      end
    end
    check_counters("after the chain traffic");
    check_idle_status("after the chain traffic");

    turns_under_slow_output();
    check_counters("after the turns under a slow output");

    held_search();
    check_counters("after the held search");
    check_idle_status("after the held search");

    // Passing words left with bit 47 as they came, set and clear
    note($sformatf("passing words: %0d with bit 47 set and %0d with it clear left unchanged", pass_flag_set,
                   pass_flag_clear));
    if (pass_flag_set == 0 || pass_flag_clear == 0) begin
      fail("passing words did not carry bit 47 both set and clear");
    end
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] pattern [256];
    logic [31:0] unused;
    int          response;
    logic [11:0] unmapped [12];

    // Reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_RADIUS_INIT, RADIUS_RESET, "RADIUS_INIT");
    check_register(ADDR_CYCLE_CAP, CAP_RESET, "CYCLE_CAP");
    check_register(ADDR_ENGINE_STATUS, 32'h0, "ENGINE_STATUS");
    check_counters("after reset");
    check_register(12'h024, 32'h0, "unused offset 0x024");
    check_register(12'h080, 32'h0, "unused offset 0x080");
    check_register(12'h0FC, 32'h0, "unused offset 0x0FC");

    // An access right after another waits until the previous handshake is idle
    begin
      int alone_highest;
      int following_lowest;
      alone_highest = 0;
      following_lowest = 1000;
      for (int i = 0; i < 32; i++) begin
        core_cycles(int'($urandom_range(0, 13)));
        apb_access(1'b1, ADDR_RADIUS_INIT, 32'(i), value, response, 1'b1);
        if (apb_last_waits > alone_highest) begin
          alone_highest = apb_last_waits;
        end
        apb_access(1'b0, (i % 2 == 0) ? ADDR_RADIUS_INIT : ADDR_TABLE + 12'h3FC, '0, value, response);
        if (response != RESP_OKAY || ((i % 2 == 0) && value !== 32'(i))) begin
          fail($sformatf("read right after a write returned %08h with response %0d", value, response));
        end
        if (apb_last_waits < following_lowest) begin
          following_lowest = apb_last_waits;
        end
      end
      note($sformatf("wait states: %0d at most after an idle cycle, %0d at least right after an access",
                     alone_highest, following_lowest));
      if (following_lowest <= alone_highest) begin
        fail("an access right after another did not wait for the previous handshake to end");
      end
    end

    // Byte address bits 1:0 are ignored
    check_register(12'h001, ID_VALUE, "ID at 0x001");
    check_register(12'h003, ID_VALUE, "ID at 0x003");
    apb_write(12'h006, 32'h00AB_CDEF);
    check_register(ADDR_RADIUS_INIT, 32'h00AB_CDEF, "RADIUS_INIT written at 0x006");
    apb_write(12'h00B, 32'h0000_0123);
    check_register(12'h009, 32'h0000_0123, "CYCLE_CAP written at 0x00B");

    // Read-write fields
    apb_write(ADDR_RADIUS_INIT, 32'hFFFF_FFFF);
    check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFF, "RADIUS_INIT after all ones");
    apb_write(ADDR_RADIUS_INIT, 32'hA5A5_A5A5);
    check_register(ADDR_RADIUS_INIT, 32'h05A5_A5A5, "RADIUS_INIT");
    apb_write(ADDR_RADIUS_INIT, 32'h5A5A_5A5A);
    check_register(ADDR_RADIUS_INIT, 32'h0A5A_5A5A, "RADIUS_INIT");
    apb_write(ADDR_RADIUS_INIT, 32'h0000_0000);
    check_register(ADDR_RADIUS_INIT, 32'h0000_0000, "RADIUS_INIT");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_03FF);
    check_register(ADDR_CYCLE_CAP, 32'h0000_03FF, "CYCLE_CAP");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_0400);
    check_register(ADDR_CYCLE_CAP, 32'h0000_0400, "CYCLE_CAP");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_0401);
    check_register(ADDR_CYCLE_CAP, 32'h0000_0400, "CYCLE_CAP after 1025");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_0555);
    check_register(ADDR_CYCLE_CAP, 32'h0000_0400, "CYCLE_CAP after 1365");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_07FF);
    check_register(ADDR_CYCLE_CAP, 32'h0000_0400, "CYCLE_CAP after 2047");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_0000);
    check_register(ADDR_CYCLE_CAP, 32'h0000_0000, "CYCLE_CAP");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_02AA);
    check_register(ADDR_CYCLE_CAP, 32'h0000_02AA, "CYCLE_CAP");
    apb_write(ADDR_CYCLE_CAP, 32'h0000_0155);
    check_register(ADDR_CYCLE_CAP, 32'h0000_0155, "CYCLE_CAP");

    // Read-only and unused offsets ignore writes
    apb_write(ADDR_ID, 32'h0000_0000);
    apb_write(ADDR_ENGINE_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_OCC_ACCEPTED, 32'hFFFF_FFFF);
    apb_write(ADDR_RESULTS_SENT, 32'hFFFF_FFFF);
    apb_write(ADDR_CAPPED_RESULTS, 32'hFFFF_FFFF);
    apb_write(ADDR_ERRORED, 32'hFFFF_FFFF);
    apb_write(ADDR_DROPPED_BEATS, 32'hFFFF_FFFF);
    apb_write(12'h024, 32'hFFFF_FFFF);
    apb_write(12'h0FC, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_ENGINE_STATUS, 32'h0, "ENGINE_STATUS after a write");
    check_counters("after writes to the counters");
    check_register(12'h024, 32'h0, "unused offset 0x024 after a write");
    check_register(12'h0FC, 32'h0, "unused offset 0x0FC after a write");
    check_register(ADDR_RADIUS_INIT, 32'h0000_0000, "RADIUS_INIT after other writes");
    check_register(ADDR_CYCLE_CAP, 32'h0000_0155, "CYCLE_CAP after other writes");

    // Whole table, written and read back
    for (int i = 0; i < 256; i++) begin
      pattern[i] = $urandom;
      apb_access(1'b1, ADDR_TABLE + 12'(i * 4) + 12'($urandom_range(0, 3)), pattern[i], unused,
                 response, i != 255);
      if (response != RESP_OKAY) begin
        fail($sformatf("table write of word %0d ended with response %0d", i, response));
      end
    end
    pclk_cycles(1);
    apb_idle();
    for (int i = 0; i < 256; i++) begin
      apb_access(1'b0, ADDR_TABLE + 12'(i * 4), '0, value, response, i != 255);
      if (response != RESP_OKAY || value !== pattern[i]) begin
        fail($sformatf("table word %0d reads %08h with response %0d, written %08h", i, value,
                       response, pattern[i]));
      end
    end
    pclk_cycles(1);
    apb_idle();

    // Unmapped addresses end with an error and change nothing
    apb_write(ADDR_RADIUS_INIT, 32'h0123_4567);
    apb_write(ADDR_CYCLE_CAP, 32'h0000_0321);
    unmapped = '{12'h100, 12'h104, 12'h108, 12'h204, 12'h3FC, 12'h800, 12'h804, 12'h808,
                 12'hC00, 12'hC04, 12'h904, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF ^ 32'(i), RESP_SLVERR);
      apb_read(unmapped[i], value, RESP_SLVERR);
    end
    check_register(ADDR_RADIUS_INIT, 32'h0123_4567, "RADIUS_INIT after unmapped writes");
    check_register(ADDR_CYCLE_CAP, 32'h0000_0321, "CYCLE_CAP after unmapped writes");
    foreach (unmapped[i]) begin
      int word;
      word = int'(unmapped[i][9:2]);
      check_register(ADDR_TABLE + 12'(word * 4), pattern[word],
                     $sformatf("table word %0d after unmapped writes", word));
    end
    check_register(ADDR_TABLE + 12'h3FC, pattern[255], "table word 255 after unmapped writes");

    // The loaded table serves the searches
    load_set("sparse");
    load_table_for("sparse");
    configure_for("sparse");
    send_set("sparse");
    wait_results(50000);
    check_counters("after the searches");
    check_idle_status("after the searches");

    read_counters_under_traffic();
    sweep_table_write();
    check_counters("after the table write sweep");
    check_idle_status("after the table write sweep");
  endtask

  // APB access with a core reset pulse at a time after its setup cycle begins
  task automatic access_with_core_pulse(input bit write, input logic [11:0] address,
                                        input logic [31:0] data, input real offset,
                                        input real width, output logic [31:0] read_data,
                                        output int response);
    logic [31:0] value;
    int          outcome;
    fork
      apb_access(write, address, data, value, outcome);
      begin
        @(negedge pclk);
        pulse_core_reset(offset, width);
      end
    join
    read_data = value;
    response = outcome;
    core_cycles(6);
    check_id($sformatf("a core reset %0.1f ns into an access", offset));
  endtask

  function automatic void forget_dropped();
    foreach (exp_state[tag]) begin
      if (exp_state[tag] == TAG_DROPPED && exp_library.exists(tag)) begin
        exp_library.delete(tag);
      end
    end
  endfunction

  // Core reset with a beat and a chain word offered in every cycle and
  // chain_out_ready high. Counting the first clk_core edge after the fall as
  // edge 1, a pulse low at edges 1 to n gives the synchronizer output after
  // edges 2 to n + 1 and the reset of the logic after edges 3 to n + 2, so
  // the logic takes its reset values at edges 4 to n + 3. occ_tready,
  // chain_in_ready and chain_out_valid must be low after edges 2 to n + 2,
  // so that no transfer meets an edge that resets the logic behind a port.
  // Beats and words taken up to edge 2 may be dropped by the reset. With
  // n = 1 the synchronizer output is inactive again after edge 3, while the
  // logic still takes its only reset at edge 4.
  localparam int RESET_LOW_EDGES = 6;

  function automatic int edge_count(input longint cycles [$], input longint origin,
                                    input longint lowest, input longint highest);
    int count;
    count = 0;
    foreach (cycles[i]) begin
      if (cycles[i] - origin >= lowest && cycles[i] - origin <= highest) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string edge_list(input longint cycles [$], input longint origin,
                                      input longint lowest, input longint highest);
    string text;
    text = "";
    foreach (cycles[i]) begin
      if (cycles[i] - origin >= lowest && cycles[i] - origin <= highest) begin
        text = {text, $sformatf(" %0d", cycles[i] - origin)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // rst_core_n falls fall_phase of a cycle after a rising clk_core edge and
  // rises rise_phase of a cycle after edge low_edges. The source holds a beat
  // of one occasion on the stream port until the logic has left reset.
  task automatic pulse_with_busy_ports(input int occasion, input real fall_phase,
                                       input int low_edges, input real rise_phase);
    logic [279:0] beat;
    int           tag;
    int           index;
    int           first_word;
    int           sampled_low;
    bit           streaming;
    bit           taken;
    longint       fall_cycle;
    longint       closed_end;
    longint       reset_end;
    longint       window_end;
    real          start;
    real          fall_at;
    real          rise_at;
    longint       beat_at [$];
    longint       word_at [$];
    longint       offer_at [$];
    string        name;
    string        high;
    string        problems [$];
    string        text;
    name = $sformatf("core reset low at %0d edge(s), falling %0.2f and rising %0.2f of a cycle after an edge",
                     low_edges, fall_phase, rise_phase);
    closed_end = low_edges + 2;
    reset_end = low_edges + 3;
    window_end = reset_end + 2;
    tag = take_tag();
    first_word = pass_sequence;
    for (int i = 0; i < 16; i++) begin
      send_passing(0);
    end
    stream_direct = 1'b1;
    streaming = 1'b1;
    taken = 1'b0;
    index = 0;
    sampled_low = 0;
    fall_cycle = -1;
    high = "";

    for (int c = 0; c < 20; c++) begin
      longint edge_number;
      @(negedge clk_core);
      start = $realtime;
      edge_number = fall_cycle < 0 ? -1 : core_cycle - fall_cycle;
      if (edges_low > 0) begin
        sampled_low++;
      end

      // Closed port levels
      if (edge_number >= 2 && edge_number <= closed_end && high == "" &&
          (occ_tready || chain_in_ready || chain_out_valid)) begin
        high = $sformatf("after edge %0d occ_tready %0b chain_in_ready %0b chain_out_valid %0b",
                         edge_number, occ_tready, chain_in_ready, chain_out_valid);
      end
      if (chain_out_valid && chain_out_ready) begin
        offer_at.push_back(core_cycle + 1);
      end

      // Source gives up the occasion
      if (edge_number == reset_end) begin
        streaming = 1'b0;
        occ_tvalid = 1'b0;
      end

      // Beats of one occasion, the next one after each beat taken
      if (taken) begin
        index++;
      end
      taken = 1'b0;
      if (streaming) begin
        beat = store_beat[lib_first[occasion] + index];
        if (index == 0) begin
          beat[271:256] = 16'(tag);
        end
        occ_tdata  = beat[255:0];
        occ_tuser  = beat[275:256];
        occ_tlast  = beat[276];
        occ_tvalid = 1'b1;
        taken = occ_tready;
        if (taken) begin
          beat_at.push_back(core_cycle + 1);
        end
      end

      // Fall within the next clk_core cycle
      if (c == 4) begin
        fall_at = start + (fall_phase < 0.5 ? fall_phase + 0.5 : fall_phase - 0.5) * core_period;
        rise_at = fall_at + (low_edges - fall_phase + rise_phase) * core_period;
        #(fall_at - start);
        rst_core_n = 1'b0;
        fall_cycle = core_cycle;
      end

      // Rise due in this cycle
      if (!rst_core_n && rise_at < start + core_period) begin
        #(rise_at - $realtime);
        rst_core_n = 1'b1;
      end
    end
    stream_direct = 1'b0;
    core_cycles(4);
    check_id("a core reset with busy ports");
    wait_passing(2000);

    for (int i = first_word; i < first_word + 16; i++) begin
      if (pass_taken_at.exists(i)) begin
        word_at.push_back(pass_taken_at[i]);
      end
    end
    note($sformatf("%s: transfers at edges -1 to %0d after rst_core_n fell: beats%s, chain_in words%s, chain_out words%s",
                   name, window_end, edge_list(beat_at, fall_cycle, -1, window_end),
                   edge_list(word_at, fall_cycle, -1, window_end),
                   edge_list(offer_at, fall_cycle, -1, window_end)));

    // Pulse edges and busy ports
    if (sampled_low != low_edges) begin
      fail($sformatf("%s: rst_core_n was low at %0d clk_core edges", name, sampled_low));
    end
    if (edge_count(beat_at, fall_cycle, 0, 0) == 0 || edge_count(word_at, fall_cycle, 0, 0) == 0 ||
        edge_count(offer_at, fall_cycle, 0, 0) == 0) begin
      fail($sformatf("%s: the ports were not all busy at the edge before the fall", name));
    end

    // Ports closed from edge 3
    if (edge_count(beat_at, fall_cycle, 3, reset_end) > 0) begin
      problems.push_back({"beats taken at edges", edge_list(beat_at, fall_cycle, 3, reset_end)});
    end
    if (edge_count(word_at, fall_cycle, 3, reset_end) > 0) begin
      problems.push_back({"chain_in words taken at edges", edge_list(word_at, fall_cycle, 3, reset_end)});
    end
    if (edge_count(offer_at, fall_cycle, 3, reset_end) > 0) begin
      problems.push_back({"chain_out words given at edges", edge_list(offer_at, fall_cycle, 3, reset_end)});
    end
    if (high != "") begin
      problems.push_back(high);
    end
    if (problems.size() > 0) begin
      text = problems[0];
      for (int i = 1; i < problems.size(); i++) begin
        text = {text, "; ", problems[i]};
      end
      fail($sformatf("%s: ports open after edge 2 of the reset: %s", name, text));
    end
  endtask

  task automatic ports_closed_in_reset();
    real fall_phases [4];
    real one_edge_falls [3];
    real one_edge_rises [3];
    fall_phases = '{0.12, 0.31, 0.58, 0.83};
    one_edge_falls = '{0.70, 0.10, 0.90};
    one_edge_rises = '{0.55, 0.85, 0.20};
    source_gap_max = 0;
    out_ready_mode = 0;
    foreach (fall_phases[f]) begin
      pulse_with_busy_ports(set_first["sparse"] + f, fall_phases[f], RESET_LOW_EDGES, 0.73);
    end

    // Below the two-period minimum on purpose, standing in for a first flop that resolves the fall late
    foreach (one_edge_falls[p]) begin
      pulse_with_busy_ports(set_first["sparse"] + p, one_edge_falls[p], 1, one_edge_rises[p]);
      void'(send_tracked(set_first["sparse"] + p));
      wait_results(20000);
    end
  endtask

  // Capped result due as the core logic enters reset. R is the edge at which
  // the result leaves chain_out without a reset, and step j lets rst_core_n
  // fall j cycles before it. One step has the chain stage take the result in
  // the last cycle before the logic's reset, and no result follows the reset,
  // so both result counters must read 0 at every step.
  localparam int CAPPED_RESET_STEPS = 10;

  task automatic capped_result_at_reset();
    string       name;
    string       left;
    string       dropped;
    int          occasion;
    int          k;
    int          tag;
    int          last_left;
    bit          out_of_order;
    longint      latency;
    longint      target;
    logic [31:0] sent;
    logic [31:0] capped;
    name = "capped result at a core reset";
    left = "";
    dropped = "";
    last_left = -1;
    out_of_order = 1'b0;
    source_gap_max = 0;
    out_ready_mode = 0;

    // The capped occasion of the lowest K
    occasion = -1;
    k = 12;
    for (int i = 0; i < set_size["cap_small"]; i++) begin
      int candidate;
      candidate = set_first["cap_small"] + i;
      if (occasion_capped(candidate) && !lib_expect[candidate][40] && lib_length[candidate] == 58 &&
          occasion_k(candidate) < k) begin
        occasion = candidate;
        k = occasion_k(candidate);
      end
    end
    if (occasion < 0) begin
      fail({name, ": case set cap_small has no capped occasion"});
      return;
    end
    load_table_k(k);

    // Edge of the result without a reset
    configure_for("cap_small");
    tag = send_tracked(occasion);
    wait_result_of(tag, 5000);
    latency = exp_result[tag] - exp_last[tag];

    for (int j = 0; j < CAPPED_RESET_STEPS; j++) begin
      // CYCLE_CAP is back at its reset value after each reset
      configure_for("cap_small");
      tag = send_tracked(occasion);
      wait_last_beat(tag, 2000);
      target = exp_last[tag] + latency - j;
      while (core_cycle < target) begin
        @(negedge clk_core);
      end
      pulse_core_reset(0.3 * core_period, 3.3);
      core_cycles(8);
      check_id("a core reset at a capped result");
      apb_read(ADDR_RESULTS_SENT, sent);
      apb_read(ADDR_CAPPED_RESULTS, capped);
      if (sent !== 32'd0 || capped !== 32'd0) begin
        fail($sformatf("%s, rst_core_n falling %0d cycle(s) before the result's edge: CAPPED_RESULTS reads %08h and RESULTS_SENT %08h after the reset, with no result since",
                       name, j, capped, sent));
      end
      if (exp_state[tag] == TAG_RECEIVED) begin
        left = {left, $sformatf(" %0d", j)};
        out_of_order |= (dropped != "");
        last_left = j;
        if (exp_result[tag] - exp_last[tag] != latency) begin
          fail($sformatf("%s, rst_core_n falling %0d cycle(s) before the result's edge: the result left %0d cycles after the last beat, not %0d",
                         name, j, exp_result[tag] - exp_last[tag], latency));
        end
      end else begin
        dropped = {dropped, $sformatf(" %0d", j)};
      end
      forget_dropped();
    end
    note($sformatf("%s: result %0d cycles after the last beat without a reset; with rst_core_n falling j cycles before that edge it left at j =%s and was dropped at j =%s",
                   name, latency, left == "" ? " none" : left, dropped == "" ? " none" : dropped));

    // Steps must span the cycle in which the result leaves its engine
    if (last_left < 0 || out_of_order || last_left + 3 >= CAPPED_RESET_STEPS) begin
      fail($sformatf("%s: the steps miss the moment the result leaves its engine (left at j =%s, dropped at j =%s)",
                     name, left == "" ? " none" : left, dropped == "" ? " none" : dropped));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] unused;
    logic [31:0] table_value;
    int          response;
    int          tags [ENGINE_COUNT];
    int          tag;
    int          sequence_number;
    longint      rise_cycle;
    real         offsets [10];
    real         widths [10];
    load_set("sparse");
    load_set("workload");
    load_set("cap_small");
    require_reset_config("sparse");
    require_reset_config("workload");
    load_table_for("sparse");
    load_table_for("workload");
    source_gap_max = 0;

    // Pulse in the middle of an occasion on the stream
    for (int i = 0; i < 6; i++) begin
      void'(send_tracked(set_first["sparse"] + i));
    end
    core_cycles(87);
    pulse_core_reset(0.37, 3.3);
    core_cycles(8);
    check_id("a core reset in the stream");
    resend_dropped();
    wait_results(50000);
    check_assignment("after a reset in the stream");
    check_counters("after a reset in the stream");

    // Pulse during searches while a second slot is written
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      void'(send_tracked(set_first["workload"] + i));
    end
    core_cycles(4 * 58 + 150);
    void'(send_tracked(set_first["sparse"]));
    core_cycles(25);
    pulse_core_reset(0.61, 2.4);
    core_cycles(8);
    check_id("a core reset during searches");
    forget_dropped();

    // First occasion after the reset on every engine
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      tags[i] = send_tracked(set_first["workload"] + ENGINE_COUNT + i);
    end
    wait_results(20000);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      if (engine_of(tags[i]) != i) begin
        fail($sformatf("occasion %0d after the reset went to engine %0d, not %0d", i,
                       engine_of(tags[i]), i));
      end
    end
    check_counters("after the first occasions on every engine");

    // Pulse during chain traffic with backpressure
    out_ready_mode = 1;
    out_ready_percent = 50;
    for (int i = 0; i < 30; i++) begin
      send_passing(int'($urandom_range(0, 2)));
    end
    void'(send_tracked(set_first["sparse"] + 1));
    void'(send_tracked(set_first["sparse"] + 2));
    core_cycles(45);
    pulse_core_reset(0.23, 2.7);
    core_cycles(8);
    check_id("a core reset in chain traffic");
    out_ready_mode = 0;
    resend_dropped();
    wait_results(50000);
    wait_passing(5000);
    check_counters("after a reset in chain traffic");

    // Pulses with a beat and a chain word offered in every cycle
    ports_closed_in_reset();
    check_counters("after the resets with busy ports");

    // A capped result due as the core logic enters reset
    capped_result_at_reset();
    check_counters("after the resets at a capped result");

    // Pulses during register writes and reads
    offsets = '{2.3, 9.1, 14.2, 17.9, 21.6, 26.3, 33.7, 41.2, 48.8, 57.4};
    widths  = '{3.3, 2.5, 6.1, 4.4, 2.2, 5.3, 3.9, 2.8, 7.7, 4.1};
    foreach (offsets[i]) begin
      earlier = 32'h0111_1111 * 32'(i + 1);
      written = ~earlier & 32'h0FFF_FFFF;
      apb_write(ADDR_RADIUS_INIT, earlier);
      access_with_core_pulse(1'b1, ADDR_RADIUS_INIT, written, offsets[i], widths[i], unused,
                             response);
      apb_read(ADDR_RADIUS_INIT, value);
      if (value != RADIUS_RESET && value != written) begin
        fail($sformatf("RADIUS_INIT reads %08h after a write with a core reset at %0.1f ns",
                       value, offsets[i]));
      end else if (response == RESP_SLVERR && value == written) begin
        fail($sformatf("write ended with an error but took effect (core reset at %0.1f ns)",
                       offsets[i]));
      end else if (offsets[i] > 40.0 && value != RADIUS_RESET) begin
        fail($sformatf("write performed again after a core reset at %0.1f ns: RADIUS_INIT %08h",
                       offsets[i], value));
      end

      access_with_core_pulse(1'b0, ADDR_ID, '0, offsets[i], widths[i], value, response);
      if (response == RESP_OKAY && value != ID_VALUE) begin
        fail($sformatf("ID read with a core reset at %0.1f ns returned %08h without an error",
                       offsets[i], value));
      end else if (response == RESP_ABORTED) begin
        fail("ID read with a core reset ended without a response");
      end

      apb_write(ADDR_RADIUS_INIT, earlier);
      access_with_core_pulse(1'b0, ADDR_RADIUS_INIT, '0, offsets[i], widths[i], value, response);
      if (response == RESP_OKAY && value != earlier && value != RADIUS_RESET) begin
        fail($sformatf("RADIUS_INIT read with a core reset at %0.1f ns returned %08h", offsets[i],
                       value));
      end
    end
    check_register(ADDR_ID, ID_VALUE, "ID after the pulses");
    check_register(ADDR_RADIUS_INIT, RADIUS_RESET, "RADIUS_INIT after the pulses");

    // Pulses during table writes and reads, on a word no K uses
    apb_write(ADDR_TABLE + 12'h3FC, 32'h1357_9BDF);
    table_value = 32'h1357_9BDF;
    foreach (offsets[i]) begin
      written = $urandom;
      access_with_core_pulse(1'b1, ADDR_TABLE + 12'h3FC, written, offsets[i], widths[i], unused,
                             response);
      apb_read(ADDR_TABLE + 12'h3FC, value);
      if (response == RESP_OKAY && value != written) begin
        fail($sformatf("table write ended without error but word 255 reads %08h, not %08h (reset at %0.1f ns)",
                       value, written, offsets[i]));
      end else if (response == RESP_SLVERR && value != table_value) begin
        fail($sformatf("table write ended with an error but word 255 changed to %08h (reset at %0.1f ns)",
                       value, offsets[i]));
      end else if (response == RESP_ABORTED) begin
        fail("table write with a core reset ended without a response");
      end
      table_value = value;
      access_with_core_pulse(1'b0, ADDR_TABLE + 12'h3FC, '0, offsets[i], widths[i], value,
                             response);
      if (response == RESP_OKAY && value != table_value) begin
        fail($sformatf("table read with a core reset at %0.1f ns returned %08h, word holds %08h",
                       offsets[i], value, table_value));
      end else if (response == RESP_ABORTED) begin
        fail("table read with a core reset ended without a response");
      end
    end

    // A long core reset that starts in a table write, then accesses while in reset
    apb_write(ADDR_TABLE + 12'h3F8, 32'h2468_ACE0);
    fork
      apb_access(1'b1, ADDR_TABLE + 12'h3FC, 32'h0BAD_0BAD, unused, response);
      begin
        @(negedge pclk);
        #21.6;
        rst_core_n = 1'b0;
      end
    join
    if (response == RESP_ABORTED) begin
      fail("table write with a long core reset ended without a response");
    end
    pclk_cycles(2);
    apb_write(ADDR_TABLE + 12'h3F8, 32'h0BAD_0BAD, RESP_SLVERR);
    apb_read(ADDR_TABLE + 12'h3F8, value, RESP_SLVERR);
    apb_write(ADDR_RADIUS_INIT, 32'h0000_0005, RESP_SLVERR);
    apb_read(ADDR_ID, value, RESP_SLVERR);
    #0.53;
    rst_core_n = 1'b1;
    core_cycles(6);
    check_id("a long core reset");
    check_register(ADDR_TABLE + 12'h3F8, 32'h2468_ACE0, "table word 254 after writes in reset");
    check_register(ADDR_RADIUS_INIT, RADIUS_RESET, "RADIUS_INIT after a write in reset");
    check_register(ADDR_TABLE + 12'((8 * 24) * 4), table_word[8 * 24],
                   "table word 192 after core resets");

    // Register writes are undone by a core reset
    apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFF0);
    apb_write(ADDR_CYCLE_CAP, 32'h0000_03F0);
    void'(send_tracked(set_first["sparse"] + 3));
    wait_results(20000, 10);
    core_reset(5.9);
    check_register(ADDR_RADIUS_INIT, RADIUS_RESET, "RADIUS_INIT after a core reset");
    check_register(ADDR_CYCLE_CAP, CAP_RESET, "CYCLE_CAP after a core reset");
    check_counters("after a core reset");

    // Long reset, then an access on every port in the first cycle after it
    @(negedge clk_core);
    #0.41;
    rst_core_n = 1'b0;
    tag = send_tracked(set_first["sparse"] + 4, SEND_AS_IS, 0, 0);
    sequence_number = pass_sequence;
    send_passing(0);
    core_cycles(30);
    fork
      apb_access(1'b1, ADDR_RADIUS_INIT, 32'h0FFF_FFFE, unused, response);
      begin
        @(negedge pclk);
        #12.0;
        rst_core_n = 1'b1;
        rise_cycle = core_cycle;
      end
    join
    if (response != RESP_OKAY) begin
      fail($sformatf("register write in the first pclk cycle after a core reset ended with response %0d",
                     response));
    end
    check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFE, "RADIUS_INIT written right after a core reset");
    wait_results(20000);
    wait_passing(2000);
    if (exp_accept[tag] - rise_cycle > 8) begin
      fail($sformatf("first beat offered right after a core reset taken %0d cycles later",
                     exp_accept[tag] - rise_cycle));
    end
    if (!pass_taken_at.exists(sequence_number) || pass_taken_at[sequence_number] - rise_cycle > 8) begin
      fail("chain word offered during a core reset not taken within 8 cycles after it");
    end

    // The same long reset with an ID read as the access
    @(negedge clk_core);
    #0.41;
    rst_core_n = 1'b0;
    core_cycles(30);
    fork
      apb_access(1'b0, ADDR_ID, '0, value, response);
      begin
        @(negedge pclk);
        #12.0;
        rst_core_n = 1'b1;
      end
    join
    if (response != RESP_OKAY || value !== ID_VALUE) begin
      fail($sformatf("ID read in the first pclk cycle after a core reset returned %08h with response %0d, expected %08h",
                     value, response, ID_VALUE));
    end

    // Normal traffic afterwards
    send_set("sparse");
    wait_results(50000);
    check_counters("at the end");
    check_idle_status("at the end");
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    logic [31:0] unused;
    int          response;
    load_set("sparse");
    require_reset_config("sparse");
    load_table_for("sparse");
    if (longest_search("sparse") >= 1000) begin
      fail("case set sparse has searches too long for this run");
    end

    // Values that do not change the results of the set
    apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFFE);
    apb_write(ADDR_CYCLE_CAP, 32'h0000_03FF);
    source_gap_max = 3;
    send_set("sparse");
    send_set("sparse");

    // Pulse of 4 ns between pclk edges during a read
    fork
      apb_access(1'b0, ADDR_ID, '0, value, response);
      begin
        @(negedge pclk);
        pulse_apb_reset(25.5, 4.0);
      end
    join
    if (response != RESP_ABORTED) begin
      fail($sformatf("read across an APB reset ended with response %0d", response));
    end
    check_id("an APB reset in a read");
    apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFFD);
    check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFD, "RADIUS_INIT written after an APB reset");
    check_register(ADDR_CYCLE_CAP, 32'h0000_03FF, "CYCLE_CAP across an APB reset");

    // Access phase in the first pclk cycle after presetn rises
    fork
      apb_access(1'b1, ADDR_RADIUS_INIT, 32'h0FFF_FFFC, unused, response, 1'b0, 1'b1);
      begin
        @(negedge pclk);
        pulse_apb_reset(5.5, 4.0);
      end
    join
    if (response != RESP_OKAY) begin
      fail($sformatf("write starting as an APB reset ends got response %0d", response));
    end
    check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFC, "RADIUS_INIT written as an APB reset ends");
    fork
      apb_access(1'b0, ADDR_ID, '0, value, response, 1'b0, 1'b1);
      begin
        @(negedge pclk);
        pulse_apb_reset(5.7, 2.3);
      end
    join
    if (response != RESP_OKAY || value != ID_VALUE) begin
      fail($sformatf("read starting as an APB reset ends got %08h with response %0d", value,
                     response));
    end

    // Pulse during a register write
    fork
      apb_access(1'b1, ADDR_RADIUS_INIT, 32'h0FFF_FFFB, unused, response);
      begin
        @(negedge pclk);
        pulse_apb_reset(25.6, 4.0);
      end
    join
    if (response != RESP_ABORTED) begin
      fail($sformatf("write across an APB reset ended with response %0d", response));
    end
    check_id("an APB reset in a write");
    apb_read(ADDR_RADIUS_INIT, value);
    if (value != 32'h0FFF_FFFB && value != 32'h0FFF_FFFC) begin
      fail($sformatf("RADIUS_INIT reads %08h after a write cut by an APB reset", value));
    end
    apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFFE);

    // Pulses during table accesses
    apb_write(ADDR_TABLE + 12'h3FC, 32'h1111_2222);
    fork
      apb_access(1'b1, ADDR_TABLE + 12'h3FC, 32'h3333_4444, unused, response);
      begin
        @(negedge pclk);
        pulse_apb_reset(25.4, 4.0);
      end
    join
    check_id("an APB reset in a table write");
    apb_read(ADDR_TABLE + 12'h3FC, value);
    if (value != 32'h1111_2222 && value != 32'h3333_4444) begin
      fail($sformatf("table word 255 reads %08h after a write cut by an APB reset", value));
    end
    fork
      apb_access(1'b0, ADDR_TABLE + 12'h3FC, '0, value, response);
      begin
        @(negedge pclk);
        pulse_apb_reset(25.3, 2.5);
      end
    join
    if (response != RESP_ABORTED) begin
      fail($sformatf("table read across an APB reset ended with response %0d", response));
    end
    check_id("an APB reset in a table read");

    // Longer pulse across pclk edges
    fork
      apb_access(1'b0, ADDR_RADIUS_INIT, '0, value, response);
      begin
        @(negedge pclk);
        pulse_apb_reset(22.2, 27.0);
      end
    join
    if (response != RESP_ABORTED) begin
      fail($sformatf("read across a long APB reset ended with response %0d", response));
    end
    check_id("a long APB reset");
    check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFE, "RADIUS_INIT after a long APB reset");
    check_register(ADDR_TABLE, table_word[0], "table word 0 after APB resets");

    // The core carried on
    wait_results(50000);
    check_register(ADDR_CYCLE_CAP, 32'h0000_03FF, "CYCLE_CAP after the APB resets");
    check_counters("after the APB resets");
    check_idle_status("after the APB resets");

    overlapping_resets();
    check_idle_status("after both resets");
  endtask

  // ===========================================================================
  // APB reset sweep: a new access in the first pclk cycle after a short pulse
  // ===========================================================================

  // Old accesses cut by the pulse, each with a response that the new access
  // must not get: an error, a register value other than the ID, and a write
  localparam int OLD_UNMAPPED_READ = 0;
  localparam int OLD_RADIUS_READ   = 1;
  localparam int OLD_RADIUS_WRITE  = 2;
  localparam int OLD_KINDS         = 3;

  localparam logic [11:0] ADDR_UNMAPPED = 12'h100;

  int sweep_failed_cases = 0;

  // Pulse starts, 1 ns apart from the old access's setup edge
  int sweep_steps = 70;

  // Reports a failed case of the sweep; only the first ones count as checks,
  // so the sweep runs to its end, and the summary counts the rest
  function automatic void sweep_fail(input string message);
    sweep_failed_cases++;
    if (sweep_failed_cases <= 12) begin
      fail(message);
    end else begin
      note({"sweep case failed (counted in the summary): ", message});
    end
  endfunction

  // One case. The old access's setup phase is driven on a falling pclk edge,
  // presetn falls offset ns later for width ns, and the master drops the old
  // access as presetn falls. The new access's setup phase is driven as
  // presetn rises or on the falling edge before the first rising edge after
  // it, whichever is later, so its access phase starts in the first pclk
  // cycle after presetn rises. Unlike apb_access, the master also takes
  // apb_pready in the first cycle of the access phase, as the slave's
  // rising edge would.
  task automatic first_access_after_pulse(input int old_kind, input logic [31:0] old_data,
                                          input bit new_write, input logic [11:0] new_address,
                                          input logic [31:0] new_data, input real offset,
                                          input real width, output logic [31:0] read_data,
                                          output int response, output int end_edge);
    real fall_time;
    real rise_time;
    real first_edge;
    int  waits;
    read_data = '0;
    response = RESP_ABORTED;
    end_edge = -1;
    fork
      // Master: the old access, then the new one
      begin
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = old_kind == OLD_RADIUS_WRITE;
        apb_paddr   = old_kind == OLD_UNMAPPED_READ ? ADDR_UNMAPPED : ADDR_RADIUS_INIT;
        apb_pwdata  = old_kind == OLD_RADIUS_WRITE ? old_data : $urandom;
        begin
          int phase;
          phase = 0;
          while (presetn) begin
            @(negedge pclk or negedge presetn);
            if (!presetn) begin
              break;
            end
            if (phase == 0) begin
              apb_penable = 1'b1;
              phase = 1;
            end else if (phase == 1 && apb_pready) begin
              phase = 2;
            end else if (phase == 2) begin
              apb_idle();
              phase = 3;
            end
          end
        end
        apb_idle();
        fall_time = $realtime;
        @(posedge presetn);
        rise_time = $realtime;
        first_edge = PCLK_OFFSET + 10.0 * $ceil((rise_time - PCLK_OFFSET) / 10.0);
        if (rise_time < first_edge - PCLK_HALF) begin
          @(negedge pclk);
        end
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = new_write;
        apb_paddr   = new_address;
        apb_pwdata  = new_write ? new_data : $urandom;
        @(negedge pclk);
        apb_penable = 1'b1;
        apb_access_start = $realtime;
        apb_accesses++;
        waits = 0;
        // apb_pready seen on a falling edge is what the next rising edge takes
        while (!apb_pready) begin
          @(negedge pclk);
          waits++;
          if (waits > 400) begin
            sweep_fail($sformatf("new access after an APB reset at %0.2f ns: no apb_pready in 400 pclk cycles",
                                 offset));
            break;
          end
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          response = apb_pslverr ? RESP_SLVERR : RESP_OKAY;
          apb_last_waits = waits;
          // Rising pclk edges from the fall of presetn to the one that ends the access
          end_edge = int'($ceil(($realtime + PCLK_HALF - fall_time) / 10.0));
        end
        @(negedge pclk);
        apb_idle();
      end
      // Pulse. apb_pready may still rise for the old access until the APB
      // side enters reset, by the fourth rising pclk edge after presetn
      // falls, while the master is idle: the protocol monitor is off until then.
      begin
        @(negedge pclk);
        #(offset);
        presetn = 1'b0;
        apb_monitor_on = 1'b0;
        fork
          begin
            #(width);
            presetn = 1'b1;
          end
          begin
            repeat (4) @(posedge pclk);
            #0.5;
            apb_monitor_on = 1'b1;
          end
        join
      end
    join
  endtask

  task automatic run_reset_apb_first();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] second;
    int          response;
    int          end_edge;
    int          cases;
    int          case_index;
    int          edge_lowest;
    int          edge_highest;
    real         widths [2];
    string       message;
    string       failed_at [string];
    widths = '{4.0, 12.0};
    void'($value$plusargs("sweep_steps=%d", sweep_steps));
    cases = 0;
    edge_lowest = 1000;
    edge_highest = 0;
    check_register(ADDR_ID, ID_VALUE, "ID before the sweep");
    foreach (widths[w]) begin
      for (int step = 0; step < sweep_steps; step++) begin
        real offset;
        offset = 0.25 + real'(step);
        for (int old_kind = 0; old_kind < OLD_KINDS; old_kind++) begin
          for (int new_write = 1; new_write >= 0; new_write--) begin
            case_index = cases;
            cases++;
            previous  = 32'h0A50_0000 | 32'(case_index);
            old_value = 32'h0C30_0000 | 32'(case_index);
            written   = 32'h0E10_0000 | 32'(case_index);
            second    = 32'h0D20_0000 | 32'(case_index);
            message   = "";
            if (new_write) begin
              // Write of a distinctive value, read back, then a second write and
              // read back that a late repeat of the first would undo
              apb_write(ADDR_RADIUS_INIT, previous);
              first_access_after_pulse(old_kind, old_value, 1'b1, ADDR_RADIUS_INIT, written,
                                       offset, widths[w], value, response, end_edge);
              if (response != RESP_OKAY) begin
                message = {message, $sformatf(" write ended with response %0d (prdata %08h);",
                                              response, value)};
              end
              apb_read(ADDR_RADIUS_INIT, value);
              if (value !== written) begin
                message = {message, $sformatf(" RADIUS_INIT reads %08h after the write of %08h (before: %08h, old write %08h);",
                                              value, written, previous, old_value)};
              end
              apb_write(ADDR_RADIUS_INIT, second);
              apb_read(ADDR_RADIUS_INIT, value);
              if (value !== second) begin
                message = {message, $sformatf(" RADIUS_INIT reads %08h after a second write of %08h;",
                                              value, second)};
              end
            end else begin
              first_access_after_pulse(old_kind, old_value, 1'b0, ADDR_ID, '0, offset, widths[w],
                                       value, response, end_edge);
              if (response != RESP_OKAY || value !== ID_VALUE) begin
                message = {message, $sformatf(" ID read returned %08h with response %0d;", value,
                                              response)};
              end
            end
            if (end_edge >= 0) begin
              edge_lowest = end_edge < edge_lowest ? end_edge : edge_lowest;
              edge_highest = end_edge > edge_highest ? end_edge : edge_highest;
            end
            if (message != "") begin
              string key;
              key = $sformatf("width %0.0f ns, old %s, new %s", widths[w],
                              old_kind == OLD_UNMAPPED_READ ? "unmapped read" :
                              old_kind == OLD_RADIUS_READ ? "RADIUS_INIT read" : "RADIUS_INIT write",
                              new_write ? "write" : "ID read");
              sweep_fail($sformatf("APB reset of %0.0f ns at %0.2f ns into an old %s, new %s ending on pclk edge %0d after the fall:%s",
                                   widths[w], offset,
                                   old_kind == OLD_UNMAPPED_READ ? "unmapped read" :
                                   old_kind == OLD_RADIUS_READ ? "RADIUS_INIT read" :
                                   "RADIUS_INIT write",
                                   new_write ? "write" : "ID read", end_edge, message));
              if (!failed_at.exists(key)) begin
                failed_at[key] = "";
              end
              failed_at[key] = {failed_at[key], $sformatf(" %0.2f", offset)};
            end
          end
        end
      end
    end
    note($sformatf("APB reset sweep: %0d cases, %0d failed; new accesses ended on pclk edges %0d to %0d after presetn fell",
                   cases, sweep_failed_cases, edge_lowest, edge_highest));
    foreach (failed_at[key]) begin
      note($sformatf("  failed, %s, offsets (ns):%s", key, failed_at[key]));
    end
    if (sweep_failed_cases > 12) begin
      fail($sformatf("APB reset sweep: %0d of %0d cases failed in all", sweep_failed_cases, cases));
    end

    // Normal accesses afterwards
    check_register(ADDR_ID, ID_VALUE, "ID after the sweep");
    apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFFA);
    check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFA, "RADIUS_INIT after the sweep");
    check_register(ADDR_CYCLE_CAP, CAP_RESET, "CYCLE_CAP after the sweep");
  endtask

  task automatic run_sparse();
    logic [31:0] status;
    int          spaced [$];
    int          tags [ENGINE_COUNT];
    int          spacing;
    load_set("sparse");
    load_set("workload");
    require_same_config("sparse", "workload");
    load_table_for("sparse");
    load_table_for("workload");
    configure_for("sparse");
    source_gap_max = 0;
    spacing = longest_search("sparse") + 120;

    // Long occasions on all engines but the last, then spaced short ones find it idle
    for (int i = 0; i < ENGINE_COUNT - 1; i++) begin
      tags[i] = send_tracked(set_first["workload"] + i);
    end
    wait_accepted(tags[ENGINE_COUNT - 2], 2000);
    core_cycles(120);
    apb_read(ADDR_ENGINE_STATUS, status);
    check_status_bits(status, "with three long searches");
    for (int e = 0; e < ENGINE_COUNT - 1; e++) begin
      if (status[4 * e + 3] || !status[4 * e + 2] || status[4 * e +: 2] == 2'b11 ||
          status[4 * e +: 2] == 2'b00) begin
        fail($sformatf("ENGINE_STATUS %08h: engine %0d should search its only occasion", status, e));
      end
    end
    if (status[4 * (ENGINE_COUNT - 1) +: 4] != 4'h0) begin
      fail($sformatf("ENGINE_STATUS %08h: engine %0d should be idle", status, ENGINE_COUNT - 1));
    end
    for (int i = 0; i < 4; i++) begin
      spaced.push_back(send_tracked(set_first["sparse"] + i, SEND_AS_IS, 0, (i == 0) ? 0 : spacing));
    end
    wait_results(20000, 10);
    foreach (spaced[i]) begin
      if (exp_accept[spaced[i]] + RESULT_LATENCY_MAX < exp_result[tags[0]] &&
          engine_of(spaced[i]) != ENGINE_COUNT - 1) begin
        fail($sformatf("short occasion %0d went to engine %0d while only engine %0d was idle", i,
                       engine_of(spaced[i]), ENGINE_COUNT - 1));
      end
    end
    for (int i = 0; i < ENGINE_COUNT - 1; i++) begin
      if (engine_of(tags[i]) != i) begin
        fail($sformatf("long occasion %0d went to engine %0d, not %0d", i, engine_of(tags[i]), i));
      end
    end

    // Spaced occasions on an idle macro go to engine 0
    spaced.delete();
    for (int i = 4; i < 8 && i < set_size["sparse"]; i++) begin
      spaced.push_back(send_tracked(set_first["sparse"] + i, SEND_AS_IS, 0, spacing));
    end
    wait_results(20000, 1500);
    foreach (spaced[i]) begin
      if (engine_of(spaced[i]) != 0) begin
        fail($sformatf("occasion on an idle macro went to engine %0d", engine_of(spaced[i])));
      end
    end
    check_assignment("sparse");
    check_idle_status("at the end of the burst");
    check_counters("at the end of the burst");

    // First occasion on every engine after a core reset
    core_reset(4.7);
    configure_for("sparse");
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      tags[i] = send_tracked(set_first["workload"] + ENGINE_COUNT + i);
    end
    wait_results(20000, 1500);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      if (engine_of(tags[i]) != i) begin
        fail($sformatf("occasion %0d after the reset went to engine %0d, not %0d", i,
                       engine_of(tags[i]), i));
      end
    end
    check_assignment("sparse after reset");
    check_idle_status("at the end");
    check_counters("at the end");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "k_all";
    end
    clear_engine_history();
    apb_idle();

    // Watchdog at about twice the simulated time of each run
    case (test_name)
      "apb":       limit_ns = 150000.0;
      "capped":    limit_ns = 70000.0;
      "capped_load": limit_ns = 120000.0;
      "chain":     limit_ns = 40000.0;
      "errors":    limit_ns = 90000.0;
      "reset_apb": limit_ns = 30000.0;
      "reset_apb_first": limit_ns = 500000.0;
      "special":   limit_ns = 80000.0;
      "workload":  limit_ns = 25000.0;
      default:     limit_ns = 45000.0;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run did not finish in %0.0f ns, %0d result(s) outstanding, %0d beat(s) unsent",
                       limit_ns, outstanding, source_beat.size()));
        finish_run();
      end
    join_none

    // Power-up reset of both domains, with no output judged before it has acted
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #30;
    monitors_on = 1'b1;
    #15;
    apb_monitor_on = 1'b1;
    #12.4;
    rst_core_n = 1'b1;
    #3.3;
    presetn = 1'b1;
    pclk_cycles(4);
    load_table();
    check_id("the power-up reset");

    case (test_name)
      "k_all":       run_k_all();
      "capped":      run_capped();
      "workload":    run_workload();
      "capped_load": run_capped_load();
      "special":     run_special();
      "errors":      run_errors();
      "chain":       run_chain();
      "apb":         run_apb();
      "reset_core":  run_reset_core();
      "reset_apb":   run_reset_apb();
      // APB reset sweep, new access right after the pulse
      "reset_apb_first": run_reset_apb_first();
      "sparse":      run_sparse();
      default: begin
        fail({"unknown run ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
