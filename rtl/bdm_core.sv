// ---------------------------------------------------------------------------
//  bdm_core.sv       demodulator core, all units inside the pad ring
// ---------------------------------------------------------------------------

module bdm_core
  import bdm_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        smp_clk,
  input  logic        smp_strobe,
  input  logic [11:0] smp_data,
  output logic        msg_clk,
  output logic [15:0] msg_data,
  output logic        msg_valid,
  input  logic        msg_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        pps
);

  // ------------------------------------------------------------------------
  //  Nets
  // ------------------------------------------------------------------------

  // Clocks and resets
  logic        clk_smp_root;
  logic        clk_spi_root;
  logic        clk_msg_root;
  logic        rst_core_n;
  logic        rst_fe_core_n;
  logic        rst_smp_n;
  logic        rst_msg_n;
  logic        rst_spi_n;

  // Registers
  config_t     cfg;
  logic        fe_reset;
  logic        msg_reset;
  logic        spi_write_valid;
  logic [6:0]  spi_write_addr;
  logic [31:0] spi_write_data;
  logic        spi_read_valid;
  logic [6:0]  spi_read_addr;
  logic [31:0] spi_read_data;

  // Memory BIST
  logic        bist_mode;
  logic        intake_enable;
  logic        bist_clear;
  logic        bist_reset;
  logic        bist_start;
  logic        bist_active;
  logic        bist_done;
  logic        bist_pass;
  logic [9:0]  bist_fail_map;
  logic        bist_finished;

  // Sample stream
  logic        sample_valid;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [31:0] sample_index;
  logic [15:0] overrun_count;
  logic        overrun_event;
  logic        overrun_clear;

  // Channelizer and carrier detector
  logic        chan_valid;
  logic [4:0]  chan_index;
  logic signed [15:0] chan_re;
  logic signed [15:0] chan_im;
  logic        history_ready;
  logic        chan_done;
  logic        fgb_detect;
  logic        fgb_ready;
  logic [4:0]  fgb_channel;
  logic signed [15:0] fgb_freq;
  logic [15:0] fgb_level;

  // Search engine
  logic        window_done;
  logic        window_ready;
  logic        sgb_detect;
  logic        sgb_ready;
  logic [31:0] sgb_start_sample;
  logic [15:0] sgb_freq;
  logic [15:0] sgb_level;
  logic [5:0]  search_steps_inc;

  // Allocator and demodulator
  logic        alloc_valid;
  logic        alloc_ready;
  logic        alloc_type;
  logic [3:0]  alloc_context;
  logic [15:0] alloc_freq;
  logic [31:0] alloc_start_sample;
  logic [15:0] alloc_level;
  logic [15:0] context_busy;
  logic        demod_done;
  logic [31:0] pps_count;
  logic [26:0] pps_cycles;
  logic [26:0] pps_period;
  logic        pps_event;
  logic        fgb_message_start;
  logic [4:0]  fgb_message_channel;
  logic        fgb_message_end;
  logic [4:0]  fgb_end_channel;

  // Records and message port
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        drain_valid;
  logic        drain_ready;
  logic [31:0] drain_data;
  logic        drain_flush;
  logic        drain_sent;
  logic        record_count_clear;
  logic        drop_count_clear;
  logic [15:0] record_count;
  logic [15:0] drop_count;
  logic        record_ready;
  logic        record_dropped;
  logic        filling_buffer;
  logic        drain_pending;
  logic [15:0] msg_data_functional;

  // Load monitor
  logic [15:0] load_max;
  logic        load_max_clear;

  // SRAM BIST ports
  logic        w0_bist_en;
  logic        w0_a_bist_men;
  logic [8:0]  w0_a_bist_addr;
  logic [31:0] w0_a_bist_din;
  logic        w0_b_bist_men;
  logic [8:0]  w0_b_bist_addr;
  logic [31:0] w0_rdata;
  logic        w1_bist_en;
  logic        w1_a_bist_men;
  logic [8:0]  w1_a_bist_addr;
  logic [31:0] w1_a_bist_din;
  logic        w1_b_bist_men;
  logic [8:0]  w1_b_bist_addr;
  logic [31:0] w1_rdata;
  logic        w2_bist_en;
  logic        w2_a_bist_men;
  logic [8:0]  w2_a_bist_addr;
  logic [31:0] w2_a_bist_din;
  logic        w2_b_bist_men;
  logic [8:0]  w2_b_bist_addr;
  logic [31:0] w2_rdata;
  logic        w3_bist_en;
  logic        w3_a_bist_men;
  logic [8:0]  w3_a_bist_addr;
  logic [31:0] w3_a_bist_din;
  logic        w3_b_bist_men;
  logic [8:0]  w3_b_bist_addr;
  logic [31:0] w3_rdata;
  logic        h0_bist_en;
  logic        h0_bist_men;
  logic        h0_bist_wen;
  logic        h0_bist_ren;
  logic [7:0]  h0_bist_addr;
  logic [31:0] h0_bist_din;
  logic [31:0] h0_rdata;
  logic        h1_bist_en;
  logic        h1_bist_men;
  logic        h1_bist_wen;
  logic        h1_bist_ren;
  logic [7:0]  h1_bist_addr;
  logic [31:0] h1_bist_din;
  logic [31:0] h1_rdata;
  logic        c0_bist_en;
  logic        c0_bist_men;
  logic        c0_bist_wen;
  logic        c0_bist_ren;
  logic [7:0]  c0_bist_addr;
  logic [63:0] c0_bist_din;
  logic [63:0] c0_rdata;
  logic        c1_bist_en;
  logic        c1_bist_men;
  logic        c1_bist_wen;
  logic        c1_bist_ren;
  logic [7:0]  c1_bist_addr;
  logic [63:0] c1_bist_din;
  logic [63:0] c1_rdata;
  logic        m0_bist_en;
  logic        m0_bist_men;
  logic        m0_bist_wen;
  logic        m0_bist_ren;
  logic [8:0]  m0_bist_addr;
  logic [31:0] m0_bist_din;
  logic [31:0] m0_rdata;
  logic        m1_bist_en;
  logic        m1_bist_men;
  logic        m1_bist_wen;
  logic        m1_bist_ren;
  logic [8:0]  m1_bist_addr;
  logic [31:0] m1_bist_din;
  logic [31:0] m1_rdata;

  // ------------------------------------------------------------------------
  //  Clocks, resets and test
  // ------------------------------------------------------------------------

  bdm_clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .smp_clk       (smp_clk),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .fe_reset      (fe_reset),
    .msg_reset     (msg_reset),
    .bist_reset    (bist_reset),
    .clk_smp_root  (clk_smp_root),
    .clk_spi_root  (clk_spi_root),
    .clk_msg_root  (clk_msg_root),
    .rst_core_n    (rst_core_n),
    .rst_fe_core_n (rst_fe_core_n),
    .rst_smp_n     (rst_smp_n),
    .rst_msg_n     (rst_msg_n),
    .rst_spi_n     (rst_spi_n)
  );

  assign msg_clk = clk_msg_root;

  bdm_scan_mux u_scan_mux (
    .test_mode       (test_mode),
    .functional_data (msg_data_functional),
    .msg_data        (msg_data)
  );

  // ------------------------------------------------------------------------
  //  Sample path
  // ------------------------------------------------------------------------

  bdm_sample_frontend u_frontend (
    .clk_smp       (clk_smp_root),
    .rst_smp_n     (rst_smp_n),
    .smp_strobe    (smp_strobe),
    .smp_data      (smp_data),
    .clk           (clk_core),
    .rst_n         (rst_fe_core_n),
    .rst_core_n    (rst_core_n),
    .intake_enable (intake_enable),
    .overrun_clear (overrun_clear),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_index  (sample_index),
    .overrun_count (overrun_count),
    .overrun_event (overrun_event)
  );

  bdm_channelizer u_channelizer (
    .clk           (clk_core),
    .rst_n         (rst_fe_core_n),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .chan_valid    (chan_valid),
    .chan_index    (chan_index),
    .chan_re       (chan_re),
    .chan_im       (chan_im),
    .history_ready (history_ready),
    .chan_done     (chan_done),
    .h0_bist_en    (h0_bist_en),
    .h0_bist_men   (h0_bist_men),
    .h0_bist_wen   (h0_bist_wen),
    .h0_bist_ren   (h0_bist_ren),
    .h0_bist_addr  (h0_bist_addr),
    .h0_bist_din   (h0_bist_din),
    .h0_rdata      (h0_rdata),
    .h1_bist_en    (h1_bist_en),
    .h1_bist_men   (h1_bist_men),
    .h1_bist_wen   (h1_bist_wen),
    .h1_bist_ren   (h1_bist_ren),
    .h1_bist_addr  (h1_bist_addr),
    .h1_bist_din   (h1_bist_din),
    .h1_rdata      (h1_rdata)
  );

  bdm_carrier_detector u_carrier (
    .clk                 (clk_core),
    .rst_n               (rst_fe_core_n),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .history_ready       (history_ready),
    .fgb_message_start   (fgb_message_start),
    .fgb_message_channel (fgb_message_channel),
    .fgb_message_end     (fgb_message_end),
    .fgb_end_channel     (fgb_end_channel),
    .fgb_ready           (fgb_ready),
    .chan_valid          (chan_valid),
    .chan_index          (chan_index),
    .chan_re             (chan_re),
    .chan_im             (chan_im),
    .fgb_detect          (fgb_detect),
    .fgb_channel         (fgb_channel),
    .fgb_freq            (fgb_freq),
    .fgb_level           (fgb_level)
  );

  bdm_search_engine #(
    .LANES (LANES)
  ) u_search (
    .clk              (clk_core),
    .rst_n            (rst_fe_core_n),
    .rst_core_n       (rst_core_n),
    .cfg              (cfg),
    .bist_mode        (bist_mode),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .window_done      (window_done),
    .window_ready     (window_ready),
    .sgb_detect       (sgb_detect),
    .sgb_ready        (sgb_ready),
    .sgb_start_sample (sgb_start_sample),
    .sgb_freq         (sgb_freq),
    .sgb_level        (sgb_level),
    .search_steps_inc (search_steps_inc),
    .w0_bist_en       (w0_bist_en),
    .w0_a_bist_men    (w0_a_bist_men),
    .w0_a_bist_addr   (w0_a_bist_addr),
    .w0_a_bist_din    (w0_a_bist_din),
    .w0_b_bist_men    (w0_b_bist_men),
    .w0_b_bist_addr   (w0_b_bist_addr),
    .w0_rdata         (w0_rdata),
    .w1_bist_en       (w1_bist_en),
    .w1_a_bist_men    (w1_a_bist_men),
    .w1_a_bist_addr   (w1_a_bist_addr),
    .w1_a_bist_din    (w1_a_bist_din),
    .w1_b_bist_men    (w1_b_bist_men),
    .w1_b_bist_addr   (w1_b_bist_addr),
    .w1_rdata         (w1_rdata),
    .w2_bist_en       (w2_bist_en),
    .w2_a_bist_men    (w2_a_bist_men),
    .w2_a_bist_addr   (w2_a_bist_addr),
    .w2_a_bist_din    (w2_a_bist_din),
    .w2_b_bist_men    (w2_b_bist_men),
    .w2_b_bist_addr   (w2_b_bist_addr),
    .w2_rdata         (w2_rdata),
    .w3_bist_en       (w3_bist_en),
    .w3_a_bist_men    (w3_a_bist_men),
    .w3_a_bist_addr   (w3_a_bist_addr),
    .w3_a_bist_din    (w3_a_bist_din),
    .w3_b_bist_men    (w3_b_bist_men),
    .w3_b_bist_addr   (w3_b_bist_addr),
    .w3_rdata         (w3_rdata)
  );

  // ------------------------------------------------------------------------
  //  Bursts
  // ------------------------------------------------------------------------

  bdm_burst_allocator u_allocator (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .cfg                (cfg),
    .bist_mode          (bist_mode),
    .fgb_detect         (fgb_detect),
    .fgb_channel        (fgb_channel),
    .fgb_freq           (fgb_freq),
    .fgb_level          (fgb_level),
    .fgb_ready          (fgb_ready),
    .sgb_detect         (sgb_detect),
    .sgb_ready          (sgb_ready),
    .sgb_start_sample   (sgb_start_sample),
    .sgb_freq           (sgb_freq),
    .sgb_level          (sgb_level),
    .context_busy       (context_busy),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_type         (alloc_type),
    .alloc_context      (alloc_context),
    .alloc_freq         (alloc_freq),
    .alloc_start_sample (alloc_start_sample),
    .alloc_level        (alloc_level)
  );

  bdm_timebase u_timebase (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .pps        (pps),
    .pps_count  (pps_count),
    .pps_cycles (pps_cycles),
    .pps_period (pps_period),
    .pps_event  (pps_event)
  );

  bdm_demodulator u_demod (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .cfg                 (cfg),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_index        (sample_index),
    .pps_count           (pps_count),
    .pps_cycles          (pps_cycles),
    .pps_period          (pps_period),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_type          (alloc_type),
    .alloc_context       (alloc_context),
    .alloc_freq          (alloc_freq),
    .alloc_start_sample  (alloc_start_sample),
    .alloc_level         (alloc_level),
    .context_busy        (context_busy),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .demod_done          (demod_done),
    .fgb_message_start   (fgb_message_start),
    .fgb_message_channel (fgb_message_channel),
    .fgb_message_end     (fgb_message_end),
    .fgb_end_channel     (fgb_end_channel),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .c0_bist_en          (c0_bist_en),
    .c0_bist_men         (c0_bist_men),
    .c0_bist_wen         (c0_bist_wen),
    .c0_bist_ren         (c0_bist_ren),
    .c0_bist_addr        (c0_bist_addr),
    .c0_bist_din         (c0_bist_din),
    .c0_rdata            (c0_rdata),
    .c1_bist_en          (c1_bist_en),
    .c1_bist_men         (c1_bist_men),
    .c1_bist_wen         (c1_bist_wen),
    .c1_bist_ren         (c1_bist_ren),
    .c1_bist_addr        (c1_bist_addr),
    .c1_bist_din         (c1_bist_din),
    .c1_rdata            (c1_rdata)
  );

  // ------------------------------------------------------------------------
  //  Messages
  // ------------------------------------------------------------------------

  bdm_message_unit u_message (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .cfg                (cfg),
    .bist_mode          (bist_mode),
    .bist_clear         (bist_clear),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_data         (drain_data),
    .drain_flush        (drain_flush),
    .drain_sent         (drain_sent),
    .record_count_clear (record_count_clear),
    .drop_count_clear   (drop_count_clear),
    .record_count       (record_count),
    .drop_count         (drop_count),
    .record_ready       (record_ready),
    .record_dropped     (record_dropped),
    .filling_buffer     (filling_buffer),
    .drain_pending      (drain_pending),
    .m0_bist_en         (m0_bist_en),
    .m0_bist_men        (m0_bist_men),
    .m0_bist_wen        (m0_bist_wen),
    .m0_bist_ren        (m0_bist_ren),
    .m0_bist_addr       (m0_bist_addr),
    .m0_bist_din        (m0_bist_din),
    .m0_rdata           (m0_rdata),
    .m1_bist_en         (m1_bist_en),
    .m1_bist_men        (m1_bist_men),
    .m1_bist_wen        (m1_bist_wen),
    .m1_bist_ren        (m1_bist_ren),
    .m1_bist_addr       (m1_bist_addr),
    .m1_bist_din        (m1_bist_din),
    .m1_rdata           (m1_rdata)
  );

  bdm_message_port u_msgport (
    .clk         (clk_core),
    .clk_msg     (clk_msg_root),
    .rst_msg_n   (rst_msg_n),
    .bist_mode   (bist_mode),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_flush (drain_flush),
    .drain_sent (drain_sent),
    .msg_data    (msg_data_functional),
    .msg_valid   (msg_valid),
    .msg_ready   (msg_ready)
  );

  // ------------------------------------------------------------------------
  //  Control
  // ------------------------------------------------------------------------

  bdm_spi_port u_spi (
    .clk_spi     (clk_spi_root),
    .rst_spi_n   (rst_spi_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .write_valid (spi_write_valid),
    .write_addr  (spi_write_addr),
    .write_data  (spi_write_data),
    .read_valid  (spi_read_valid),
    .read_addr   (spi_read_addr),
    .read_data   (spi_read_data)
  );

  bdm_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .write_valid        (spi_write_valid),
    .write_addr         (spi_write_addr),
    .write_data         (spi_write_data),
    .read_valid         (spi_read_valid),
    .read_addr          (spi_read_addr),
    .read_data          (spi_read_data),
    .cfg                (cfg),
    .fe_reset           (fe_reset),
    .msg_reset          (msg_reset),
    .rst_fe_core_n      (rst_fe_core_n),
    .rst_msg_n          (rst_msg_n),
    .window_ready       (window_ready),
    .history_ready      (history_ready),
    .filling_buffer     (filling_buffer),
    .drain_pending      (drain_pending),
    .context_busy       (context_busy),
    .pps_count          (pps_count),
    .pps_cycles         (pps_cycles),
    .record_ready       (record_ready),
    .record_dropped     (record_dropped),
    .overrun_event      (overrun_event),
    .pps_event          (pps_event),
    .irq                (irq),
    .search_steps_inc   (search_steps_inc),
    .load_max           (load_max),
    .load_max_clear     (load_max_clear),
    .overrun_count      (overrun_count),
    .overrun_clear      (overrun_clear),
    .drop_count         (drop_count),
    .drop_count_clear   (drop_count_clear),
    .record_count       (record_count),
    .record_count_clear (record_count_clear),
    .bist_start         (bist_start),
    .bist_active        (bist_active),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_map      (bist_fail_map),
    .bist_finished      (bist_finished)
  );

  bdm_load_monitor u_load_monitor (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .rst_fe_n       (rst_fe_core_n),
    .sample_valid   (sample_valid),
    .window_done    (window_done),
    .chan_done      (chan_done),
    .demod_done     (demod_done),
    .load_max_clear (load_max_clear),
    .load_max       (load_max)
  );

  bdm_mbist u_mbist (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .start          (bist_start),
    .active         (bist_active),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail_map       (bist_fail_map),
    .finished       (bist_finished),
    .bist_mode      (bist_mode),
    .intake_enable  (intake_enable),
    .bist_clear     (bist_clear),
    .bist_reset     (bist_reset),
    .w0_bist_en     (w0_bist_en),
    .w0_a_bist_men  (w0_a_bist_men),
    .w0_a_bist_addr (w0_a_bist_addr),
    .w0_a_bist_din  (w0_a_bist_din),
    .w0_b_bist_men  (w0_b_bist_men),
    .w0_b_bist_addr (w0_b_bist_addr),
    .w0_rdata       (w0_rdata),
    .w1_bist_en     (w1_bist_en),
    .w1_a_bist_men  (w1_a_bist_men),
    .w1_a_bist_addr (w1_a_bist_addr),
    .w1_a_bist_din  (w1_a_bist_din),
    .w1_b_bist_men  (w1_b_bist_men),
    .w1_b_bist_addr (w1_b_bist_addr),
    .w1_rdata       (w1_rdata),
    .w2_bist_en     (w2_bist_en),
    .w2_a_bist_men  (w2_a_bist_men),
    .w2_a_bist_addr (w2_a_bist_addr),
    .w2_a_bist_din  (w2_a_bist_din),
    .w2_b_bist_men  (w2_b_bist_men),
    .w2_b_bist_addr (w2_b_bist_addr),
    .w2_rdata       (w2_rdata),
    .w3_bist_en     (w3_bist_en),
    .w3_a_bist_men  (w3_a_bist_men),
    .w3_a_bist_addr (w3_a_bist_addr),
    .w3_a_bist_din  (w3_a_bist_din),
    .w3_b_bist_men  (w3_b_bist_men),
    .w3_b_bist_addr (w3_b_bist_addr),
    .w3_rdata       (w3_rdata),
    .h0_bist_en     (h0_bist_en),
    .h0_bist_men    (h0_bist_men),
    .h0_bist_wen    (h0_bist_wen),
    .h0_bist_ren    (h0_bist_ren),
    .h0_bist_addr   (h0_bist_addr),
    .h0_bist_din    (h0_bist_din),
    .h0_rdata       (h0_rdata),
    .h1_bist_en     (h1_bist_en),
    .h1_bist_men    (h1_bist_men),
    .h1_bist_wen    (h1_bist_wen),
    .h1_bist_ren    (h1_bist_ren),
    .h1_bist_addr   (h1_bist_addr),
    .h1_bist_din    (h1_bist_din),
    .h1_rdata       (h1_rdata),
    .c0_bist_en     (c0_bist_en),
    .c0_bist_men    (c0_bist_men),
    .c0_bist_wen    (c0_bist_wen),
    .c0_bist_ren    (c0_bist_ren),
    .c0_bist_addr   (c0_bist_addr),
    .c0_bist_din    (c0_bist_din),
    .c0_rdata       (c0_rdata),
    .c1_bist_en     (c1_bist_en),
    .c1_bist_men    (c1_bist_men),
    .c1_bist_wen    (c1_bist_wen),
    .c1_bist_ren    (c1_bist_ren),
    .c1_bist_addr   (c1_bist_addr),
    .c1_bist_din    (c1_bist_din),
    .c1_rdata       (c1_rdata),
    .m0_bist_en     (m0_bist_en),
    .m0_bist_men    (m0_bist_men),
    .m0_bist_wen    (m0_bist_wen),
    .m0_bist_ren    (m0_bist_ren),
    .m0_bist_addr   (m0_bist_addr),
    .m0_bist_din    (m0_bist_din),
    .m0_rdata       (m0_rdata),
    .m1_bist_en     (m1_bist_en),
    .m1_bist_men    (m1_bist_men),
    .m1_bist_wen    (m1_bist_wen),
    .m1_bist_ren    (m1_bist_ren),
    .m1_bist_addr   (m1_bist_addr),
    .m1_bist_din    (m1_bist_din),
    .m1_rdata       (m1_rdata)
  );

endmodule
