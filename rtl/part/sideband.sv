// ---------------------------------------------------------------
// sideband.sv : peak search, centroid sums and field recovery
// ---------------------------------------------------------------

module sideband #(
  parameter int TWIDDLE_WIDTH   = 14,
  parameter int SB_READ_LATENCY = 4
) (
  input  logic        clk,
  // Assertions sample the reset as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  // Column pass tap
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic [4:0]  tap_index,
  input  logic [15:0] tap_re,
  input  logic [15:0] tap_im,
  input  logic [4:0]  tap_u,
  input  logic        tap_pair,

  // Window settings
  input  logic [19:0] column_region,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] crop_region,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  crop_carrier,

  // Bank access
  input  logic        column_done,
  input  logic        column_pair,
  output logic        sb_read,
  output logic        sb_read_pair,
  output logic [4:0]  sb_read_v,
  output logic [4:0]  sb_read_u,
  input  logic        sb_read_valid,
  input  logic [15:0] sb_read_re,
  input  logic [15:0] sb_read_im,
  output logic        sb_write,
  output logic        sb_write_pair,
  output logic [4:0]  sb_write_v,
  output logic [4:0]  sb_write_u,
  output logic [15:0] sb_write_re,
  output logic [15:0] sb_write_im,
  input  logic [1:0]  sb_write_busy,
  output logic        sideband_done,

  // Field stream
  output logic        fld_request,
  input  logic        fld_grant,
  output logic        fld_valid,
  output logic        fld_last,
  output logic [31:0] fld_data
);

  // Samples 0 to PREFETCH-1 are held in registers. The stream reads
  // start with the grant and beat 0 leaves two cycles later, so the first
  // read returns just as the held samples run out.
  localparam int PREFETCH = SB_READ_LATENCY - 1;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [2:0] bitrev3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // Bank inside a pair, as the bank controller splits it
  function automatic logic bank_of(input logic [4:0] v);
    return ^(v & 5'b10001);
  endfunction

  // ---------------------------------------------------------------
  // Sequencer state
  // ---------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    LATCH,
    PASS1,
    DRAIN1,
    PASS2,
    DRAIN2,
    REQUEST,
    GRANTED,
    STREAM
  } state_t;

  state_t      state;
  logic        crop_clk;
  logic        latch;
  logic        peak_busy;
  logic [5:0]  read_count;
  logic [5:0]  return_count;
  logic [6:0]  beat;
  logic        crop_pair;
  logic [4:0]  carrier_u;
  logic [4:0]  carrier_v;
  logic [31:0] peak_m;
  logic        dark;
  logic [4:0]  origin_u;
  logic [4:0]  origin_v;
  logic [2:0]  rotate_u;
  logic [2:0]  rotate_v;
  logic [7:0]  row_bank;
  logic [5:0]  delta;
  logic        delta_locked;
  logic        pass_written;
  logic        drained;
  logic        stream_read;

  // ---------------------------------------------------------------
  // Transform output side
  // ---------------------------------------------------------------

  logic        ifft_valid;
  logic        ifft_first;
  logic [2:0]  ifft_index;
  logic [15:0] ifft_re;
  logic [15:0] ifft_im;
  logic [3:0]  ifft_tag;
  logic        ifft_busy;
  logic        ifft_pass;
  logic [2:0]  ifft_block;
  logic [5:0]  ifft_sample;
  logic        first_write;
  logic        last_write;

  assign ifft_pass   = ifft_tag[3];
  assign ifft_block  = ifft_tag[2:0];
  assign ifft_sample = {ifft_block, ifft_index};
  assign first_write = ifft_valid & ~ifft_pass & (ifft_sample == 6'd0);
  assign last_write  = ifft_valid & (ifft_sample == 6'd63);

  // ---------------------------------------------------------------
  // Scratch placement
  // ---------------------------------------------------------------

  // A sideband write waits in the bank's queue while that bank is read,
  // and the queue is two deep. Each write is therefore placed in the bank
  // that the next cycle's read leaves free, or in bank 0 when no read
  // follows. Reads run without gaps inside a pass, so write w of a pass is
  // always followed by read w + delta of the same pass, and the reader of
  // a result finds its bank again from the indices alone.
  // Pass-1 results sit in columns 8 to 15 after the crop origin and
  // pass-2 results in columns 16 to 23, clear of the crop and each other.
  function automatic logic pass1_bank(input logic [5:0] write_index);
    logic [3:0] next_row;
    next_row = 4'(({1'b0, write_index} + {1'b0, delta}) >> 3);
    return next_row[3] ? 1'b0 : ~row_bank[next_row[2:0]];
  endfunction

  function automatic logic pass2_read_bank(input logic [5:0] read_index);
    return pass1_bank({read_index[2:0], bitrev3(read_index[5:3])});
  endfunction

  function automatic logic pass2_bank(input logic [5:0] sample);
    logic [6:0] next_read;
    next_read = {1'b0, sample} + {1'b0, delta};
    return next_read[6] ? 1'b0 : ~pass2_read_bank(next_read[5:0]);
  endfunction

  // ---------------------------------------------------------------
  // Read addresses
  // ---------------------------------------------------------------

  logic [2:0] read_col;
  logic [2:0] read_row;
  logic [4:0] next_row_v;
  logic       write_bank;

  assign read_col    = read_count[2:0] + rotate_u;
  assign read_row    = read_count[5:3] + rotate_v;
  assign next_row_v  = origin_v + {2'b00, 3'(read_row + 3'd1)};
  assign stream_read = ((state == REQUEST) && fld_grant)
                       || (state == GRANTED)
                       || ((state == STREAM) && (read_count != 6'd0));

  always_comb begin
    sb_read      = 1'b0;
    sb_read_pair = crop_pair;
    sb_read_u    = origin_u + {2'b00, read_col};
    sb_read_v    = origin_v + {2'b00, read_row};
    case (state)
      PASS1: begin
        sb_read = 1'b1;
      end
      PASS2: begin
        sb_read   = 1'b1;
        sb_read_u = origin_u + {2'b01, read_count[5:3]};
        sb_read_v = {1'b0, read_count[2:0], pass2_read_bank(read_count)};
      end
      REQUEST, GRANTED, STREAM: begin
        sb_read   = stream_read;
        sb_read_u = origin_u + {2'b10, read_count[5:3]};
        sb_read_v = {1'b0, read_count[2:0], pass2_bank(read_count)};
      end
      default: begin
      end
    endcase
  end

  // Bank left free by the next cycle's read
  always_comb begin
    write_bank = 1'b0;
    if (read_count != 6'd63) begin
      if (state == PASS1) begin
        write_bank = (read_count[2:0] == 3'd7) ? ~bank_of(next_row_v) : ~bank_of(sb_read_v);
      end else if (state == PASS2) begin
        write_bank = ~pass2_read_bank(read_count + 6'd1);
      end
    end
  end

  // ---------------------------------------------------------------
  // Write addresses
  // ---------------------------------------------------------------

  assign sb_write      = ifft_valid;
  assign sb_write_pair = crop_pair;
  assign sb_write_re   = ifft_re;
  assign sb_write_im   = ifft_im;
  assign sb_write_u    = origin_u + (ifft_pass ? {2'b10, ifft_block} : {2'b01, bitrev3(ifft_index)});
  assign sb_write_v    = {1'b0, ifft_pass ? ifft_index : ifft_block, write_bank};

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------

  // A pass ends once its last result has left the bank queues, so the
  // next reader never meets a queued word.
  assign latch   = (state == LATCH) && !peak_busy;
  assign drained = pass_written && !sb_write_busy[crop_pair];

  clock_gate u_crop_gate (
    .clk       (clk),
    .enable    ((state != IDLE) | column_done),
    .test_mode (test_mode),
    .gated_clk (crop_clk)
  );

  always_ff @(posedge crop_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      read_count    <= 6'd0;
      return_count  <= 6'd0;
      beat          <= 7'd0;
      pass_written  <= 1'b0;
      sideband_done <= 1'b0;
    end else begin
      sideband_done <= (state == STREAM) && (beat == 7'd62);

      if (sb_read_valid) begin
        return_count <= return_count + 6'd1;
      end

      if (last_write) begin
        pass_written <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (column_done) begin
            state <= LATCH;
          end
        end
        LATCH: begin
          if (latch) begin
            state        <= PASS1;
            read_count   <= 6'd0;
            return_count <= 6'd0;
            pass_written <= 1'b0;
          end
        end
        PASS1: begin
          read_count <= read_count + 6'd1;
          if (read_count == 6'd63) begin
            state <= DRAIN1;
          end
        end
        DRAIN1: begin
          if (drained) begin
            state        <= PASS2;
            read_count   <= 6'd0;
            return_count <= 6'd0;
            pass_written <= 1'b0;
          end
        end
        PASS2: begin
          read_count <= read_count + 6'd1;
          if (read_count == 6'd63) begin
            state <= DRAIN2;
          end
        end
        DRAIN2: begin
          if (drained) begin
            state      <= REQUEST;
            read_count <= 6'(PREFETCH);
          end
        end
        REQUEST: begin
          if (fld_grant) begin
            state      <= GRANTED;
            read_count <= read_count + 6'd1;
          end
        end
        GRANTED: begin
          state      <= STREAM;
          read_count <= read_count + 6'd1;
          beat       <= 7'd0;
        end
        STREAM: begin
          beat <= beat + 7'd1;
          if (stream_read) begin
            read_count <= read_count + 6'd1;
          end
          if (beat == 7'd68) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Crop settings
  // ---------------------------------------------------------------

  logic [31:0] best_m;
  logic [9:0]  best_key;
  logic        best_seen;
  logic [4:0]  latch_u;
  logic [4:0]  latch_v;

  // The crop settings stay in place from column_done to the end of the
  // stream, so only the peak is copied.
  assign carrier_u = crop_carrier[4:0];
  assign carrier_v = crop_carrier[9:5];

  // A region without a lit bin leaves the peak at its lower corner
  assign latch_u = best_seen ? best_key[4:0] : crop_region[4:0];
  assign latch_v = best_seen ? best_key[9:5] : crop_region[14:10];

  always_ff @(posedge crop_clk or negedge rst_n) begin
    if (!rst_n) begin
      crop_pair <= 1'b0;
      row_bank  <= 8'd0;
    end else if ((state == IDLE) && column_done) begin
      crop_pair <= column_pair;
    end else if ((state == PASS1) && (read_count[2:0] == 3'd0)) begin
      row_bank[read_count[5:3]] <= bank_of(sb_read_v);
    end
  end

  // Peak copy, loaded once per crop through its own gate
  logic latch_clk;

  clock_gate u_latch_gate (
    .clk       (clk),
    .enable    (latch),
    .test_mode (test_mode),
    .gated_clk (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_m   <= 32'd0;
      dark     <= 1'b0;
      origin_u <= 5'd0;
      origin_v <= 5'd0;
      rotate_u <= 3'd0;
      rotate_v <= 3'd0;
    end else begin
      peak_m   <= best_seen ? best_m : 32'd0;
      dark     <= !best_seen;
      origin_u <= latch_u - 5'd4;
      origin_v <= latch_v - 5'd4;
      rotate_u <= 3'(carrier_u - latch_u + 5'd4);
      rotate_v <= 3'(carrier_v - latch_v + 5'd4);
    end
  end

  // Read distance from a pass's first read to its first write, plus one
  always_ff @(posedge crop_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta        <= 6'd0;
      delta_locked <= 1'b0;
    end else if (latch) begin
      delta        <= 6'd1;
      delta_locked <= 1'b0;
    end else if (!delta_locked && ((state == PASS1) || (state == DRAIN1))) begin
      if (first_write) begin
        delta_locked <= 1'b1;
      end else begin
        delta <= delta + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Squarer input, shared by the tap and the crop reads
  // ---------------------------------------------------------------

  logic        peak_clk;
  logic [4:0]  tap_v;
  logic        tap_candidate;
  logic        crop_return;
  logic        return_pass;
  logic [2:0]  return_col;
  logic [2:0]  return_row;
  logic        return_centre;
  logic        s1_candidate;
  logic        s1_centre;
  logic [1:0]  s1_du;
  logic [1:0]  s1_dv;
  logic [9:0]  s1_key;
  logic [15:0] s1_re;
  logic [15:0] s1_im;
  logic        s2_candidate;
  logic        s2_centre;
  logic [9:0]  s2_key;
  logic [1:0]  s2_du;
  logic [1:0]  s2_dv;
  logic [31:0] s2_m;

  assign tap_v         = bitrev5(tap_index);
  assign tap_candidate = tap_valid
                         && (tap_u >= column_region[4:0]) && (tap_u <= column_region[9:5])
                         && (tap_v >= column_region[14:10]) && (tap_v <= column_region[19:15]);
  assign crop_return   = sb_read_valid && (state != STREAM);
  assign return_pass   = (state == PASS2) || (state == DRAIN2);
  assign peak_busy     = s1_candidate | s2_candidate;

  clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (tap_valid | return_centre | s1_centre | peak_busy | s2_centre),
    .test_mode (test_mode),
    .gated_clk (peak_clk)
  );

  // Crop offsets 3..5 in both axes are the 3x3 bins around the peak
  assign return_col    = return_count[2:0] + rotate_u;
  assign return_row    = return_count[5:3] + rotate_v;
  assign return_centre = crop_return && !return_pass
                         && (return_col >= 3'd3) && (return_col <= 3'd5)
                         && (return_row >= 3'd3) && (return_row <= 3'd5);

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_candidate <= 1'b0;
      s1_centre    <= 1'b0;
      s1_du        <= 2'd0;
      s1_dv        <= 2'd0;
      s1_key       <= 10'd0;
      s1_re        <= 16'd0;
      s1_im        <= 16'd0;
    end else begin
      s1_candidate <= tap_candidate;
      s1_centre    <= return_centre;
      s1_du        <= {return_col == 3'd5, return_col == 3'd3};
      s1_dv        <= {return_row == 3'd5, return_row == 3'd3};
      s1_key       <= {tap_v, tap_u};
      s1_re        <= return_centre ? sb_read_re : tap_re;
      s1_im        <= return_centre ? sb_read_im : tap_im;
    end
  end

  // ---------------------------------------------------------------
  // Squared magnitude
  // ---------------------------------------------------------------

  // Both squares and their sum form one carry-save tree with a single
  // final adder, which fits one stage.
  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_candidate <= 1'b0;
      s2_centre    <= 1'b0;
      s2_key       <= 10'd0;
      s2_du        <= 2'd0;
      s2_dv        <= 2'd0;
      s2_m         <= 32'd0;
    end else begin
      s2_candidate <= s1_candidate;
      s2_centre    <= s1_centre;
      s2_key       <= s1_key;
      s2_du        <= s1_du;
      s2_dv        <= s1_dv;
      s2_m         <= 32'($signed(s1_re) * $signed(s1_re)) + 32'($signed(s1_im) * $signed(s1_im));
    end
  end

  // ---------------------------------------------------------------
  // Running peak
  // ---------------------------------------------------------------

  // Only a lit bin can become the peak, so the order of the column blocks
  // does not matter and a dark region falls back to its lower corner.
  logic better;

  assign better = s2_candidate && (s2_m != 32'd0)
                  && (!best_seen || (s2_m > best_m) || ((s2_m == best_m) && (s2_key < best_key)));

  logic best_clk;

  clock_gate u_best_gate (
    .clk       (clk),
    .enable    (better | latch),
    .test_mode (test_mode),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_seen <= 1'b0;
      best_m    <= 32'd0;
      best_key  <= 10'd0;
    end else if (latch) begin
      best_seen <= 1'b0;
    end else begin
      best_seen <= 1'b1;
      best_m    <= s2_m;
      best_key  <= s2_key;
    end
  end

  // ---------------------------------------------------------------
  // Centroid sums
  // ---------------------------------------------------------------

  // A subtraction adds the inverted step with a carry in, so each sum
  // keeps a single adder.
  logic        centroid_clk;
  logic [17:0] quarter;
  logic [19:0] step_x;
  logic [19:0] step_y;
  logic [19:0] sum_x;
  logic [19:0] sum_y;
  logic [20:0] den;
  logic [19:0] numx;
  logic [19:0] numy;

  assign quarter = s2_m[31:14];
  assign step_x  = (s2_du != 2'b00) ? (20'(quarter) ^ {20{s2_du[0]}}) : 20'd0;
  assign step_y  = (s2_dv != 2'b00) ? (20'(quarter) ^ {20{s2_dv[0]}}) : 20'd0;
  assign sum_x   = 20'(({numx, 1'b1} + {step_x, s2_du[0]}) >> 1);
  assign sum_y   = 20'(({numy, 1'b1} + {step_y, s2_dv[0]}) >> 1);

  clock_gate u_centroid_gate (
    .clk       (clk),
    .enable    (s2_centre | latch),
    .test_mode (test_mode),
    .gated_clk (centroid_clk)
  );

  always_ff @(posedge centroid_clk or negedge rst_n) begin
    if (!rst_n) begin
      den  <= 21'd0;
      numx <= 20'd0;
      numy <= 20'd0;
    end else if (latch) begin
      den  <= 21'd0;
      numx <= 20'd0;
      numy <= 20'd0;
    end else begin
      den  <= den + 21'(quarter);
      numx <= sum_x;
      numy <= sum_y;
    end
  end

  // ---------------------------------------------------------------
  // Inverse transform
  // ---------------------------------------------------------------

  ifft8 #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
    .TAG_WIDTH     (4)
  ) u_ifft8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (crop_return),
    .in_first  (crop_return && (return_count[2:0] == 3'd0)),
    .in_re     (sb_read_re),
    .in_im     (sb_read_im),
    .in_tag    ({return_pass, return_count[5:3]}),
    .out_valid (ifft_valid),
    .out_first (ifft_first),
    .out_index (ifft_index),
    .out_re    (ifft_re),
    .out_im    (ifft_im),
    .out_tag   (ifft_tag),
    .busy      (ifft_busy)
  );

  // ---------------------------------------------------------------
  // Field stream
  // ---------------------------------------------------------------

  // The first pass-2 results are caught on their way to the bank. During
  // the stream every register shifts toward the head, and each returning
  // read lands straight in the head.
  logic        field_clk;
  logic        capture;
  logic [31:0] held [PREFETCH];
  logic [31:0] record;

  assign capture = ifft_valid && ifft_pass && (ifft_sample < 6'(PREFETCH));

  clock_gate u_field_gate (
    .clk       (clk),
    .enable    (capture | (state == STREAM)),
    .test_mode (test_mode),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PREFETCH; i++) begin
        held[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < PREFETCH - 1; i++) begin
        held[i] <= held[i+1];
      end
      held[PREFETCH-1] <= {ifft_im, ifft_re};
      if (sb_read_valid && (state == STREAM)) begin
        held[0] <= {sb_read_im, sb_read_re};
      end
    end
  end

  always_comb begin
    case (beat[2:0])
      3'd0:    record = {11'd0, carrier_v, carrier_u, dark, origin_v + 5'd4, origin_u + 5'd4};
      3'd1:    record = peak_m;
      3'd2:    record = {11'd0, den};
      3'd3:    record = {{12{numx[19]}}, numx};
      default: record = {{12{numy[19]}}, numy};
    endcase
  end

  assign fld_request = (state == REQUEST) || (state == GRANTED);
  assign fld_valid   = (state == STREAM);
  assign fld_last    = (state == STREAM) && (beat == 7'd68);
  assign fld_data    = beat[6] ? record : held[0];

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(tap_valid && ((state == LATCH) || return_centre)))
    else $error("sideband: column tap while the crop uses the squarer");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(column_done && (state != IDLE)))
    else $error("sideband: column_done while the previous crop is running");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(tap_valid && (state != IDLE) && (tap_pair == crop_pair)))
    else $error("sideband: column pass into the pair that the crop holds");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(tap_valid && tap_first && (tap_index != 5'd0)))
    else $error("sideband: tap block does not start at position 0");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(latch && ifft_busy))
    else $error("sideband: inverse transform busy at the start of a crop");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(ifft_valid && (ifft_first != (ifft_index == 3'd0))))
    else $error("sideband: inverse transform block out of step");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(ifft_valid && (state inside {IDLE, LATCH, REQUEST, GRANTED, STREAM})))
    else $error("sideband: inverse transform result outside a pass");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(!delta_locked && (delta == 6'd63)))
    else $error("sideband: inverse transform latency beyond the placement range");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !($past(sb_write) && sb_read && (bank_of(sb_read_v) == $past(bank_of(sb_write_v)))))
    else $error("sideband: write placed in the bank read next");

endmodule
