// States of the four event buffers and the event number of each

module event_control (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            take,
  input  logic [1:0]      take_buffer,
  input  logic            fill_done,
  input  logic [1:0]      fill_buffer,
  input  logic            search_done,
  input  logic [1:0]      search_buffer,
  input  logic            read_start,
  input  logic [1:0]      read_buffer,
  input  logic            read_done,
  input  logic [1:0]      done_buffer,

  output logic [11:0]     buffer_states,
  output logic [3:0]      buffer_free,
  output logic [3:0]      buffer_filled,
  output logic [3:0]      buffer_searched,
  output logic [3:0][9:0] event_numbers
);

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] FILLING  = 3'd1;
  localparam logic [2:0] FILLED   = 3'd2;
  localparam logic [2:0] SEARCHED = 3'd3;
  localparam logic [2:0] READING  = 3'd4;

  logic [9:0] event_count;
  logic       count_clock;

  // The event number and each buffer's copy of it change once an event, so they sit behind gates.
  clock_gate count_gate (
    .clk        (clk),
    .enable     (take | reset),
    .test_enable(scan_en),
    .gated_clk  (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 10'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : buffer
    logic [2:0] state;
    logic [9:0] number;
    logic       taken;
    logic       number_clock;

    assign taken = take && take_buffer == 2'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        state <= FREE;
      end else if (taken) begin
        state <= FILLING;
      end else if (fill_done && fill_buffer == 2'(b)) begin
        state <= FILLED;
      end else if (search_done && search_buffer == 2'(b)) begin
        state <= SEARCHED;
      end else if (read_start && read_buffer == 2'(b)) begin
        state <= READING;
      end else if (read_done && done_buffer == 2'(b)) begin
        state <= FREE;
      end
    end

    clock_gate number_gate (
      .clk        (clk),
      .enable     (taken),
      .test_enable(scan_en),
      .gated_clk  (number_clock)
    );

    always_ff @(posedge number_clock) begin
      number <= event_count;
    end

    assign event_numbers[b]        = number;
    assign buffer_states[3*b +: 3] = state;
    assign buffer_free[b]          = (state == FREE);
    assign buffer_filled[b]        = (state == FILLED);
    assign buffer_searched[b]      = (state == SEARCHED);
  end

endmodule
