// -----------------------------------------------------------------------------
// result_chain.sv
// Result chain stage merging passing and local results
// -----------------------------------------------------------------------------

module result_chain #(
  parameter int SOURCES = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_block,
  input  logic                     scan_en,

  input  logic [63:0]              chain_in_data,
  input  logic                     chain_in_valid,
  output logic                     chain_in_ready,

  output logic [63:0]              chain_out_data,
  output logic                     chain_out_valid,
  input  logic                     chain_out_ready,

  input  logic [SOURCES-1:0]       local_valid,
  input  logic [SOURCES-1:0][63:0] local_data,
  output logic [SOURCES-1:0]       local_ready,

  output logic                     result_sent,
  output logic                     result_capped
);

  localparam int CAP_BIT = 39;

  // ---------------------------------------------------------------------------
  // Local round robin
  // ---------------------------------------------------------------------------

  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked_grant;
  logic [SOURCES-1:0] plain_grant;
  logic               masked_found;
  logic               plain_found;
  logic [SOURCES-1:0] local_grant;
  logic [SOURCES-1:0] next_mask;
  logic [63:0]        local_selected;

  always_comb begin
    masked_grant = '0;
    plain_grant = '0;
    masked_found = 1'b0;
    plain_found = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      if (local_valid[i] && priority_mask[i] && !masked_found) begin
        masked_grant[i] = 1'b1;
        masked_found = 1'b1;
      end
      if (local_valid[i] && !plain_found) begin
        plain_grant[i] = 1'b1;
        plain_found = 1'b1;
      end
    end
  end

  assign local_grant = masked_found ? masked_grant : plain_grant;

  // Requesters above the winner
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      next_mask[i] = below;
      below = below | local_grant[i];
    end
  end

  always_comb begin
    local_selected = '0;
    for (int i = 0; i < SOURCES; i++) begin
      local_selected = local_selected | (local_grant[i] ? local_data[i] : 64'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Turns between passing and local results
  // ---------------------------------------------------------------------------

  // chain_in_ready is the passing turn. The local turn is every cycle in which
  // the stage has room and chain_in_ready is low, so no port input reaches the
  // engines' ready inputs.
  logic        passing_turn;
  logic        passing_owed;
  logic        passing_owed_next;
  logic        local_turn;
  logic        passing_fire;
  logic        local_fire;
  logic        local_waiting;
  logic        stage_fire;
  logic [63:0] stage_data;

  logic        output_valid;
  logic [63:0] output_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        skid_valid_next;

  // No word taken or offered while the core reset blocks the ports
  assign chain_in_ready = passing_turn & ~port_block;
  assign passing_fire = chain_in_ready & chain_in_valid;
  assign local_waiting = |local_valid;
  assign local_turn = ~rst & ~passing_turn & ~skid_valid;
  assign local_fire = local_turn & local_waiting;
  assign local_ready = local_turn ? local_grant : '0;

  assign stage_fire = passing_fire | local_fire;
  assign stage_data = passing_turn ? chain_in_data : local_selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (local_fire) begin
      priority_mask <= next_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  assign output_free = ~output_valid | (chain_out_ready & ~port_block);
  assign output_load = output_free & (skid_valid | stage_fire);
  assign skid_load = ~output_free & stage_fire;

  always_comb begin
    skid_valid_next = skid_valid;
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else if (stage_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // A local word gives the next turn to the passing side, which keeps that
  // claim while a stalled output holds the stage full
  assign passing_owed_next = local_fire | (passing_owed & ~passing_turn);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      passing_turn <= 1'b0;
      passing_owed <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid | stage_fire;
      end
      skid_valid <= skid_valid_next;
      passing_owed <= passing_owed_next;
      passing_turn <= ~skid_valid_next & (~local_waiting | passing_owed_next);
    end
  end

  // Data banks
  logic output_clk;
  logic skid_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      output_data <= '0;
    end else begin
      output_data <= skid_valid ? skid_data : stage_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_data <= '0;
    end else begin
      skid_data <= stage_data;
    end
  end

  assign chain_out_valid = output_valid & ~port_block;
  assign chain_out_data = output_data;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result_sent <= 1'b0;
      result_capped <= 1'b0;
    end else begin
      result_sent <= local_fire;
      result_capped <= local_fire & local_selected[CAP_BIT];
    end
  end

endmodule
