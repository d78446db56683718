// ---------------------------------------------------------------------------
//  bdm_tb_pkg.sv     testbench constants and register map
// ---------------------------------------------------------------------------

package bdm_tb_pkg;

  // ------------------------------------------------------------------------
  //  Clock periods and sample framing
  // ------------------------------------------------------------------------

  localparam real SAMPLE_CLOCK_NS     = 101.725;
  localparam int  SAMPLE_FRAME        = 32;
  localparam real SAMPLE_NS           = SAMPLE_CLOCK_NS * SAMPLE_FRAME;
  localparam real SPI_HALF_NS         = 50.0;
  localparam real PPS_PERIOD_NS       = 12_000_000.0;
  localparam real PPS_FIRST_NS        = 40_000.0;
  localparam real PPS_HIGH_NS         = 10_000.0;

  // Bench allowances on top of the case tolerances, in clk_core cycles:
  // capture and FIFO path from the smp_clk edge to the FIFO output, the pps
  // synchronizer, and the wait for a lone record to be offered.
  localparam int  FIFO_LATENCY_CYCLES = 60;
  localparam int  PPS_SYNC_CYCLES     = 6;
  localparam int  OFFER_CYCLES        = 64;

  // Message port ready modes
  localparam int  READY_LOW           = 0;
  localparam int  READY_HIGH          = 1;
  localparam int  READY_PACED         = 2;

  // ------------------------------------------------------------------------
  //  Register word addresses
  // ------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CONTROL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS         = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] ADDR_LANES          = 7'h05;
  localparam logic [6:0] ADDR_CONTEXT_BUSY   = 7'h06;
  localparam logic [6:0] ADDR_LOAD_MAX       = 7'h07;
  localparam logic [6:0] ADDR_SEARCH_STEPS   = 7'h08;
  localparam logic [6:0] ADDR_SNAPSHOT       = 7'h09;
  localparam logic [6:0] ADDR_SNAP_STEPS     = 7'h0A;
  localparam logic [6:0] ADDR_SNAP_CYCLES    = 7'h0B;
  localparam logic [6:0] ADDR_OVERRUN_COUNT  = 7'h0C;
  localparam logic [6:0] ADDR_DROP_COUNT     = 7'h0D;
  localparam logic [6:0] ADDR_RECORD_COUNT   = 7'h0E;
  localparam logic [6:0] ADDR_BUFFER_DEPTH   = 7'h0F;
  localparam logic [6:0] ADDR_FGB_CARRIER    = 7'h10;
  localparam logic [6:0] ADDR_FGB_BIT        = 7'h11;
  localparam logic [6:0] ADDR_CARRIER_DWELL  = 7'h12;
  localparam logic [6:0] ADDR_CARRIER_THRESH = 7'h13;
  localparam logic [6:0] ADDR_SGB_CHIP       = 7'h14;
  localparam logic [6:0] ADDR_SGB_CHIPS_BIT  = 7'h15;
  localparam logic [6:0] ADDR_SGB_PREAMBLE   = 7'h16;
  localparam logic [6:0] ADDR_SEARCH_DWELL   = 7'h17;
  localparam logic [6:0] ADDR_DOPPLER_BINS   = 7'h18;
  localparam logic [6:0] ADDR_DOPPLER_BASE   = 7'h19;
  localparam logic [6:0] ADDR_DOPPLER_STEP   = 7'h1A;
  localparam logic [6:0] ADDR_SEARCH_THRESH  = 7'h1B;
  localparam logic [6:0] ADDR_CODE_SEED_I    = 7'h1C;
  localparam logic [6:0] ADDR_CODE_SEED_Q    = 7'h1D;
  localparam logic [6:0] ADDR_PPS_COUNT      = 7'h20;
  localparam logic [6:0] ADDR_PPS_CYCLES     = 7'h21;
  localparam logic [6:0] ADDR_BIST_CONTROL   = 7'h28;
  localparam logic [6:0] ADDR_BIST_STATUS    = 7'h29;

  // ------------------------------------------------------------------------
  //  Register fields
  // ------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4244_4D01;

  localparam int CONTROL_RUN                = 0;
  localparam int CONTROL_FE_RESET           = 1;
  localparam int CONTROL_MSG_RESET          = 2;

  localparam int STATUS_BIST_ACTIVE         = 0;
  localparam int STATUS_BIST_DONE           = 1;
  localparam int STATUS_BIST_PASS           = 2;
  localparam int STATUS_FE_IN_RESET         = 3;
  localparam int STATUS_MSG_IN_RESET        = 4;
  localparam int STATUS_WINDOW_READY        = 5;
  localparam int STATUS_HISTORY_READY       = 6;
  localparam int STATUS_FILLING             = 7;
  localparam int STATUS_DRAIN_PENDING       = 8;

  localparam int IRQ_RECORD_READY           = 0;
  localparam int IRQ_RECORD_DROPPED         = 1;
  localparam int IRQ_SAMPLE_OVERRUN         = 2;
  localparam int IRQ_BIST_DONE              = 3;
  localparam int IRQ_PPS                    = 4;

  // ------------------------------------------------------------------------
  //  Case files
  // ------------------------------------------------------------------------

  localparam string CASE_FOLDER             = "tests/cases/";
  localparam int    CASE_MAX_SAMPLES        = 98304;
  localparam int    CASE_MAX_RECORDS        = 64;
  localparam int    CASE_MAX_SETTINGS       = 64;
  localparam int    RECORD_SLOT             = 16;

  localparam logic [7:0] KEY_SAMPLES        = 8'h80;
  localparam logic [7:0] KEY_RECORDS        = 8'h81;
  localparam logic [7:0] KEY_PEAK_FROM      = 8'h82;
  localparam logic [7:0] KEY_PEAK_TO        = 8'h83;
  localparam logic [7:0] KEY_CARRIERS       = 8'h84;
  localparam logic [7:0] KEY_LANE_THRESH    = 8'h85;
  localparam logic [7:0] KEY_CONTEXTS_AT    = 8'h86;
  localparam logic [7:0] KEY_END            = 8'hFF;

  // Expected record slot
  localparam int SLOT_HEADER                = 0;
  localparam int SLOT_HEADER_MASK           = 1;
  localparam int SLOT_STAMP_SAMPLE          = 2;
  localparam int SLOT_STAMP_TOLERANCE       = 3;
  localparam int SLOT_ESTIMATE              = 4;
  localparam int SLOT_ESTIMATE_TOLERANCE    = 5;
  localparam int SLOT_LAST_SAMPLE           = 6;
  localparam int SLOT_FIRST_SAMPLE          = 7;
  localparam int SLOT_MESSAGE               = 8;

  // Record header
  localparam logic [3:0] TYPE_FGB_SHORT     = 4'd1;
  localparam logic [3:0] TYPE_FGB_LONG      = 4'd2;
  localparam logic [3:0] TYPE_SGB           = 4'd3;

  // ------------------------------------------------------------------------
  //  Verdict
  // ------------------------------------------------------------------------

  // Only the first failure is printed, because the rest of the time step
  // still runs after $finish. In a run of several cases the failure ends
  // only its own case, which the run then stops, and the next case clears
  // failed again.
  bit failed       = 1'b0;
  bit case_series  = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s at %0.3f ns", reason, $realtime);
    failed = 1'b1;
    if (!case_series)
      $finish;
  endtask

  function automatic int record_length(input logic [3:0] kind);
    case (kind)
      TYPE_FGB_SHORT: return 7;
      TYPE_FGB_LONG:  return 8;
      TYPE_SGB:       return 12;
      default:        return 0;
    endcase
  endfunction

endpackage
