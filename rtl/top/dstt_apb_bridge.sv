// APB to core clock bridge

module dstt_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_WAIT_IDLE,
    APB_RESPOND
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IGNORE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // APB side
  logic        apb_rst_n;
  logic        ack_seen;
  logic        core_up;
  apb_state_t  apb_state;
  logic        req;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;

  // Core side
  logic        req_seen;
  core_state_t core_state;
  logic        ack;
  logic [31:0] held_rdata;

  // Synchronize the APB reset
  dstt_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (presetn),
    .data_out (apb_rst_n)
  );

  // Bring the acknowledge and the core's reset state into pclk
  dstt_sync #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  ({ack, core_rst_n}),
    .data_out ({ack_seen, core_up})
  );

  // Run the APB side of the handshake, failing an access that sees the core reset first
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel & apb_penable) begin
            if (!core_up | ack_seen) begin
              apb_state <= APB_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else begin
              apb_state <= APB_WAIT_ACK;
              req <= 1'b1;
            end
          end
        end
        APB_WAIT_ACK: begin
          if (!core_up) begin
            apb_state <= APB_RESPOND;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_seen) begin
            apb_state <= APB_WAIT_IDLE;
            req <= 1'b0;
            apb_prdata <= held_rdata;
          end
        end
        APB_WAIT_IDLE: begin
          if (!core_up | !ack_seen) begin
            apb_state <= APB_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= !core_up;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase

      // Clear the read data of every response that the core reset fails
      if (!core_up) begin
        apb_prdata <= '0;
      end
    end
  end

  // Hold the request data stable while the request is high
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Bring the request into clk
  dstt_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (req),
    .data_out (req_seen)
  );

  // Run the core side, which after its reset waits to see the request low first
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IGNORE;
      ack <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (core_state)
        CORE_IGNORE: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_seen) begin
            core_state <= CORE_BUSY;
            req_valid <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (resp_valid) begin
            core_state <= CORE_ACK;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE) begin
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_valid) begin
      held_rdata <= resp_rdata;
    end
  end

endmodule
