// ---------------------------------------------------------------
// apb_bridge.sv : APB slave and clock-domain crossing
// ---------------------------------------------------------------

module apb_bridge (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Results port B, apb_pclk side
  output logic        results_enable_b,
  output logic [7:0]  results_address_b,
  input  logic [31:0] results_read_data_b,

  // Slot counts from the result store, Gray coded on clk
  input  logic [2:0]  taken_gray,
  input  logic [2:0]  completed_gray,

  // Port B hand-over to BIST, clk side
  input  logic        portb_block,
  output logic        portb_blocked,
  input  logic        portb_select,
  output logic        portb_select_seen,

  // Register crossing, clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ack,
  input  logic [31:0] reg_read_data
);

  // ---------------------------------------------------------------
  // Reset and status synchronizers into apb_pclk
  // ---------------------------------------------------------------
  logic clk_side_alive;
  logic clk_side_ready;
  logic request_rst_n;

  // The request is cleared at once when the clk side enters reset, so
  // the clk side never finds a stale request after its own release.
  reset_sync u_clk_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_side_alive)
  );

  assign request_rst_n = apb_rst_n & clk_side_alive;

  sync_2ff u_clk_ready_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .data_in  (clk_side_alive),
    .data_out (clk_side_ready)
  );

  logic acknowledge;
  logic acknowledge_apb;
  logic request_clk_seen;
  logic clk_side_busy;

  // Both reset high, so after apb_presetn the handshake counts as busy
  // until the clk side is seen idle. The busy flag covers a request the
  // clk side caught but has not yet acknowledged.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_apb)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .data_in  (request_clk_seen),
    .data_out (clk_side_busy)
  );

  logic block_apb;
  logic select_apb;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_block_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .data_in  (portb_block),
    .data_out (block_apb)
  );

  sync_2ff u_select_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .data_in  (portb_select),
    .data_out (select_apb)
  );

  logic [2:0] taken_gray_apb;
  logic [2:0] completed_gray_apb;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_count_sync
    sync_2ff u_taken_sync (
      .clk      (apb_pclk),
      .rst_n    (apb_rst_n),
      .data_in  (taken_gray[bit_index]),
      .data_out (taken_gray_apb[bit_index])
    );

    sync_2ff u_completed_sync (
      .clk      (apb_pclk),
      .rst_n    (apb_rst_n),
      .data_in  (completed_gray[bit_index]),
      .data_out (completed_gray_apb[bit_index])
    );
  end

  // ---------------------------------------------------------------
  // Slot being written
  // ---------------------------------------------------------------
  // Slots from COMPLETED up to TAKEN - 1 are still being written. With
  // frames overlapping in the pipeline that can be two slots.
  logic [2:0] taken_count;
  logic [2:0] completed_count;
  logic [2:0] slots_open;
  logic [1:0] slot_offset;
  logic       slot_busy;

  assign taken_count[2]     = taken_gray_apb[2];
  assign taken_count[1]     = taken_gray_apb[2] ^ taken_gray_apb[1];
  assign taken_count[0]     = taken_gray_apb[2] ^ taken_gray_apb[1] ^ taken_gray_apb[0];
  assign completed_count[2] = completed_gray_apb[2];
  assign completed_count[1] = completed_gray_apb[2] ^ completed_gray_apb[1];
  assign completed_count[0] = completed_gray_apb[2] ^ completed_gray_apb[1] ^ completed_gray_apb[0];

  assign slots_open  = taken_count - completed_count;
  assign slot_offset = apb_paddr[9:8] - completed_count[1:0];
  assign slot_busy   = ({1'b0, slot_offset} < slots_open);

  // ---------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    CROSS_REQUEST,
    CROSS_RELEASE,
    CROSS_END,
    RESULTS_READ,
    RESULTS_CAPTURE,
    RESPOND
  } state_t;

  state_t state;
  logic   setup_phase;
  logic   orphan_access;
  logic   results_region;
  logic   refuse;

  assign setup_phase    = apb_psel && !apb_penable;
  assign orphan_access  = apb_psel && apb_penable && !apb_pready;
  assign results_region = (apb_paddr[11:10] == 2'b01);

  // No register at 0x02C to 0x03C or at 0x080 to 0x3FC
  logic unmapped;

  assign unmapped = (apb_paddr[11:10] == 2'b00) &&
                    ((apb_paddr[9:7] != 3'b000) || (apb_paddr[6:4] == 3'b011) ||
                     (apb_paddr[6:2] == 5'b01011));

  always_comb begin
    refuse = !clk_side_ready || acknowledge_apb || clk_side_busy || unmapped;
    if (results_region) begin
      refuse = refuse || apb_pwrite || block_apb || slot_busy;
    end
  end

  // ---------------------------------------------------------------
  // APB state machine
  // ---------------------------------------------------------------
  logic [31:0] held_read_data;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state             <= IDLE;
      apb_prdata        <= '0;
      apb_pready        <= 1'b0;
      apb_pslverr       <= 1'b0;
      results_enable_b  <= 1'b0;
      results_address_b <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup_phase) begin
            if (refuse) begin
              apb_prdata  <= '0;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              state       <= RESPOND;
            end else if (results_region) begin
              results_enable_b  <= 1'b1;
              results_address_b <= apb_paddr[9:2];
              state             <= RESULTS_READ;
            end else begin
              state <= CROSS_REQUEST;
            end
          end else if (orphan_access) begin
            // Transfer left open by a reset of the bridge
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end
        end

        // rst_n reaches this side through clk_side_ready, whose
        // synchronizer may resolve one edge after those of the
        // acknowledge and the busy flag, which the reset clears too. A
        // transfer therefore ends one cycle after the handshake is seen
        // idle, and with an error if clk_side_ready fell before then.
        // The read data loaded on the acknowledge is dropped then, as
        // rst_n may have cleared it.
        CROSS_REQUEST: begin
          if (!clk_side_ready) begin
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end else if (acknowledge_apb) begin
            apb_prdata <= held_read_data;
            state      <= CROSS_RELEASE;
          end
        end

        CROSS_RELEASE: begin
          if (!clk_side_ready) begin
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end else if (!acknowledge_apb && !clk_side_busy) begin
            state <= CROSS_END;
          end
        end

        CROSS_END: begin
          if (!clk_side_ready) begin
            apb_prdata  <= '0;
            apb_pslverr <= 1'b1;
          end else begin
            apb_pslverr <= 1'b0;
          end
          apb_pready <= 1'b1;
          state      <= RESPOND;
        end

        RESULTS_READ: begin
          results_enable_b <= 1'b0;
          state            <= RESULTS_CAPTURE;
        end

        RESULTS_CAPTURE: begin
          apb_prdata  <= results_read_data_b;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b0;
          state       <= RESPOND;
        end

        RESPOND: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Request and held address and data
  // ---------------------------------------------------------------
  logic request;
  logic start_request;

  assign start_request = (state == IDLE) && setup_phase && !refuse && !results_region;

  always_ff @(posedge apb_pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (state != CROSS_REQUEST || acknowledge_apb) begin
      request <= 1'b0;
    end
  end

  // Held flops keep no reset, so a request caught by the clk side during
  // an apb_presetn pulse still carries its own address and data.
  logic        held_write;
  logic [11:2] held_address;
  logic [31:0] held_write_data;

  always_ff @(posedge apb_pclk) begin
    if (start_request) begin
      held_write      <= apb_pwrite;
      held_address    <= apb_paddr[11:2];
      held_write_data <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------
  // Port B hand-over
  // ---------------------------------------------------------------
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      portb_blocked     <= 1'b1;
      portb_select_seen <= 1'b0;
    end else begin
      portb_blocked     <= block_apb && !results_enable_b && (state != RESULTS_READ);
      portb_select_seen <= select_apb;
    end
  end

  // ---------------------------------------------------------------
  // clk side of the crossing
  // ---------------------------------------------------------------
  logic request_clk;
  logic waiting;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_clk_seen <= 1'b0;
      waiting          <= 1'b0;
      acknowledge      <= 1'b0;
      reg_request      <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      if (request_clk && !request_clk_seen) begin
        request_clk_seen <= 1'b1;
        waiting          <= 1'b1;
        reg_request      <= 1'b1;
      end else if (waiting && reg_ack) begin
        waiting     <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_clk && !waiting) begin
        request_clk_seen <= 1'b0;
        acknowledge      <= 1'b0;
      end
    end
  end

  // The register file holds its read data from reg_ack until the next
  // request, which covers the apb_pclk sample after the acknowledge.
  // Under rst_n it clears them, and the transfer then ends with an
  // error and zero data.
  assign held_read_data = reg_read_data;
  assign reg_write      = held_write;
  assign reg_address    = {held_address, 2'b00};
  assign reg_write_data = held_write_data;

endmodule
