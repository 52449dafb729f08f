// -----------------------------------------------------------------------------
// sd_search_ctrl.sv
// Depth-first search control and row issue
// -----------------------------------------------------------------------------

module sd_search_ctrl (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start,
  input  logic              cancel,
  input  logic [3:0]        search_k,
  input  logic [27:0]       radius_init,
  input  logic [10:0]       cycle_cap,

  input  logic              search_slot,
  input  logic [21:0][31:0] generator,
  input  logic [21:0][31:0] mask,
  input  logic [21:0]       mask_empty,

  input  logic              row_write,
  output logic              issue_valid,
  output logic [4:0]        issue_row,
  output logic              issue_child,
  output logic              issue_last,

  output logic [31:0]       node_codeword,
  output logic [31:0]       node_generator,
  output logic              metric_load,
  output logic [27:0]       metric_init,
  input  logic [27:0]       metric_zero,
  input  logic [27:0]       metric_one,
  input  logic              rows_done,
  output logic              flush,

  output logic              searching,
  output logic              done,
  output logic              found,
  output logic              capped,
  output logic [10:0]       best_bits,
  output logic [27:0]       radius
);

  localparam int LEVELS   = 11;
  localparam int SIBLINGS = 10;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic                       prune_cycle;
  logic                       pop_cycle;
  logic                       empty_entry;
  logic                       issuing;
  logic [31:0]                node_rows;
  logic [31:0]                rows_left;
  logic [LEVELS-1:0]          level;
  logic [LEVELS-1:0]          leaf_level;
  logic [SIBLINGS-1:0]        path;
  logic [SIBLINGS-1:0]        sibling_valid;
  logic [SIBLINGS-1:0][27:0]  sibling_metric;
  logic [SIBLINGS-1:0][31:0]  sibling_codeword;
  logic [10:0]                cycle_count;
  logic [10:0]                cycle_limit;

  // ---------------------------------------------------------------------------
  // Search cycle and cap
  // ---------------------------------------------------------------------------

  logic       search_cycle;
  logic       extra_write;
  logic [1:0] cycle_step;
  logic [5:0] search_rows;
  logic       cap_reached;

  // A row write that takes the port from a ready read is not a search cycle.
  // Only one occasion's 32 rows can be written beside a well-formed search,
  // so each later write, which only an occasion that ended early can cause,
  // counts as a search cycle. That keeps the search within its cap plus 32
  // stalls, and the count does not depend on how writes meet reads.
  assign search_cycle = searching & ~(row_write & issuing);
  assign extra_write  = searching & row_write & search_rows[5];
  assign cycle_step   = {1'b0, search_cycle} + {1'b0, extra_write};
  assign cap_reached  = search_cycle & (cycle_count >= cycle_limit);

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic zero_first;
  logic zero_inside;
  logic one_inside;
  logic first_inside;
  logic other_inside;
  logic at_leaf;
  logic node_decide;
  logic leaf_update;
  logic descend;
  logic pop;
  logic pop_found;
  logic enter_pop;
  logic natural_end;
  logic search_end;

  assign zero_first   = metric_zero <= metric_one;
  assign zero_inside  = metric_zero < radius;
  assign one_inside   = metric_one < radius;
  assign first_inside = zero_first ? zero_inside : one_inside;
  assign other_inside = zero_first ? one_inside : zero_inside;
  assign at_leaf      = |(level & leaf_level);

  assign node_decide  = searching & ~prune_cycle & ~pop_cycle & (empty_entry | rows_done);
  assign leaf_update  = node_decide & first_inside & at_leaf;
  assign descend      = node_decide & first_inside & ~at_leaf;
  assign pop          = (node_decide & ~first_inside) | (searching & pop_cycle);
  assign pop_found    = |sibling_valid;
  assign enter_pop    = pop & pop_found;
  assign natural_end  = pop & ~pop_found;
  assign search_end   = natural_end | cap_reached;

  assign flush = search_end | cancel;

  // ---------------------------------------------------------------------------
  // Descend candidate
  // ---------------------------------------------------------------------------

  // Bank word s * 11 + k holds level k of slot s. The root is loaded through
  // the descend path with level 0 selected.
  logic [LEVELS-1:0] descend_level;
  logic [31:0]       first_codeword;
  logic [31:0]       other_codeword;
  logic [27:0]       first_metric;
  logic [27:0]       other_metric;
  logic [31:0]       descend_generator;
  logic [31:0]       descend_mask;
  logic              descend_empty;

  assign descend_level = start ? 11'd1 : {level[LEVELS-2:0], 1'b0};

  assign first_codeword = zero_first ? node_codeword : node_codeword ^ node_generator;
  assign other_codeword = zero_first ? node_codeword ^ node_generator : node_codeword;
  assign first_metric   = zero_first ? metric_zero : metric_one;
  assign other_metric   = zero_first ? metric_one : metric_zero;

  always_comb begin
    descend_generator = '0;
    descend_mask      = '0;
    descend_empty     = 1'b0;
    for (int w = 0; w < 2 * LEVELS; w++) begin
      if ((search_slot == (w >= LEVELS)) & descend_level[w%LEVELS]) begin
        descend_generator = descend_generator | generator[w];
        descend_mask      = descend_mask | mask[w];
        descend_empty     = descend_empty | mask_empty[w];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pop candidate
  // ---------------------------------------------------------------------------

  logic [SIBLINGS-1:0] deeper_valid;
  logic [SIBLINGS-1:0] deepest;
  logic [LEVELS-1:0]   pop_level;
  logic [27:0]         pop_metric;
  logic [31:0]         pop_codeword;
  logic [31:0]         pop_generator;
  logic [31:0]         pop_mask;
  logic                pop_empty;
  logic [SIBLINGS-1:0] pop_path;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = SIBLINGS - 1; k >= 0; k--) begin
      deeper_valid[k] = seen;
      seen            = seen | sibling_valid[k];
    end
  end

  assign deepest   = sibling_valid & ~deeper_valid;
  assign pop_level = {deepest, 1'b0};

  // The popped child takes the bit its parent did not
  assign pop_path = (path & deeper_valid) | (~path & deepest);

  always_comb begin
    pop_metric    = '0;
    pop_codeword  = '0;
    pop_generator = '0;
    pop_mask      = '0;
    pop_empty     = 1'b0;
    for (int k = 0; k < SIBLINGS; k++) begin
      pop_metric   = pop_metric | (sibling_metric[k] & {28{deepest[k]}});
      pop_codeword = pop_codeword | (sibling_codeword[k] & {32{deepest[k]}});
    end
    for (int w = 0; w < 2 * LEVELS; w++) begin
      if ((search_slot == (w >= LEVELS)) & pop_level[w%LEVELS]) begin
        pop_generator = pop_generator | generator[w];
        pop_mask      = pop_mask | mask[w];
        pop_empty     = pop_empty | mask_empty[w];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row issue
  // ---------------------------------------------------------------------------

  logic [31:0] lower_left;
  logic [31:0] lowest_row;
  logic [31:0] rows_after;
  logic        child_finished;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < 32; r++) begin
      lower_left[r] = seen;
      seen          = seen | rows_left[r];
    end
  end

  assign lowest_row     = rows_left & ~lower_left;
  assign rows_after     = rows_left & ~lowest_row;
  assign child_finished = ~|rows_after;

  always_comb begin
    issue_row = '0;
    for (int r = 0; r < 32; r++) begin
      issue_row = issue_row | (5'(r) & {5{lowest_row[r]}});
    end
  end

  assign issue_valid = searching & issuing & ~row_write;
  assign issue_last  = issue_child & child_finished;

  // ---------------------------------------------------------------------------
  // Node registers
  // ---------------------------------------------------------------------------

  logic enter;
  logic take_descend;
  logic next_empty;

  assign enter        = descend | enter_pop;
  assign take_descend = start | descend;
  assign next_empty   = take_descend ? descend_empty : pop_empty;
  assign metric_load  = start | enter;
  assign metric_init  = start ? 28'd0 : (descend ? first_metric : pop_metric);

  always_ff @(posedge clk) begin
    if (rst) begin
      level          <= '0;
      leaf_level     <= '0;
      node_codeword  <= '0;
      node_generator <= '0;
      node_rows      <= '0;
      rows_left      <= '0;
      issuing        <= 1'b0;
      issue_child    <= 1'b0;
      empty_entry    <= 1'b0;
      path           <= '0;
    end else if (start | enter) begin
      level          <= take_descend ? descend_level : pop_level;
      node_generator <= take_descend ? descend_generator : pop_generator;
      node_rows      <= take_descend ? descend_mask : pop_mask;
      rows_left      <= take_descend ? descend_mask : pop_mask;
      issuing        <= ~next_empty;
      issue_child    <= 1'b0;
      empty_entry    <= next_empty;
      if (start) begin
        leaf_level    <= 11'd1 << (search_k - 4'd1);
        node_codeword <= '0;
        path          <= '0;
      end else if (descend) begin
        node_codeword <= first_codeword;
        path          <= path | (level[SIBLINGS-1:0] & {SIBLINGS{~zero_first}});
      end else begin
        node_codeword <= pop_codeword;
        path          <= pop_path;
      end
    end else begin
      empty_entry <= 1'b0;
      if (issue_valid & child_finished) begin
        rows_left   <= node_rows;
        issue_child <= 1'b1;
        issuing     <= ~issue_child;
      end else if (issue_valid) begin
        rows_left <= rows_after;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sibling registers
  // ---------------------------------------------------------------------------

  logic [59:0] sibling_data;

  assign sibling_data = rst ? 60'd0 : {other_metric, other_codeword};

  // Every decision of level k writes sibling k, which is always free then,
  // so the compare result stays off the gate enable.
  for (genvar k = 0; k < SIBLINGS; k++) begin : g_sibling
    logic        sibling_clock;
    logic [59:0] sibling_word;

    clock_gate u_sibling_gate (
      .clk       (clk),
      .enable    ((node_decide & level[k]) | rst),
      .scan_en   (scan_en),
      .gated_clk (sibling_clock)
    );

    always_ff @(posedge sibling_clock) begin
      sibling_word <= sibling_data;
    end

    assign sibling_metric[k]   = sibling_word[59:32];
    assign sibling_codeword[k] = sibling_word[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      sibling_valid <= '0;
    end else if (searching & prune_cycle) begin
      for (int k = 0; k < SIBLINGS; k++) begin
        sibling_valid[k] <= sibling_valid[k] & (sibling_metric[k] < radius);
      end
    end else if (searching) begin
      for (int k = 0; k < SIBLINGS; k++) begin
        if (node_decide & level[k]) begin
          sibling_valid[k] <= descend & other_inside;
        end else if (enter_pop & deepest[k]) begin
          sibling_valid[k] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Best leaf and radius
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      radius    <= '0;
      best_bits <= '0;
      found     <= 1'b0;
    end else if (start) begin
      radius    <= radius_init;
      best_bits <= '0;
      found     <= 1'b0;
    end else if (leaf_update) begin
      radius    <= first_metric;
      best_bits <= {1'b0, path} | (level & {LEVELS{~zero_first}});
      found     <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Search sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | start) begin
      prune_cycle <= 1'b0;
      pop_cycle   <= 1'b0;
    end else begin
      prune_cycle <= leaf_update;
      pop_cycle   <= prune_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      cycle_limit <= '0;
    end else if (start) begin
      cycle_count <= 11'd1;
      cycle_limit <= cycle_cap;
    end else if (searching) begin
      cycle_count <= cycle_count + {9'd0, cycle_step};
    end
  end

  // Rows written during the search, up to 32
  always_ff @(posedge clk) begin
    if (rst | start) begin
      search_rows <= '0;
    end else if (searching & row_write & ~search_rows[5]) begin
      search_rows <= search_rows + 6'd1;
    end
  end

  // A zero cap ends the search before its first cycle
  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      searching <= 1'b0;
      done      <= 1'b0;
      capped    <= 1'b0;
    end else if (start) begin
      searching <= cycle_cap != 11'd0;
      done      <= cycle_cap == 11'd0;
      capped    <= cycle_cap == 11'd0;
    end else if (search_end) begin
      searching <= 1'b0;
      done      <= 1'b1;
      capped    <= ~natural_end;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
