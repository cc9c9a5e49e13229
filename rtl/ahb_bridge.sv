// AHB-Lite slave on hclk for the configuration registers on clk.
// We register a mapped transfer's address, direction and write data, raise a request level and hold
// hreadyout low until the synchronized acknowledge arrives, then lower the request. A new request rises
// only after that acknowledge has fallen. Other transfers, and every transfer while the compute domain
// is seen in reset, get the two-cycle ERROR.

module ahb_bridge (
  input  logic        hclk,
  input  logic        reset,
  input  logic        hresetn,
  input  logic        compute_reset,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        scan_en
);

  localparam logic [11:0] LAST_ADDRESS = 12'h094;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // Crossing synchronizers
  // Both reset to 1, so after a fabric reset no request starts until the compute side is seen out of
  // reset and its last acknowledge is seen low.
  logic compute_in_reset;
  logic acknowledge_synced;

  synchronizer #(
    .RESET_VALUE(1'b1)
  ) compute_reset_sync (
    .clk  (hclk),
    .reset(reset),
    .d    (compute_reset),
    .q    (compute_in_reset)
  );

  synchronizer #(
    .RESET_VALUE(1'b1)
  ) acknowledge_sync (
    .clk  (hclk),
    .reset(reset),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // Transfer decode
  // BUSY gets the same zero-wait OKAY as IDLE, so htrans[0] is not read.
  logic address_phase;
  logic transfer_legal;

  assign address_phase = hsel & hready & htrans[1];
  assign transfer_legal = (hsize == 3'd2) && (haddr[1:0] == 2'd0) && (haddr <= LAST_ADDRESS);

  // Address phase during reset
  // The fabric can end an address phase at the edge before our synchronized reset releases. This flop
  // records that transfer, holds hreadyout low until the reset ends and then answers it with ERROR.
  // AHB-Lite has every master drive IDLE while hresetn is low, so the only address phase to record
  // ends after the pin has risen. The pin clears the record while it is low: the record is empty from
  // power-up, and a fall drops it at once, with no clock edge, since the fall resets the master too.
  // The pin also masks the record on its way to the outputs, so they read it as empty while the clear
  // acts.
  logic reset_transfer;
  logic recorded;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reset_transfer <= 1'b0;
    end else if (reset) begin
      if (hready) begin
        reset_transfer <= hsel & htrans[1];
      end
    end else begin
      reset_transfer <= 1'b0;
    end
  end

  assign recorded = reset_transfer & hresetn;

  // Slave state
  state_t state;
  logic   address_taken;
  logic   start;
  logic   start_request;

  assign address_taken = (state == IDLE || state == ERROR_SECOND) && !reset_transfer && address_phase;
  assign start = !reset && address_taken;
  assign start_request = !compute_in_reset && !acknowledge_synced;

  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      if (reset_transfer) begin
        state <= ERROR_SECOND;
      end else begin
        case (state)
          IDLE, ERROR_SECOND: begin
            state <= IDLE;
            if (start) begin
              if (!transfer_legal || compute_in_reset) begin
                state <= ERROR_FIRST;
              end else if (hwrite) begin
                state <= WRITE_DATA;
              end else begin
                state <= ACCESS;
                request <= start_request;
              end
            end
          end
          WRITE_DATA: begin
            if (compute_in_reset) begin
              state <= ERROR_FIRST;
            end else begin
              state <= ACCESS;
              request <= start_request;
            end
          end
          ACCESS: begin
            if (compute_in_reset) begin
              state <= ERROR_FIRST;
              request <= 1'b0;
            end else if (!request) begin
              request <= start_request;
            end else if (acknowledge_synced) begin
              state <= IDLE;
              request <= 1'b0;
              if (!request_write) begin
                hrdata <= read_data;
              end
            end
          end
          ERROR_FIRST: begin
            state <= ERROR_SECOND;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Held request
  // No reset here, so a fabric reset cannot change what the compute side may already have captured.
  // The synchronized reset asserts at any point of the cycle, so the request flop and a gate could
  // each see it at a different edge. The gates' enables therefore leave the reset out: whenever the
  // request can rise, the held registers have loaded with it.
  logic address_clock;
  logic data_clock;

  clock_gate address_gate (
    .clk        (hclk),
    .enable     (address_taken),
    .test_enable(scan_en),
    .gated_clk  (address_clock)
  );

  clock_gate data_gate (
    .clk        (hclk),
    .enable     (state == WRITE_DATA),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge address_clock) begin
    request_address <= haddr;
    request_write <= hwrite;
  end

  always_ff @(posedge data_clock) begin
    request_wdata <= hwdata;
  end

  // Response
  // In reset hreadyout is high unless an address phase was recorded there.
  logic ready_state;
  logic error_state;

  assign ready_state = state == IDLE || state == ERROR_SECOND;
  assign error_state = state == ERROR_FIRST || state == ERROR_SECOND;

  assign hreadyout = reset ? !recorded : ready_state && !recorded;
  assign hresp = !reset && (error_state || recorded);

endmodule
