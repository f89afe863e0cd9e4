// ---------------------------------------------------------------
// result_store.sv : result slots and port A of u_results
// ---------------------------------------------------------------

module result_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_accepted,
  input  logic        framer_idle,
  input  logic        camera_hold,
  input  logic        bist_flush,

  input  logic        rec_start,
  input  logic [11:0] rec_frame,
  input  logic [3:0]  rec_channel,
  input  logic [5:0]  rec_flags,
  input  logic [4:0]  rec_peak_u,
  input  logic [4:0]  rec_peak_v,
  input  logic [31:0] rec_peak_m,
  input  logic        cordic_valid,
  input  logic [15:0] piston,
  input  logic [15:0] magnitude,
  input  logic        tilt_done,
  input  logic [15:0] tilt_x,
  input  logic [15:0] tilt_y,
  output logic        rec_done,

  output logic        results_enable,
  output logic        results_write,
  output logic [7:0]  results_address,
  output logic [31:0] results_write_data,
  input  logic [31:0] results_read_data,

  output logic        slot_available,
  output logic [1:0]  slot_index,
  input  logic        slot_read_done,
  input  logic        stream_read_request,
  input  logic [7:0]  stream_read_address,
  output logic        stream_read_accept,
  output logic        stream_read_valid,
  output logic [31:0] stream_read_data,
  input  logic        packet_sent,

  output logic [2:0]  slot_taken,
  output logic [2:0]  slot_completed,
  output logic [2:0]  slot_sent,
  output logic [2:0]  taken_gray,
  output logic [2:0]  completed_gray,
  output logic [11:0] last_frame,
  output logic        frame_dropped,
  output logic        pipeline_idle
);

  // ---------------------------------------------------------------
  // Frames in flight
  // ---------------------------------------------------------------

  // One entry per accepted frame: {has_slot, slot, discard}
  logic [3:0] frame_entry [4];
  logic [1:0] frame_write;
  logic [1:0] frame_read;
  logic [2:0] frame_count;
  logic [3:0] record_count;
  logic [3:0] head;
  logic       head_writes;
  logic       frame_end;
  logic       has_slot;

  logic [2:0] taken;
  logic [2:0] completed;
  logic [2:0] read_count;
  logic [2:0] sent;
  logic [2:0] occupied;

  assign head        = frame_entry[frame_read];
  assign head_writes = head[3] & ~head[0];
  assign occupied    = taken - sent;
  assign has_slot    = (occupied != 3'd4);

  // ---------------------------------------------------------------
  // Record writer
  // ---------------------------------------------------------------

  // Words 2 and 3 come from the combine and are written at once, word 0
  // with the CORDIC result and word 1 with the tilt.
  logic       record_active;
  logic       cordic_seen;
  logic       tilt_seen;
  logic [3:0] written;
  logic       word_ready;
  logic [1:0] word;
  logic       record_last;
  logic       write_now;

  always_comb begin
    word_ready = record_active;
    word       = 2'd1;
    if (!written[2]) begin
      word = 2'd2;
    end else if (!written[3]) begin
      word = 2'd3;
    end else if (!written[0] && (cordic_seen || cordic_valid)) begin
      word = 2'd0;
    end else if (!written[1] && (tilt_seen || tilt_done)) begin
      word = 2'd1;
    end else begin
      word_ready = 1'b0;
    end
  end

  assign record_last = word_ready & ((written | (4'd1 << word)) == 4'hf);
  assign write_now   = word_ready & head_writes;
  assign frame_end   = record_last & (record_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      cordic_seen   <= 1'b0;
      tilt_seen     <= 1'b0;
      written       <= '0;
      rec_done      <= 1'b0;
      record_count  <= '0;
    end else if (bist_flush) begin
      record_active <= 1'b0;
      cordic_seen   <= 1'b0;
      tilt_seen     <= 1'b0;
      written       <= '0;
      rec_done      <= 1'b0;
      record_count  <= '0;
    end else begin
      rec_done <= record_last;
      if (rec_start) begin
        record_active <= 1'b1;
        cordic_seen   <= 1'b0;
        tilt_seen     <= 1'b0;
        written       <= '0;
      end else begin
        if (cordic_valid) begin
          cordic_seen <= 1'b1;
        end
        if (tilt_done) begin
          tilt_seen <= 1'b1;
        end
        if (word_ready) begin
          written[word] <= 1'b1;
        end
        if (record_last) begin
          record_active <= 1'b0;
          record_count  <= record_count + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Port A, writer first
  // ---------------------------------------------------------------

  logic [31:0] record_word;

  always_comb begin
    case (word)
      2'd0:    record_word = {magnitude, piston};
      2'd1:    record_word = {tilt_y, tilt_x};
      2'd2:    record_word = {rec_frame, rec_channel, rec_flags, rec_peak_v, rec_peak_u};
      default: record_word = rec_peak_m;
    endcase
  end

  assign stream_read_accept = stream_read_request & ~write_now;
  assign results_enable     = write_now | stream_read_accept;
  assign results_write      = write_now;
  assign results_address    = write_now ? {head[2:1], rec_channel, word} : stream_read_address;
  assign results_write_data = record_word;

  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued       <= 1'b0;
      stream_read_valid <= 1'b0;
    end else begin
      read_issued       <= stream_read_accept;
      stream_read_valid <= read_issued;
    end
  end

  // Macro output lands here with no logic ahead. The macro holds its
  // output between reads, so the register loads on every cycle.
  always_ff @(posedge clk) begin
    stream_read_data <= results_read_data;
  end

  // ---------------------------------------------------------------
  // Frame queue and slot counters
  // ---------------------------------------------------------------

  logic [2:0] taken_next;
  logic [2:0] completed_next;

  always_comb begin
    taken_next     = taken;
    completed_next = completed;
    if (bist_flush) begin
      completed_next = taken;
    end else begin
      if (frame_accepted & has_slot) begin
        taken_next = taken + 3'd1;
      end
      if (frame_end & head_writes) begin
        completed_next = completed + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        frame_entry[i] <= '0;
      end
      frame_write    <= '0;
      frame_read     <= '0;
      frame_count    <= '0;
      taken          <= '0;
      completed      <= '0;
      read_count     <= '0;
      sent           <= '0;
      taken_gray     <= '0;
      completed_gray <= '0;
      last_frame     <= '0;
      frame_dropped  <= 1'b0;
      pipeline_idle  <= 1'b0;
    end else begin
      taken          <= taken_next;
      completed      <= completed_next;
      taken_gray     <= taken_next ^ (taken_next >> 1);
      completed_gray <= completed_next ^ (completed_next >> 1);
      frame_dropped  <= 1'b0;

      // Frames in flight when BIST is requested lose their records
      if (camera_hold) begin
        for (int i = 0; i < 4; i++) begin
          frame_entry[i][0] <= 1'b1;
        end
      end

      if (bist_flush) begin
        frame_write <= '0;
        frame_read  <= '0;
        frame_count <= '0;
        read_count  <= taken;
        sent        <= taken;
      end else begin
        if (frame_accepted) begin
          frame_entry[frame_write] <= {has_slot, taken[1:0], 1'b0};
          frame_write              <= frame_write + 2'd1;
          frame_dropped            <= ~has_slot;
        end
        if (frame_end) begin
          frame_read <= frame_read + 2'd1;
          if (head_writes) begin
            last_frame <= rec_frame;
          end
          if (head[3] & head[0]) begin
            frame_dropped <= 1'b1;
          end
        end
        frame_count <= frame_count + 3'(frame_accepted) - 3'(frame_end);
        if (slot_read_done) begin
          read_count <= read_count + 3'd1;
        end
        if (packet_sent) begin
          sent <= sent + 3'd1;
        end
      end

      // Asserted only under camera_hold, so a frame accepted in the
      // cycle before the hold can never be missed
      pipeline_idle <= camera_hold & framer_idle & ~frame_accepted & (frame_count == 3'd0) & ~record_active;
    end
  end

  assign slot_available = (read_count != completed);
  assign slot_index     = read_count[1:0];
  assign slot_taken     = taken;
  assign slot_completed = completed;
  assign slot_sent      = sent;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && rec_start) begin
      assert (frame_count != 3'd0) else $error("record with no accepted frame");
      assert (!record_active) else $error("record started while another is written");
    end
  end

endmodule
