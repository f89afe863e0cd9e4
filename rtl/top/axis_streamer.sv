// ---------------------------------------------------------------
// axis_streamer.sv : result packets on AXI4-Stream
// ---------------------------------------------------------------

module axis_streamer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,

  input  logic        slot_available,
  input  logic [1:0]  slot_index,
  output logic        slot_read_done,
  output logic        stream_read_request,
  output logic [7:0]  stream_read_address,
  input  logic        stream_read_accept,
  input  logic        stream_read_valid,
  input  logic [31:0] stream_read_data,
  output logic        packet_sent,

  input  logic        bist_flush
);

  localparam logic [2:0] DEPTH = 3'd4;

  // ---------------------------------------------------------------
  // Prefetch buffer state
  // ---------------------------------------------------------------

  logic [31:0] buffer [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        took;
  logic [1:0]  in_flight;
  logic        flush_drop;

  logic [1:0]  head;
  logic [2:0]  available;
  logic        push;

  // The word loaded into the output last cycle leaves the buffer a cycle
  // late, so axis_tready reaches only the output stage's flip-flops.
  assign head      = took ? (read_pointer + 2'd1) : read_pointer;
  assign available = count - 3'(took);
  assign push      = stream_read_valid & ~flush_drop & ~bist_flush;

  // ---------------------------------------------------------------
  // SRAM read requests
  // ---------------------------------------------------------------

  // The request is decided from registers alone, so the read starts in
  // the cycle of the decision and one word a cycle needs four entries.
  logic [5:0] read_word;
  logic [2:0] reserved;

  assign reserved            = available + 3'(in_flight);
  assign stream_read_request = slot_available & ~flush_drop & ~bist_flush & (reserved < DEPTH);
  assign stream_read_address = {slot_index, read_word};
  assign slot_read_done      = stream_read_accept & (read_word == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word  <= '0;
      in_flight  <= '0;
      flush_drop <= 1'b0;
    end else begin
      in_flight <= in_flight + 2'(stream_read_accept) - 2'(stream_read_valid);
      if (bist_flush) begin
        read_word  <= '0;
        flush_drop <= 1'b1;
      end else begin
        if (stream_read_accept) begin
          read_word <= read_word + 6'd1;
        end
        if (in_flight == 2'(stream_read_valid)) begin
          flush_drop <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------

  logic gated_clk;
  logic filler_mode;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (stream_read_valid | (count != 3'd0) | filler_mode | bist_flush),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------

  logic load;
  logic take;
  logic filler_active;
  logic packet_open;
  logic [5:0] out_word;
  logic filler_load;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      buffer[write_pointer] <= stream_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      took          <= 1'b0;
    end else if (bist_flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      took          <= 1'b0;
    end else begin
      took  <= take;
      count <= count - 3'(took) + 3'(push);
      if (took) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------

  // Filler word 2 of each record carries its channel with bad and filler set
  logic [31:0] filler_word;
  logic        accepted_last;

  logic [31:0] head_word;

  assign head_word     = buffer[head];
  assign filler_word   = (out_word[1:0] == 2'd2) ? {12'h000, out_word[5:2], 6'b010001, 10'd0} : 32'd0;
  assign load          = axis_tready | ~axis_tvalid;
  assign filler_active = filler_mode | bist_flush;
  assign filler_load   = load & filler_active & packet_open & (out_word != 6'd0);
  assign take          = load & ~filler_active & (available != 3'd0);
  assign accepted_last = axis_tvalid & axis_tready & axis_tlast;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tdata <= '0;
    end else if (filler_load) begin
      axis_tdata <= filler_word;
    end else if (take) begin
      axis_tdata <= head_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
      out_word    <= '0;
      packet_open <= 1'b0;
      filler_mode <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= accepted_last & ~filler_mode & ~bist_flush;
      if (load) begin
        axis_tvalid <= filler_load | take;
        axis_tlast  <= (filler_load | take) & (out_word == 6'd63);
      end
      if (filler_load | take) begin
        out_word <= out_word + 6'd1;
      end
      if (take & (out_word == 6'd0)) begin
        packet_open <= 1'b1;
      end else if (accepted_last) begin
        packet_open <= 1'b0;
      end
      if (accepted_last) begin
        filler_mode <= 1'b0;
      end else if (bist_flush & packet_open) begin
        filler_mode <= 1'b1;
      end
    end
  end

endmodule
