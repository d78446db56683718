// ---------------------------------------------------------------------------
//  bdm_tb.sv         chip-level testbench of the beacon demodulator
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module bdm_tb;

  import bdm_tb_pkg::*;

  // ------------------------------------------------------------------------
  //  Chip pins
  // ------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        pps;
  wire         smp_clk;
  wire         smp_strobe;
  wire  [11:0] smp_data;
  wire         msg_clk;
  wire  [15:0] msg_data;
  wire         msg_valid;
  wire         msg_ready;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;

  bdm_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .smp_clk    (smp_clk),
    .smp_strobe (smp_strobe),
    .smp_data   (smp_data),
    .msg_clk    (msg_clk),
    .msg_data   (msg_data),
    .msg_valid  (msg_valid),
    .msg_ready  (msg_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .pps        (pps)
  );

  bdm_spi_host spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  bdm_sample_source source (
    .smp_clk    (smp_clk),
    .smp_strobe (smp_strobe),
    .smp_data   (smp_data)
  );

  bdm_message_sink sink (
    .msg_clk   (msg_clk),
    .msg_data  (msg_data),
    .msg_valid (msg_valid),
    .msg_ready (msg_ready)
  );

  bdm_record_checker expected ();

  // ------------------------------------------------------------------------
  //  Run state
  // ------------------------------------------------------------------------

  real         period_ns;
  string       test_name;
  realtime     deadline;
  realtime     reset_release_time;
  realtime     pps_edges [$];
  realtime     pps_extra [$];
  logic [39:0] settings [CASE_MAX_SETTINGS];
  int          case_samples;
  int          case_records;
  int          peak_from_sample;
  int          peak_to_sample;
  int          case_carriers;
  int          contexts_at_sample;
  int          contexts_at_count;
  int          case_first_record;
  int          checked_records;
  bit          record_checks_on;
  bit          pps_from_test;
  logic [31:0] lanes;

  // ------------------------------------------------------------------------
  //  Clocks, reset and pps
  // ------------------------------------------------------------------------

  // Edges are placed from the start time rather than added up, so that
  // rounding to 1 ps never accumulates into the cycle counts of time stamps.
  initial begin
    longint half_periods;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    clk_core     = 1'b0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(real'(half_periods) * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // The pps period is long enough for W2 to pass bit 19 in the replay of
  // bist_buffers_resets, and bursts and workload add edges of their own
  // just after expected time stamps. An edge closer
  // than two pulse widths to the one before is left out.
  initial begin
    realtime periodic;
    realtime next;
    realtime last;
    pps      = 1'b0;
    periodic = PPS_FIRST_NS;
    last     = -PPS_PERIOD_NS;
    forever begin
      if (pps_from_test) begin
        #(1000.0);
        continue;
      end
      while (pps_extra.size() != 0 && pps_extra[0] < last + 2.0 * PPS_HIGH_NS)
        void'(pps_extra.pop_front());
      next = periodic;
      if (pps_extra.size() != 0 && pps_extra[0] < next)
        next = pps_extra[0];
      if (next > $realtime) begin
        #((next - $realtime < 1000.0) ? next - $realtime : 1000.0);
        continue;
      end
      if (pps_extra.size() != 0 && pps_extra[0] <= $realtime)
        void'(pps_extra.pop_front());
      else
        periodic = periodic + PPS_PERIOD_NS;
      if (periodic < $realtime + 2.0 * PPS_HIGH_NS)
        periodic = periodic + PPS_PERIOD_NS;
      pps = 1'b1;
      last = $realtime;
      if (rst_n === 1'b1)
        pps_edges.push_back($realtime);
      #(PPS_HIGH_NS);
      pps = 1'b0;
    end
  end

  // An edge a few samples after each expected time stamp of the case. The
  // FGB start is found one or two half bits late, so these edges make the
  // time stamp reach back across a pps edge.
  task automatic schedule_pps();
    realtime start;
    realtime moment;
    start = source.sample_time(0);
    for (int record = 0; record < case_records; record++) begin
      moment = start + real'(expected.field(record, SLOT_STAMP_SAMPLE) + 3) * SAMPLE_NS;
      if (moment > $realtime + PPS_HIGH_NS)
        pps_extra.push_back(moment);
    end
    pps_extra.sort();
  endtask

  // ------------------------------------------------------------------------
  //  Helpers
  // ------------------------------------------------------------------------

  task automatic note(input string what);
    if (!failed)
      $display("%0.0f ns: %s", $realtime, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_ns(input real delay_ns);
    #(delay_ns);
  endtask

  task automatic pulse_reset(input real low_ns);
    sink.interrupt    = 1'b1;
    sink.forbid_valid = 1'b1;
    rst_n = 1'b0;
    pps_edges.delete();
    #(low_ns);
    if (msg_valid !== 1'b0 || msg_clk !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("during rst_n msg_valid %b msg_clk %b irq %b spi_miso %b", msg_valid, msg_clk, irq, spi_miso));
    rst_n = 1'b1;
    reset_release_time = $realtime;
    sink.discard();
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value, input real hold_ns = SPI_HALF_NS);
    spi.write(address, value, hold_ns);
    if (spi.miso_errors != 0)
      fail($sformatf("spi_miso not 0 around a write of %02h", address));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    spi.read(address, value);
    if (spi.miso_errors != 0)
      fail($sformatf("spi_miso not 0 outside the data bits of a read of %02h", address));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] actual;
    reg_read(address, actual);
    if (((actual ^ value) & mask) != 32'h0)
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                     what, address, actual, value, mask));
  endtask

  // Time stamp of a record as bench time, from the pps edges the bench made
  function automatic realtime stamp_time(input logic [31:0] count, input logic [31:0] cycles);
    realtime base;
    if (count == 0)
      base = reset_release_time;
    else if (count > pps_edges.size())
      return -1.0;
    else
      base = pps_edges[count - 1];
    return base + real'(cycles) * period_ns;
  endfunction

  // ------------------------------------------------------------------------
  //  Cases
  // ------------------------------------------------------------------------

  task automatic read_case(input string name);
    for (int index = 0; index < CASE_MAX_SETTINGS; index++)
      settings[index] = {KEY_END, 32'h0};
    $readmemh({CASE_FOLDER, name, ".cfg"}, settings);
    case_samples     = 0;
    case_records     = 0;
    peak_from_sample = 0;
    peak_to_sample   = 0;
    case_carriers    = 0;
    contexts_at_sample = 0;
    contexts_at_count  = 0;
    for (int index = 0; index < CASE_MAX_SETTINGS; index++) begin
      logic [7:0]  key;
      logic [31:0] value;
      key   = settings[index][39:32];
      value = settings[index][31:0];
      if (key == KEY_END)
        break;
      case (key)
        KEY_SAMPLES:   case_samples     = value;
        KEY_RECORDS:   case_records     = value;
        KEY_PEAK_FROM: peak_from_sample = value;
        KEY_PEAK_TO:   peak_to_sample   = value;
        KEY_CARRIERS:  case_carriers    = value;
        KEY_CONTEXTS_AT: begin
          contexts_at_sample = value[23:0];
          contexts_at_count  = value[31:24];
        end
        default:       ;
      endcase
    end
    if (case_samples == 0 || case_samples > CASE_MAX_SAMPLES)
      fail($sformatf("case %s gives %0d samples", name, case_samples));
    if (case_records > CASE_MAX_RECORDS)
      fail($sformatf("case %s gives %0d records", name, case_records));
    source.load(name, case_samples);
    expected.load(name, case_records);
    checked_records   = sink.received_count;
    case_first_record = checked_records;
  endtask

  // Register writes of the case, each read back. A SEARCH_THRESH given for
  // the chip's lane count replaces the general one.
  task automatic apply_case();
    for (int index = 0; index < CASE_MAX_SETTINGS; index++) begin
      logic [7:0]  key;
      logic [31:0] value;
      key   = settings[index][39:32];
      value = settings[index][31:0];
      if (key == KEY_END)
        break;
      if (key < 8'h80) begin
        reg_write(key[6:0], value);
        expect_reg(key[6:0], value, 32'hFFFF_FFFF, "case setting");
      end
      if (key == KEY_LANE_THRESH && value[31:24] == lanes[7:0]) begin
        reg_write(ADDR_SEARCH_THRESH, {8'h0, value[23:0]});
        expect_reg(ADDR_SEARCH_THRESH, {8'h0, value[23:0]}, 32'hFFFF_FFFF, "case setting for the lane count");
      end
    end
  endtask

  // ------------------------------------------------------------------------
  //  Record checks
  // ------------------------------------------------------------------------

  task automatic check_record(input int index);
    logic [31:0] words [RECORD_SLOT];
    int          record;
    int          wrong_bits;
    realtime     stamp;
    realtime     reference;

    for (int slot = 0; slot < RECORD_SLOT; slot++)
      words[slot] = sink.received[index * RECORD_SLOT + slot];

    record = expected.find(words, wrong_bits);
    if (record < 0)
      fail($sformatf("record with header %08h matches no expected record of %s", words[0], expected.case_name));
    if (wrong_bits != 0)
      for (int index = 4; index < expected.length_of(record); index++)
        if (words[index] != expected.field(record, SLOT_MESSAGE + index - 4))
          fail($sformatf("record with header %08h is nearest to %s record %0d, with %0d message bits wrong, first in word %0d (%08h, expected %08h)",
                         words[0], expected.case_name, record, wrong_bits, index, words[index],
                         expected.field(record, SLOT_MESSAGE + index - 4)));

    stamp = stamp_time(words[1], words[2]);
    if (stamp < 0.0)
      fail($sformatf("record time stamp counts %0d pps edges, the bench made %0d", words[1], pps_edges.size()));
    reference = source.sample_time(expected.field(record, SLOT_STAMP_SAMPLE)) + 2.0 * SAMPLE_CLOCK_NS;
    expected.compare(words, record, stamp - reference, period_ns);
    if (words[0][31:28] == TYPE_SGB)
      check_detection(words, record, stamp - reference);
  endtask

  // Reset values that follow LANES: the bins fill the lane steps of a
  // 512-sample dwell, centred on 0 Hz
  function automatic logic [15:0] doppler_base_reset();
    return 16'(-((((int'(lanes) * 374) / 512) - 1) / 2) * 64);
  endfunction

  // Value of a register as the case programs it, else its reset value
  function automatic int case_setting(input logic [6:0] address, input int reset_value);
    for (int index = 0; index < CASE_MAX_SETTINGS; index++) begin
      if (settings[index][39:32] == KEY_END)
        break;
      if (settings[index][39:32] == {1'b0, address})
        return settings[index][31:0];
    end
    return reset_value;
  endfunction

  // The start sample and Doppler bin of an SGB detection follow from the
  // record: the time stamp less the preamble, and the frequency.
  task automatic check_detection(input logic [31:0] words [RECORD_SLOT], input int record, input real offset_ns);
    logic signed [15:0] from_base;
    logic signed [15:0] expected_from_base;
    int                 preamble;
    int                 step;
    int                 start;
    int                 bin;
    int                 expected_bin;

    preamble = case_setting(ADDR_SGB_PREAMBLE, 50) * case_setting(ADDR_SGB_CHIPS_BIT, 128) * case_setting(ADDR_SGB_CHIP, 8);
    step     = case_setting(ADDR_DOPPLER_STEP, 64);
    start    = expected.field(record, SLOT_STAMP_SAMPLE) - preamble
             + $floor((offset_ns + real'(PPS_SYNC_CYCLES) * period_ns) / SAMPLE_NS);
    from_base          = words[3][31:16] - 16'(case_setting(ADDR_DOPPLER_BASE, doppler_base_reset()));
    expected_from_base = expected.field(record, SLOT_ESTIMATE)[31:16] - 16'(case_setting(ADDR_DOPPLER_BASE, doppler_base_reset()));
    bin                = int'($floor(real'(from_base) / real'(step) + 0.5));
    expected_bin       = int'($floor(real'(expected_from_base) / real'(step) + 0.5));
    note($sformatf("SGB detection: start sample %0d, Doppler bin %0d", start, bin));
    if (start != int'(expected.field(record, SLOT_FIRST_SAMPLE)) || bin != expected_bin)
      fail($sformatf("SGB detection at start sample %0d in bin %0d, expected %0d in bin %0d",
                     start, bin, expected.field(record, SLOT_FIRST_SAMPLE), expected_bin));
  endtask

  initial begin
    forever begin
      @(sink.record_received);
      while (record_checks_on && checked_records < sink.received_count) begin
        check_record(checked_records);
        checked_records++;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Start of every run
  // ------------------------------------------------------------------------

  // The pin reset starts in test mode with scan_en high, so that every
  // register, on any tree and behind any clock gate, is cleared by clock
  // edges. Verilator clears on an asynchronous reset only at its falling
  // edge, which a reset net that powers up low never has, while the chip
  // clears on the level.
  task automatic power_up();
    rst_n     = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_cycles(4);
    @(negedge clk_core);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    pulse_reset(200.0);
    wait_cycles(8);
    sink.clock_period_ns = 4.0 * period_ns;
    sink.checking        = 1'b1;
    sink.interrupt       = 1'b0;
    sink.forbid_valid    = 1'b0;
    reg_read(ADDR_LANES, lanes);
  endtask

  task automatic expect_offer(input string what);
    for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
      if (msg_valid)
        return;
      @(posedge clk_core);
    end
    fail($sformatf("%s: no msg_valid within %0d cycles", what, OFFER_CYCLES));
  endtask

  task automatic wait_records(input int count, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (expected.matched_count < count) begin
      if ($realtime > limit)
        fail($sformatf("%s: %0d of %0d records after %0.0f ns", what, expected.matched_count, count, timeout_ns));
      #(1000.0);
    end
  endtask

  task automatic wait_sample(input int index);
    while (source.next_sample < index)
      @(source.frame_start);
  endtask

  // ------------------------------------------------------------------------
  //  Test: registers and SPI framing
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_value_t;

  typedef struct packed {
    logic [6:0]  address;
    logic [31:0] written;
    logic [31:0] value;
  } limited_value_t;

  // Every register at its reset value. With samples running, STATUS and
  // LOAD_MAX move on at once and are left to the caller.
  task automatic check_reset_values(input bit samples_running);
    register_value_t reset_values [25];

    reset_values = '{
      '{ADDR_ID,             ID_VALUE,                      32'hFFFF_FFFF},
      '{ADDR_CONTROL,        32'h0,                         32'hFFFF_FFFF},
      '{ADDR_STATUS,         32'h0,                         32'h0000_01FF},
      '{ADDR_IRQ_STATUS,     32'h0,                         32'h0000_000F},
      '{ADDR_IRQ_ENABLE,     32'h0,                         32'hFFFF_FFFF},
      '{ADDR_CONTEXT_BUSY,   32'h0,                         32'hFFFF_FFFF},
      '{ADDR_LOAD_MAX,       32'h0,                         32'hFFFF_FFFF},
      '{ADDR_SEARCH_STEPS,   32'h0,                         32'hFFFF_FFFF},
      '{ADDR_SNAP_STEPS,     32'h0,                         32'hFFFF_FFFF},
      '{ADDR_SNAP_CYCLES,    32'h0,                         32'hFFFF_FFFF},
      '{ADDR_OVERRUN_COUNT,  32'h0,                         32'hFFFF_FFFF},
      '{ADDR_DROP_COUNT,     32'h0,                         32'hFFFF_FFFF},
      '{ADDR_RECORD_COUNT,   32'h0,                         32'hFFFF_FFFF},
      '{ADDR_BUFFER_DEPTH,   32'd512,                       32'hFFFF_FFFF},
      '{ADDR_FGB_CARRIER,    32'd49152,                     32'hFFFF_FFFF},
      '{ADDR_FGB_BIT,        32'd768,                       32'hFFFF_FFFF},
      '{ADDR_CARRIER_DWELL,  32'd32,                        32'hFFFF_FFFF},
      '{ADDR_CARRIER_THRESH, 32'h0800,                      32'hFFFF_FFFF},
      '{ADDR_SGB_CHIP,       32'd8,                         32'hFFFF_FFFF},
      '{ADDR_SGB_CHIPS_BIT,  32'd128,                       32'hFFFF_FFFF},
      '{ADDR_SGB_PREAMBLE,   32'd50,                        32'hFFFF_FFFF},
      '{ADDR_SEARCH_DWELL,   32'd512,                       32'hFFFF_FFFF},
      '{ADDR_DOPPLER_BINS,   (lanes * 374) / 512,           32'hFFFF_FFFF},
      '{ADDR_DOPPLER_STEP,   32'd64,                        32'hFFFF_FFFF},
      '{ADDR_SEARCH_THRESH,  32'h0040_00,                   32'hFFFF_FFFF}
    };
    foreach (reset_values[index])
      if (!samples_running || (reset_values[index].address != ADDR_STATUS && reset_values[index].address != ADDR_LOAD_MAX))
        expect_reg(reset_values[index].address, reset_values[index].value, reset_values[index].mask, "reset value");
    expect_reg(ADDR_DOPPLER_BASE,  32'(doppler_base_reset()), 32'hFFFF_FFFF, "reset value");
    expect_reg(ADDR_CODE_SEED_I,   32'h005D_3A91, 32'hFFFF_FFFF, "reset value");
    expect_reg(ADDR_CODE_SEED_Q,   32'h0026_C4E7, 32'hFFFF_FFFF, "reset value");
    expect_reg(ADDR_BIST_CONTROL,  32'h0,         32'hFFFF_FFFF, "reset value");
    expect_reg(ADDR_BIST_STATUS,   32'h0,         32'hFFFF_FFFF, "reset value");
  endtask

  task automatic test_regs();
    register_value_t round_trips [34];
    limited_value_t  limits [18];
    logic [6:0]      unmapped [5];
    logic [31:0]     value;
    logic [31:0]     first_cycles;
    logic [31:0]     second_cycles;
    realtime         first_time;
    realtime         second_time;
    real             drift;

    power_up();
    sink.forbid_valid = 1'b1;
    if (lanes < 24 || lanes > 40)
      fail($sformatf("LANES reads %0d", lanes));

    // Before the first pps edge the cycle count runs from the reset
    if (pps_edges.size() != 0)
      fail("pps edge before the first register reads");
    check_pps_registers();

    check_reset_values(1'b0);
    if (irq !== 1'b0)
      fail("irq high after reset");
    if (msg_valid !== 1'b0)
      fail("msg_valid high after reset");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_LANES, 32'h0000_00FF);
    reg_write(ADDR_CONTEXT_BUSY, 32'h0000_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SNAP_STEPS, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "read-only");
    expect_reg(ADDR_LANES, lanes, 32'hFFFF_FFFF, "read-only");
    expect_reg(ADDR_CONTEXT_BUSY, 32'h0, 32'hFFFF_FFFF, "read-only");
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_01FF, "read-only");
    expect_reg(ADDR_SNAP_STEPS, 32'h0, 32'hFFFF_FFFF, "read-only");
    expect_reg(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "read-only");

    // Read and write round trips
    round_trips = '{
      '{ADDR_IRQ_ENABLE,     32'h0000_0015, 32'hFFFF_FFFF},
      '{ADDR_IRQ_ENABLE,     32'h0000_000A, 32'hFFFF_FFFF},
      '{ADDR_BUFFER_DEPTH,   32'd341,       32'hFFFF_FFFF},
      '{ADDR_BUFFER_DEPTH,   32'd170,       32'hFFFF_FFFF},
      '{ADDR_FGB_CARRIER,    32'h0000_A5A5, 32'hFFFF_FFFF},
      '{ADDR_FGB_CARRIER,    32'h0000_5A5A, 32'hFFFF_FFFF},
      '{ADDR_FGB_BIT,        32'd682,       32'hFFFF_FFFF},
      '{ADDR_FGB_BIT,        32'd1364,      32'hFFFF_FFFF},
      '{ADDR_CARRIER_DWELL,  32'h0000_0055, 32'hFFFF_FFFF},
      '{ADDR_CARRIER_DWELL,  32'h0000_002A, 32'hFFFF_FFFF},
      '{ADDR_CARRIER_THRESH, 32'h0000_A5A5, 32'hFFFF_FFFF},
      '{ADDR_CARRIER_THRESH, 32'h0000_5A5A, 32'hFFFF_FFFF},
      '{ADDR_SGB_CHIP,       32'd2,         32'hFFFF_FFFF},
      '{ADDR_SGB_CHIP,       32'd4,         32'hFFFF_FFFF},
      '{ADDR_SGB_CHIPS_BIT,  32'd170,       32'hFFFF_FFFF},
      '{ADDR_SGB_CHIPS_BIT,  32'd85,        32'hFFFF_FFFF},
      '{ADDR_SGB_PREAMBLE,   32'd42,        32'hFFFF_FFFF},
      '{ADDR_SGB_PREAMBLE,   32'd21,        32'hFFFF_FFFF},
      '{ADDR_SEARCH_DWELL,   32'd680,       32'hFFFF_FFFF},
      '{ADDR_SEARCH_DWELL,   32'd340,       32'hFFFF_FFFF},
      '{ADDR_DOPPLER_BINS,   32'h0000_002A, 32'hFFFF_FFFF},
      '{ADDR_DOPPLER_BINS,   32'h0000_0015, 32'hFFFF_FFFF},
      '{ADDR_DOPPLER_BASE,   32'h0000_25A5, 32'hFFFF_FFFF},
      '{ADDR_DOPPLER_BASE,   32'h0000_DA5A, 32'hFFFF_FFFF},
      '{ADDR_DOPPLER_STEP,   32'h0000_25A5, 32'hFFFF_FFFF},
      '{ADDR_DOPPLER_STEP,   32'h0000_5A5A, 32'hFFFF_FFFF},
      '{ADDR_SEARCH_THRESH,  32'h00A5_A5A5, 32'hFFFF_FFFF},
      '{ADDR_SEARCH_THRESH,  32'h005A_5A5A, 32'hFFFF_FFFF},
      '{ADDR_CODE_SEED_I,    32'h002A_5A5A, 32'hFFFF_FFFF},
      '{ADDR_CODE_SEED_I,    32'h0055_A5A5, 32'hFFFF_FFFF},
      '{ADDR_CODE_SEED_Q,    32'h002A_5A5A, 32'hFFFF_FFFF},
      '{ADDR_CODE_SEED_Q,    32'h0055_A5A5, 32'hFFFF_FFFF},
      '{ADDR_BUFFER_DEPTH,   32'd512,       32'hFFFF_FFFF},
      '{ADDR_SEARCH_DWELL,   32'd1024,      32'hFFFF_FFFF}
    };
    limits = '{
      '{ADDR_BUFFER_DEPTH,   32'd5,         32'd16},
      '{ADDR_BUFFER_DEPTH,   32'd1000,      32'd512},
      '{ADDR_FGB_CARRIER,    32'hABCD_1234, 32'h0001_1234},
      '{ADDR_FGB_BIT,        32'd3,         32'd8},
      '{ADDR_FGB_BIT,        32'd4095,      32'd2048},
      '{ADDR_FGB_BIT,        32'd683,       32'd682},
      '{ADDR_CARRIER_THRESH, 32'hFFFF_8001, 32'h0000_8001},
      '{ADDR_SGB_CHIP,       32'd0,         32'd2},
      '{ADDR_SGB_CHIP,       32'd3,         32'd4},
      '{ADDR_SGB_CHIP,       32'd5,         32'd8},
      '{ADDR_SGB_CHIPS_BIT,  32'd1,         32'd4},
      '{ADDR_SGB_CHIPS_BIT,  32'd511,       32'd256},
      '{ADDR_SEARCH_DWELL,   32'd8,         32'd64},
      '{ADDR_SEARCH_DWELL,   32'd2047,      32'd1024},
      '{ADDR_SEARCH_DWELL,   32'd1023,      32'd1020},
      '{ADDR_DOPPLER_BASE,   32'hFFFF_8123, 32'h0000_8123},
      '{ADDR_SEARCH_THRESH,  32'hFF80_0001, 32'h0080_0001},
      '{ADDR_CODE_SEED_Q,    32'hFFFF_FFFF, 32'h007F_FFFF}
    };
    unmapped = '{7'h1E, 7'h1F, 7'h22, 7'h2A, 7'h7F};
    foreach (round_trips[index]) begin
      reg_write(round_trips[index].address, round_trips[index].value);
      expect_reg(round_trips[index].address, round_trips[index].value, round_trips[index].mask, "round trip");
    end

    // Values outside a field's range are limited, bits beyond it dropped
    foreach (limits[index]) begin
      reg_write(limits[index].address, limits[index].written);
      expect_reg(limits[index].address, limits[index].value, 32'hFFFF_FFFF, "limited value");
    end

    // Unmapped addresses and the write-only snapshot read 0
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    expect_reg(ADDR_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, "write-only SNAPSHOT");

    // Control bits and their status
    reg_write(ADDR_CONTROL, 32'h2);
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "control");
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_IN_RESET, 32'h0000_001F, "front end in reset");
    reg_write(ADDR_CONTROL, 32'h4);
    expect_reg(ADDR_CONTROL, 32'h4, 32'hFFFF_FFFF, "control");
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_MSG_IN_RESET, 32'h0000_001F, "message port in reset");
    reg_write(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "control");
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_001F, "no reset");

    // Per-sample load, cleared by a write once the stream has stopped
    source.start_quiet();
    wait_ns(40.0 * SAMPLE_NS);
    reg_read(ADDR_LOAD_MAX, value);
    if (value == 0 || value > 374)
      fail($sformatf("LOAD_MAX reads %0d with samples running", value));
    source.stop();
    wait_ns(2.0 * SAMPLE_NS);
    reg_read(ADDR_LOAD_MAX, value);
    expect_reg(ADDR_LOAD_MAX, value, 32'hFFFF_FFFF, "LOAD_MAX read twice");
    reg_write(ADDR_LOAD_MAX, 32'h0);
    expect_reg(ADDR_LOAD_MAX, 32'h0, 32'hFFFF_FFFF, "LOAD_MAX after a write");
    reg_write(ADDR_OVERRUN_COUNT, 32'h0);
    expect_reg(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT");
    source.start_quiet();
    wait_ns(4.0 * SAMPLE_NS);
    reg_read(ADDR_LOAD_MAX, value);
    if (value == 0)
      fail("LOAD_MAX stays 0 after the stream restarts");

    // Pps count and cycles, pps interrupt, write-one-to-clear
    while (pps_edges.size() == 0)
      wait_ns(1000.0);
    wait_ns(2000.0);
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_PPS, 32'h0000_001F, "pps interrupt status");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_PPS);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low with the pps interrupt pending and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_PPS, 32'h0000_001F, "write of 1 to other bits");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_PPS);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h0000_001F, "write of 1 to the pps bit");
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after its status bit was cleared");
    check_pps_registers();

    // Snapshot, with spi_cs_n rising 0 ns (one resolution step) and 10 ns after the last edge
    reg_write(ADDR_SNAPSHOT, 32'h0, 0.001);
    first_time = spi.last_edge_time;
    reg_read(ADDR_SNAP_CYCLES, first_cycles);
    wait_ns(3000.0);
    reg_write(ADDR_SNAPSHOT, 32'h0, 10.0);
    second_time = spi.last_edge_time;
    wait_ns(5000.0);
    reg_read(ADDR_SNAP_CYCLES, second_cycles);
    drift = real'(second_cycles - first_cycles) - (second_time - first_time) / period_ns;
    if (drift < -4.0 || drift > 4.0)
      fail($sformatf("SNAP_CYCLES moved %0d cycles over %0.1f ns of snapshot writes", second_cycles - first_cycles, second_time - first_time));
    drift = real'(first_cycles) - (first_time - reset_release_time) / period_ns;
    if (drift < -16.0 || drift > 16.0)
      fail($sformatf("SNAP_CYCLES %0d is %0.1f cycles off the time since reset", first_cycles, drift));
    // The window never filled, so no lane has stepped
    expect_reg(ADDR_SNAP_STEPS, 32'h0, 32'hFFFF_FFFF, "SNAP_STEPS before the window filled");
    expect_reg(ADDR_SEARCH_STEPS, 32'h0, 32'hFFFF_FFFF, "SEARCH_STEPS before the window filled");

    // Writes ended 0 ns and 10 ns after the last edge
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0011, 0.001);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0000_0011, 32'hFFFF_FFFF, "write ended 0 ns after its last edge");
    reg_write(ADDR_BUFFER_DEPTH, 32'd100, 10.0);
    expect_reg(ADDR_BUFFER_DEPTH, 32'd100, 32'hFFFF_FFFF, "write ended 10 ns after its last edge");

    // Frames cut short and frames too long
    begin
      logic [63:0] bits_in;
      spi.frame({1'b1, ADDR_IRQ_ENABLE, 32'h0000_001F, 24'h0}, 39, SPI_HALF_NS, bits_in);
      expect_reg(ADDR_IRQ_ENABLE, 32'h0000_0011, 32'hFFFF_FFFF, "write cut after 39 bits");
      spi.frame({1'b1, ADDR_IRQ_ENABLE, 32'h0000_0006, 24'hFFFFFF}, 56, SPI_HALF_NS, bits_in);
      expect_reg(ADDR_IRQ_ENABLE, 32'h0000_0006, 32'hFFFF_FFFF, "write with 16 extra bits");
      spi.read(ADDR_ID, value, 60);
      if (value != ID_VALUE)
        fail($sformatf("read with 12 extra bits gives %08h", value));
      spi.frame({1'b0, ADDR_ID, 8'h00, 48'h0}, 30, SPI_HALF_NS, bits_in);
      expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "read after a read cut short");
    end

    // One carrier over the threshold and one under it
    check_carrier_threshold();

    // msg_clk carries clk_core in test mode
    test_mode_clock();

    // Pin reset in the middle of a write frame, then a frame right after it
    test_spi_reset();

    $display("BENCH PASS");
    $finish;
  endtask

  task automatic check_pps_registers(input string what = "pps registers");
    logic [31:0] count;
    logic [31:0] cycles;
    realtime     base;
    real         low;
    real         high;
    reg_read(ADDR_PPS_COUNT, count);
    if (count != pps_edges.size())
      fail($sformatf("%s: PPS_COUNT %0d, bench made %0d edges", what, count, pps_edges.size()));
    reg_read(ADDR_PPS_CYCLES, cycles);
    base = (pps_edges.size() == 0) ? reset_release_time : pps_edges[$];
    low  = (spi.value_from_time - base) / period_ns - PPS_SYNC_CYCLES;
    high = (spi.value_to_time - base) / period_ns + PPS_SYNC_CYCLES;
    if (real'(cycles) < low || real'(cycles) > high)
      fail($sformatf("%s: PPS_CYCLES %0d outside %0.0f to %0.0f", what, cycles, low, high));
  endtask

  // The case holds unmodulated carriers over and under CARRIER_THRESH. By
  // its last sample every carrier over the threshold has been reported and
  // holds a context of its own, and no other carrier has.
  task automatic check_carrier_threshold();
    logic [31:0] value;
    read_case("carrier");
    deadline = $realtime + real'(case_samples + 100) * SAMPLE_NS + 1_000_000.0;
    source.stop();
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_FE_RESET);
    apply_case();
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    source.start();
    wait_sample(case_samples);
    reg_read(ADDR_CONTEXT_BUSY, value);
    note($sformatf("carrier case: CONTEXT_BUSY %04h", value));
    if ($countones(value) != case_carriers)
      fail($sformatf("CONTEXT_BUSY %04h after the carrier case, expected %0d carriers reported", value, case_carriers));
    reg_write(ADDR_CONTROL, 32'h0);
  endtask

  // Scan capture with scan_en low: every test clock mux selects clk_core, so
  // msg_clk follows clk_core at once. A pin reset afterwards clears whatever
  // the SPI and sample logic did on clk_core.
  task automatic test_mode_clock();
    sink.interrupt = 1'b1;
    @(negedge clk_core);
    test_mode = 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      if (msg_clk !== 1'b1)
        fail("msg_clk low a quarter period after a clk_core rise in test mode");
      @(negedge clk_core);
      #(period_ns / 4.0);
      if (msg_clk !== 1'b0)
        fail("msg_clk high a quarter period after a clk_core fall in test mode");
    end
    test_mode = 1'b0;
    pulse_reset(300.0);
    sink.interrupt = 1'b0;
  endtask

  task automatic test_spi_reset();
    logic [63:0] bits_in;

    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    fork
      spi.frame({1'b1, ADDR_IRQ_ENABLE, 32'h0000_001F, 24'h0}, 40, SPI_HALF_NS, bits_in);
      begin
        wait_ns(1500.0);
        pulse_reset(300.0);
      end
    join
    sink.interrupt = 1'b0;
    reg_write(ADDR_BUFFER_DEPTH, 32'd64);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "write frame spanning a pin reset");
    expect_reg(ADDR_BUFFER_DEPTH, 32'd64, 32'hFFFF_FFFF, "write frame right after a pin reset");

    // Frame whose spi_cs_n falls in the first clk_core cycle after reset
    pulse_reset(300.0);
    @(posedge clk_core);
    sink.interrupt = 1'b0;
    reg_write(ADDR_BUFFER_DEPTH, 32'd96);
    expect_reg(ADDR_BUFFER_DEPTH, 32'd96, 32'hFFFF_FFFF, "write in the first cycle after a pin reset");
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a pin reset");
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a pin reset");
  endtask

  // ------------------------------------------------------------------------
  //  Test: pin reset released while pps is high
  // ------------------------------------------------------------------------

  localparam int PPS_RESET_DRAWS = 8;

  // Each draw raises pps, pulses rst_n while pps stays high and lowers pps
  // after the release. That pulse rose before the release, so it is no edge
  // since rst_n, and the next rising edge is the first. The bench drives pps
  // itself here, with each change at a drawn point of the clk_core period.
  task automatic test_pps_reset();
    int unsigned state;
    int          lead_cycles;
    int          low_cycles;
    int          high_cycles;
    real         fall_ns;
    real         phase_ns;
    string       draw;

    power_up();
    if (!$value$plusargs("seed=%d", state))
      state = 71;
    pps_from_test = 1'b1;
    if (pps !== 1'b0)
      fail("pps high when the test takes it over");

    for (int index = 0; index < PPS_RESET_DRAWS; index++) begin
      lead_cycles = 10 + int'(next_random(state) % 31);
      low_cycles  = 5 + int'(next_random(state) % 8);
      fall_ns     = 50.0 + real'(next_random(state) % 1951);
      high_cycles = 3 + int'(next_random(state) % 40);
      phase_ns    = period_ns * real'(next_random(state) % 100) / 100.0;
      draw = $sformatf("draw %0d: rst_n low %0d cycles after the pps rise for %0d cycles, pps low %0.0f ns after the release",
                       index, lead_cycles, low_cycles, fall_ns);
      note(draw);

      // Pin reset inside a pps pulse
      @(posedge clk_core);
      #(phase_ns);
      pps = 1'b1;
      wait_cycles(lead_cycles);
      pulse_reset(real'(low_cycles) * period_ns);
      wait_ns(fall_ns);
      pps = 1'b0;
      wait_cycles(8);
      sink.interrupt = 1'b0;
      wait_cycles(392);

      // No edge counted, cycles from the release
      check_pps_registers({draw, ", after the release"});
      expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_PPS, {draw, ", after the release"});

      // First rising edge after the release
      @(posedge clk_core);
      #(phase_ns);
      pps = 1'b1;
      pps_edges.push_back($realtime);
      wait_cycles(high_cycles);
      pps = 1'b0;
      wait_cycles(16);
      check_pps_registers({draw, ", after the next edge"});
      expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_PPS, 32'h1 << IRQ_PPS, {draw, ", after the next edge"});
    end

    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Test: bursts decoded, with time stamps
  // ------------------------------------------------------------------------

  task automatic test_bursts();
    logic [31:0] value;

    power_up();
    read_case("bursts");
    deadline = $realtime + real'(case_samples + 300) * SAMPLE_NS + 1_000_000.0;
    apply_case();
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_RECORD_READY);
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    sink.ready_mode  = READY_HIGH;
    record_checks_on = 1'b1;
    source.start();
    schedule_pps();

    // Every record is offered as soon as it is written
    for (int record = 0; record < case_records; record++) begin
      if (irq !== 1'b1)
        @(posedge irq);
      expect_offer("record written with the port idle");
      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_RECORD_READY);
    end
    wait_records(case_records, 20.0 * SAMPLE_NS, "bursts");
    wait_ns(10.0 * SAMPLE_NS);

    expect_reg(ADDR_RECORD_COUNT, case_records, 32'hFFFF_FFFF, "records written");
    expect_reg(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "records dropped");
    expect_reg(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, "samples lost");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SAMPLE_OVERRUN, "sample overrun interrupt");
    expect_reg(ADDR_CONTEXT_BUSY, 32'h0, 32'hFFFF_FFFF, "contexts after the bursts");
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_WINDOW_READY) | (32'h1 << STATUS_HISTORY_READY),
               32'h0000_017F, "status after the bursts");
    reg_read(ADDR_LOAD_MAX, value);
    if (value == 0 || value > 374)
      fail($sformatf("LOAD_MAX %0d after the bursts", value));
    check_lane_use("after the bursts");
    if (sink.received_count != case_records)
      fail($sformatf("%0d records received, %0d expected", sink.received_count, case_records));

    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Test: FGB bit timing at 96 samples a bit, SGB start across groups
  // ------------------------------------------------------------------------

  // Sidebands of 96-sample bits fall in other channels, which the
  // specification gives only for 8 to 32 samples. Contexts allocated on them
  // may still be busy at the end, so CONTEXT_BUSY is not checked here.
  task automatic test_timing();
    power_up();
    read_case("timing");
    deadline = $realtime + real'(case_samples + 300) * SAMPLE_NS + 1_000_000.0;
    apply_case();
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    sink.ready_mode  = READY_HIGH;
    record_checks_on = 1'b1;
    source.start();

    wait_records(case_records, real'(case_samples + 200) * SAMPLE_NS, "timing");
    wait_ns(10.0 * SAMPLE_NS);

    expect_reg(ADDR_RECORD_COUNT, case_records, 32'hFFFF_FFFF, "records written");
    expect_reg(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "records dropped");
    if (sink.received_count != case_records)
      fail($sformatf("%0d records received, %0d expected", sink.received_count, case_records));

    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Test: dense-burst workload and its peak window
  // ------------------------------------------------------------------------

  // The window closes at the first snapshot at least PEAK_CYCLES after the
  // first, about 4,000 cycles later, so the held words are paced to last longer.
  localparam int PEAK_CYCLES       = 45_000;
  localparam int PEAK_DRAIN_CYCLES = 54_000;

  task automatic snapshot(output logic [31:0] steps, output logic [31:0] cycles, output realtime taken);
    reg_write(ADDR_SNAPSHOT, 32'h0);
    taken = spi.last_edge_time;
    reg_read(ADDR_SNAP_STEPS, steps);
    reg_read(ADDR_SNAP_CYCLES, cycles);
  endtask

  // Every lane steps in every cycle while the search runs
  task automatic check_lane_use(input string what);
    logic [31:0] first_steps;
    logic [31:0] first_cycles;
    logic [31:0] steps;
    logic [31:0] cycles;
    realtime     taken;
    real         share;
    snapshot(first_steps, first_cycles, taken);
    snapshot(steps, cycles, taken);
    share = real'(steps - first_steps) / (real'(cycles - first_cycles) * real'(lanes));
    if (share < 0.95 || share > 1.0)
      fail($sformatf("%s: %0d lane steps in %0d cycles with %0d lanes", what, steps - first_steps, cycles - first_cycles, lanes));
  endtask

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] start_steps;
    logic [31:0] start_cycles;
    logic [31:0] last_steps;
    logic [31:0] last_cycles;
    logic [31:0] steps;
    logic [31:0] cycles;
    realtime     start_time;
    realtime     end_time;
    realtime     taken;
    realtime     limit;
    int          held;
    int          held_transfers;
    int          busy_reads;
    real         share;
    longint      hypotheses;

    power_up();
    read_case("workload");
    deadline = $realtime + real'(case_samples + 300) * SAMPLE_NS + 1_000_000.0;
    apply_case();
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    sink.ready_mode  = READY_LOW;
    record_checks_on = 1'b1;
    source.start();
    schedule_pps();

    // Hold the port until all contexts are busy
    wait_sample(peak_from_sample - 64);
    limit = $realtime + 400.0 * SAMPLE_NS;
    do begin
      if ($realtime > limit)
        fail($sformatf("CONTEXT_BUSY never reached FFFF, last %04h", value));
      wait_ns(2.0 * SAMPLE_NS);
      reg_read(ADDR_CONTEXT_BUSY, value);
    end while (value != 32'h0000_FFFF);

    reg_read(ADDR_RECORD_COUNT, value);
    held = value;
    note($sformatf("all contexts busy at sample %0d with %0d records held", source.next_sample, held));
    if (held == 0)
      fail("no record held when all contexts became busy");
    held_transfers = 0;
    for (int record = 0; record < held && record < case_records; record++)
      held_transfers += 2 * expected.length_of(record);

    // Pace the port so that the held words drain across the whole window
    sink.pace_cycles   = (PEAK_DRAIN_CYCLES / 4) / held_transfers + 1;
    sink.missed_pulses = 0;
    sink.ready_mode    = READY_PACED;
    snapshot(start_steps, start_cycles, start_time);
    $display("FIGURE peak_start_ns %0d", longint'(start_time));
    last_steps  = start_steps;
    last_cycles = start_cycles;
    busy_reads  = 0;

    // Peak window: every context busy, every lane searching, the port draining
    while ((last_cycles - start_cycles) < PEAK_CYCLES) begin
      for (int read = 0; read < 4; read++) begin
        reg_read(ADDR_CONTEXT_BUSY, value);
        busy_reads++;
        if (value != 32'h0000_FFFF)
          fail($sformatf("CONTEXT_BUSY %04h inside the peak window", value));
      end
      snapshot(steps, cycles, taken);
      share = real'(steps - last_steps) / (real'(cycles - last_cycles) * real'(lanes));
      if (share < 0.95 || share > 1.0)
        fail($sformatf("lanes busy %0.3f of %0d cycles inside the peak window", share, cycles - last_cycles));
      if (sink.missed_pulses != 0)
        fail("message port ran dry inside the peak window");
      last_steps  = steps;
      last_cycles = cycles;
      end_time    = taken;
    end
    $display("FIGURE peak_end_ns %0d", longint'(end_time));
    if (source.next_sample > peak_to_sample)
      fail($sformatf("peak window ran to sample %0d, past the busy span of the case (%0d)", source.next_sample, peak_to_sample));
    if (sink.received_count - checked_records > 1 || sink.transfers == 0)
      fail("records not checked inside the peak window");
    if (sink.received_count >= held)
      fail($sformatf("held records drained before the peak window ended (%0d of %0d)", sink.received_count, held));

    // Figures
    hypotheses = (longint'(last_steps - start_steps) * 374) / longint'(last_cycles - start_cycles);
    reg_read(ADDR_LOAD_MAX, value);
    $display("FIGURE sample_cycles %0d", value);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE hypotheses_per_sample %0d", hypotheses);
    $display("peak window %0d cycles, %0d CONTEXT_BUSY reads, %0d transfers", last_cycles - start_cycles, busy_reads, sink.transfers);
    if (value == 0 || value > 374)
      fail($sformatf("LOAD_MAX %0d", value));

    // Held records drain whole and correct
    sink.ready_mode = READY_HIGH;
    wait_records(held, 100_000.0, "held records");

    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Test: BIST, both buffers full and each reset alone, in mid-traffic
  // ------------------------------------------------------------------------

  task automatic wait_interrupt(output logic [31:0] status);
    if (irq !== 1'b1)
      @(posedge irq);
    reg_read(ADDR_IRQ_STATUS, status);
    reg_write(ADDR_IRQ_STATUS, status);
  endtask

  // Length of a BIST run, from the controller seeing the start to done
  localparam int BIST_CYCLES = 5137;

  task automatic test_bist();
    realtime limit;
    realtime started;
    real     cycles;

    note("BIST start");
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
    sink.interrupt = 1'b1;
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    started = spi.last_edge_time;
    wait_ns(200.0);
    sink.forbid_valid = 1'b1;
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_BIST_ACTIVE, 32'h0000_0007, "BIST running");
    expect_reg(ADDR_BIST_CONTROL, 32'h1, 32'hFFFF_FFFF, "BIST start while running");

    // A second start during the run is ignored, so the run keeps its length
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    limit = started + 200_000.0;
    while (irq !== 1'b1) begin
      if ($realtime > limit)
        fail("BIST not done after 200 us");
      @(posedge clk_core);
    end
    cycles = ($realtime - started) / period_ns;
    note($sformatf("BIST done, irq %0.0f cycles after the start", cycles));
    if (cycles < real'(BIST_CYCLES) || cycles > real'(BIST_CYCLES + 24))
      fail($sformatf("BIST irq %0.0f cycles after the start, the run lasts %0d", cycles, BIST_CYCLES));
    expect_reg(ADDR_BIST_STATUS, 32'h3, 32'hFFFF_FFFF, "BIST result");
    expect_reg(ADDR_BIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "BIST start after the run");
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_PASS), 32'h0000_0107, "status after BIST");
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'h0000_000F, "BIST done interrupt");
    expect_reg(ADDR_CONTEXT_BUSY, 32'h0, 32'hFFFF_FFFF, "contexts freed by BIST");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    sink.discard();
    sink.interrupt = 1'b0;
  endtask

  // Releases of the front-end reset walk across the frame boundary, in
  // smp_clk periods from the edge that launches an I word. The write takes
  // effect 3 to 4 clk_core cycles after its 40th edge and the sample side
  // leaves reset two smp_clk edges later, so the last release, at -0.8,
  // ends the reset between the capture of the I word and that of the Q
  // word. The decoded records show that the next pair was still I then Q.
  task automatic front_end_resets();
    real     offsets [6];
    realtime target;
    offsets = '{-3.0, -2.25, -1.5, 0.0, 0.75, -0.8};
    foreach (offsets[step]) begin
      reg_write(ADDR_CONTROL, (32'h1 << CONTROL_RUN) | (32'h1 << CONTROL_FE_RESET));
      if (step == 0)
        expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_IN_RESET, 32'h0000_0018, "front end in reset");
      @(source.frame_start);
      target = source.frame_time + 2.0 * SAMPLE_NS + offsets[step] * SAMPLE_CLOCK_NS;
      wait_ns(target - $realtime - (SPI_HALF_NS + 39.0 * 2.0 * SPI_HALF_NS));
      reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    end
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0018, "front end out of reset");
  endtask

  // A record cut by a reset must agree with its expected record as far as
  // it came: header and message words.
  task automatic check_partial(input int record, input string what);
    logic [31:0] header;
    header = expected.field(record, SLOT_HEADER);
    if (sink.current_words == 0)
      fail($sformatf("%s: no complete word of the cut record", what));
    if (((sink.current[0] ^ header) & expected.field(record, SLOT_HEADER_MASK)) != 32'h0)
      fail($sformatf("%s: cut record header %08h, expected %08h", what, sink.current[0], header));
    for (int index = 4; index < sink.current_words; index++)
      if (sink.current[index] != expected.field(record, SLOT_MESSAGE + index - 4))
        fail($sformatf("%s: cut record word %0d is %08h, expected %08h", what, index,
                       sink.current[index], expected.field(record, SLOT_MESSAGE + index - 4)));
    note($sformatf("%s: %0d words of record %0d agree", what, sink.current_words, record));
  endtask

  task automatic message_reset_in_record();
    realtime released;
    realtime offered;
    sink.ready_mode  = READY_PACED;
    sink.pace_cycles = 64;
    wait (sink.current_transfers >= 8);
    sink.interrupt = 1'b1;
    reg_write(ADDR_CONTROL, (32'h1 << CONTROL_RUN) | (32'h1 << CONTROL_MSG_RESET));
    wait_ns(300.0);
    sink.forbid_valid = 1'b1;
    if (sink.current_transfers == 0)
      fail("record finished before the message port reset took effect");
    check_partial(0, "message port reset");
    sink.discard();
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_MSG_IN_RESET, 32'h0000_0018, "message port in reset");

    // The port is ready in the first cycle after the release, and the
    // filling buffer follows at once
    sink.ready_mode = READY_HIGH;
    fork
      reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
      begin
        @(spi.final_edge);
        released          = $realtime;
        sink.forbid_valid = 1'b0;
        sink.interrupt    = 1'b0;
      end
    join
    if (msg_valid !== 1'b1)
      @(posedge msg_valid);
    offered         = $realtime;
    sink.ready_mode = READY_PACED;
    if (offered - released > real'(OFFER_CYCLES + 24) * period_ns)
      fail($sformatf("filling buffer offered %0.1f ns after the message port reset ended", offered - released));
    wait_records(1, 200_000.0, "second record after the message port reset");
    if (!expected.matched[1])
      fail("the record after the message port reset is not the second");
  endtask

  task automatic pin_reset_in_traffic();
    logic [31:0] value;
    logic [63:0] bits_in;

    // Third record in flight, an SPI write open and samples running
    wait (sink.current_transfers >= 10);
    fork
      spi.frame({1'b1, ADDR_IRQ_ENABLE, 32'h0000_0017, 24'h0}, 40, SPI_HALF_NS, bits_in);
      begin
        wait_ns(2000.0);
        check_partial(2, "pin reset");
        sink.ready_mode = READY_HIGH;
        pulse_reset(300.0);
      end
    join

    // A frame right after the open one, then the registers
    check_reset_values(1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_001F);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0000_001F, 32'hFFFF_FFFF, "write right after a pin reset");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_DRAIN_PENDING] || value[STATUS_WINDOW_READY] || value[STATUS_HISTORY_READY])
      fail($sformatf("STATUS %08h after a pin reset", value));
    sink.interrupt = 1'b0;

    check_pps_registers();

    // Samples are taken again, and the port stays idle with both buffers empty
    wait_ns(6.0 * SAMPLE_NS);
    reg_read(ADDR_LOAD_MAX, value);
    if (value == 0)
      fail("no sample taken after a pin reset");
    if (irq !== 1'b0)
      fail("irq high after a pin reset with no event");
  endtask

  task automatic test_bist_buffers_resets();
    logic [31:0] status;
    logic [31:0] value;
    int          written;

    power_up();
    read_case("fgb");
    deadline = $realtime + 1600.0 * SAMPLE_NS;
    apply_case();
    sink.ready_mode  = READY_HIGH;
    record_checks_on = 1'b1;
    source.start();

    // With CONTROL.run at 0 no carrier is detected, although the first
    // burst's carrier has been on air long enough by this sample
    wait_sample(860);
    expect_reg(ADDR_CONTEXT_BUSY, 32'h0, 32'hFFFF_FFFF, "no allocation while run is 0");
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);

    // Memory BIST once a context is busy
    note("run set, waiting for a busy context");
    do begin
      wait_ns(8.0 * SAMPLE_NS);
      reg_read(ADDR_CONTEXT_BUSY, value);
      if (sink.received_count != 0)
        fail("a record came before the BIST start point");
      if (source.next_sample > 1400)
        fail("no burst allocated by sample 1400 after run was set");
    end while (value == 32'h0);
    test_bist();

    // Clean restart: the case again from its first sample, now with
    // 16-word buffers and the port held
    reg_write(ADDR_BUFFER_DEPTH, 32'd16);
    reg_write(ADDR_IRQ_ENABLE, (32'h1 << IRQ_RECORD_READY) | (32'h1 << IRQ_RECORD_DROPPED));
    sink.ready_mode = READY_LOW;
    source.stop();
    expected.load("fgb", case_records);
    checked_records   = sink.received_count;
    sink.forbid_valid = 1'b0;
    deadline          = $realtime + real'(case_samples + 200) * SAMPLE_NS;
    source.start();
    note("stream restarted with 16-word buffers");

    // Front-end soft reset in the noise ahead of the bursts
    wait_sample(8);
    front_end_resets();
    note($sformatf("front-end resets done at sample %0d", source.next_sample));

    // First record is offered at once with the port held, and the buffers
    // have swapped
    reg_read(ADDR_STATUS, value);
    if (irq !== 1'b1)
      @(posedge irq);
    expect_offer("lone record with msg_ready low");
    wait_interrupt(status);
    if (status[IRQ_RECORD_READY] !== 1'b1 || status[IRQ_RECORD_DROPPED] !== 1'b0)
      fail($sformatf("IRQ_STATUS %02h after the first record", status));
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_DRAIN_PENDING) | ((~value) & (32'h1 << STATUS_FILLING)),
               32'h0000_0180, "first record draining, buffers swapped");

    // Second and third fill the other buffer, the fourth is dropped
    written = 1;
    while (1) begin
      wait_interrupt(status);
      if (status[IRQ_RECORD_READY])
        written++;
      if (status[IRQ_RECORD_DROPPED])
        break;
    end
    note($sformatf("record dropped after %0d written", written));
    if (written != 3)
      fail($sformatf("a record dropped after %0d were written, expected 3", written));
    expect_reg(ADDR_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "records dropped");
    expect_reg(ADDR_RECORD_COUNT, 32'h3, 32'hFFFF_FFFF, "records written");
    if (sink.transfers != 0)
      fail("words taken with msg_ready low");
    reg_write(ADDR_DROP_COUNT, 32'h0);
    expect_reg(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after a write");
    reg_write(ADDR_RECORD_COUNT, 32'h0);
    expect_reg(ADDR_RECORD_COUNT, 32'h0, 32'hFFFF_FFFF, "RECORD_COUNT after a write");

    // Message port reset in the first record, then the other buffer
    message_reset_in_record();
    note("message port reset in the first record");
    if (sink.received_count != 1)
      fail("records other than the second after the message port reset");

    // Pin reset in the third record
    pin_reset_in_traffic();
    note("pin reset in a record");

    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Test: message port reset late in a record
  // ------------------------------------------------------------------------

  // Expected record whose message words equal those of received record
  // index, else -1
  function automatic int received_as(input int index);
    for (int record = 0; record < case_records; record++) begin
      bit same;
      same = sink.received[index * RECORD_SLOT][31:28] == expected.field(record, SLOT_HEADER)[31:28];
      for (int word = 4; same && word < expected.length_of(record); word++)
        same = sink.received[index * RECORD_SLOT + word] == expected.field(record, SLOT_MESSAGE + word - 4);
      if (same)
        return record;
    end
    return -1;
  endfunction

  // Records 1 and 2 wait in the filling buffer while record 0 drains, and
  // the host takes exactly allowed transfers of record 0 before the reset.
  // Record 3 ends while the reset is held, so it finds the filling buffer
  // full and the draining one empty.
  task automatic test_message_reset_late(input int allowed, input bit finish_run = 1'b1);
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] records;
    realtime     limit;
    string       order;
    bit          wrong;

    power_up();
    read_case("fgb");
    deadline = $realtime + real'(case_samples + 200) * SAMPLE_NS;
    apply_case();
    reg_write(ADDR_BUFFER_DEPTH, 32'd16);
    reg_write(ADDR_IRQ_ENABLE, (32'h1 << IRQ_RECORD_READY) | (32'h1 << IRQ_RECORD_DROPPED));
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    sink.ready_mode  = READY_LOW;
    record_checks_on = 1'b1;
    source.start();

    // Three records committed with msg_ready low
    while (1) begin
      wait_interrupt(status);
      if (status[IRQ_RECORD_DROPPED])
        fail("a record dropped before three were written");
      reg_read(ADDR_RECORD_COUNT, records);
      if (records >= 3)
        break;
    end
    if (records != 3)
      fail($sformatf("RECORD_COUNT %0d where three records were expected", records));
    if (msg_valid !== 1'b1 || sink.transfers != 0)
      fail("first record not presented with msg_ready low");
    note("three records written, the first presented");

    // Exactly allowed transfers. msg_ready set at the rising edge counts at
    // the next one, so the mode drops half a period after the last but one.
    sink.ready_mode = READY_HIGH;
    wait (sink.transfers >= allowed - 1);
    @(negedge msg_clk);
    sink.ready_mode = READY_LOW;
    wait_cycles(16);
    if (sink.transfers != allowed || msg_valid !== 1'b1)
      fail($sformatf("bench took %0d transfers, msg_valid %b, where %0d were to be taken with the next offered",
                     sink.transfers, msg_valid, allowed));

    // Reset held until the fourth record has ended
    sink.interrupt = 1'b1;
    reg_write(ADDR_CONTROL, (32'h1 << CONTROL_RUN) | (32'h1 << CONTROL_MSG_RESET));
    wait_ns(300.0);
    sink.forbid_valid = 1'b1;
    check_partial(0, "message port reset late in a record");
    sink.discard();
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_MSG_IN_RESET, 32'h0000_0018, "message port in reset");
    wait_sample(expected.field(3, SLOT_LAST_SAMPLE) + 40);
    reg_read(ADDR_RECORD_COUNT, records);
    note($sformatf("message port reset after %0d transfers, RECORD_COUNT %0d at its end", allowed, records));

    // Release with msg_ready high
    sink.ready_mode = READY_HIGH;
    fork
      reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
      begin
        @(spi.final_edge);
        sink.forbid_valid = 1'b0;
        sink.interrupt    = 1'b0;
      end
    join
    limit = $realtime + 100_000.0;
    while (sink.received_count < 3 && $realtime < limit)
      wait_ns(1000.0);
    wait_ns(20_000.0);

    // Records 1, 2 and 3 in order, none dropped
    reg_read(ADDR_DROP_COUNT, drops);
    reg_read(ADDR_RECORD_COUNT, records);
    order = "";
    wrong = sink.received_count != 3;
    for (int index = 0; index < sink.received_count; index++) begin
      order = {order, $sformatf(" %0d", received_as(index))};
      if (received_as(index) != index + 1)
        wrong = 1'b1;
    end
    if (order == "")
      order = " none";
    if (wrong) begin
      fail($sformatf("message port reset after %0d transfers of record 0: records%s after the release, expected 1 2 3 (DROP_COUNT %0d, RECORD_COUNT %0d)",
                     allowed, order, drops, records));
      return;
    end
    if (drops != 0 || records != 4) begin
      fail($sformatf("message port reset after %0d transfers of record 0: DROP_COUNT %0d and RECORD_COUNT %0d, expected 0 and 4",
                     allowed, drops, records));
      return;
    end

    if (finish_run) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  //  Test: soft resets written during the memory BIST
  // ------------------------------------------------------------------------

  // Fixed linear congruential sequence, so that every run uses the same
  // points for a given seed
  function automatic int unsigned next_random(inout int unsigned state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state >> 8;
  endfunction

  // Each CONTROL value is written at cycles drawn from the seed, and held
  // to the end of the run. In the last three runs the reset is released
  // again within the run. A write cannot land in the first 500 cycles,
  // because the BIST start frame is still ending.
  task automatic test_bist_soft_resets(input bit finish_run = 1'b1);
    logic [31:0]  values [3];
    logic [31:0]  result;
    int unsigned  state;
    int           cycle;
    int           wrong;
    realtime      started;
    realtime      limit;
    real          lead;
    string        written;
    string        first;

    power_up();
    if (!$value$plusargs("seed=%d", state))
      state = 22;
    values = '{32'h2, 32'h6, 32'h4};
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
    sink.interrupt    = 1'b1;
    sink.forbid_valid = 1'b1;
    wrong             = 0;

    for (int point = 0; point < 9; point++) begin
      cycle = 500 + int'(next_random(state) % ((point < 6) ? 4600 : 4000));
      reg_write(ADDR_BIST_CONTROL, 32'h1);
      started = spi.last_edge_time;
      lead    = started + real'(cycle) * period_ns - $realtime - (SPI_HALF_NS + 39.0 * 2.0 * SPI_HALF_NS);
      if (lead < 0.0)
        fail($sformatf("CONTROL write for cycle %0d of the BIST run cannot start in time", cycle));
      wait_ns(lead);
      reg_write(ADDR_CONTROL, values[point % 3]);
      written = $sformatf("CONTROL %0h written at cycle %0d", values[point % 3], cycle);
      if (point >= 6) begin
        reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
        written = {written, " and released"};
      end
      note($sformatf("BIST with %s", written));

      limit = started + 200_000.0;
      while (irq !== 1'b1) begin
        if ($realtime > limit)
          fail($sformatf("BIST not done after 200 us with %s", written));
        @(posedge clk_core);
      end
      reg_read(ADDR_BIST_STATUS, result);
      note($sformatf("BIST done: BIST_STATUS %03h", result));
      if (result != 32'h3) begin
        if (wrong == 0)
          first = $sformatf("%s gives BIST_STATUS %03h, expected 003", written, result);
        wrong++;
      end
      reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);

      if ((point == 5 || point == 8) && wrong != 0) begin
        fail($sformatf("soft reset during BIST: %s (%0d of %0d runs wrong)", first, wrong, point + 1));
        return;
      end
    end

    if (finish_run) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  //  Test: LOAD_MAX after front-end resets
  // ------------------------------------------------------------------------

  // Cycles of one sample period
  localparam int LOAD_LIMIT = 374;

  // The reset takes effect at points spread over the sample period, counted
  // from the strobe two frames after the point is chosen. The last point
  // holds the reset for ten sample periods.
  task automatic test_load_after_front_end_reset(input bit finish_run = 1'b1);
    logic [31:0] value;
    realtime     target;
    int          offset;
    int          wrong;
    string       reset;
    string       first;

    power_up();
    read_case("fgb");
    deadline = $realtime + 200.0 * SAMPLE_NS;
    apply_case();
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    source.start();
    wait_sample(8);
    wrong = 0;

    for (int point = 0; point < 9; point++) begin
      offset = (point < 8) ? point * 47 : 94;
      reset  = $sformatf("reset at cycle %0d of the sample period", offset);
      reg_write(ADDR_LOAD_MAX, 32'h0);
      @(source.frame_start);
      target = source.frame_time + 2.0 * SAMPLE_NS + real'(offset) * period_ns;
      wait_ns(target - $realtime - (SPI_HALF_NS + 39.0 * 2.0 * SPI_HALF_NS));
      reg_write(ADDR_CONTROL, (32'h1 << CONTROL_RUN) | (32'h1 << CONTROL_FE_RESET));
      if (point == 8) begin
        wait_ns(10.0 * SAMPLE_NS);
        reset = {reset, ", held 10 periods"};
      end
      reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
      wait_ns(4.0 * SAMPLE_NS);
      reg_read(ADDR_LOAD_MAX, value);
      note($sformatf("front-end %s: LOAD_MAX %0d", reset, value));
      if (value == 0)
        fail($sformatf("LOAD_MAX reads 0 four sample periods after a front-end %s", reset));
      if (value > LOAD_LIMIT) begin
        if (wrong == 0)
          first = $sformatf("%s gives %0d", reset, value);
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("LOAD_MAX four sample periods after a front-end reset: %s, expected at most %0d (%0d of 9 points wrong)",
                     first, LOAD_LIMIT, wrong));
      return;
    end

    if (finish_run) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  //  Tests: FGB bursts of short bits, and the line channels of FGB bursts
  // ------------------------------------------------------------------------

  // A context is freed once its record has been written, well within this
  // many samples of the burst's last sample
  localparam int CONTEXT_RELEASE_SAMPLES = 64;
  localparam int CONTEXT_POLL_SAMPLES    = 16;

  // Bursts that may hold a context at a sample. A report needs the frame
  // that sets the phase step and CARRIER_DWELL frames that count after it,
  // so no burst is reported sooner after its first sample.
  function automatic int bursts_on_air(input int sample);
    int dwell;
    int count;
    dwell = case_setting(ADDR_CARRIER_DWELL, 32);
    count = 0;
    for (int record = 0; record < case_records; record++)
      if (sample >= int'(expected.field(record, SLOT_FIRST_SAMPLE)) + 32 * (dwell + 1)
          && sample <= int'(expected.field(record, SLOT_LAST_SAMPLE)) + CONTEXT_RELEASE_SAMPLES)
        count++;
    return count;
  endfunction

  // No carrier is reported off the bursts: CONTEXT_BUSY never counts more
  // contexts than there are bursts that can hold one
  task automatic watch_contexts(input int last_sample);
    logic [31:0] value;
    int          polled;
    int          allowed;
    while (source.next_sample < last_sample) begin
      polled = source.next_sample;
      reg_read(ADDR_CONTEXT_BUSY, value);
      allowed = bursts_on_air(polled);
      if (bursts_on_air(source.next_sample) > allowed)
        allowed = bursts_on_air(source.next_sample);
      if ($countones(value[15:0]) > allowed)
        fail($sformatf("%s: CONTEXT_BUSY %04h at sample %0d, where %0d burst(s) can hold a context: a carrier reported off the bursts",
                       expected.case_name, value[15:0], polled, allowed));
      wait_ns(real'(CONTEXT_POLL_SAMPLES) * SAMPLE_NS);
    end
  endtask

  // At least the given number of contexts busy once the sample has been
  // sent, which a burst reported within the carrier detector's latency
  // after its first sample has
  task automatic expect_contexts_at(input int sample, input int count);
    logic [31:0] value;
    wait_sample(sample);
    reg_read(ADDR_CONTEXT_BUSY, value);
    note($sformatf("%s: CONTEXT_BUSY %04h at sample %0d", expected.case_name, value[15:0], sample));
    if ($countones(value[15:0]) < count)
      fail($sformatf("%s: CONTEXT_BUSY %04h at sample %0d, where %0d bursts must hold a context: a burst not reported within the carrier detector's latency",
                     expected.case_name, value[15:0], sample, count));
  endtask

  // Every burst of the case gives its exact record, and no other record
  // comes. With watch set, no context is opened off the bursts either.
  task automatic run_fgb_case(input string name, input bit watch, input bit finish_run = 1'b1);
    logic [31:0] value;

    power_up();
    read_case(name);
    deadline = $realtime + real'(case_samples + 300) * SAMPLE_NS + 1_000_000.0;
    apply_case();
    reg_write(ADDR_CONTROL, 32'h1 << CONTROL_RUN);
    sink.ready_mode  = READY_HIGH;
    record_checks_on = 1'b1;
    source.start();

    fork
      if (watch)
        watch_contexts(case_samples + 32);
      if (contexts_at_count != 0)
        expect_contexts_at(contexts_at_sample, contexts_at_count);
      wait_records(case_records, real'(case_samples + 200) * SAMPLE_NS, name);
    join
    wait_ns(32.0 * SAMPLE_NS);

    expect_reg(ADDR_RECORD_COUNT, case_records, 32'hFFFF_FFFF, {name, ": records written"});
    expect_reg(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, {name, ": records dropped"});
    if (sink.received_count - case_first_record != case_records)
      fail($sformatf("%s: %0d records received, %0d expected", name, sink.received_count - case_first_record, case_records));
    if (watch) begin
      reg_read(ADDR_CONTEXT_BUSY, value);
      if (value != 32'h0)
        fail($sformatf("%s: CONTEXT_BUSY %04h after the bursts", name, value));
    end

    if (finish_run) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Two to six cases in one run, each from the pin reset. A failure ends
  // its own case only, so that every verdict is printed by name, and the run
  // fails if any case failed.
  task automatic run_fgb_cases(input string first, input bit first_watch,
                               input string second, input bit second_watch,
                               input string third = "", input bit third_watch = 1'b0,
                               input string fourth = "", input bit fourth_watch = 1'b0,
                               input string fifth = "", input bit fifth_watch = 1'b0,
                               input string sixth = "", input bit sixth_watch = 1'b0);
    string names [$];
    bit    watches [$];
    string failures;

    names       = '{first, second};
    watches     = '{first_watch, second_watch};
    if (third != "") begin
      names.push_back(third);
      watches.push_back(third_watch);
    end
    if (fourth != "") begin
      names.push_back(fourth);
      watches.push_back(fourth_watch);
    end
    if (fifth != "") begin
      names.push_back(fifth);
      watches.push_back(fifth_watch);
    end
    if (sixth != "") begin
      names.push_back(sixth);
      watches.push_back(sixth_watch);
    end
    failures    = "";
    case_series = 1'b1;
    foreach (names[index]) begin
      failed         = 1'b0;
      deadline       = $realtime + 3_000_000.0;
      sink.interrupt = 1'b1;
      fork
        run_fgb_case(names[index], watches[index], 1'b0);
        wait (failed);
      join_any
      disable fork;
      record_checks_on = 1'b0;

      // The next case's sample 0 must be the first sample after its reset,
      // as in a run of that case alone, because the bit grid and the carrier
      // detector's frames follow sample_index
      source.stop();
      if (failed) begin
        $display("CASE FAIL %s", names[index]);
        failures = {failures, " ", names[index]};
      end else begin
        $display("CASE PASS %s", names[index]);
      end
    end

    if (failures != "")
      $display("BENCH FAIL in case(s)%s", failures);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Run selection and watchdog
  // ------------------------------------------------------------------------

  initial begin
    rst_n            = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    record_checks_on = 1'b0;
    pps_from_test    = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regs";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;

    deadline = 3_000_000.0;

    case (test_name)
      "regs":     test_regs();
      "pps_reset": test_pps_reset();
      "bursts":   test_bursts();
      "timing":   test_timing();
      "workload": test_workload();
      "bist_buffers_resets": test_bist_buffers_resets();
      "message_reset_late":  test_message_reset_late(12);
      "soft_resets": begin
        test_bist_soft_resets(1'b0);
        sink.interrupt = 1'b1;
        test_load_after_front_end_reset(1'b0);
        sink.interrupt = 1'b1;
        test_message_reset_late(12, 1'b0);
        sink.interrupt = 1'b1;
        test_pps_reset();
      end
      "message_reset_early": test_message_reset_late(9);
      "bist_soft_resets":    test_bist_soft_resets();
      "load_after_front_end_reset": test_load_after_front_end_reset();
      // A burst near a channel edge whose lines in other channels take no context,
      // then further draws of overlap_fgb8_draw_2 and of weak_between from sample
      // 600 with its carrier phases drawn
      "isolated":    run_fgb_cases("isolated", 1'b0, "lines_edge", 1'b1,
                                   "overlap_fgb8_draw_3", 1'b0, "overlap_fgb8_draw_4", 1'b0,
                                   "weak_between_draw_1", 1'b0, "weak_between_draw_2", 1'b0);
      // Lone bursts whose first modulated bit may be half carrier on the grid
      "isolated_wide": run_fgb_cases("isolated_wide", 1'b0, "isolated_half_bit", 1'b0,
                                     "overlap_fgb8_draw_5", 1'b0, "overlap_fgb8_draw_6", 1'b0);
      // Bursts whose bit grid only the timing search puts on the message
      "pairs":       run_fgb_cases("pairs", 1'b0, "isolated_off_grid", 1'b0, "grid_steps", 1'b0);
      // Two groups of four bursts 16384 NCO units apart, each group in one sample, a
      // weak burst between two stronger ones whose mixer images must not reach its level,
      // and groups of bursts 16384 NCO units apart that start while others are modulated
      "pairs_wide":  run_fgb_cases("pairs_wide", 1'b0, "groups", 1'b0, "weak_between", 1'b0,
                                   "overlap_fgb8", 1'b0, "overlap_fgb8_draw_1", 1'b0,
                                   "overlap_fgb8_draw_2", 1'b0);
      // The further draws of runs isolated and isolated_wide alone
      "overlap_draws": run_fgb_cases("overlap_fgb8_draw_3", 1'b0, "overlap_fgb8_draw_4", 1'b0,
                                     "overlap_fgb8_draw_5", 1'b0, "overlap_fgb8_draw_6", 1'b0,
                                     "weak_between_draw_1", 1'b0, "weak_between_draw_2", 1'b0);
      // A burst 10.5 dB under a modulated one reported within the latency
      "lines_slow":  run_fgb_cases("lines_slow", 1'b1, "weak_burst", 1'b1);
      // Lone bursts of 8-sample bits starting 1, 2 and 3 samples off the grid
      "lines_quiet": run_fgb_cases("lines_quiet", 1'b1, "isolated_starts", 1'b0);
      "isolated_half_bit": run_fgb_case("isolated_half_bit", 1'b0);
      "isolated_off_grid": run_fgb_case("isolated_off_grid", 1'b0);
      "isolated_starts": run_fgb_case("isolated_starts", 1'b0);
      "groups":      run_fgb_case("groups", 1'b0);
      "lines_edge":  run_fgb_case("lines_edge", 1'b1);
      "weak_burst":  run_fgb_case("weak_burst", 1'b1);
      "weak_burst_slow": run_fgb_case("weak_burst_slow", 1'b0);
      "grid_steps":  run_fgb_case("grid_steps", 1'b0);
      "weak_between": run_fgb_case("weak_between", 1'b0);
      "overlap_fgb8", "overlap_fgb8_draw_1", "overlap_fgb8_draw_2",
      "overlap_fgb8_draw_3", "overlap_fgb8_draw_4", "overlap_fgb8_draw_5", "overlap_fgb8_draw_6",
      "weak_between_draw_1", "weak_between_draw_2":
        run_fgb_case(test_name, 1'b0);
      // Whole messages at 512 and 768-sample bits, run by a probe outside the bench
      "stamp_slow_1", "stamp_slow_2", "stamp_slow_3",
      "weak_record_slow_1", "weak_record_slow_2", "weak_record_slow_3", "weak_record_slow_4",
      "faint_burst_slow_1", "faint_burst_slow_2", "faint_burst_slow_3",
      "weak_under_512", "weak_under_768":
        run_fgb_case(test_name, 1'b0);
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // Each test moves the deadline once it knows the length of its case
  initial begin
    forever begin
      #(10_000.0);
      if ($realtime > deadline)
        fail($sformatf("watchdog at the deadline of test %s", test_name));
    end
  end

endmodule
