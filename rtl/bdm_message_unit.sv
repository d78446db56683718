// ---------------------------------------------------------------------------
//  bdm_message_unit.sv       BCH check and ping-pong message buffers
// ---------------------------------------------------------------------------

module bdm_message_unit
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,
  input  logic        bist_mode,
  input  logic        bist_clear,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_data,
  input  logic        rec_last,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [31:0] drain_data,
  input  logic        drain_flush,
  input  logic        drain_sent,

  input  logic        record_count_clear,
  input  logic        drop_count_clear,
  output logic [15:0] record_count,
  output logic [15:0] drop_count,
  output logic        record_ready,
  output logic        record_dropped,
  output logic        filling_buffer,
  output logic        drain_pending,

  input  logic        m0_bist_en,
  input  logic        m0_bist_men,
  input  logic        m0_bist_wen,
  input  logic        m0_bist_ren,
  input  logic [8:0]  m0_bist_addr,
  input  logic [31:0] m0_bist_din,
  output logic [31:0] m0_rdata,

  input  logic        m1_bist_en,
  input  logic        m1_bist_men,
  input  logic        m1_bist_wen,
  input  logic        m1_bist_ren,
  input  logic [8:0]  m1_bist_addr,
  input  logic [31:0] m1_bist_din,
  output logic [31:0] m1_rdata
);

  // ------------------------------------------------------------------------
  //  Buffer state
  // ------------------------------------------------------------------------

  logic       filling;
  logic [9:0] fill_words;
  logic [9:0] drain_words;
  logic [9:0] drain_pointer;
  logic [9:0] keep_pointer;
  logic [9:0] depth;
  logic       drain_read_done;
  logic       swap;

  // Usable depth, held to 16 .. 512 whatever the register holds
  always_comb begin
    depth = cfg.buffer_depth;
    if (cfg.buffer_depth < 10'd16) begin
      depth = 10'd16;
    end else if (cfg.buffer_depth > 10'd512) begin
      depth = 10'd512;
    end
  end

  assign drain_read_done = (drain_pointer == drain_words);
  assign filling_buffer  = filling;

  // ------------------------------------------------------------------------
  //  Record intake
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_BODY,
    STATE_SHIFT,
    STATE_FINISH,
    STATE_DROP
  } state_t;

  state_t      state;
  logic [8:0]  header;
  logic [4:0]  length;
  logic [4:0]  word_index;
  logic        header_last;
  logic        body_last;
  logic [31:0] message_word;
  logic [2:0]  nibble;
  logic [8:0]  bit_position;
  logic        accept;
  logic        fits;
  logic        write_pending;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  assign swap      = ((state == STATE_IDLE) || (state == STATE_DECIDE)) & ~write_pending
                   & drain_read_done & (fill_words != 10'd0) & ~drain_flush & ~bist_mode;
  assign rec_ready = ~bist_mode & (((state == STATE_IDLE) & ~swap) | (state == STATE_BODY) | (state == STATE_DROP));
  assign accept    = rec_valid & rec_ready;
  assign fits      = (11'(fill_words) + 11'(length)) <= 11'(depth);

  // Record length from W0, at least the header word and at most 16
  logic [4:0] length_from_header;

  always_comb begin
    length_from_header = 5'(rec_data[7:0]);
    if (rec_data[7:0] == 8'd0) begin
      length_from_header = 5'd1;
    end else if (rec_data[7:0] > 8'd16) begin
      length_from_header = 5'd16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      header       <= '0;
      length       <= '0;
      word_index   <= '0;
      header_last  <= 1'b0;
      body_last    <= 1'b0;
      nibble       <= '0;
      bit_position <= '0;
    end else if (bist_clear) begin
      state <= STATE_IDLE;
    end else begin
      unique case (state)
        STATE_IDLE : begin
          if (accept) begin
            state        <= STATE_DECIDE;
            header       <= rec_data[31:23];
            length       <= length_from_header;
            header_last  <= rec_last;
            word_index   <= 5'd1;
            bit_position <= '0;
          end
        end
        STATE_DECIDE : begin
          if (fits) begin
            state <= header_last ? STATE_FINISH : STATE_BODY;
          end else if (!drain_read_done) begin
            state <= header_last ? STATE_IDLE : STATE_DROP;
          end
        end
        STATE_BODY : begin
          if (accept) begin
            body_last <= rec_last;
            if (word_index != 5'd31) begin
              word_index <= word_index + 5'd1;
            end
            if (word_index >= 5'd4) begin
              state  <= STATE_SHIFT;
              nibble <= '0;
            end else if (rec_last) begin
              state <= STATE_FINISH;
            end
          end
        end
        STATE_SHIFT : begin
          nibble <= nibble + 3'd1;
          if (bit_position != 9'd256) begin
            bit_position <= bit_position + 9'd4;
          end
          if (nibble == 3'd7) begin
            state <= body_last ? STATE_FINISH : STATE_BODY;
          end
        end
        STATE_FINISH : begin
          state <= STATE_IDLE;
        end
        STATE_DROP : begin
          if (accept && rec_last) begin
            state <= STATE_IDLE;
          end
        end
        default : begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // The word register follows rec_data outside the shift, which keeps its
  // load enable to one decoded state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_word <= '0;
    end else if (state == STATE_SHIFT) begin
      message_word <= {message_word[27:0], 4'd0};
    end else begin
      message_word <= rec_data;
    end
  end

  // ------------------------------------------------------------------------
  //  BCH checks
  // ------------------------------------------------------------------------
  //  Message bit p of the record is FGB bit 25 + p or SGB bit 1 + p.
  //  FGB BCH(82,61) covers p 0..81, BCH(38,26) p 82..119 (long messages),
  //  SGB BCH(250,202) p 0..249.

  logic [3:0] beacon_type;
  logic       is_short;
  logic       is_long;
  logic       is_sgb;
  logic       shifting;
  logic [3:0] bits_first;
  logic [3:0] bits_second;
  logic [3:0] bits_sgb;
  logic       first_zero;
  logic       second_zero;
  logic       sgb_zero;
  logic       clear_checks;

  assign beacon_type  = header[8:5];
  assign is_short     = (beacon_type == TYPE_FGB_SHORT);
  assign is_long      = (beacon_type == TYPE_FGB_LONG);
  assign is_sgb       = (beacon_type == TYPE_SGB);
  assign shifting     = (state == STATE_SHIFT);
  assign clear_checks = (state == STATE_IDLE);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0] position;
      position         = bit_position + 9'(3 - i);
      bits_first[i]  = message_word[28+i] & (position < 9'd82);
      bits_second[i] = message_word[28+i] & (position >= 9'd82) & (position < 9'd120);
      bits_sgb[i]    = message_word[28+i] & (position < 9'd250);
    end
  end

  bdm_bch_check #(
    .DEGREE    (21),
    .GENERATOR (21'h06D9E3)
  ) u_bch_first (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_checks),
    .shift          (shifting),
    .bits           (bits_first),
    .remainder_zero (first_zero)
  );

  bdm_bch_check #(
    .DEGREE    (12),
    .GENERATOR (12'h539)
  ) u_bch_second (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_checks),
    .shift          (shifting),
    .bits           (bits_second),
    .remainder_zero (second_zero)
  );

  bdm_bch_check #(
    .DEGREE    (48),
    .GENERATOR (48'hC7EB85DF3C97)
  ) u_bch_sgb (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_checks),
    .shift          (shifting),
    .bits           (bits_sgb),
    .remainder_zero (sgb_zero)
  );

  // Status bits of W0, valid only when every protected bit has arrived
  logic        frame_ok;
  logic        first_ok;
  logic        second_ok;
  logic [4:0]  stored_words;
  logic [31:0] header_final;

  assign frame_ok     = is_sgb | header[0];
  assign first_ok     = is_sgb ? (sgb_zero & (bit_position >= 9'd250))
                               : ((is_short | is_long) & first_zero & (bit_position >= 9'd82));
  assign second_ok    = is_long & second_zero & (bit_position >= 9'd120);
  assign stored_words = (word_index > length) ? length : word_index;
  assign header_final = {header[8:1], frame_ok, first_ok, second_ok, 13'd0, 3'd0, stored_words};

  // ------------------------------------------------------------------------
  //  Buffer writes
  // ------------------------------------------------------------------------
  //  Words 1 onwards are written as they arrive, W0 last with its status.
  //  Words past the length in W0 are dropped.

  logic [8:0] record_base;

  assign record_base = fill_words[8:0];

  // Data and address load every cycle; only write_pending waits for accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_pending <= ((state == STATE_BODY) & accept & (word_index < length)) | (state == STATE_FINISH);
      write_address <= (state == STATE_FINISH) ? record_base : record_base + 9'(word_index);
      write_data    <= (state == STATE_FINISH) ? header_final : rec_data;
    end
  end

  // ------------------------------------------------------------------------
  //  Buffer bookkeeping
  // ------------------------------------------------------------------------

  logic read_issue;
  logic commit;

  assign commit = (state == STATE_FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling       <= 1'b0;
      fill_words    <= '0;
      drain_words   <= '0;
      drain_pointer <= '0;
    end else if (bist_clear) begin
      fill_words    <= '0;
      drain_words   <= '0;
      drain_pointer <= '0;
    end else begin
      if (swap) begin
        filling       <= ~filling;
        fill_words    <= '0;
        drain_words   <= fill_words;
        drain_pointer <= '0;
      end else if (commit) begin
        fill_words <= fill_words + 10'(stored_words);
      end
      if (drain_flush) begin
        drain_pointer <= keep_pointer;
      end else if (read_issue) begin
        drain_pointer <= drain_pointer + 10'd1;
      end
    end
  end

  // Events and counts; the counts follow the registered events, a cycle later
  logic drop_decided;

  assign drop_decided = (state == STATE_DECIDE) & ~fits & ~drain_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready   <= 1'b0;
      record_dropped <= 1'b0;
      record_count   <= '0;
      drop_count     <= '0;
    end else begin
      record_ready   <= commit;
      record_dropped <= drop_decided;
      if (record_count_clear) begin
        record_count <= {15'd0, record_ready};
      end else if (record_ready && record_count != 16'hFFFF) begin
        record_count <= record_count + 16'd1;
      end
      if (drop_count_clear) begin
        drop_count <= {15'd0, record_dropped};
      end else if (record_dropped && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Drain
  // ------------------------------------------------------------------------
  //  One word at a time: a read is issued when neither the output register
  //  nor a read in flight holds a word. Each read remembers its bank, since
  //  the buffers may swap while it is in flight.

  logic [1:0] read_flight;
  logic [1:0] read_bank;
  logic       drain_bank;

  assign read_issue = ~drain_valid & (read_flight == 2'b00) & ~drain_read_done
                    & ~drain_flush & ~bist_mode & ~bist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight <= '0;
      read_bank   <= '0;
      drain_bank  <= 1'b0;
      drain_valid <= 1'b0;
      drain_data  <= '0;
    end else if (drain_flush || bist_clear) begin
      read_flight <= '0;
      drain_valid <= 1'b0;
    end else begin
      read_flight <= {read_flight[0], read_issue};
      read_bank   <= {read_bank[0], ~filling};
      if (read_flight[1]) begin
        drain_valid <= 1'b1;
        drain_bank  <= read_bank[1];
        drain_data  <= read_bank[1] ? m1_rdata : m0_rdata;
      end else if (drain_ready) begin
        drain_valid <= 1'b0;
      end
    end
  end

  assign drain_pending = ~drain_read_done | (read_flight != 2'b00) | drain_valid;

  // ------------------------------------------------------------------------
  //  Transferred words
  // ------------------------------------------------------------------------
  //  The port's reset discards the rest of the record in transfer and keeps
  //  every record of which nothing has been transferred. Up to two words read
  //  from the SRAM are not transferred yet: one held by the port and one in
  //  the drain. A word read before a swap belongs to the filling buffer by
  //  then and cannot be read again, but it can only end the record in
  //  transfer, since every record is at least seven words long.

  logic       take;
  logic       take_pending;
  logic       take_bank;
  logic [4:0] take_length;
  logic [4:0] sent_left;
  logic       held_busy;
  logic       held_bank;
  logic       take_old;
  logic       held_old;
  logic [1:0] unsent_new;

  assign take = drain_valid & drain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
      take_bank    <= 1'b0;
      take_length  <= '0;
      sent_left    <= '0;
    end else if (drain_flush || bist_clear) begin
      take_pending <= 1'b0;
      sent_left    <= '0;
    end else begin
      if (drain_sent && take_pending) begin
        sent_left <= (sent_left == 5'd0) ? take_length - 5'd1 : sent_left - 5'd1;
      end
      if (take) begin
        take_pending <= 1'b1;
        take_bank    <= drain_bank;
        take_length  <= drain_data[4:0];
      end else if (drain_sent) begin
        take_pending <= 1'b0;
      end
    end
  end

  assign held_busy = (read_flight != 2'b00) | drain_valid;
  assign held_bank = read_flight[1] ? read_bank[1] : (read_flight[0] ? read_bank[0] : drain_bank);
  assign take_old  = take_pending & (take_bank == filling);
  assign held_old  = held_busy & (held_bank == filling);

  assign unsent_new   = 2'(take_pending & ~take_old) + 2'(held_busy & ~held_old);
  assign keep_pointer = drain_pointer - 10'(unsent_new)
                      + ((take_old | held_old) ? 10'd0 : 10'(sent_left));

  // ------------------------------------------------------------------------
  //  Buffers
  // ------------------------------------------------------------------------

  logic       m0_en;
  logic       m1_en;
  logic       m0_we;
  logic       m1_we;
  logic [8:0] read_address;

  assign read_address = drain_pointer[8:0];
  assign m0_en        = ~bist_mode & (filling ? read_issue : write_pending);
  assign m1_en        = ~bist_mode & (filling ? write_pending : read_issue);
  assign m0_we        = ~filling;
  assign m1_we        = filling;

  bdm_sram_sp #(.DEPTH(512), .WIDTH(32)) u_msgbuf_m0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (m0_en),
    .we        (m0_we),
    .addr      (filling ? read_address : write_address),
    .wdata     (write_data),
    .rdata     (m0_rdata),
    .bist_en   (m0_bist_en),
    .bist_men  (m0_bist_men),
    .bist_wen  (m0_bist_wen),
    .bist_ren  (m0_bist_ren),
    .bist_addr (m0_bist_addr),
    .bist_din  (m0_bist_din)
  );

  bdm_sram_sp #(.DEPTH(512), .WIDTH(32)) u_msgbuf_m1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (m1_en),
    .we        (m1_we),
    .addr      (filling ? write_address : read_address),
    .wdata     (write_data),
    .rdata     (m1_rdata),
    .bist_en   (m1_bist_en),
    .bist_men  (m1_bist_men),
    .bist_wen  (m1_bist_wen),
    .bist_ren  (m1_bist_ren),
    .bist_addr (m1_bist_addr),
    .bist_din  (m1_bist_din)
  );

endmodule
