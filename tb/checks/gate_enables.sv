// ---------------------------------------------------------------
// gate_enables.sv : clock gate and SRAM read enable checks

// ---------------------------------------------------------------
// Open only within a drain time after the last input
// ---------------------------------------------------------------
module drain_gate_check #(
  parameter string NAME  = "gate",
  parameter int    DRAIN = 48
) (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic enable
);

  // Cycles since the last input, less one, held once past the drain
  int idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle <= DRAIN + 1;
    else if (in_valid)
      idle <= 0;
    else if (idle <= DRAIN)
      idle <= idle + 1;
  end

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n) enable |-> (in_valid || idle < DRAIN))
    else if (reports++ < 5)
      $error("GATE %s open more than %0d cycles after the last input", NAME, DRAIN);

endmodule

// ---------------------------------------------------------------
// Transform delay-line ring entries
// ---------------------------------------------------------------
module ring_gate_check #(
  parameter int SPAN = 16
) (
  input logic            clk,
  input logic            rst_n,
  input logic [SPAN-1:0] enables
);

  // One entry a clock, taken in turn
  logic [SPAN-1:0] previous;
  logic            started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      started  <= 1'b0;
    end else begin
      previous <= enables;
      started  <= 1'b1;
    end
  end

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(enables) && (!started || enables == {previous[SPAN-2:0], previous[SPAN-1]}))
    else if (reports++ < 5)
      $error("GATE fft32 ring of %0d entries opens %b after %b", SPAN, $sampled(enables), $sampled(previous));

endmodule

// ---------------------------------------------------------------
// Line buffer pair registers
// ---------------------------------------------------------------
module line_buffer_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_sol,
  input logic [31:0] enables
);

  // Lines alternate between the halves, the first after reset in half 0
  logic       line_half;
  logic [3:0] line_pair;
  logic       half;
  logic [3:0] pair;
  logic [31:0] written;

  assign half    = in_sol ? ~line_half : line_half;
  assign pair    = in_sol ? 4'd0 : line_pair;
  assign written = in_valid ? (32'd1 << {half, pair}) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_half <= 1'b1;
      line_pair <= 4'd0;
    end else if (in_valid) begin
      line_half <= half;
      line_pair <= pair + 4'd1;
    end
  end

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n) (enables & ~written) == 32'd0)
    else if (reports++ < 5)
      $error("GATE line buffer pair gates %08h open, pair written %08h", $sampled(enables), $sampled(written));

endmodule

// ---------------------------------------------------------------
// Bank output registers
// ---------------------------------------------------------------
module bank_output_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       bist_active,
  input logic [3:0] bank_enable,
  input logic [3:0] bank_write,
  input logic [3:0] enables
);

  // Read commands at the macro pins in the previous cycle
  logic [3:0] read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 4'b0;
    else
      read_issued <= bank_enable & ~bank_write;
  end

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n) bist_active || (enables & ~read_issued) == 4'b0)
    else if (reports++ < 5)
      $error("GATE bank output gates %b open, reads one cycle earlier %b", $sampled(enables), $sampled(read_issued));

endmodule

// ---------------------------------------------------------------
// Bank command and read select registers
// ---------------------------------------------------------------
module bank_command_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] bank_enable,
  input logic       column_valid,
  input logic       sb_read_valid,
  input logic [3:0] command_enables,
  input logic       column_enable,
  input logic       sb_enable
);

  // Each gate must be followed by an access or read result of its own
  logic [3:0] command_opened;
  logic       column_opened;
  logic       sb_opened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_opened <= 4'b0;
      column_opened  <= 1'b0;
      sb_opened      <= 1'b0;
    end else begin
      command_opened <= command_enables;
      column_opened  <= column_enable;
      sb_opened      <= sb_enable;
    end
  end

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n) (command_opened & ~bank_enable) == 4'b0)
    else if (reports++ < 5)
      $error("GATE bank command gates %b opened, macro enables %b", $sampled(command_opened), $sampled(bank_enable));

  assert property (@(posedge clk) disable iff (!rst_n) !(column_opened && !column_valid) && !(sb_opened && !sb_read_valid))
    else if (reports++ < 5)
      $error("GATE bank read select gates opened without a read result");

endmodule

// ---------------------------------------------------------------
// Window settings and crop settings
// ---------------------------------------------------------------
module settings_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       in_sow,
  input logic       column_start,
  input logic [4:0] column_start_u,
  input logic [1:0] pair_enables,
  input logic       crop_enable
);

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n) pair_enables != 2'b00 |-> in_sow && pair_enables != 2'b11)
    else if (reports++ < 5)
      $error("GATE settings gates %b open, in_sow %b", $sampled(pair_enables), $sampled(in_sow));

  // The crop copy is taken at the grant of column 31, one cycle ahead of
  // that block's start
  assert property (@(posedge clk) disable iff (!rst_n) crop_enable |=> column_start && column_start_u == 5'd31)
    else if (reports++ < 5)
      $error("GATE crop settings gate open without the grant of column 31");

endmodule

// ---------------------------------------------------------------
// Sideband sequencer, peak and field registers
// ---------------------------------------------------------------
module sideband_gate_check (
  input logic clk,
  input logic rst_n,
  input logic column_done,
  input logic tap_valid,
  input logic sb_read_valid,
  input logic fld_last,
  input logic crop_enable,
  input logic latch_enable,
  input logic peak_enable,
  input logic best_enable,
  input logic centroid_enable,
  input logic field_enable
);

  // A crop runs from column_done to the last beat of its field stream
  logic       active;
  logic       latched;
  logic [2:0] recent;
  logic       fed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      latched <= 1'b0;
      recent  <= 3'b0;
    end else begin
      if (column_done) begin
        active  <= 1'b1;
        latched <= 1'b0;
      end else if (fld_last) begin
        active <= 1'b0;
      end
      if (latch_enable)
        latched <= 1'b1;
      recent <= {recent[1:0], tap_valid | sb_read_valid};
    end
  end

  // The squarer and compare stages hold a bin for three cycles at most
  assign fed = tap_valid | sb_read_valid | (recent != 3'b0);

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n) crop_enable |-> active || column_done)
    else if (reports++ < 5)
      $error("GATE sideband sequencer gate open outside a crop");

  assert property (@(posedge clk) disable iff (!rst_n) latch_enable |-> active && !latched)
    else if (reports++ < 5)
      $error("GATE sideband peak copy gate open twice in a crop or outside one");

  assert property (@(posedge clk) disable iff (!rst_n) field_enable |-> active)
    else if (reports++ < 5)
      $error("GATE sideband field gate open outside a crop");

  assert property (@(posedge clk) disable iff (!rst_n) (peak_enable || best_enable || centroid_enable) |-> fed || latch_enable)
    else if (reports++ < 5)
      $error("GATE sideband peak gates open (%b %b %b) with no bin in the last three cycles",
             $sampled(peak_enable), $sampled(best_enable), $sampled(centroid_enable));

endmodule

// ---------------------------------------------------------------
// Bank write queue entries
// ---------------------------------------------------------------
module bank_queue_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       result_valid,
  input logic       sb_write,
  input logic [3:0] bank_enable,
  input logic [3:0] bank_write,
  input logic [7:0] enables
);

  int reports = 0;

  // An entry that takes no write passes one on, which reaches the macro
  // pins as a write command at the next edge
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assert property (@(posedge clk) disable iff (!rst_n)
                     enables[2*bank +: 2] != 2'b00 && !(result_valid || sb_write)
                     |=> bank_enable[bank] && bank_write[bank])
      else if (reports++ < 5)
        $error("GATE write queue gate of bank %0d open with no write taken or passed on", bank);
  end

endmodule

// ---------------------------------------------------------------
// Combine lanes
// ---------------------------------------------------------------
module combine_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] fld_valid,
  input logic       weights_enable,
  input logic       weights_write,
  input logic       enable
);

  // Field beats reach the lanes through the pin registers, and each
  // weight read is followed by a four-stage pipeline
  logic [1:0] beats;
  logic [3:0] reads;
  int         reports = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= 2'b0;
      reads <= 4'b0;
    end else begin
      beats <= {beats[0], fld_valid != 4'b0};
      reads <= {reads[2:0], weights_enable && !weights_write};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) enable |-> fld_valid != 4'b0 || beats != 2'b0 || reads != 4'b0)
    else if (reports++ < 5)
      $error("GATE field_combine open with no field beat and no weight read in flight");

endmodule

// ---------------------------------------------------------------
// Register file groups
// ---------------------------------------------------------------
module reg_file_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_request,
  input logic        reg_write,
  input logic [11:0] reg_address,
  input logic [3:0]  events,
  input logic        region_enable,
  input logic [15:0] carrier_enables,
  input logic        commit_enable,
  input logic [3:0]  counter_enables
);

  logic        writing;
  logic [15:0] carrier_written;
  int          reports = 0;

  // These gates are open in reset. The property reads the reset as
  // sampled before the edge, which covers the edge that releases it.

  assign writing = reg_request && reg_write;

  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    assign carrier_written[channel] = writing && reg_address[11:2] == 10'(12'h040 / 4 + channel);
  end

  assert property (@(posedge clk) disable iff (!rst_n) region_enable |-> !rst_n || (writing && reg_address[11:2] == 10'(12'h028 / 4)))
    else if (reports++ < 5)
      $error("GATE REGION gate open without a write of REGION");

  assert property (@(posedge clk) disable iff (!rst_n) !rst_n || (carrier_enables & ~carrier_written) == 16'b0)
    else if (reports++ < 5)
      $error("GATE CARRIER gates %04h open, written %04h", $sampled(carrier_enables), $sampled(carrier_written));

  // The commit is taken at a frame acceptance, events[0]
  assert property (@(posedge clk) disable iff (!rst_n) commit_enable |-> !rst_n || events[0])
    else if (reports++ < 5)
      $error("GATE commit gate open without a frame acceptance");

  assert property (@(posedge clk) disable iff (!rst_n) !rst_n || (counter_enables & ~events) == 4'b0)
    else if (reports++ < 5)
      $error("GATE counter gates %b open, events %b", $sampled(counter_enables), $sampled(events));

endmodule

// ---------------------------------------------------------------
// BIST read captures
// ---------------------------------------------------------------
module bist_capture_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       bist_busy,
  input logic [2:0] enables
);

  int reports = 0;

  // Open in reset too, as in the register file
  assert property (@(posedge clk) disable iff (!rst_n) enables != 3'b0 |-> !rst_n || bist_busy)
    else if (reports++ < 5)
      $error("GATE BIST capture gates %b open while BIST is not busy", $sampled(enables));

endmodule

// ---------------------------------------------------------------
// SRAM read enables
// ---------------------------------------------------------------
module sram_read_enable_check #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic write,
  input logic read
);

  int reports = 0;

  assert property (@(posedge clk) !(write && read))
    else if (reports++ < 5)
      $error("GATE SRAM %m port %s: read enable high in a write cycle", PORT);

endmodule

// ---------------------------------------------------------------
// Transform delay lines of two banks
// ---------------------------------------------------------------
// A bank opens only while the line runs, one bank a clock, in turn
module bank_turn_check (
  input logic       clk,
  input logic       rst_n,
  input logic       line_enable,
  input logic [1:0] enables
);

  logic [1:0] previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous <= '0;
    else
      previous <= enables;
  end

  int reports = 0;

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(enables) && ((enables != '0) == line_enable) && !((enables & previous) != '0))
    else if (reports++ < 5)
      $error("GATE fft32 delay-line banks open %b after %b, line %b", $sampled(enables),
             $sampled(previous), $sampled(line_enable));

endmodule

// ---------------------------------------------------------------
// Bindings
// ---------------------------------------------------------------
bind fft32 drain_gate_check #(.NAME("fft32"), .DRAIN(48)) u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .enable   (u_clock_gate.enable)
);

bind ifft8 drain_gate_check #(.NAME("ifft8"), .DRAIN(15)) u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .enable   (u_clock_gate.enable)
);

bind phase_cordic drain_gate_check #(.NAME("phase_cordic"), .DRAIN(15)) u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .enable   (u_gate.enable)
);

bind line_buffer line_buffer_gate_check u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .in_sol   (in_sol),
  .enables  ({g_half[1].g_pair[15].u_gate.enable, g_half[1].g_pair[14].u_gate.enable,
              g_half[1].g_pair[13].u_gate.enable, g_half[1].g_pair[12].u_gate.enable,
              g_half[1].g_pair[11].u_gate.enable, g_half[1].g_pair[10].u_gate.enable,
              g_half[1].g_pair[9].u_gate.enable,  g_half[1].g_pair[8].u_gate.enable,
              g_half[1].g_pair[7].u_gate.enable,  g_half[1].g_pair[6].u_gate.enable,
              g_half[1].g_pair[5].u_gate.enable,  g_half[1].g_pair[4].u_gate.enable,
              g_half[1].g_pair[3].u_gate.enable,  g_half[1].g_pair[2].u_gate.enable,
              g_half[1].g_pair[1].u_gate.enable,  g_half[1].g_pair[0].u_gate.enable,
              g_half[0].g_pair[15].u_gate.enable, g_half[0].g_pair[14].u_gate.enable,
              g_half[0].g_pair[13].u_gate.enable, g_half[0].g_pair[12].u_gate.enable,
              g_half[0].g_pair[11].u_gate.enable, g_half[0].g_pair[10].u_gate.enable,
              g_half[0].g_pair[9].u_gate.enable,  g_half[0].g_pair[8].u_gate.enable,
              g_half[0].g_pair[7].u_gate.enable,  g_half[0].g_pair[6].u_gate.enable,
              g_half[0].g_pair[5].u_gate.enable,  g_half[0].g_pair[4].u_gate.enable,
              g_half[0].g_pair[3].u_gate.enable,  g_half[0].g_pair[2].u_gate.enable,
              g_half[0].g_pair[1].u_gate.enable,  g_half[0].g_pair[0].u_gate.enable})
);

// A delay line that shifts drains SPAN - 1 cycles after its stage's last
// input, once the last difference has reached its head
bind fft_sdf_stage drain_gate_check #(.NAME("shifting delay line"), .DRAIN(SPAN - 1)) u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .enable   (u_line_gate.enable)
);

// A line of two banks drains SPAN - 2 cycles after its stage's last input
bind fft_bank_stage drain_gate_check #(.NAME("fft32 two-bank delay line"), .DRAIN(SPAN - 2)) u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .enable   (line_enable)
);

bind fft_bank_stage bank_turn_check u_turn_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .line_enable (line_enable),
  .enables     ({g_half[1].u_bank_gate.enable, g_half[0].u_bank_gate.enable})
);

bind fft_ring_stage ring_gate_check #(.SPAN(SPAN)) u_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .enables (entry_enable)
);

bind bank_ctrl bank_output_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .bist_active (bist_active),
  .bank_enable (bank_enable),
  .bank_write  (bank_write),
  .enables     ({g_bank[3].u_output_gate.enable, g_bank[2].u_output_gate.enable,
                 g_bank[1].u_output_gate.enable, g_bank[0].u_output_gate.enable})
);

bind bank_ctrl bank_command_gate_check u_command_gate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .bank_enable     (bank_enable),
  .column_valid    (column_valid),
  .sb_read_valid   (sb_read_valid),
  .command_enables ({g_bank[3].u_command_gate.enable, g_bank[2].u_command_gate.enable,
                     g_bank[1].u_command_gate.enable, g_bank[0].u_command_gate.enable}),
  .column_enable   (u_column_gate.enable),
  .sb_enable       (u_sb_gate.enable)
);

bind part_ctrl settings_gate_check u_gate_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .in_sow         (in_sow),
  .column_start   (column_start),
  .column_start_u (column_start_u),
  .pair_enables   ({g_settings[1].u_settings_gate.enable, g_settings[0].u_settings_gate.enable}),
  .crop_enable    (u_crop_gate.enable)
);

bind sideband sideband_gate_check u_gate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .column_done     (column_done),
  .tap_valid       (tap_valid),
  .sb_read_valid   (sb_read_valid),
  .fld_last        (fld_last),
  .crop_enable     (u_crop_gate.enable),
  .latch_enable    (u_latch_gate.enable),
  .peak_enable     (u_peak_gate.enable),
  .best_enable     (u_best_gate.enable),
  .centroid_enable (u_centroid_gate.enable),
  .field_enable    (u_field_gate.enable)
);

bind bank_ctrl bank_queue_gate_check u_queue_gate_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .result_valid (result_valid),
  .sb_write     (sb_write),
  .bank_enable  (bank_enable),
  .bank_write   (bank_write),
  .enables      ({g_bank[3].g_entry[1].u_entry_gate.enable, g_bank[3].g_entry[0].u_entry_gate.enable,
                  g_bank[2].g_entry[1].u_entry_gate.enable, g_bank[2].g_entry[0].u_entry_gate.enable,
                  g_bank[1].g_entry[1].u_entry_gate.enable, g_bank[1].g_entry[0].u_entry_gate.enable,
                  g_bank[0].g_entry[1].u_entry_gate.enable, g_bank[0].g_entry[0].u_entry_gate.enable})
);

bind field_combine combine_gate_check u_gate_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .fld_valid      (fld_valid),
  .weights_enable (weights_enable),
  .weights_write  (weights_write),
  .enable         (u_gate.enable)
);

bind reg_file reg_file_gate_check u_gate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .reg_request     (reg_request),
  .reg_write       (reg_write),
  .reg_address     (reg_address),
  .events          ({frame_error, frame_dropped, frame_refused, frame_accepted}),
  .region_enable   (u_region_gate.enable),
  .carrier_enables ({g_carrier[15].u_gate.enable, g_carrier[14].u_gate.enable, g_carrier[13].u_gate.enable,
                     g_carrier[12].u_gate.enable, g_carrier[11].u_gate.enable, g_carrier[10].u_gate.enable,
                     g_carrier[9].u_gate.enable,  g_carrier[8].u_gate.enable,  g_carrier[7].u_gate.enable,
                     g_carrier[6].u_gate.enable,  g_carrier[5].u_gate.enable,  g_carrier[4].u_gate.enable,
                     g_carrier[3].u_gate.enable,  g_carrier[2].u_gate.enable,  g_carrier[1].u_gate.enable,
                     g_carrier[0].u_gate.enable}),
  .commit_enable   (u_commit_gate.enable),
  .counter_enables ({g_counter[3].u_gate.enable, g_counter[2].u_gate.enable, g_counter[1].u_gate.enable,
                     g_counter[0].u_gate.enable})
);

bind hpe_top bist_capture_gate_check u_bist_capture_gate_check (
  .clk       (clk),
  .rst_n     (clk_rst_n),
  .bist_busy (u_bist.status_busy),
  .enables   ({u_capture_results_b.u_gate.enable, u_capture_results_a.u_gate.enable,
               u_capture_weights.u_gate.enable})
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_read_enable_check #(.PORT("A")) u_read_enable_check (
  .clk   (A_CLK),
  .write (A_WEN),
  .read  (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_read_enable_check #(.PORT("A")) u_read_enable_check_a (
  .clk   (A_CLK),
  .write (A_WEN),
  .read  (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_read_enable_check #(.PORT("B")) u_read_enable_check_b (
  .clk   (B_CLK),
  .write (B_WEN),
  .read  (B_REN)
);
