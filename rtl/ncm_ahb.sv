// ============================================================================
// ncm_ahb.sv : AHB-Lite slave and fabric side of the bridge
// ============================================================================

module ncm_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_sync_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_rst_sync_n,
  output logic        bridge_req,
  output logic [9:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack_n,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    REQUEST,
    ERROR
  } state_t;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_n;
  logic core_reset;

  ncm_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_sync_n),
    .d     (bridge_ack_n),
    .q     (ack_n)
  );

  // Reads as out of reset while the fabric side itself leaves reset, so that
  // the first accesses after a fabric reset are not refused
  ncm_sync u_core_sync (
    .clk   (hclk),
    .rst_n (hrst_sync_n),
    .d     (~core_rst_sync_n),
    .q     (core_reset)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  state_t     state;
  logic       ready_q;
  logic       resp_q;
  logic       select;
  logic       legal;
  logic       launch;
  logic [9:0] phase_addr;
  logic       phase_write;

  assign select = hsel & hready & htrans[1];
  assign legal  = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & ~core_reset;

  // A new request waits until the previous acknowledge has fallen, also
  // after a fabric reset that dropped the request early
  assign launch = (state == DATA) & ~core_reset & ack_n;

  always_ff @(posedge hclk) begin
    if (!hrst_sync_n) begin
      state      <= IDLE;
      ready_q    <= 1'b1;
      resp_q     <= 1'b0;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (select && legal) begin
            state   <= DATA;
            ready_q <= 1'b0;
            resp_q  <= 1'b0;
          end else if (select) begin
            state   <= ERROR;
            ready_q <= 1'b0;
            resp_q  <= 1'b1;
          end else begin
            ready_q <= 1'b1;
            resp_q  <= 1'b0;
          end
        end
        DATA: begin
          if (core_reset) begin
            state  <= ERROR;
            resp_q <= 1'b1;
          end else if (launch) begin
            state      <= REQUEST;
            bridge_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (!ack_n) begin
            state      <= IDLE;
            ready_q    <= 1'b1;
            bridge_req <= 1'b0;
          end else if (core_reset) begin
            state      <= ERROR;
            resp_q     <= 1'b1;
            bridge_req <= 1'b0;
          end
        end
        default: begin
          state   <= IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Address and data
  // ---------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (state == IDLE && select) begin
      phase_addr  <= haddr[11:2];
      phase_write <= hwrite;
    end
  end

  // No reset, so a fabric reset never changes what the core is given
  always_ff @(posedge hclk) begin
    if (launch) begin
      bridge_addr  <= phase_addr;
      bridge_write <= phase_write;
      bridge_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == REQUEST && !ack_n) begin
      hrdata <= bridge_rdata;
    end
  end

  // Ready while hresetn is low, as AHB-Lite asks, but not ready in the two
  // cycles the synchronized reset lags behind, so that a transfer started in
  // the first cycle after hresetn rises waits instead of being lost
  assign hreadyout = (ready_q & hrst_sync_n) | ~hresetn;
  assign hresp     = resp_q & hrst_sync_n;

endmodule
