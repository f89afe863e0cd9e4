// ---------------------------------------------------------------
// reg_file.sv : control and status registers on clk
// ---------------------------------------------------------------

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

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
  localparam logic [31:0] ID_VALUE       = 32'h4850_4502;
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
  // Each register group runs on its own gated clock, loaded on every
  // edge it sees, so no group needs a load multiplexer. The gates stay
  // open in reset, so a two-state simulation that starts with the reset
  // already low still takes the reset values at the clock.
  logic         in_reset;
  logic         region_write;
  logic         region_clk;
  logic [19:0]  region_shadow;
  logic [15:0]  carrier_write;
  logic [15:0]  carrier_clk;
  logic [159:0] carrier_shadow;
  logic         commit_now;
  logic         commit_clk;

  assign in_reset     = !rst_n;
  assign region_write = register_write && (word == ADDR_REGION);
  assign commit_now   = frame_accepted && commit_pending;

  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_write | in_reset),
    .test_mode (test_mode),
    .gated_clk (region_clk)
  );

  always_ff @(posedge region_clk or negedge rst_n) begin
    if (!rst_n) begin
      region_shadow <= REGION_RESET;
    end else begin
      region_shadow <= reg_write_data[19:0];
    end
  end

  for (genvar channel = 0; channel < 16; channel++) begin : g_carrier
    assign carrier_write[channel] = register_write && carrier_access && (carrier_channel == channel);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (carrier_write[channel] | in_reset),
      .test_mode (test_mode),
      .gated_clk (carrier_clk[channel])
    );

    logic [9:0] value;

    always_ff @(posedge carrier_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        value <= CARRIER_RESET;
      end else begin
        value <= reg_write_data[9:0];
      end
    end

    assign carrier_shadow[10*channel +: 10] = value;
  end

  clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_now | in_reset),
    .test_mode (test_mode),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      region         <= REGION_RESET;
      carriers       <= {16{CARRIER_RESET}};
      settings_index <= 1'b0;
    end else begin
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
  logic [3:0]  events;
  logic [3:0]  counter_clk;
  logic [31:0] counters [4];

  assign status_clear = (register_write && (word == ADDR_STATUS)) ? reg_write_data[3:0] : 4'b0000;
  assign events       = {extra_line, frame_dropped, frame_refused, frame_error};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | events;
    end
  end

  // Counters in register order: accepted, refused, dropped, errors
  logic [3:0] count_events;

  assign count_events = {frame_error, frame_dropped, frame_refused, frame_accepted};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    clock_gate u_gate (
      .clk       (clk),
      .enable    (count_events[index] | in_reset),
      .test_mode (test_mode),
      .gated_clk (counter_clk[index])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counters[index] = count;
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
        ADDR_ACCEPTED: register_value = counters[0];
        ADDR_REFUSED:  register_value = counters[1];
        ADDR_DROPPED:  register_value = counters[2];
        ADDR_ERRORS:   register_value = counters[3];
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
  logic host_start;
  logic host_clk;
  logic read_load;
  logic read_clk;

  assign host_start = reg_request && weights_access;
  assign read_load  = (reg_request && !weights_access) || (host_request && host_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack      <= 1'b0;
      host_request <= 1'b0;
    end else begin
      reg_ack <= read_load;
      if (host_start) begin
        host_request <= 1'b1;
      end else if (host_ack) begin
        host_request <= 1'b0;
      end
    end
  end

  clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_start | in_reset),
    .test_mode (test_mode),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write      <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
    end else begin
      host_write      <= reg_write;
      host_address    <= reg_address[10:2];
      host_write_data <= reg_write_data;
    end
  end

  // reg_read_data changes only with reg_ack, so the bridge can sample it
  // on apb_pclk after the acknowledge has crossed.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load | in_reset),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else begin
      reg_read_data <= weights_access ? host_read_data : register_value;
    end
  end

endmodule
