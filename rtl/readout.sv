// Readout of searched buffers as a stream of candidates.
// We read one row of the oldest searched buffer in a cycle in which no muon reads, capture it,
// keep the valid slots whose residual is at or above the threshold, and emit them one a cycle in
// order of row, bank and slot. Rows without a valid slot are skipped, except the last, which
// always passes to close the event. Each candidate waits in a pending register until the next
// one or the event's end is known, so that the last one can be marked, and an event without a
// survivor gives one empty last word.

module readout (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // buffers
  input  logic [3:0]       buffer_searched,
  input  logic [3:0][9:0]  event_numbers,
  output logic             read_start,
  output logic [1:0]       read_buffer,
  output logic             read_done,
  output logic [1:0]       done_buffer,

  // row reads
  output logic [6:0]       occupancy_address,
  input  logic [7:0]       occupancy,
  input  logic             muon_read,
  output logic             row_read,
  output logic [7:0]       row_read_enable,
  output logic [6:0]       row_address,
  input  logic [7:0][51:0] read_data,
  input  logic [15:0]      threshold,

  // candidate stream
  output logic             candidate_valid,
  input  logic             candidate_ready,
  output logic [71:0]      candidate_data,

  output logic             count_event
);

  // Row sequence
  logic [1:0] pointer;
  logic       active;
  logic [4:0] row;
  logic       fresh;
  logic [9:0] event_number;
  logic [7:0] row_occupancy;
  logic       last_row;
  logic       row_empty;
  logic       skip;
  logic       issue;
  logic       advance;
  logic       r0_valid;
  logic       r1_valid;
  logic       capture_valid;

  assign occupancy_address = {pointer, row};
  assign read_start        = ~active & buffer_searched[pointer];
  assign read_buffer       = pointer;

  // The occupancy of the current row is registered, so it is fresh one cycle after a row change.
  always_ff @(posedge clk) begin
    row_occupancy <= occupancy;
  end

  assign last_row  = (row == 5'd31);
  assign row_empty = (row_occupancy == 8'd0) & ~last_row;
  assign skip      = active & fresh & row_empty;
  assign issue     = active & fresh & ~row_empty & ~muon_read & ~r0_valid & ~r1_valid & ~capture_valid;
  assign advance   = skip | issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      active  <= 1'b0;
      row     <= '0;
      fresh   <= 1'b0;
    end else begin
      fresh <= ~advance;
      if (read_start) begin
        active <= 1'b1;
      end else if (advance & last_row) begin
        active  <= 1'b0;
        pointer <= pointer + 2'd1;
      end
      if (advance) begin
        row <= row + 5'd1;
      end
    end
  end

  logic number_clock;

  clock_gate number_gate (
    .clk        (clk),
    .enable     (read_start),
    .test_enable(scan_en),
    .gated_clk  (number_clock)
  );

  always_ff @(posedge number_clock) begin
    event_number <= event_numbers[pointer];
  end

  assign row_read        = issue & (row_occupancy != 8'd0);
  assign row_read_enable = row_occupancy & {8{issue}};
  assign row_address     = {pointer, row};

  // R0: the address is at the macro pins; R1: the read data come out
  typedef struct packed {
    logic [7:0] occupancy;
    logic [4:0] row;
    logic       last;
    logic [1:0] buffer;
    logic [9:0] number;
  } row_t;

  row_t r0;
  row_t r1;
  logic r0_clock;
  logic r1_clock;

  clock_gate r0_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (r0_clock)
  );

  always_ff @(posedge r0_clock) begin
    r0 <= '{occupancy: row_occupancy, row: row, last: last_row, buffer: pointer, number: event_number};
  end

  clock_gate r1_gate (
    .clk        (clk),
    .enable     (r0_valid),
    .test_enable(scan_en),
    .gated_clk  (r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1 <= r0;
  end

  // The buffer is free once its last row is in the capture flops.
  assign read_done   = r1_valid & r1.last;
  assign done_buffer = r1.buffer;

  // Capture
  logic [7:0][51:0] capture_data;
  logic [7:0]       capture_occupancy;
  logic [4:0]       capture_row;
  logic             capture_last;
  logic [9:0]       capture_event;
  logic             capture_clock;
  logic [7:0]       survivors;
  logic             capture_moves;
  logic             capture_leaving;
  logic             emit_open;

  for (genvar i = 0; i < 8; i++) begin : capture
    logic        clock;
    logic [51:0] data;

    clock_gate gate (
      .clk        (clk),
      .enable     (r1_valid & r1.occupancy[i]),
      .test_enable(scan_en),
      .gated_clk  (clock)
    );

    always_ff @(posedge clock) begin
      data <= read_data[i];
    end

    assign capture_data[i] = data;

    assign survivors[i] = capture_occupancy[i] & (capture_data[i][15:0] >= threshold);
  end

  clock_gate capture_gate (
    .clk        (clk),
    .enable     (r1_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_occupancy <= r1.occupancy;
    capture_row       <= r1.row;
    capture_last      <= r1.last;
    capture_event     <= r1.number;
  end

  assign capture_moves   = capture_valid & ((survivors != 8'd0) | capture_last) & emit_open;
  assign capture_leaving = capture_moves | (capture_valid & (survivors == 8'd0) & ~capture_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid      <= 1'b0;
      r1_valid      <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      r0_valid      <= issue;
      r1_valid      <= r0_valid;
      capture_valid <= r1_valid | (capture_valid & ~capture_leaving);
    end
  end

  // Emit: lowest remaining survivor first
  logic [7:0][51:0] emit_data;
  logic             emit_valid;
  logic [7:0]       emit_mask;
  logic [4:0]       emit_row;
  logic             emit_last;
  logic [9:0]       emit_event;
  logic             emit_clock;
  logic [7:0]       lowest;
  logic [7:0]       remaining;
  logic             has_word;
  logic             word_ready;
  logic             word_go;
  logic             end_go;
  logic             emit_finishing;
  logic             fifo_ready;
  logic             pending_valid;

  for (genvar i = 0; i < 8; i++) begin : emit
    logic        clock;
    logic [51:0] data;

    clock_gate gate (
      .clk        (clk),
      .enable     (capture_moves & survivors[i]),
      .test_enable(scan_en),
      .gated_clk  (clock)
    );

    always_ff @(posedge clock) begin
      data <= capture_data[i];
    end

    assign emit_data[i] = data;
  end

  clock_gate emit_gate (
    .clk        (clk),
    .enable     (capture_moves),
    .test_enable(scan_en),
    .gated_clk  (emit_clock)
  );

  always_ff @(posedge emit_clock) begin
    emit_row   <= capture_row;
    emit_last  <= capture_last;
    emit_event <= capture_event;
  end

  assign lowest         = emit_mask & ~(emit_mask - 8'd1);
  assign remaining      = emit_mask & ~lowest;
  assign has_word       = (emit_mask != 8'd0);
  assign word_ready     = ~pending_valid | fifo_ready;
  assign word_go        = emit_valid & has_word & word_ready;
  assign end_go         = emit_valid & ~has_word & emit_last & fifo_ready;
  assign emit_finishing = (word_go & (remaining == 8'd0) & ~emit_last) | end_go;
  assign emit_open      = ~emit_valid | emit_finishing;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      emit_mask  <= '0;
    end else if (capture_moves) begin
      emit_valid <= 1'b1;
      emit_mask  <= survivors;
    end else begin
      emit_valid <= emit_valid & ~emit_finishing;
      if (word_go) begin
        emit_mask <= remaining;
      end
    end
  end

  // Candidate word
  logic [51:0] chosen_data;
  logic [1:0]  chosen_bank;
  logic        chosen_slot;
  logic [70:0] word;

  always_comb begin
    chosen_data = '0;
    for (int i = 0; i < 8; i++) begin
      chosen_data = chosen_data | ({52{lowest[i]}} & emit_data[i]);
    end
  end

  assign chosen_bank = {lowest[4] | lowest[5] | lowest[6] | lowest[7], lowest[2] | lowest[3] | lowest[6] | lowest[7]};
  assign chosen_slot = lowest[1] | lowest[3] | lowest[5] | lowest[7];
  assign word = {1'b0, emit_event, chosen_slot, emit_row[4:2], chosen_bank[1], emit_row[1:0], chosen_bank[0],
                 chosen_data};

  // Pending candidate
  logic [70:0] pending_word;
  logic        pending_clock;
  logic        push;
  logic [71:0] push_data;

  clock_gate pending_gate (
    .clk        (clk),
    .enable     (word_go),
    .test_enable(scan_en),
    .gated_clk  (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_word <= word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= word_go | (pending_valid & ~end_go);
    end
  end

  assign push = (word_go & pending_valid) | end_go;

  always_comb begin
    if (!end_go) begin
      push_data = {1'b0, pending_word};
    end else if (pending_valid) begin
      push_data = {1'b1, pending_word};
    end else begin
      push_data = {2'b11, emit_event, 60'd0};
    end
  end

  // Output buffer
  skid_buffer #(
    .WIDTH(72)
  ) output_buffer (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (push),
    .in_ready (fifo_ready),
    .in_data  (push_data),
    .out_valid(candidate_valid),
    .out_ready(candidate_ready),
    .out_data (candidate_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      count_event <= 1'b0;
    end else begin
      count_event <= candidate_valid & candidate_ready & candidate_data[71];
    end
  end

endmodule
