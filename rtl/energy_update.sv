// Deposit subtraction for the winning cluster and its write-back request.
// The read at the edge ending stage 6 cannot see the writes of the muons still ahead of it, so we
// keep the write-backs of the last cycles in a history that shifts every cycle, with an empty entry
// for a cycle without a write-back. The newest matching entry replaces the stored energy one stage
// before the subtract, and the muon directly ahead is a 2:1 select in front of the subtract, so the
// loop from the result register back to itself is one multiplexer and a 16-bit subtract.

module energy_update #(
  parameter int DISTANCE_UNITS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // winner of the search
  input  logic        winner_valid,
  input  logic        winner_empty,
  input  logic        winner_last,
  input  logic [1:0]  winner_buffer,
  input  logic [15:0] winner_deposit,
  input  logic        winner_match,
  input  logic [1:0]  winner_bank,
  input  logic        winner_slot,
  input  logic [4:0]  winner_row,
  input  logic [15:0] winner_energy,

  // write-back request, one bank at a time, and the request of the next cycle
  output logic [3:0]  write_request,
  output logic [3:0]  next_write_request,
  output logic        write_slot,
  output logic [6:0]  write_address,
  output logic [15:0] write_energy,

  // the event's last muon has passed the macro write
  output logic        search_done,
  output logic [1:0]  search_buffer,

  output logic        count_unmatched
);

  // A read misses the writes of the muons up to ten cycles ahead of it. At the forwarding stage
  // the muon directly ahead is still in the subtract, and the history holds the writes of those
  // two to ten cycles ahead. With four distance units the write comes a cycle later, so the
  // history is one entry longer.
  localparam int HISTORY = (DISTANCE_UNITS == 4) ? 10 : 9;

  // Key of a stored cluster: bank, slot and macro address
  logic [9:0]  winner_key;
  logic        winner_writes;

  assign winner_key    = {winner_bank, winner_slot, winner_buffer, winner_row};
  assign winner_writes = winner_valid & ~winner_empty & winner_match;

  // History; entry 0 is the result register
  logic [HISTORY-1:0]       history_valid;
  logic [HISTORY-1:0][9:0]  history_key;
  logic [HISTORY-1:0][15:0] history_energy;

  logic        result_valid;
  logic [9:0]  result_key;
  logic [15:0] result_energy;

  assign history_valid[0]  = result_valid;
  assign history_key[0]    = result_key;
  assign history_energy[0] = result_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid[HISTORY-1:1] <= '0;
    end else begin
      history_valid[HISTORY-1:1] <= history_valid[HISTORY-2:0];
    end
  end

  for (genvar k = 1; k < HISTORY; k++) begin : entry
    logic        clock;
    logic [9:0]  key;
    logic [15:0] energy;

    clock_gate gate (
      .clk        (clk),
      .enable     (history_valid[k-1]),
      .test_enable(scan_en),
      .gated_clk  (clock)
    );

    always_ff @(posedge clock) begin
      key    <= history_key[k-1];
      energy <= history_energy[k-1];
    end

    assign history_key[k]    = key;
    assign history_energy[k] = energy;
  end

  // Forwarding
  logic [15:0] resolved_energy;
  logic        ahead_match;

  logic        update_writes;
  logic        update_final;
  logic [1:0]  update_buffer;
  logic [9:0]  update_key;
  logic [15:0] update_deposit;
  logic [15:0] update_energy;
  logic        update_ahead;
  logic        update_clock;

  // Newest match: each hit is masked by any newer hit, then one AND-OR select.
  logic [HISTORY-1:0] hit;
  logic [HISTORY-1:0] newer_hit;
  logic [HISTORY-1:0] chosen;
  logic               seen;

  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      hit[k] = history_valid[k] & (history_key[k] == winner_key);
    end
    seen = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      newer_hit[k] = seen;
      seen = seen | hit[k];
    end
    chosen = hit & ~newer_hit;
    resolved_energy = {16{~seen}} & winner_energy;
    for (int k = 0; k < HISTORY; k++) begin
      resolved_energy = resolved_energy | ({16{chosen[k]}} & history_energy[k]);
    end
  end

  assign ahead_match = update_writes & (update_key == winner_key);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_writes   <= 1'b0;
      update_final    <= 1'b0;
      count_unmatched <= 1'b0;
    end else begin
      update_writes   <= winner_writes;
      update_final    <= winner_valid & winner_last;
      count_unmatched <= winner_valid & ~winner_empty & ~winner_match;
    end
  end

  clock_gate update_gate (
    .clk        (clk),
    .enable     (winner_writes),
    .test_enable(scan_en),
    .gated_clk  (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_key     <= winner_key;
    update_deposit <= winner_deposit;
    update_energy  <= resolved_energy;
    update_ahead   <= ahead_match;
  end

  always_ff @(posedge clk) begin
    update_buffer <= winner_buffer;
  end

  // Select and subtract
  logic [15:0] source_energy;
  logic [16:0] difference;
  logic        result_clock;
  logic        result_final;
  logic [1:0]  result_buffer;

  assign source_energy = update_ahead ? result_energy : update_energy;
  assign difference    = {1'b0, source_energy} - {1'b0, update_deposit};

  clock_gate result_gate (
    .clk        (clk),
    .enable     (update_writes),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_key    <= update_key;
    result_energy <= difference[16] ? 16'd0 : difference[15:0];
  end

  assign next_write_request = {4{update_writes}} & (4'b0001 << update_key[9:8]);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid  <= 1'b0;
      write_request <= '0;
      result_final  <= 1'b0;
      search_done   <= 1'b0;
    end else begin
      result_valid  <= update_writes;
      write_request <= next_write_request;
      result_final  <= update_final;
      search_done   <= result_final;
    end
  end

  always_ff @(posedge clk) begin
    result_buffer <= update_buffer;
    search_buffer <= result_buffer;
  end

  // Write-back request
  assign write_slot    = result_key[7];
  assign write_address = result_key[6:0];
  assign write_energy  = result_energy;

endmodule
