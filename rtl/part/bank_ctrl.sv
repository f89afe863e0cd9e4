// ---------------------------------------------------------------
// bank_ctrl.sv : bank addressing, write queues and read select
// ---------------------------------------------------------------

module bank_ctrl #(
  parameter int TAG_WIDTH   = 7,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 bist_active,

  // Column block reads
  input  logic                 column_start,
  input  logic [4:0]           column_start_u,
  input  logic                 column_start_pair,
  output logic                 column_valid,
  output logic                 column_first,
  output logic [15:0]          column_re,
  output logic [15:0]          column_im,
  output logic [TAG_WIDTH-1:0] column_tag,

  // Transform results
  input  logic                 result_valid,
  input  logic [4:0]           result_index,
  input  logic [15:0]          result_re,
  input  logic [15:0]          result_im,
  input  logic [TAG_WIDTH-1:0] result_tag,

  // Pass events
  output logic                 rows_done,
  output logic                 rows_done_pair,
  output logic                 column_done,
  output logic                 column_pair,

  // Sideband access
  input  logic                 sb_read,
  input  logic                 sb_read_pair,
  input  logic [4:0]           sb_read_v,
  input  logic [4:0]           sb_read_u,
  output logic                 sb_read_valid,
  output logic [15:0]          sb_read_re,
  output logic [15:0]          sb_read_im,
  input  logic                 sb_write,
  input  logic                 sb_write_pair,
  input  logic [4:0]           sb_write_v,
  input  logic [4:0]           sb_write_u,
  input  logic [15:0]          sb_write_re,
  input  logic [15:0]          sb_write_im,
  output logic [1:0]           sb_write_busy,
  input  logic                 sideband_done,

  // Banks
  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [4*9-1:0]       bank_address,
  output logic [4*32-1:0]      bank_write_data,
  input  logic [4*32-1:0]      bank_read_data,
  output logic [4*32-1:0]      bank_output
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // Bank of bin (v, u) inside its pair and word inside that bank.
  // The v[0] ^ v[4] split alternates banks both for a column read in
  // natural row order and for a column result in bit-reversed order.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic bank_of(input logic [4:0] v);
    return v[0] ^ v[4];
  endfunction

  function automatic logic [8:0] word_of(input logic [4:0] v, input logic [4:0] u);
    return {v[4:1], u};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ---------------------------------------------------------------
  // Column read sequencer
  // ---------------------------------------------------------------

  logic       read_active;
  logic [4:0] read_v;
  logic [4:0] read_u;
  logic       read_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_v      <= 5'd0;
      read_u      <= 5'd0;
      read_pair   <= 1'b0;
    end else if (column_start) begin
      read_active <= 1'b1;
      read_v      <= 5'd0;
      read_u      <= column_start_u;
      read_pair   <= column_start_pair;
    end else if (read_active) begin
      read_active <= (read_v != 5'd31);
      read_v      <= read_v + 5'd1;
    end
  end

  // ---------------------------------------------------------------
  // Write requests
  // ---------------------------------------------------------------

  logic       result_column;
  logic       result_pair;
  logic [4:0] result_v;
  logic [4:0] result_u;

  assign result_column = result_tag[6];
  assign result_pair   = result_tag[5];
  assign result_v      = result_column ? bitrev5(result_index) : result_tag[4:0];
  assign result_u      = result_column ? result_tag[4:0] : bitrev5(result_index);

  // A pair takes writes from one source at a time: the transform while
  // its window is in the row or column pass, the sideband after that.
  logic [40:0] pair_entry [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_entry
    assign pair_entry[pair] = (result_valid && (result_pair == pair[0]))
                              ? {word_of(result_v, result_u), result_im, result_re}
                              : {word_of(sb_write_v, sb_write_u), sb_write_im, sb_write_re};
  end

  // ---------------------------------------------------------------
  // Per bank: read decode, write queue, command register
  // ---------------------------------------------------------------

  logic [3:0]  column_hit;
  logic [3:0]  sb_hit;
  logic [3:0]  result_hit;
  logic [3:0]  sb_write_hit;
  logic [3:0]  queue_empty;
  logic [3:0]  capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic PAIR = bank[1];
    localparam logic SIDE = bank[0];

    logic                   read_hit;
    logic [8:0]             read_word;
    logic                   push;
    logic [40:0]            push_entry;
    logic                   pop;
    logic [40:0]            entry [QUEUE_DEPTH];
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] slot;
    logic                   command_enable;
    logic                   command_write;
    logic                   command_load;
    logic                   command_clk;
    logic [8:0]             command_address;
    logic [31:0]            command_data;
    logic                   output_clk;
    logic [31:0]            output_data;

    // Read decode
    assign column_hit[bank] = read_active & (read_pair == PAIR) & (bank_of(read_v) == SIDE);
    assign sb_hit[bank]     = sb_read & (sb_read_pair == PAIR) & (bank_of(sb_read_v) == SIDE);
    assign read_hit         = column_hit[bank] | sb_hit[bank];
    assign read_word        = column_hit[bank] ? word_of(read_v, read_u) : word_of(sb_read_v, sb_read_u);

    // Write decode
    assign result_hit[bank]   = result_valid & (result_pair == PAIR) & (bank_of(result_v) == SIDE);
    assign sb_write_hit[bank] = sb_write & (sb_write_pair == PAIR) & (bank_of(sb_write_v) == SIDE);
    assign push               = result_hit[bank] | sb_write_hit[bank];
    assign push_entry         = pair_entry[PAIR];

    // Write queue, drained in every cycle without a read of this bank
    assign queue_empty[bank] = (count == '0);
    assign pop               = !queue_empty[bank] && !read_hit;
    assign slot              = pop ? count - 1'b1 : count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= slot + COUNT_WIDTH'(push);
      end
    end

    // Entries load through their own clock gates, the head shifting on a pop
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic load_push;
      logic load;
      logic entry_clk;

      assign load_push = push && (slot == COUNT_WIDTH'(i));
      if (i < QUEUE_DEPTH - 1) begin : g_shift
        assign load = load_push | pop;
      end else begin : g_last
        assign load = load_push;
      end

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[i] <= '0;
        end else if (load_push || (i == QUEUE_DEPTH - 1)) begin
          entry[i] <= push_entry;
        end else begin
          entry[i] <= entry[(i + 1) % QUEUE_DEPTH];
        end
      end
    end

    // Command register at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        command_enable <= 1'b0;
        command_write  <= 1'b0;
      end else begin
        command_enable <= read_hit | pop;
        command_write  <= !read_hit;
      end
    end

    // Address and data load only for an access, since the macro ignores
    // them while its enable is low
    assign command_load = read_hit | pop;

    clock_gate u_command_gate (
      .clk       (clk),
      .enable    (command_load),
      .test_mode (test_mode),
      .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
      if (!rst_n) begin
        command_address <= 9'd0;
      end else begin
        command_address <= read_hit ? read_word : entry[0][40:32];
      end
    end

    always_ff @(posedge command_clk) begin
      command_data <= entry[0][31:0];
    end

    assign bank_enable[bank]              = command_enable;
    assign bank_write[bank]               = command_write;
    assign bank_address[9*bank +: 9]      = command_address;
    assign bank_write_data[32*bank +: 32] = command_data;

    // Bank output register, loaded straight from the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[bank] <= 1'b0;
      end else begin
        capture[bank] <= command_enable & ~command_write;
      end
    end

    clock_gate u_output_gate (
      .clk       (clk),
      .enable    (capture[bank] | bist_active),
      .test_mode (test_mode),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data <= bank_read_data[32*bank +: 32];
    end

    assign bank_output[32*bank +: 32] = output_data;

    assert property (@(posedge clk) disable iff (!rst_n) !(push && (count == COUNT_WIDTH'(QUEUE_DEPTH)) && !pop))
      else $error("bank_ctrl: write queue of bank %0d overflowed", bank);
  end

  // ---------------------------------------------------------------
  // Read pipeline to the select stage
  // ---------------------------------------------------------------

  // Stage 1 is the command register, stage 2 the macro output and
  // stage 3 the bank output register.
  logic [2:0]           column_stage_valid;
  logic [2:0]           column_stage_first;
  logic [1:0]           column_stage_bank  [3];
  logic [TAG_WIDTH-1:0] column_stage_tag   [3];
  logic [2:0]           sb_stage_valid;
  logic [1:0]           sb_stage_bank      [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_stage_valid <= 3'b000;
      column_stage_first <= 3'b000;
      sb_stage_valid     <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        column_stage_bank[i] <= 2'd0;
        column_stage_tag[i]  <= '0;
        sb_stage_bank[i]     <= 2'd0;
      end
    end else begin
      column_stage_valid   <= {column_stage_valid[1:0], read_active};
      column_stage_first   <= {column_stage_first[1:0], read_active & (read_v == 5'd0)};
      column_stage_bank[0] <= {read_pair, bank_of(read_v)};
      column_stage_tag[0]  <= {1'b1, read_pair, read_u};
      sb_stage_valid       <= {sb_stage_valid[1:0], sb_read};
      sb_stage_bank[0]     <= {sb_read_pair, bank_of(sb_read_v)};
      for (int i = 1; i < 3; i++) begin
        column_stage_bank[i] <= column_stage_bank[i-1];
        column_stage_tag[i]  <= column_stage_tag[i-1];
        sb_stage_bank[i]     <= sb_stage_bank[i-1];
      end
    end
  end

  // Select stage
  logic [31:0] column_data;
  logic [31:0] sb_data;
  logic        column_clk;
  logic        sb_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid  <= 1'b0;
      column_first  <= 1'b0;
      column_tag    <= '0;
      sb_read_valid <= 1'b0;
    end else begin
      column_valid  <= column_stage_valid[2];
      column_first  <= column_stage_first[2];
      column_tag    <= column_stage_tag[2];
      sb_read_valid <= sb_stage_valid[2];
    end
  end

  // Read data load only with a read result of their own kind
  clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_stage_valid[2]),
    .test_mode (test_mode),
    .gated_clk (column_clk)
  );

  clock_gate u_sb_gate (
    .clk       (clk),
    .enable    (sb_stage_valid[2]),
    .test_mode (test_mode),
    .gated_clk (sb_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= bank_output[32*column_stage_bank[2] +: 32];
  end

  always_ff @(posedge sb_clk) begin
    sb_data <= bank_output[32*sb_stage_bank[2] +: 32];
  end

  assign column_re  = column_data[15:0];
  assign column_im  = column_data[31:16];
  assign sb_read_re = sb_data[15:0];
  assign sb_read_im = sb_data[31:16];

  // ---------------------------------------------------------------
  // Pass events
  // ---------------------------------------------------------------

  // Each event waits for the pair's queues to drain, so that the next
  // reader of the pair never meets a write still in flight.
  logic [1:0] pair_empty;
  logic [1:0] rows_last;
  logic [1:0] column_last;
  logic [1:0] held;
  logic       result_end;

  assign pair_empty[0] = queue_empty[0] & queue_empty[1];
  assign pair_empty[1] = queue_empty[2] & queue_empty[3];
  assign result_end    = result_valid & (result_index == 5'd31) & (result_tag[4:0] == 5'd31);
  assign sb_write_busy = ~pair_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_last      <= 2'b00;
      column_last    <= 2'b00;
      rows_done      <= 1'b0;
      rows_done_pair <= 1'b0;
      column_done    <= 1'b0;
      column_pair    <= 1'b0;
      held           <= 2'b00;
    end else begin
      rows_done   <= 1'b0;
      column_done <= 1'b0;
      if (sideband_done) begin
        held <= 2'b00;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (result_end && (result_pair == pair[0])) begin
          if (result_column) begin
            column_last[pair] <= 1'b1;
          end else begin
            rows_last[pair] <= 1'b1;
          end
        end else if (pair_empty[pair]) begin
          if (rows_last[pair]) begin
            rows_last[pair] <= 1'b0;
            rows_done       <= 1'b1;
            rows_done_pair  <= pair[0];
          end
          if (column_last[pair]) begin
            column_last[pair] <= 1'b0;
            column_done       <= 1'b1;
            column_pair       <= pair[0];
            held[pair]        <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && !result_column && held[result_pair]))
    else $error("bank_ctrl: pair deadline missed, row write into pair %0d held by the sideband", result_pair);

  assert property (@(posedge clk) disable iff (!rst_n) (column_hit & sb_hit) == 4'b0000)
    else $error("bank_ctrl: column read and sideband read on one bank");

  assert property (@(posedge clk) disable iff (!rst_n) (result_hit & sb_write_hit) == 4'b0000)
    else $error("bank_ctrl: transform write and sideband write on one bank");

  assert property (@(posedge clk) disable iff (!rst_n) !(sb_read && !held[sb_read_pair]))
    else $error("bank_ctrl: sideband read of a pair it does not hold");

  assert property (@(posedge clk) disable iff (!rst_n) !(sb_write && !held[sb_write_pair]))
    else $error("bank_ctrl: sideband write to a pair it does not hold");

  assert property (@(posedge clk) disable iff (!rst_n) !(sideband_done && (held == 2'b00)))
    else $error("bank_ctrl: sideband_done without a held pair");

  assert property (@(posedge clk) disable iff (!rst_n) held != 2'b11)
    else $error("bank_ctrl: sideband holds both pairs");

endmodule
