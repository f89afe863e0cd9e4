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
      in_data    <= '0;
    end else begin
      in_request <= fld_request;
      in_valid   <= fld_valid;
      in_last    <= fld_last;
      in_data    <= fld_data;
    end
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
  logic [1:0]  group_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        tag_entry[i] <= '0;
      end
      tag_write   <= '0;
      tag_read    <= '0;
      tag_count   <= '0;
      combine_row <= '0;
    end else begin
      if (row_tag_valid) begin
        tag_entry[tag_write] <= {row_tag_frame, row_tag_bad, row_tag_settings};
        tag_write            <= tag_write + 2'd1;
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

  // A group is granted only when both of its partitions request, so the
  // two lanes run in step and one weight read serves both.
  logic       group;
  logic [1:0] lane_busy;
  logic [1:0] eligible;
  logic       grant_issue;
  logic       grant_group;
  logic [1:0] lane_valid;
  logic [1:0] lane_last;
  logic [6:0] beat;

  assign eligible[0]  = in_request[0] & in_request[1] & ~group_done[0] & (tag_count != 3'd0);
  assign eligible[1]  = in_request[2] & in_request[3] & ~group_done[1] & (tag_count != 3'd0);
  assign grant_issue  = (lane_busy == 2'b00) & (eligible != 2'b00);
  assign grant_group  = ~eligible[0];
  assign lane_valid   = group ? in_valid[3:2] : in_valid[1:0];
  assign lane_last    = group ? in_last[3:2] : in_last[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fld_grant <= '0;
      group     <= 1'b0;
      lane_busy <= '0;
      beat      <= '0;
    end else begin
      fld_grant <= '0;
      if (grant_issue) begin
        fld_grant <= grant_group ? 4'b1100 : 4'b0011;
        group     <= grant_group;
        lane_busy <= 2'b11;
        beat      <= '0;
      end else begin
        lane_busy <= lane_busy & ~(lane_valid & lane_last);
        if (lane_valid[0]) begin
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

  assign combine_read = lane_valid[0] & ~beat[6];
  assign host_issue   = host_request & ~host_wait_low & ~host_stage1 & ~host_ack & ~combine_read;

  assign weights_enable     = combine_read | host_issue;
  assign weights_write      = host_issue & host_write;
  assign weights_address    = combine_read ? {combine_row, group, beat[5:0]} : host_address;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word <= '0;
    end else begin
      weight_word <= weights_read_data;
    end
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
  // Lanes
  // ---------------------------------------------------------------

  logic [21:0] sum_re [2];
  logic [21:0] sum_im [2];

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [31:0] lane_sample;

    assign lane_sample = group ? in_data[32*(k+2) +: 32] : in_data[32*k +: 32];

    field_combine_lane u_lane (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .sample_load      (lane_valid[k]),
      .sample           (lane_sample),
      .weight           (weight_word[16*k +: 16]),
      .accumulate_valid (stage_valid[3]),
      .accumulate_first (stage_first[3]),
      .accumulate_last  (stage_last[3]),
      .sum_re           (sum_re[k]),
      .sum_im           (sum_im[k])
    );
  end

  // ---------------------------------------------------------------
  // Peak records
  // ---------------------------------------------------------------

  logic [4:0]  peak_u    [2];
  logic [4:0]  peak_v    [2];
  logic [1:0]  peak_dark;  // packed, so that peak_dark[k] is lane k in every tool
  logic [4:0]  carrier_u [2];
  logic [4:0]  carrier_v [2];
  logic [31:0] peak_m    [2];
  logic [20:0] den       [2];
  logic [19:0] numx      [2];
  logic [19:0] numy      [2];

  for (genvar k = 0; k < 2; k++) begin : g_peak
    logic [31:0] word;

    assign word = group ? in_data[32*(k+2) +: 32] : in_data[32*k +: 32];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_u[k]    <= '0;
        peak_v[k]    <= '0;
        peak_dark[k] <= 1'b0;
        carrier_u[k] <= '0;
        carrier_v[k] <= '0;
        peak_m[k]    <= '0;
        den[k]       <= '0;
        numx[k]      <= '0;
        numy[k]      <= '0;
      end else if (lane_valid[k]) begin
        if (beat == 7'd64) begin
          peak_u[k]    <= word[4:0];
          peak_v[k]    <= word[9:5];
          peak_dark[k] <= word[10];
          carrier_u[k] <= word[15:11];
          carrier_v[k] <= word[20:16];
        end
        if (beat == 7'd65) begin
          peak_m[k] <= word;
        end
        if (beat == 7'd66) begin
          den[k] <= word[20:0];
        end
        if (beat == 7'd67) begin
          numx[k] <= word[19:0];
        end
        if (beat == 7'd68) begin
          numy[k] <= word[19:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Stream end and row bookkeeping
  // ---------------------------------------------------------------

  logic        stream_end;
  logic [1:0]  result_valid;
  logic [1:0]  result_row;
  logic        result_group;
  logic [11:0] result_frame;
  logic        result_bad;
  logic        result_settings;
  logic        result_update;
  logic [13:0] tag_head;

  assign stream_end = lane_valid[0] & lane_last[0];
  assign tag_head   = tag_entry[tag_read];
  assign tag_pop    = stream_end & (group_done[~group]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done      <= '0;
      result_row      <= '0;
      result_group    <= 1'b0;
      result_frame    <= '0;
      result_bad      <= 1'b0;
      result_settings <= 1'b0;
      result_update   <= 1'b0;
    end else if (stream_end) begin
      group_done      <= tag_pop ? 2'b00 : (group_done | (2'b01 << group));
      result_row      <= combine_row;
      result_group    <= group;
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
  logic record_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      record_busy  <= 1'b0;
      record_lane  <= 1'b0;
      rec_start    <= 1'b0;
    end else begin
      rec_start <= 1'b0;
      if (stream_end) begin
        result_valid <= 2'b11;
      end else if (rec_done) begin
        result_valid[record_lane] <= 1'b0;
      end
      if (rec_done) begin
        record_busy <= 1'b0;
      end else if (!record_busy && (result_valid != 2'b00) && !stream_end) begin
        record_busy <= 1'b1;
        record_lane <= ~result_valid[0];
        rec_start   <= 1'b1;
      end
    end
  end

  assign rec_x         = sum_re[record_lane];
  assign rec_y         = sum_im[record_lane];
  assign rec_peak_u    = peak_u[record_lane];
  assign rec_peak_v    = peak_v[record_lane];
  assign rec_carrier_u = carrier_u[record_lane];
  assign rec_carrier_v = carrier_v[record_lane];
  assign rec_den       = den[record_lane];
  assign rec_numx      = numx[record_lane];
  assign rec_numy      = numy[record_lane];
  assign rec_peak_m    = peak_m[record_lane];
  assign rec_channel   = {result_row, result_group, record_lane};
  assign rec_frame     = result_frame;
  assign rec_flags     = {2'b00, result_settings, result_update, peak_dark[record_lane], result_bad};

  assign combine_idle = (lane_busy == 2'b00) & (stage_valid == 4'd0) & (result_valid == 2'b00) & ~record_busy;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!row_tag_valid || (tag_count != 3'd4)) else $error("row tag queue overflow");
      assert ((lane_busy != 2'b11) || (lane_valid[0] == lane_valid[1])) else $error("lanes out of step");
      assert (!stream_end || (result_valid == 2'b00)) else $error("stream ended over a waiting record");
    end
  end

endmodule
