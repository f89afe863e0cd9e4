// ---------------------------------------------------------------
// pixel_capture.sv : camera capture, framing checks and padding
// ---------------------------------------------------------------

module pixel_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_frame,
  input  logic        pix_line,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,

  input  logic        ctrl_enable,
  input  logic        camera_hold,
  input  logic        settings_index,

  output logic        frame_accepted,
  output logic        frame_refused,
  output logic        frame_error,
  output logic        extra_line,
  output logic        framer_idle,

  output logic        pair_valid,
  output logic [23:0] pair_data,
  output logic [5:0]  pair_index,
  output logic [6:0]  pair_line,

  output logic        row_tag_valid,
  output logic [11:0] row_tag_frame,
  output logic        row_tag_bad,
  output logic        row_tag_settings
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] PAD     = 2'd2;

  localparam logic [6:0] LINE_PERIOD = 7'd72;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------

  logic        pin_frame;
  logic        pin_line;
  logic        pin_valid;
  logic [23:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_frame <= 1'b0;
      pin_line  <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      pin_frame <= pix_frame;
      pin_line  <= pix_line;
      pin_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
  end

  // ---------------------------------------------------------------
  // Edge detection
  // ---------------------------------------------------------------

  // The previous levels reset high and edges wait for the first real
  // sample, so a frame or line already running at reset release gives no
  // rising edge and is ignored until it ends. The strobe pin registers
  // themselves reset low to keep every gate out of the capture path.
  logic prev_frame;
  logic prev_line;
  logic sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled    <= 1'b0;
      prev_frame <= 1'b1;
      prev_line  <= 1'b1;
    end else begin
      sampled    <= 1'b1;
      prev_frame <= sampled ? pin_frame : 1'b1;
      prev_line  <= sampled ? pin_line : 1'b1;
    end
  end

  logic frame_rise;
  logic frame_fall;
  logic line_rise;
  logic line_fall;
  logic take;

  assign frame_rise = sampled & pin_frame & ~prev_frame;
  assign frame_fall = sampled & ~pin_frame & prev_frame;
  assign line_rise  = sampled & pin_line & ~prev_line;
  assign line_fall  = sampled & ~pin_line & prev_line;
  assign take       = pin_valid & pin_line & pin_frame;

  // ---------------------------------------------------------------
  // Framer state
  // ---------------------------------------------------------------

  logic [1:0]  state;
  logic [7:0]  line_count;
  logic        line_open;
  logic [6:0]  pair_count;
  logic [6:0]  since_start;
  logic        extra_seen;
  logic        filling;
  logic [6:0]  fill_line;
  logic [5:0]  fill_pair;
  logic [7:0]  zero_line;
  logic [11:0] frame_count;
  logic [11:0] frame_number;
  logic [1:0]  accept_delay;
  logic        frame_settings;

  logic [1:0]  state_next;
  logic [7:0]  line_count_next;
  logic        line_open_next;
  logic [6:0]  pair_count_next;
  logic        start_line;
  logic        extra_seen_next;
  logic        filling_next;
  logic [6:0]  fill_line_next;
  logic [5:0]  fill_pair_next;
  logic [7:0]  zero_line_next;
  logic        accept_now;
  logic        refuse_now;
  logic        error_now;
  logic        extra_now;
  logic        out_valid_next;
  logic [23:0] out_data_next;
  logic [5:0]  out_index_next;
  logic [6:0]  out_line_next;
  logic        tag_now;
  logic        tag_bad_now;

  logic        receiving;
  logic [7:0]  lines;
  logic        open;
  logic [6:0]  count;
  logic [6:0]  current_line;
  logic        spacing_ok;
  logic        pad_tail;
  logic        pad_over;
  logic        starting;
  logic        hold_start;
  logic        start_pending;

  // The padding ends when a line start is legal again, 72 cycles after
  // the last generated line start. A frame start after the last
  // generated pair is held until then and accepted, unless its first
  // line starts earlier, when it is refused.
  assign pad_tail     = (state == PAD) & ~filling & (zero_line == 8'd128);
  assign pad_over     = pad_tail & spacing_ok;
  assign starting     = frame_rise | start_pending;
  assign hold_start   = pad_tail & ~spacing_ok & starting & ~line_rise & pin_frame;
  assign accept_now   = ctrl_enable & ~camera_hold &
                        (((state == IDLE) & frame_rise) | (pad_over & starting & pin_frame));
  assign refuse_now   = starting & ~accept_now & ~hold_start;
  assign receiving    = (state == RECEIVE) | accept_now;
  assign lines        = accept_now ? 8'd0 : line_count;
  assign open         = accept_now ? 1'b0 : line_open;
  assign count        = accept_now ? 7'd0 : pair_count;
  assign current_line = lines[6:0] - 7'd1;
  assign spacing_ok   = (since_start == LINE_PERIOD);

  always_comb begin
    state_next      = state;
    line_count_next = lines;
    line_open_next  = open;
    pair_count_next = count;
    start_line      = 1'b0;
    extra_seen_next = accept_now ? 1'b0 : extra_seen;
    filling_next    = filling;
    fill_line_next  = fill_line;
    fill_pair_next  = fill_pair;
    zero_line_next  = zero_line;
    error_now       = 1'b0;
    extra_now       = 1'b0;
    out_valid_next  = 1'b0;
    out_data_next   = '0;
    out_index_next  = '0;
    out_line_next   = '0;
    tag_now         = 1'b0;
    tag_bad_now     = 1'b0;

    if (receiving) begin
      state_next = RECEIVE;

      // Frame end, complete or short
      if (frame_fall) begin
        if (open & count[6] & (current_line[4:0] == 5'd31)) begin
          tag_now = 1'b1;
        end
        if ((lines == 8'd128) & (~open | count[6])) begin
          state_next = IDLE;
        end else begin
          error_now      = 1'b1;
          state_next     = PAD;
          filling_next   = open & ~count[6];
          fill_line_next = current_line;
          fill_pair_next = count[5:0];
          zero_line_next = lines;
        end
        line_open_next = 1'b0;

      // Line end, complete or short
      end else if (line_fall & open) begin
        line_open_next = 1'b0;
        if (count[6]) begin
          tag_now = (current_line[4:0] == 5'd31);
        end else begin
          error_now      = 1'b1;
          state_next     = PAD;
          filling_next   = 1'b1;
          fill_line_next = current_line;
          fill_pair_next = count[5:0];
          zero_line_next = lines;
        end

      end else begin
        // Line start, early line or extra line
        if (line_rise) begin
          if (lines == 8'd128) begin
            extra_now       = ~extra_seen;
            extra_seen_next = 1'b1;
          end else if (!spacing_ok) begin
            error_now      = 1'b1;
            state_next     = PAD;
            filling_next   = 1'b0;
            zero_line_next = lines;
          end else begin
            start_line      = 1'b1;
            line_count_next = lines + 8'd1;
            line_open_next  = 1'b1;
            pair_count_next = 7'd0;
          end
        end

        // Pair, or a 65th pair
        if (take & (open | start_line)) begin
          if (start_line | ~count[6]) begin
            out_valid_next  = 1'b1;
            out_data_next   = pin_data;
            out_index_next  = start_line ? 6'd0 : count[5:0];
            out_line_next   = start_line ? lines[6:0] : current_line;
            pair_count_next = start_line ? 7'd1 : count + 7'd1;
          end else begin
            error_now      = 1'b1;
            state_next     = PAD;
            filling_next   = 1'b0;
            zero_line_next = lines;
            line_open_next = 1'b0;
            tag_now        = (current_line[4:0] == 5'd31);
            tag_bad_now    = 1'b1;
          end
        end
      end

      // A zero line already due starts in the cycle of the error
      if ((state_next == PAD) && !filling_next && spacing_ok && (zero_line_next != 8'd128)) begin
        start_line     = 1'b1;
        out_valid_next = 1'b1;
        out_index_next = 6'd0;
        out_line_next  = zero_line_next[6:0];
        filling_next   = 1'b1;
        fill_line_next = zero_line_next[6:0];
        fill_pair_next = 6'd1;
        zero_line_next = zero_line_next + 8'd1;
      end

    // Zero pairs and zero lines after a framing error
    end else if (state == PAD) begin
      if (filling) begin
        out_valid_next = 1'b1;
        out_index_next = fill_pair;
        out_line_next  = fill_line;
        fill_pair_next = fill_pair + 6'd1;
        if (fill_pair == 6'd63) begin
          filling_next = 1'b0;
          tag_now      = (fill_line[4:0] == 5'd31);
          tag_bad_now  = 1'b1;
        end
      end else if (zero_line == 8'd128) begin
        // The padding ends once a line start is legal again
        if (spacing_ok) begin
          state_next = IDLE;
        end
      end else if (spacing_ok) begin
        start_line     = 1'b1;
        out_valid_next = 1'b1;
        out_index_next = 6'd0;
        out_line_next  = zero_line[6:0];
        filling_next   = 1'b1;
        fill_line_next = zero_line[6:0];
        fill_pair_next = 6'd1;
        zero_line_next = zero_line + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      line_count <= '0;
      line_open  <= 1'b0;
      pair_count <= '0;
      extra_seen <= 1'b0;
      filling    <= 1'b0;
      fill_line  <= '0;
      fill_pair  <= '0;
      zero_line  <= '0;
    end else begin
      state      <= state_next;
      line_count <= line_count_next;
      line_open  <= line_open_next;
      pair_count <= pair_count_next;
      extra_seen <= extra_seen_next;
      filling    <= filling_next;
      fill_line  <= fill_line_next;
      fill_pair  <= fill_pair_next;
      zero_line  <= zero_line_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= hold_start;
    end
  end

  // Line spacing, kept across frames for the first line's check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= LINE_PERIOD;
    end else if (start_line) begin
      since_start <= 7'd1;
    end else if (!spacing_ok) begin
      since_start <= since_start + 7'd1;
    end
  end

  // ---------------------------------------------------------------
  // Frame number and settings index
  // ---------------------------------------------------------------

  // The committed set changes on the cycle after frame_accepted, so the
  // index is sampled two cycles after the accept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count    <= '0;
      frame_number   <= '0;
      accept_delay   <= '0;
      frame_settings <= 1'b0;
    end else begin
      accept_delay <= {accept_delay[0], accept_now};
      if (accept_now) begin
        frame_number <= frame_count;
        frame_count  <= frame_count + 12'd1;
      end
      if (accept_delay[1]) begin
        frame_settings <= settings_index;
      end
    end
  end

  // ---------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      pair_index     <= '0;
      pair_line      <= '0;
      frame_accepted <= 1'b0;
      frame_refused  <= 1'b0;
      frame_error    <= 1'b0;
      extra_line     <= 1'b0;
      framer_idle    <= 1'b0;
      row_tag_valid  <= 1'b0;
      row_tag_bad    <= 1'b0;
    end else begin
      pair_valid     <= out_valid_next;
      frame_accepted <= accept_now;
      frame_refused  <= refuse_now;
      frame_error    <= error_now | extra_now;
      extra_line     <= extra_now;
      framer_idle    <= (state_next == IDLE);
      row_tag_valid  <= tag_now;
      if (out_valid_next) begin
        pair_index <= out_index_next;
        pair_line  <= out_line_next;
      end
      if (tag_now) begin
        row_tag_bad <= tag_bad_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid_next) begin
      pair_data <= out_data_next;
    end
  end

  assign row_tag_frame    = frame_number;
  assign row_tag_settings = frame_settings;

endmodule
