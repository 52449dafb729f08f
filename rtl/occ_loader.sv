// -----------------------------------------------------------------------------
// occ_loader.sv
// Occasion stream slave, gearbox and slot allocation
// -----------------------------------------------------------------------------

module occ_loader #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_block,
  input  logic                    scan_en,

  input  logic [255:0]            occ_tdata,
  input  logic [19:0]             occ_tuser,
  input  logic                    occ_tlast,
  input  logic                    occ_tvalid,
  output logic                    occ_tready,

  output logic [ENGINES-1:0]      occ_start,
  output logic                    start_slot,
  output logic [3:0]              start_k,
  output logic [15:0]             start_tag,
  output logic [ENGINES-1:0]      occ_loaded,
  output logic                    loaded_slot,
  output logic [ENGINES-1:0]      occ_abort,
  output logic                    abort_slot,
  output logic [ENGINES-1:0]      row_write,
  output logic                    row_slot,
  output logic [4:0]              row_index,
  output logic [463:0]            row_data,
  input  logic [ENGINES-1:0][1:0] slot_busy,
  input  logic [ENGINES-1:0]      copy_busy,

  output logic                    error_valid,
  output logic [63:0]             error_data,
  input  logic                    error_ready,

  output logic                    occasion_accepted,
  output logic                    occasion_errored,
  output logic                    beat_dropped
);

  localparam int         BEAT_BITS  = 277;
  localparam logic [5:0] LAST_BEAT  = 6'd57;
  localparam logic [4:0] PHASE_INIT = 5'd12;

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] port_beat;
  logic                 port_fire;
  logic                 ready_q;
  logic                 main_valid;
  logic [BEAT_BITS-1:0] main_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_free;
  logic                 main_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 error_valid_next;
  logic                 consume;

  assign port_beat = {occ_tlast, occ_tuser, occ_tdata};
  // No beat while the core reset blocks the port
  assign occ_tready = ready_q & ~port_block;
  assign port_fire = occ_tvalid & occ_tready;

  assign main_free = ~main_valid | consume;
  assign main_load = main_free & (skid_valid | port_fire);
  assign skid_load = ~main_free & port_fire;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (port_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // occ_tready also drops while an error result waits for the chain
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | port_fire;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next & ~error_valid_next;
    end
  end

  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load | rst),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : port_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  logic [255:0] beat_data;
  logic [15:0]  beat_tag;
  logic [3:0]   beat_k;
  logic         beat_last;

  assign beat_data = main_beat[255:0];
  assign beat_tag = main_beat[271:256];
  assign beat_k = main_beat[275:272];
  assign beat_last = main_beat[276];

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] slot0_busy;
  logic [ENGINES-1:0] slot1_busy;
  logic [ENGINES-1:0] engine_idle;
  logic [ENGINES-1:0] engine_open;
  logic               idle_found;
  logic [1:0]         idle_engine;
  logic               open_found;
  logic [1:0]         open_engine;
  logic [1:0]         chosen_engine;
  logic               chosen_slot;
  logic [1:0]         settle;

  for (genvar e = 0; e < ENGINES; e++) begin : g_busy
    assign slot0_busy[e] = slot_busy[e][0];
    assign slot1_busy[e] = slot_busy[e][1];
  end

  assign engine_idle = ~slot0_busy & ~slot1_busy & ~copy_busy;
  assign engine_open = ~(slot0_busy & slot1_busy) & ~copy_busy;

  // Lowest-numbered match, found by a downward loop
  always_comb begin
    idle_found = 1'b0;
    idle_engine = '0;
    open_found = 1'b0;
    open_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_idle[e]) begin
        idle_found = 1'b1;
        idle_engine = 2'(e);
      end
      if (engine_open[e]) begin
        open_found = 1'b1;
        open_engine = 2'(e);
      end
    end
  end

  assign chosen_engine = idle_found ? idle_engine : open_engine;
  assign chosen_slot = slot0_busy[chosen_engine];

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic        expect_first;
  logic        dropping;
  logic [5:0]  beat_index;
  logic        last_index;
  logic        k_good;
  logic        slot_ready;
  logic        first_beat;
  logic        body_beat;
  logic        drop_beat;
  logic        occasion_end;
  logic        normal_end;
  logic        error_end;
  logic        abort_pending;

  logic        occ_has_slot;
  logic [1:0]  occ_engine;
  logic        occ_slot;
  logic [3:0]  occ_k;
  logic [15:0] occ_tag;

  assign k_good = (beat_k >= 4'd3) & (beat_k <= 4'd11);

  // After a start the next assignment waits three cycles, until the engine's
  // busy flags show the new occasion.
  assign slot_ready = open_found & (settle == 2'd0);

  assign consume = main_valid & ~error_valid & (~expect_first | dropping | ~k_good | slot_ready);

  assign first_beat = consume & expect_first & ~dropping;
  assign body_beat = consume & ~expect_first & ~dropping;
  assign drop_beat = consume & dropping;

  assign last_index = beat_index == LAST_BEAT;
  assign occasion_end = first_beat ? beat_last : (body_beat & (beat_last | last_index));
  assign normal_end = body_beat & beat_last & last_index;
  assign error_end = occasion_end & ~(normal_end & occ_has_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
      dropping <= 1'b0;
      beat_index <= '0;
    end else begin
      if (first_beat) begin
        beat_index <= 6'd1;
      end else if (body_beat) begin
        beat_index <= beat_index + 6'd1;
      end
      if (drop_beat && beat_last) begin
        dropping <= 1'b0;
      end else if (body_beat && last_index && !beat_last) begin
        dropping <= 1'b1;
      end
      if (first_beat) begin
        expect_first <= beat_last;
      end else if (occasion_end) begin
        expect_first <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occ_has_slot <= 1'b0;
      occ_engine <= '0;
      occ_slot <= 1'b0;
      occ_k <= '0;
      occ_tag <= '0;
    end else if (first_beat) begin
      occ_has_slot <= k_good;
      occ_engine <= chosen_engine;
      occ_slot <= chosen_slot;
      occ_k <= beat_k;
      occ_tag <= beat_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Gearbox
  // ---------------------------------------------------------------------------

  // A row is cut on a 16-bit boundary from a window of the beat being taken,
  // the beat before it and the upper 12 halfwords of the one before that.
  // phase is 28 less the halfwords of the current row that came before this
  // beat. The row ends on this beat when phase < 16, and phase[3:0] is then
  // the window halfword where it starts.
  logic [4:0]   phase;
  logic [255:0] previous_beat;
  logic [191:0] older_beat;
  logic [703:0] window;
  logic [575:0] shift_by_8;
  logic [511:0] shift_by_4;
  logic [479:0] shift_by_2;
  logic [463:0] row_next;
  logic         row_done;
  logic         row_load;
  logic [4:0]   row_count;

  assign window = {beat_data, previous_beat, older_beat};

  assign shift_by_8 = phase[3] ? window[128 +: 576] : window[0 +: 576];
  assign shift_by_4 = phase[2] ? shift_by_8[64 +: 512] : shift_by_8[0 +: 512];
  assign shift_by_2 = phase[1] ? shift_by_4[32 +: 480] : shift_by_4[0 +: 480];
  assign row_next = phase[0] ? shift_by_2[16 +: 464] : shift_by_2[0 +: 464];

  assign row_done = body_beat & ~phase[4];
  assign row_load = row_done & occ_has_slot & ~error_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      row_count <= '0;
    end else if (first_beat) begin
      phase <= PHASE_INIT;
      row_count <= '0;
    end else if (body_beat) begin
      phase <= phase[4] ? phase - 5'd16 : phase + 5'd13;
      if (row_done) begin
        row_count <= row_count + 5'd1;
      end
    end
  end

  logic history_clk;
  logic row_clk;

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (consume | rst),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load | rst),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge history_clk) begin
    previous_beat <= beat_data;
    older_beat <= previous_beat[255:64];
  end

  always_ff @(posedge row_clk) begin
    row_data <= row_next;
  end

  // ---------------------------------------------------------------------------
  // Engine strobes
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] chosen_select;
  logic [ENGINES-1:0] occ_select;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      chosen_select[e] = chosen_engine == 2'(e);
      occ_select[e] = occ_engine == 2'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occ_start <= '0;
      occ_loaded <= '0;
      occ_abort <= '0;
      row_write <= '0;
      abort_pending <= 1'b0;
      settle <= '0;
    end else begin
      occ_start <= (first_beat & k_good) ? chosen_select : '0;
      occ_loaded <= (normal_end & occ_has_slot) ? occ_select : '0;
      row_write <= row_load ? occ_select : '0;

      // A one-beat occasion aborts in the cycle after its start
      abort_pending <= first_beat & k_good & beat_last;
      if (abort_pending) begin
        occ_abort <= occ_select;
      end else if (body_beat && error_end && occ_has_slot) begin
        occ_abort <= occ_select;
      end else begin
        occ_abort <= '0;
      end

      if (first_beat && k_good) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_slot <= 1'b0;
      start_k <= '0;
      start_tag <= '0;
      row_slot <= 1'b0;
      row_index <= '0;
      loaded_slot <= 1'b0;
      abort_slot <= 1'b0;
    end else begin
      if (first_beat) begin
        start_slot <= chosen_slot;
        start_k <= beat_k;
        start_tag <= beat_tag;
      end
      if (row_load) begin
        row_slot <= occ_slot;
        row_index <= row_count;
      end
      if (normal_end) begin
        loaded_slot <= occ_slot;
      end
      if (abort_pending || body_beat) begin
        abort_slot <= occ_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error result
  // ---------------------------------------------------------------------------

  assign error_valid_next = error_end | (error_valid & ~error_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_valid_next;
    end
  end

  // Tag and K stay in place while the result waits, because no beat is taken
  assign error_data = {occ_tag, 1'b0, 2'd0, occ_k, 1'b1, 1'b0, 28'hFFF_FFFF, 11'd0};

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      occasion_accepted <= 1'b0;
      occasion_errored <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      occasion_accepted <= first_beat;
      occasion_errored <= error_end;
      beat_dropped <= drop_beat;
    end
  end

endmodule
