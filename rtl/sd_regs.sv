// -----------------------------------------------------------------------------
// sd_regs.sv
// Configuration registers and event counters
// -----------------------------------------------------------------------------

module sd_regs #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    reg_write,
  input  logic [5:0]              reg_address,
  input  logic [31:0]             reg_write_data,
  output logic [31:0]             reg_read_data,

  input  logic                    occasion_accepted,
  input  logic                    occasion_errored,
  input  logic                    beat_dropped,
  input  logic                    result_sent,
  input  logic                    result_capped,

  input  logic [ENGINES-1:0][1:0] slot_busy,
  input  logic [ENGINES-1:0]      searching,
  input  logic [ENGINES-1:0]      result_waiting,

  output logic [27:0]             radius_init,
  output logic [10:0]             cycle_cap
);

  localparam logic [31:0] ID_VALUE     = 32'h5344_0103;
  localparam logic [10:0] CAP_LIMIT    = 11'd1024;

  // Word offsets
  localparam logic [5:0]  ID           = 6'h00;
  localparam logic [5:0]  RADIUS_INIT  = 6'h01;
  localparam logic [5:0]  CYCLE_CAP    = 6'h02;
  localparam logic [5:0]  ENGINE_STATE = 6'h03;
  localparam logic [5:0]  OCC_ACCEPTED = 6'h04;
  localparam logic [5:0]  RESULTS_SENT = 6'h05;
  localparam logic [5:0]  CAPPED       = 6'h06;
  localparam logic [5:0]  ERRORED      = 6'h07;
  localparam logic [5:0]  DROPPED      = 6'h08;

  logic [31:0] accepted_count;
  logic [31:0] sent_count;
  logic [31:0] capped_count;
  logic [31:0] errored_count;
  logic [31:0] dropped_count;
  logic [31:0] engine_status;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      radius_init <= 28'hFFF_FFFF;
      cycle_cap <= CAP_LIMIT;
    end else if (reg_write) begin
      if (reg_address == RADIUS_INIT) begin
        radius_init <= reg_write_data[27:0];
      end
      if (reg_address == CYCLE_CAP) begin
        cycle_cap <= (reg_write_data[10:0] > CAP_LIMIT) ? CAP_LIMIT : reg_write_data[10:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= '0;
      sent_count <= '0;
      capped_count <= '0;
      errored_count <= '0;
      dropped_count <= '0;
    end else begin
      accepted_count <= accepted_count + {31'd0, occasion_accepted};
      sent_count <= sent_count + {31'd0, result_sent};
      capped_count <= capped_count + {31'd0, result_capped};
      errored_count <= errored_count + {31'd0, occasion_errored};
      dropped_count <= dropped_count + {31'd0, beat_dropped};
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    engine_status = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_status[4*e +: 4] = {result_waiting[e], searching[e], slot_busy[e]};
    end
  end

  always_comb begin
    case (reg_address)
      ID:           reg_read_data = ID_VALUE;
      RADIUS_INIT:  reg_read_data = {4'd0, radius_init};
      CYCLE_CAP:    reg_read_data = {21'd0, cycle_cap};
      ENGINE_STATE: reg_read_data = engine_status;
      OCC_ACCEPTED: reg_read_data = accepted_count;
      RESULTS_SENT: reg_read_data = sent_count;
      CAPPED:       reg_read_data = capped_count;
      ERRORED:      reg_read_data = errored_count;
      DROPPED:      reg_read_data = dropped_count;
      default:      reg_read_data = '0;
    endcase
  end

endmodule
