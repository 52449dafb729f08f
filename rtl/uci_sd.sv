// -----------------------------------------------------------------------------
// uci_sd.sv
// UCI sphere decoder macro top level
// -----------------------------------------------------------------------------

module uci_sd #(
  parameter int ENGINES = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] occ_tdata,
  input  logic [19:0]  occ_tuser,
  input  logic         occ_tlast,
  input  logic         occ_tvalid,
  output logic         occ_tready,

  input  logic [63:0]  chain_in_data,
  input  logic         chain_in_valid,
  output logic         chain_in_ready,

  output logic [63:0]  chain_out_data,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst;
  logic port_block;
  logic presetn_sampled;
  logic apb_reset_hold;
  logic apb_reset_pclk_sync;
  logic pclk_rst;
  logic pclk_reset_done;
  logic pclk_reset_done_sync;

  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .port_block (port_block),
    .rst        (rst)
  );

  sync_2ff u_presetn_sync (
    .clk      (clk_core),
    .rst      (1'b0),
    .data_in  (presetn),
    .data_out (presetn_sampled)
  );

  // The APB reset is held in clk_core until the pclk side reports that it has
  // been reset, so a presetn pulse between two pclk edges still resets both
  // ends of the bridge.
  always_ff @(posedge clk_core) begin
    if (!presetn_sampled) begin
      apb_reset_hold <= 1'b1;
    end else if (pclk_reset_done_sync) begin
      apb_reset_hold <= 1'b0;
    end
  end

  sync_2ff u_apb_reset_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .data_in  (apb_reset_hold),
    .data_out (apb_reset_pclk_sync)
  );

  // pclk_reset_done rises with the first edge that resets the pclk end and
  // falls one pclk cycle before that end can start an access.
  always_ff @(posedge pclk) begin
    pclk_rst <= apb_reset_pclk_sync;
    pclk_reset_done <= apb_reset_pclk_sync & pclk_rst;
  end

  sync_2ff u_apb_reset_done_sync (
    .clk      (clk_core),
    .rst      (1'b0),
    .data_in  (pclk_reset_done),
    .data_out (pclk_reset_done_sync)
  );

  // ---------------------------------------------------------------------------
  // Occasion loader
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0]       occ_start;
  logic                     start_slot;
  logic [3:0]               start_k;
  logic [15:0]              start_tag;
  logic [ENGINES-1:0]       occ_loaded;
  logic                     loaded_slot;
  logic [ENGINES-1:0]       occ_abort;
  logic                     abort_slot;
  logic [ENGINES-1:0]       row_write;
  logic                     row_slot;
  logic [4:0]               row_index;
  logic [463:0]             row_data;
  logic [ENGINES-1:0][1:0]  slot_busy;
  logic [ENGINES-1:0]       copy_busy;
  logic                     error_valid;
  logic [63:0]              error_data;
  logic                     error_ready;
  logic                     occasion_accepted;
  logic                     occasion_errored;
  logic                     beat_dropped;

  occ_loader #(
    .ENGINES (ENGINES)
  ) u_loader (
    .clk               (clk_core),
    .rst               (rst),
    .port_block        (port_block),
    .scan_en           (scan_en),
    .occ_tdata         (occ_tdata),
    .occ_tuser         (occ_tuser),
    .occ_tlast         (occ_tlast),
    .occ_tvalid        (occ_tvalid),
    .occ_tready        (occ_tready),
    .occ_start         (occ_start),
    .start_slot        (start_slot),
    .start_k           (start_k),
    .start_tag         (start_tag),
    .occ_loaded        (occ_loaded),
    .loaded_slot       (loaded_slot),
    .occ_abort         (occ_abort),
    .abort_slot        (abort_slot),
    .row_write         (row_write),
    .row_slot          (row_slot),
    .row_index         (row_index),
    .row_data          (row_data),
    .slot_busy         (slot_busy),
    .copy_busy         (copy_busy),
    .error_valid       (error_valid),
    .error_data        (error_data),
    .error_ready       (error_ready),
    .occasion_accepted (occasion_accepted),
    .occasion_errored  (occasion_errored),
    .beat_dropped      (beat_dropped)
  );

  // ---------------------------------------------------------------------------
  // Search engines
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0]       table_request;
  logic [ENGINES-1:0][7:0]  table_address;
  logic [ENGINES-1:0]       table_grant;
  logic [31:0]              table_data;
  logic [27:0]              radius_init;
  logic [10:0]              cycle_cap;
  logic [ENGINES-1:0]       result_valid;
  logic [ENGINES-1:0][63:0] result_data;
  logic [ENGINES-1:0][63:0] engine_result;
  logic [ENGINES-1:0]       result_ready;
  logic [ENGINES-1:0]       searching;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sd_engine #(
      .ENGINE_INDEX (e)
    ) u_engine (
      .clk           (clk_core),
      .rst           (rst),
      .scan_en       (scan_en),
      .occ_start     (occ_start[e]),
      .start_slot    (start_slot),
      .start_k       (start_k),
      .start_tag     (start_tag),
      .occ_loaded    (occ_loaded[e]),
      .loaded_slot   (loaded_slot),
      .occ_abort     (occ_abort[e]),
      .abort_slot    (abort_slot),
      .row_write     (row_write[e]),
      .row_slot      (row_slot),
      .row_index     (row_index),
      .row_data      (row_data),
      .slot_busy     (slot_busy[e]),
      .copy_busy     (copy_busy[e]),
      .table_request (table_request[e]),
      .table_address (table_address[e]),
      .table_grant   (table_grant[e]),
      .table_data    (table_data),
      .radius_init   (radius_init),
      .cycle_cap     (cycle_cap),
      .result_valid  (result_valid[e]),
      .result_data   (result_data[e]),
      .result_ready  (result_ready[e]),
      .searching     (searching[e])
    );

    // No leaf inside the radius: the metric field reads 0xFFFFFFF only then
    assign engine_result[e] = {result_data[e][63:48], &result_data[e][38:11], result_data[e][46:0]};
  end

  // ---------------------------------------------------------------------------
  // Generator table
  // ---------------------------------------------------------------------------

  logic        bridge_table_request;
  logic        bridge_table_write;
  logic [7:0]  bridge_table_address;
  logic [31:0] bridge_table_write_data;
  logic        bridge_table_grant;

  gen_table #(
    .ENGINES (ENGINES)
  ) u_table (
    .clk               (clk_core),
    .rst               (rst),
    .bridge_request    (bridge_table_request),
    .bridge_write      (bridge_table_write),
    .bridge_address    (bridge_table_address),
    .bridge_write_data (bridge_table_write_data),
    .bridge_grant      (bridge_table_grant),
    .engine_request    (table_request),
    .engine_address    (table_address),
    .engine_grant      (table_grant),
    .read_data         (table_data)
  );

  // ---------------------------------------------------------------------------
  // Result chain
  // ---------------------------------------------------------------------------

  logic result_sent;
  logic result_capped;

  result_chain #(
    .SOURCES (ENGINES + 1)
  ) u_chain (
    .clk             (clk_core),
    .rst             (rst),
    .port_block      (port_block),
    .scan_en         (scan_en),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .local_valid     ({error_valid, result_valid}),
    .local_data      ({error_data, engine_result}),
    .local_ready     ({error_ready, result_ready}),
    .result_sent     (result_sent),
    .result_capped   (result_capped)
  );

  // ---------------------------------------------------------------------------
  // APB bridge and registers
  // ---------------------------------------------------------------------------

  logic        reg_write;
  logic [5:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  apb_bridge u_bridge (
    .pclk             (pclk),
    .pclk_rst         (pclk_rst),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk_core),
    .bridge_rst       (apb_reset_hold),
    .core_rst         (rst),
    .scan_en          (scan_en),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .table_request    (bridge_table_request),
    .table_write      (bridge_table_write),
    .table_address    (bridge_table_address),
    .table_write_data (bridge_table_write_data),
    .table_grant      (bridge_table_grant),
    .table_read_data  (table_data)
  );

  sd_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk               (clk_core),
    .rst               (rst),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .occasion_accepted (occasion_accepted),
    .occasion_errored  (occasion_errored),
    .beat_dropped      (beat_dropped),
    .result_sent       (result_sent),
    .result_capped     (result_capped),
    .slot_busy         (slot_busy),
    .searching         (searching),
    .result_waiting    (result_valid),
    .radius_init       (radius_init),
    .cycle_cap         (cycle_cap)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
