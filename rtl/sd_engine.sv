// -----------------------------------------------------------------------------
// sd_engine.sv
// One search engine with its row store
// -----------------------------------------------------------------------------

module sd_engine #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         occ_start,
  input  logic         start_slot,
  input  logic [3:0]   start_k,
  input  logic [15:0]  start_tag,
  input  logic         occ_loaded,
  input  logic         loaded_slot,
  input  logic         occ_abort,
  input  logic         abort_slot,

  input  logic         row_write,
  input  logic         row_slot,
  input  logic [4:0]   row_index,
  input  logic [463:0] row_data,

  output logic [1:0]   slot_busy,
  output logic         copy_busy,

  output logic         table_request,
  output logic [7:0]   table_address,
  input  logic         table_grant,
  input  logic [31:0]  table_data,

  input  logic [27:0]  radius_init,
  input  logic [10:0]  cycle_cap,

  output logic         result_valid,
  output logic [63:0]  result_data,
  input  logic         result_ready,
  output logic         searching
);

  localparam logic [1:0] ENGINE_FIELD = 2'(ENGINE_INDEX);

  // ---------------------------------------------------------------------------
  // Table copy
  // ---------------------------------------------------------------------------

  logic       copy_slot;
  logic       copy_phase;
  logic [3:0] copy_level;
  logic [3:0] copy_last_level;
  logic [7:0] mask_base;
  logic       fetch_valid;
  logic       fetch_keep;
  logic       fetch_phase;
  logic [3:0] fetch_level;
  logic       fetch_last;
  logic       copy_grant;
  logic       copy_abort;
  logic       word_write;
  logic       copy_finished;
  logic [3:0] table_k_offset;
  logic [7:0] table_base;

  // Table block of K starts at word (K - 3) * 24
  assign table_k_offset = start_k - 4'd3;
  assign table_base     = {table_k_offset, 4'b0000} + {1'b0, table_k_offset, 3'b000};

  assign copy_grant    = table_request & table_grant;
  assign copy_abort    = occ_abort & (abort_slot == copy_slot);
  assign word_write    = fetch_valid & fetch_keep & ~copy_abort;
  assign copy_finished = word_write & fetch_last;
  assign copy_busy     = table_request | fetch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_request   <= 1'b0;
      table_address   <= '0;
      mask_base       <= '0;
      copy_slot       <= 1'b0;
      copy_phase      <= 1'b0;
      copy_level      <= '0;
      copy_last_level <= '0;
    end else if (occ_start) begin
      table_request   <= 1'b1;
      table_address   <= table_base;
      mask_base       <= table_base + 8'd12;
      copy_slot       <= start_slot;
      copy_phase      <= 1'b0;
      copy_level      <= '0;
      copy_last_level <= start_k - 4'd1;
    end else if (copy_abort) begin
      table_request <= 1'b0;
    end else if (copy_grant) begin
      if (copy_level == copy_last_level) begin
        table_request <= ~copy_phase;
        table_address <= mask_base;
        copy_phase    <= 1'b1;
        copy_level    <= '0;
      end else begin
        table_address <= table_address + 8'd1;
        copy_level    <= copy_level + 4'd1;
      end
    end
  end

  // Table data returns in the cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_keep  <= 1'b0;
      fetch_phase <= 1'b0;
      fetch_level <= '0;
      fetch_last  <= 1'b0;
    end else begin
      fetch_valid <= copy_grant;
      fetch_keep  <= ~copy_abort;
      fetch_phase <= copy_phase;
      fetch_level <= copy_level;
      fetch_last  <= copy_phase & (copy_level == copy_last_level);
    end
  end

  // ---------------------------------------------------------------------------
  // Generator banks
  // ---------------------------------------------------------------------------

  // Word s * 11 + k holds level k of slot s
  logic [21:0][31:0]      generator_bank;
  logic [21:0][31:0]      mask_bank;
  logic [21:0]            empty_bank;
  logic [31:0]            bank_data;
  logic                   bank_empty;

  assign bank_data  = table_data & {32{~rst}};
  assign bank_empty = ~|table_data & ~rst;

  for (genvar s = 0; s < 2; s++) begin : g_bank
    for (genvar k = 0; k < 11; k++) begin : g_word
      logic        word_selected;
      logic        generator_enable;
      logic        mask_enable;
      logic        generator_clock;
      logic        mask_clock;
      logic [31:0] generator_word;
      logic [31:0] mask_word;
      logic        empty_flag;

      assign word_selected    = word_write & (copy_slot == s) & (fetch_level == k);
      assign generator_enable = (word_selected & ~fetch_phase) | rst;
      assign mask_enable      = (word_selected & fetch_phase) | rst;

      clock_gate u_generator_gate (
        .clk       (clk),
        .enable    (generator_enable),
        .scan_en   (scan_en),
        .gated_clk (generator_clock)
      );

      clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_enable),
        .scan_en   (scan_en),
        .gated_clk (mask_clock)
      );

      always_ff @(posedge generator_clock) begin
        generator_word <= bank_data;
      end

      always_ff @(posedge mask_clock) begin
        mask_word  <= bank_data;
        empty_flag <= bank_empty;
      end

      assign generator_bank[s*11+k] = generator_word;
      assign mask_bank[s*11+k]      = mask_word;
      assign empty_bank[s*11+k]     = empty_flag;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [1:0]       slot_loaded;
  logic [1:0]       slot_copied;
  logic [1:0][3:0]  slot_k;
  logic [1:0][15:0] slot_tag;
  logic             older_slot;
  logic             search_slot;
  logic             search_pending;
  logic             candidate_slot;
  logic             candidate_ready;
  logic             start_search;
  logic             cancel_search;
  logic             post_result;
  logic             ctrl_searching;
  logic             ctrl_done;

  // Searches follow load order
  assign candidate_slot  = (slot_busy == 2'b11) ? older_slot : slot_busy[1];
  assign candidate_ready = slot_busy[candidate_slot] & slot_loaded[candidate_slot] & slot_copied[candidate_slot];

  assign start_search  = candidate_ready & ~search_pending & ~ctrl_searching & ~ctrl_done & ~result_valid
                       & ~(occ_abort & (abort_slot == candidate_slot));
  assign cancel_search = occ_abort & (abort_slot == search_slot) & (search_pending | ctrl_searching | ctrl_done);
  assign post_result   = ctrl_done & ~cancel_search;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s]   <= 1'b0;
        slot_loaded[s] <= 1'b0;
        slot_copied[s] <= 1'b0;
        slot_k[s]      <= '0;
        slot_tag[s]    <= '0;
      end else if (occ_start & (start_slot == s)) begin
        slot_busy[s]   <= 1'b1;
        slot_loaded[s] <= 1'b0;
        slot_copied[s] <= 1'b0;
        slot_k[s]      <= start_k;
        slot_tag[s]    <= start_tag;
      end else if ((occ_abort & (abort_slot == s)) | (post_result & (search_slot == s))) begin
        slot_busy[s]   <= 1'b0;
        slot_loaded[s] <= 1'b0;
        slot_copied[s] <= 1'b0;
      end else begin
        if (occ_loaded & (loaded_slot == s)) begin
          slot_loaded[s] <= 1'b1;
        end
        if (copy_finished & (copy_slot == s)) begin
          slot_copied[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older_slot <= 1'b0;
    end else if (occ_start) begin
      older_slot <= slot_busy[~start_slot] ? ~start_slot : start_slot;
    end
  end

  // The search starts one cycle after the slot is chosen, so the bank
  // select is a register when the root is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      search_pending <= 1'b0;
      search_slot    <= 1'b0;
    end else if (start_search) begin
      search_pending <= 1'b1;
      search_slot    <= candidate_slot;
    end else begin
      search_pending <= 1'b0;
    end
  end

  assign searching = search_pending | ctrl_searching;

  // ---------------------------------------------------------------------------
  // Search control
  // ---------------------------------------------------------------------------

  logic              issue_valid;
  logic [4:0]        issue_row;
  logic              issue_child;
  logic              issue_last;
  logic [31:0]       node_codeword;
  logic [31:0]       node_generator;
  logic              metric_load;
  logic [27:0]       metric_init;
  logic [27:0]       metric_zero;
  logic [27:0]       metric_one;
  logic              rows_done;
  logic              flush;
  logic              found;
  logic              capped;
  logic [10:0]       best_bits;
  logic [27:0]       radius;

  sd_search_ctrl u_search_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (search_pending),
    .cancel         (cancel_search),
    .search_k       (slot_k[search_slot]),
    .radius_init    (radius_init),
    .cycle_cap      (cycle_cap),
    .search_slot    (search_slot),
    .generator      (generator_bank),
    .mask           (mask_bank),
    .mask_empty     (empty_bank),
    .row_write      (row_write),
    .issue_valid    (issue_valid),
    .issue_row      (issue_row),
    .issue_child    (issue_child),
    .issue_last     (issue_last),
    .node_codeword  (node_codeword),
    .node_generator (node_generator),
    .metric_load    (metric_load),
    .metric_init    (metric_init),
    .metric_zero    (metric_zero),
    .metric_one     (metric_one),
    .rows_done      (rows_done),
    .flush          (flush),
    .searching      (ctrl_searching),
    .done           (ctrl_done),
    .found          (found),
    .capped         (capped),
    .best_bits      (best_bits),
    .radius         (radius)
  );

  // ---------------------------------------------------------------------------
  // Row store and datapath
  // ---------------------------------------------------------------------------

  logic         read_capture;
  logic [463:0] read_row;

  sd_row_store u_row_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_request (row_write),
    .write_address ({row_slot, row_index}),
    .write_row     (row_data),
    .read_request  (issue_valid),
    .read_address  ({search_slot, issue_row}),
    .read_capture  (read_capture),
    .read_row      (read_row)
  );

  sd_row_datapath u_row_datapath (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (flush),
    .issue_valid    (issue_valid),
    .issue_child    (issue_child),
    .issue_last     (issue_last),
    .read_capture   (read_capture),
    .read_row       (read_row),
    .node_codeword  (node_codeword),
    .node_generator (node_generator),
    .metric_load    (metric_load),
    .metric_init    (metric_init),
    .metric_zero    (metric_zero),
    .metric_one     (metric_one),
    .rows_done      (rows_done)
  );

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  logic [63:0] result_word;
  logic        result_clock;

  assign result_word = {slot_tag[search_slot],
                        1'b0,
                        ENGINE_FIELD,
                        slot_k[search_slot],
                        1'b0,
                        capped,
                        found ? radius : 28'hFFFFFFF,
                        found ? best_bits : 11'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (post_result) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (post_result | rst),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= result_word & {64{~rst}};
  end

endmodule
