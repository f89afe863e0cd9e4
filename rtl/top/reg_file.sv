// ---------------------------------------------------------------
// reg_file.sv : control and status registers on clk
// ---------------------------------------------------------------

module reg_file (
  input  logic         clk,
  input  logic         rst_n,

  // Access from the APB crossing
  input  logic         reg_request,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_write_data,
  output logic         reg_ack,
  output logic [31:0]  reg_read_data,

  // Settings to the datapath
  output logic         ctrl_enable,
  output logic         weight_update,
  output logic [19:0]  region,
  output logic [159:0] carriers,
  output logic         settings_index,

  // Events from the datapath
  input  logic         frame_accepted,
  input  logic         frame_refused,
  input  logic         frame_error,
  input  logic         extra_line,
  input  logic         frame_dropped,
  input  logic [2:0]   slot_completed,
  input  logic [2:0]   slot_taken,
  input  logic [2:0]   slot_sent,
  input  logic [11:0]  last_frame,

  // BIST control and status
  output logic         bist_start,
  input  logic         weight_update_set,
  input  logic         bist_done,
  input  logic         bist_busy,
  input  logic [17:0]  bist_fail,

  // Weights host port of the combine
  output logic         host_request,
  output logic         host_write,
  output logic [8:0]   host_address,
  output logic [31:0]  host_write_data,
  input  logic         host_ack,
  input  logic [31:0]  host_read_data
);

  // ---------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------
  localparam logic [31:0] ID_VALUE       = 32'h4850_4501;
  localparam logic [19:0] REGION_RESET   = {5'd15, 5'd1, 5'd15, 5'd1};
  localparam logic [9:0]  CARRIER_RESET  = {5'd8, 5'd8};

  localparam logic [9:0]  ADDR_ID        = 10'h000;
  localparam logic [9:0]  ADDR_CTRL      = 10'h001;
  localparam logic [9:0]  ADDR_STATUS    = 10'h002;
  localparam logic [9:0]  ADDR_ACCEPTED  = 10'h003;
  localparam logic [9:0]  ADDR_REFUSED   = 10'h004;
  localparam logic [9:0]  ADDR_DROPPED   = 10'h005;
  localparam logic [9:0]  ADDR_ERRORS    = 10'h006;
  localparam logic [9:0]  ADDR_SLOTS     = 10'h007;
  localparam logic [9:0]  ADDR_BIST      = 10'h008;
  localparam logic [9:0]  ADDR_INDEX     = 10'h009;
  localparam logic [9:0]  ADDR_REGION    = 10'h00A;

  logic [9:0] word;
  logic       weights_access;
  logic       carrier_access;
  logic [3:0] carrier_channel;
  logic       register_write;

  assign word            = reg_address[11:2];
  assign weights_access  = reg_address[11];
  assign carrier_access  = (word[9:4] == 6'b000001);
  assign carrier_channel = word[3:0];
  assign register_write  = reg_request && reg_write && !weights_access;

  // ---------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------
  logic ctrl_write;
  logic commit_pending;

  assign ctrl_write = register_write && (word == ADDR_CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable    <= 1'b0;
      weight_update  <= 1'b1;
      commit_pending <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      bist_start <= ctrl_write && reg_write_data[3];

      if (ctrl_write) begin
        ctrl_enable <= reg_write_data[0];
      end

      if (weight_update_set) begin
        weight_update <= 1'b1;
      end else if (ctrl_write) begin
        weight_update <= reg_write_data[2];
      end

      if (ctrl_write && reg_write_data[1]) begin
        commit_pending <= 1'b1;
      end else if (frame_accepted) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Shadow and committed settings
  // ---------------------------------------------------------------
  logic [19:0]  region_shadow;
  logic [159:0] carrier_shadow;
  logic         commit_now;

  assign commit_now = frame_accepted && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_shadow  <= REGION_RESET;
      carrier_shadow <= {16{CARRIER_RESET}};
    end else begin
      if (register_write && (word == ADDR_REGION)) begin
        region_shadow <= reg_write_data[19:0];
      end
      if (register_write && carrier_access) begin
        carrier_shadow[10*carrier_channel +: 10] <= reg_write_data[9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region         <= REGION_RESET;
      carriers       <= {16{CARRIER_RESET}};
      settings_index <= 1'b0;
    end else if (commit_now) begin
      region         <= region_shadow;
      carriers       <= carrier_shadow;
      settings_index <= !settings_index;
    end
  end

  // ---------------------------------------------------------------
  // STATUS and counters
  // ---------------------------------------------------------------
  logic [3:0]  status_sticky;
  logic [3:0]  status_clear;
  logic [31:0] frames_accepted;
  logic [31:0] frames_refused;
  logic [31:0] frames_dropped;
  logic [31:0] frame_errors;

  assign status_clear = (register_write && (word == ADDR_STATUS)) ? reg_write_data[3:0] : 4'b0000;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | {extra_line, frame_dropped, frame_refused, frame_error};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_accepted <= '0;
      frames_refused  <= '0;
      frames_dropped  <= '0;
      frame_errors    <= '0;
    end else begin
      if (frame_accepted) begin
        frames_accepted <= frames_accepted + 32'd1;
      end
      if (frame_refused) begin
        frames_refused <= frames_refused + 32'd1;
      end
      if (frame_dropped) begin
        frames_dropped <= frames_dropped + 32'd1;
      end
      if (frame_error) begin
        frame_errors <= frame_errors + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (carrier_access) begin
      register_value[9:0] = carrier_shadow[10*carrier_channel +: 10];
    end else begin
      case (word)
        ADDR_ID:       register_value = ID_VALUE;
        ADDR_CTRL:     register_value[2:0] = {weight_update, commit_pending, ctrl_enable};
        ADDR_STATUS:   register_value[5:0] = {(|bist_fail), bist_done, status_sticky};
        ADDR_ACCEPTED: register_value = frames_accepted;
        ADDR_REFUSED:  register_value = frames_refused;
        ADDR_DROPPED:  register_value = frames_dropped;
        ADDR_ERRORS:   register_value = frame_errors;
        ADDR_SLOTS:    register_value = {4'b0, last_frame, 5'b0, slot_sent, 1'b0, slot_taken, 1'b0, slot_completed};
        ADDR_BIST:     register_value = {bist_done, bist_busy, 12'b0, bist_fail};
        ADDR_INDEX:    register_value[0] = settings_index;
        ADDR_REGION:   register_value[19:0] = region_shadow;
        default:       register_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Acknowledge and weights forwarding
  // ---------------------------------------------------------------
  // reg_read_data changes only with reg_ack, so the bridge can sample it
  // on apb_pclk after the acknowledge has crossed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack         <= 1'b0;
      reg_read_data   <= '0;
      host_request    <= 1'b0;
      host_write      <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_request && weights_access) begin
        host_request    <= 1'b1;
        host_write      <= reg_write;
        host_address    <= reg_address[10:2];
        host_write_data <= reg_write_data;
      end else if (reg_request) begin
        reg_ack       <= 1'b1;
        reg_read_data <= register_value;
      end else if (host_request && host_ack) begin
        host_request  <= 1'b0;
        reg_ack       <= 1'b1;
        reg_read_data <= host_read_data;
      end
    end
  end

endmodule
