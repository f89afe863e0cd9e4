// ---------------------------------------------------------------
// mbist_engine.sv : March C- engine for SRAM BIST ports
// ---------------------------------------------------------------

module mbist_engine #(
  parameter int NUM_PORTS    = 4,
  parameter int ADDR_WIDTH   = 9,
  parameter int DEPTH        = 512,
  parameter int READ_LATENCY = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [NUM_PORTS-1:0]    fail,
  output logic                    mem_enable,
  output logic                    mem_men,
  output logic                    mem_write,
  output logic                    mem_read,
  output logic [ADDR_WIDTH-1:0]   mem_address,
  output logic [31:0]             mem_write_data,
  input  logic [NUM_PORTS*32-1:0] mem_read_data
);

  // ---------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 down(r0)

  localparam logic [ADDR_WIDTH-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS  = ADDR_WIDTH'(DEPTH - 1);
  localparam int                    DRAIN_COUNT   = READ_LATENCY + 1;
  localparam int                    DRAIN_WIDTH   = $clog2(DRAIN_COUNT + 1);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN
  } state_t;

  state_t                  state;
  logic [2:0]              element;
  logic                    phase;
  logic [ADDR_WIDTH-1:0]   address;
  logic [DRAIN_WIDTH-1:0]  drain_count;

  // Operation of the current step
  logic element_down;
  logic element_pairs;
  logic step_write;
  logic step_data;
  logic element_last_address;

  assign element_down  = (element >= 3'd3);
  assign element_pairs = (element != 3'd0) && (element != 3'd5);

  always_comb begin
    step_write = 1'b0;
    step_data  = 1'b0;
    case (element)
      3'd0: begin
        step_write = 1'b1;
        step_data  = 1'b0;
      end
      3'd1,
      3'd3: begin
        step_write = phase;
        step_data  = phase;
      end
      3'd2,
      3'd4: begin
        step_write = phase;
        step_data  = ~phase;
      end
      default: begin
        step_write = 1'b0;
        step_data  = 1'b0;
      end
    endcase
  end

  assign element_last_address = element_down ? (address == FIRST_ADDRESS) : (address == LAST_ADDRESS);

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      phase       <= 1'b0;
      address     <= FIRST_ADDRESS;
      drain_count <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      mem_enable  <= 1'b0;
    end else if (start) begin
      state       <= SETUP;
      element     <= 3'd0;
      phase       <= 1'b0;
      address     <= FIRST_ADDRESS;
      drain_count <= '0;
      busy        <= 1'b1;
      done        <= 1'b0;
      mem_enable  <= 1'b1;
    end else begin
      case (state)
        SETUP: begin
          state <= RUN;
        end

        RUN: begin
          if (element_pairs && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_last_address) begin
              if (element == 3'd5) begin
                state <= DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element >= 3'd2) ? LAST_ADDRESS : FIRST_ADDRESS;
              end
            end else if (element_down) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == DRAIN_WIDTH'(DRAIN_COUNT - 1)) begin
            state      <= IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            mem_enable <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------
  logic issue;
  logic write_value;

  assign issue = (state == RUN) && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men     <= 1'b0;
      mem_write   <= 1'b0;
      mem_read    <= 1'b0;
      mem_address <= '0;
      write_value <= 1'b0;
    end else begin
      mem_men   <= issue;
      mem_write <= issue && step_write;
      mem_read  <= issue && !step_write;
      if (issue) begin
        mem_address <= address;
        write_value <= step_data;
      end
    end
  end

  assign mem_write_data = {32{write_value}};

  // ---------------------------------------------------------------
  // Read check
  // ---------------------------------------------------------------
  // The compare stages line up a read issued at edge k with the
  // registered read data sampled at edge k + 1 + READ_LATENCY.
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
    end else begin
      check_valid[0] <= mem_read && !start;
      check_value[0] <= write_value;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        check_valid[stage] <= check_valid[stage-1] && !start;
        check_value[stage] <= check_value[stage-1];
      end
    end
  end

  logic [NUM_PORTS-1:0] mismatch;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      mismatch[port] = (mem_read_data[32*port +: 32] != {32{check_value[READ_LATENCY-1]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (check_valid[READ_LATENCY-1]) begin
      fail <= fail | mismatch;
    end
  end

endmodule
