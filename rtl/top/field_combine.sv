// ---------------------------------------------------------------
// field_combine.sv : field grant, weighting and channel records
// ---------------------------------------------------------------

module field_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   fld_request,
  input  logic [3:0]   fld_valid,
  input  logic [3:0]   fld_last,
  input  logic [127:0] fld_data,
  output logic [3:0]   fld_grant,

  input  logic         row_tag_valid,
  input  logic [11:0]  row_tag_frame,
  input  logic         row_tag_bad,
  input  logic         row_tag_settings,
  input  logic         weight_update,

  output logic         weights_enable,
  output logic         weights_write,
  output logic [8:0]   weights_address,
  output logic [31:0]  weights_write_data,
  input  logic [31:0]  weights_read_data,

  input  logic         host_request,
  input  logic         host_write,
  input  logic [8:0]   host_address,
  input  logic [31:0]  host_write_data,
  output logic         host_ack,
  output logic [31:0]  host_read_data,

  output logic         rec_start,
  output logic [21:0]  rec_x,
  output logic [21:0]  rec_y,
  output logic [4:0]   rec_peak_u,
  output logic [4:0]   rec_peak_v,
  output logic [4:0]   rec_carrier_u,
  output logic [4:0]   rec_carrier_v,
  output logic [20:0]  rec_den,
  output logic [19:0]  rec_numx,
  output logic [19:0]  rec_numy,
  output logic [31:0]  rec_peak_m,
  output logic [3:0]   rec_channel,
  output logic [11:0]  rec_frame,
  output logic [5:0]   rec_flags,
  input  logic         rec_done,

  output logic         combine_idle
);

  // ---------------------------------------------------------------
  // Partition input registers
  // ---------------------------------------------------------------

  logic [3:0]   in_request;
  logic [3:0]   in_valid;
  logic [3:0]   in_last;
  logic [127:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_request <= '0;
      in_valid   <= '0;
      in_last    <= '0;
    end else begin
      in_request <= fld_request;
      in_valid   <= fld_valid;
      in_last    <= fld_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fld_data;
  end

  // ---------------------------------------------------------------
  // Row tags
  // ---------------------------------------------------------------

  logic [13:0] tag_entry [4];
  logic [1:0]  tag_write;
  logic [1:0]  tag_read;
  logic [2:0]  tag_count;
  logic        tag_pop;
  logic [1:0]  combine_row;
  logic [3:0]  row_done;

  always_ff @(posedge clk) begin
    if (row_tag_valid) begin
      tag_entry[tag_write] <= {row_tag_frame, row_tag_bad, row_tag_settings};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write   <= '0;
      tag_read    <= '0;
      tag_count   <= '0;
      combine_row <= '0;
    end else begin
      if (row_tag_valid) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read    <= tag_read + 2'd1;
        combine_row <= combine_row + 2'd1;
      end
      tag_count <= tag_count + 3'(row_tag_valid) - 3'(tag_pop);
    end
  end

  // ---------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------

  // One lane serves the four partitions in turn. Each partition is
  // granted once a row, the lowest-numbered ready one first.
  logic       lane_busy;
  logic [1:0] channel;
  logic [3:0] eligible;
  logic       grant_issue;
  logic [1:0] grant_channel;
  logic       lane_valid;
  logic       lane_last;
  logic [6:0] beat;

  assign eligible    = in_request & ~row_done & {4{tag_count != 3'd0}};
  assign grant_issue = ~lane_busy & (eligible != 4'd0);
  assign lane_valid  = in_valid[channel];
  assign lane_last   = in_last[channel];

  always_comb begin
    if (eligible[0]) begin
      grant_channel = 2'd0;
    end else if (eligible[1]) begin
      grant_channel = 2'd1;
    end else if (eligible[2]) begin
      grant_channel = 2'd2;
    end else begin
      grant_channel = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fld_grant <= '0;
      channel   <= '0;
      lane_busy <= 1'b0;
      beat      <= '0;
    end else begin
      fld_grant <= '0;
      if (grant_issue) begin
        fld_grant <= 4'b0001 << grant_channel;
        channel   <= grant_channel;
        lane_busy <= 1'b1;
        beat      <= '0;
      end else begin
        lane_busy <= lane_busy & ~(lane_valid & lane_last);
        if (lane_valid) begin
          beat <= beat + 7'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Weight reads, host accesses
  // ---------------------------------------------------------------

  logic        combine_read;
  logic        host_issue;
  logic        host_stage1;
  logic        host_wait_low;
  logic [31:0] weight_word;

  assign combine_read = lane_valid & ~beat[6];
  assign host_issue   = host_request & ~host_wait_low & ~host_stage1 & ~host_ack & ~combine_read;

  assign weights_enable     = combine_read | host_issue;
  assign weights_write      = host_issue & host_write;
  assign weights_address    = combine_read ? {combine_row, channel[1], beat[5:0]} : host_address;
  assign weights_write_data = host_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage1   <= 1'b0;
      host_ack      <= 1'b0;
      host_wait_low <= 1'b0;
    end else begin
      host_stage1 <= host_issue;
      host_ack    <= host_stage1;
      if (host_ack & host_request) begin
        host_wait_low <= 1'b1;
      end else if (!host_request) begin
        host_wait_low <= 1'b0;
      end
    end
  end

  // Macro output lands here with no logic ahead. The macro holds its
  // output between reads, so the register loads on every cycle.
  always_ff @(posedge clk) begin
    weight_word <= weights_read_data;
  end

  assign host_read_data = weight_word;

  // ---------------------------------------------------------------
  // Lane control
  // ---------------------------------------------------------------

  logic [3:0] stage_valid;
  logic [3:0] stage_first;
  logic [3:0] stage_last;
  logic       update_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      update_seen <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], combine_read};
      stage_first <= {stage_first[2:0], beat == 7'd0};
      stage_last  <= {stage_last[2:0], beat == 7'd63};
      if (combine_read) begin
        update_seen <= weight_update | (update_seen & (beat != 7'd0));
      end
    end
  end

  // ---------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------

  logic gated_clk;
  logic gate_enable;

  assign gate_enable = (in_valid != 4'd0) | (stage_valid != 4'd0);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------

  logic [31:0] lane_sample;
  logic [15:0] lane_weight;
  logic [21:0] sum_re;
  logic [21:0] sum_im;

  assign lane_sample = in_data[32*channel +: 32];
  assign lane_weight = channel[0] ? weight_word[31:16] : weight_word[15:0];

  field_combine_lane u_lane (
    .clk              (gated_clk),
    .sample_load      (lane_valid),
    .sample           (lane_sample),
    .weight           (lane_weight),
    .accumulate_valid (stage_valid[3]),
    .accumulate_first (stage_first[3]),
    .accumulate_last  (stage_last[3]),
    .sum_re           (sum_re),
    .sum_im           (sum_im)
  );

  // ---------------------------------------------------------------
  // Peak record
  // ---------------------------------------------------------------

  logic [4:0]  peak_u;
  logic [4:0]  peak_v;
  logic        peak_dark;
  logic [4:0]  carrier_u;
  logic [4:0]  carrier_v;
  logic [31:0] peak_m;
  logic [20:0] den;
  logic [19:0] numx;
  logic [19:0] numy;

  always_ff @(posedge gated_clk) begin
    if (lane_valid) begin
      if (beat == 7'd64) begin
        peak_u    <= lane_sample[4:0];
        peak_v    <= lane_sample[9:5];
        peak_dark <= lane_sample[10];
        carrier_u <= lane_sample[15:11];
        carrier_v <= lane_sample[20:16];
      end
      if (beat == 7'd65) begin
        peak_m <= lane_sample;
      end
      if (beat == 7'd66) begin
        den <= lane_sample[20:0];
      end
      if (beat == 7'd67) begin
        numx <= lane_sample[19:0];
      end
      if (beat == 7'd68) begin
        numy <= lane_sample[19:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Stream end and row bookkeeping
  // ---------------------------------------------------------------

  logic        stream_end;
  logic        result_valid;
  logic [1:0]  result_row;
  logic [1:0]  result_channel;
  logic [11:0] result_frame;
  logic        result_bad;
  logic        result_settings;
  logic        result_update;
  logic [13:0] tag_head;
  logic [3:0]  row_done_next;

  assign stream_end    = lane_valid & lane_last;
  assign tag_head      = tag_entry[tag_read];
  assign row_done_next = row_done | (4'b0001 << channel);
  assign tag_pop       = stream_end & (row_done_next == 4'b1111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= '0;
    end else if (stream_end) begin
      row_done <= tag_pop ? 4'b0000 : row_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_end) begin
      result_row      <= combine_row;
      result_channel  <= channel;
      result_frame    <= tag_head[13:2];
      result_bad      <= tag_head[1];
      result_settings <= tag_head[0];
      result_update   <= update_seen;
    end
  end

  // ---------------------------------------------------------------
  // Record hand-off
  // ---------------------------------------------------------------

  logic record_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      record_busy  <= 1'b0;
      rec_start    <= 1'b0;
    end else begin
      rec_start <= 1'b0;
      if (stream_end) begin
        result_valid <= 1'b1;
      end else if (rec_done) begin
        result_valid <= 1'b0;
      end
      if (rec_done) begin
        record_busy <= 1'b0;
      end else if (!record_busy && result_valid && !stream_end) begin
        record_busy <= 1'b1;
        rec_start   <= 1'b1;
      end
    end
  end

  assign rec_x         = sum_re;
  assign rec_y         = sum_im;
  assign rec_peak_u    = peak_u;
  assign rec_peak_v    = peak_v;
  assign rec_carrier_u = carrier_u;
  assign rec_carrier_v = carrier_v;
  assign rec_den       = den;
  assign rec_numx      = numx;
  assign rec_numy      = numy;
  assign rec_peak_m    = peak_m;
  assign rec_channel   = {result_row, result_channel};
  assign rec_frame     = result_frame;
  assign rec_flags     = {2'b00, result_settings, result_update, peak_dark, result_bad};

  assign combine_idle = ~lane_busy & (stage_valid == 4'd0) & ~result_valid & ~record_busy;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // The record's sums and peak fields are overwritten from beat 64 of
  // the next stream, so its record must be done by then.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!row_tag_valid || (tag_count != 3'd4)) else $error("row tag queue overflow");
      assert (!(lane_valid && (beat == 7'd64) && result_valid)) else $error("field stream over a waiting record");
    end
  end

endmodule
