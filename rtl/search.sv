// Nearest qualifying candidate of each muon among the eight slots of its 2x2 neighbourhood.
// The read data are captured straight from the macros, the distance units score the candidates,
// and a two-stage minimum picks the smallest d2 with ties to the lowest index (2*bank + slot).
// With four distance units a muon takes two cycles (candidates 0-3, then 4-7). Muons then come
// at least two cycles apart, so its candidates and position stay in the capture and position
// flops for the second half, its window is kept in our own register, and the first half's scores
// wait in hold flops. The winner comes out one cycle later than with eight units.

module search #(
  parameter int DISTANCE_UNITS = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // muon at the read registers (stage 6)
  input  logic              muon_valid,
  input  logic              muon_empty,
  input  logic              muon_last,
  input  logic [1:0]        muon_buffer,
  input  logic [7:0]        muon_eta,
  input  logic [8:0]        muon_phi,
  input  logic [9:0]        muon_rows,
  input  logic [15:0]       muon_deposit,
  input  logic [7:0]        muon_candidates,

  // macro read data {phi[8:0], eta[7:0], energy}, index 2*bank + slot
  input  logic [7:0][32:0]  read_data,
  input  logic [20:0]       window,

  // winner
  output logic              winner_valid,
  output logic              winner_empty,
  output logic              winner_last,
  output logic [1:0]        winner_buffer,
  output logic [15:0]       winner_deposit,
  output logic              winner_match,
  output logic [1:0]        winner_bank,
  output logic              winner_slot,
  output logic [4:0]        winner_row,
  output logic [15:0]       winner_energy
);

  localparam bit HALVES = (DISTANCE_UNITS == 4);
  localparam int STAGES = HALVES ? 7 : 6;
  localparam int SCORED = STAGES - 2;

  typedef struct packed {
    logic        empty;
    logic        last;
    logic [1:0]  buffer;
    logic [9:0]  rows;
    logic [15:0] deposit;
  } muon_t;

  // Muon stages
  // Stage s holds the muon in cycle 7 + s; stage SCORED sees all eight scores.
  muon_t             muon_in;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] reading;

  assign muon_in = '{empty: muon_empty, last: muon_last, buffer: muon_buffer, rows: muon_rows,
                     deposit: muon_deposit};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], muon_valid};
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage
    muon_t source;
    muon_t info;
    logic  enable;
    logic  clock;

    if (s == 0) begin : first
      assign source = muon_in;
      assign enable = muon_valid;
    end else begin : later
      assign source = stage[s-1].info;
      assign enable = stage_valid[s-1];
    end

    clock_gate gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (clock)
    );

    always_ff @(posedge clock) begin
      info <= source;
    end

    assign reading[s] = stage_valid[s] & ~info.empty;
  end

  // Position and candidate valid bits, for the differences
  typedef struct packed {
    logic [7:0] eta;
    logic [8:0] phi;
    logic [7:0] candidates;
  } position_t;

  position_t position_7;
  position_t position_8;
  logic      position_7_clock;
  logic      position_8_clock;

  clock_gate position_7_gate (
    .clk        (clk),
    .enable     (muon_valid & ~muon_empty),
    .test_enable(scan_en),
    .gated_clk  (position_7_clock)
  );

  always_ff @(posedge position_7_clock) begin
    position_7 <= '{eta: muon_eta, phi: muon_phi, candidates: muon_candidates};
  end

  clock_gate position_8_gate (
    .clk        (clk),
    .enable     (reading[0]),
    .test_enable(scan_en),
    .gated_clk  (position_8_clock)
  );

  always_ff @(posedge position_8_clock) begin
    position_8 <= position_7;
  end

  // Read data capture
  // The outer banks' data arrive late in the cycle, so each capture flop takes the macro output
  // with nothing in front of it; the clock gate is the load enable.
  logic [7:0][32:0] captured;

  for (genvar i = 0; i < 8; i++) begin : capture
    logic        clock;
    logic [32:0] data;

    clock_gate gate (
      .clk        (clk),
      .enable     (reading[0] & position_7.candidates[i]),
      .test_enable(scan_en),
      .gated_clk  (clock)
    );

    always_ff @(posedge clock) begin
      data <= read_data[i];
    end

    assign captured[i] = data;
  end

  // Distance units
  logic [7:0][16:0] score_distance;
  logic [7:0]       score_qualified;
  logic [7:0][15:0] score_energy;

  if (HALVES) begin : two_cycles
    logic        second_half;
    logic [20:0] window_held;
    logic        window_clock;
    logic [3:0][16:0] unit_distance;
    logic [3:0]       unit_qualified;
    logic [3:0][15:0] unit_energy;
    logic [3:0][16:0] held_distance;
    logic [3:0]       held_qualified;
    logic [3:0][15:0] held_energy;
    logic        held_clock;

    // The muon is in stage 2 (cycle 9) while its second half is differenced. An empty muon there
    // selects a half that nobody uses.
    assign second_half = stage_valid[2];

    // Window of the first half, kept for the second
    clock_gate window_gate (
      .clk        (clk),
      .enable     (reading[3]),
      .test_enable(scan_en),
      .gated_clk  (window_clock)
    );

    always_ff @(posedge window_clock) begin
      window_held <= window;
    end

    for (genvar i = 0; i < 4; i++) begin : unit
      logic [32:0] candidate;

      assign candidate = second_half ? captured[i+4] : captured[i];

      distance_unit scorer (
        .clk              (clk),
        .scan_en          (scan_en),
        .difference_enable(reading[1] | reading[2]),
        .square_enable    (reading[2] | reading[3]),
        .sum_enable       (reading[3] | reading[4]),
        .candidate_valid  (second_half ? position_8.candidates[i+4] : position_8.candidates[i]),
        .candidate_eta    (candidate[23:16]),
        .candidate_phi    (candidate[32:24]),
        .candidate_energy (candidate[15:0]),
        .muon_eta         (position_8.eta),
        .muon_phi         (position_8.phi),
        .window           (reading[4] ? window_held : window),
        .distance         (unit_distance[i]),
        .qualified        (unit_qualified[i]),
        .energy           (unit_energy[i])
      );
    end

    // First-half scores, held while the second half finishes
    clock_gate held_gate (
      .clk        (clk),
      .enable     (reading[4]),
      .test_enable(scan_en),
      .gated_clk  (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_distance  <= unit_distance;
      held_qualified <= unit_qualified;
      held_energy    <= unit_energy;
    end

    assign score_distance  = {unit_distance, held_distance};
    assign score_qualified = {unit_qualified, held_qualified};
    assign score_energy    = {unit_energy, held_energy};
  end else begin : one_cycle
    for (genvar i = 0; i < 8; i++) begin : unit
      distance_unit scorer (
        .clk              (clk),
        .scan_en          (scan_en),
        .difference_enable(reading[1]),
        .square_enable    (reading[2]),
        .sum_enable       (reading[3]),
        .candidate_valid  (position_8.candidates[i]),
        .candidate_eta    (captured[i][23:16]),
        .candidate_phi    (captured[i][32:24]),
        .candidate_energy (captured[i][15:0]),
        .muon_eta         (position_8.eta),
        .muon_phi         (position_8.phi),
        .window           (window),
        .distance         (score_distance[i]),
        .qualified        (score_qualified[i]),
        .energy           (score_energy[i])
      );
    end
  end

  // Minimum, first level: the two slots of each bank
  logic [3:0]       pair_qualified;
  logic [3:0][16:0] pair_distance;
  logic [3:0][15:0] pair_energy;
  logic [3:0]       pair_slot;
  logic             pair_clock;

  clock_gate pair_gate (
    .clk        (clk),
    .enable     (reading[SCORED]),
    .test_enable(scan_en),
    .gated_clk  (pair_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : pair
    logic even_qualified;
    logic odd_qualified;
    logic take_odd;

    assign even_qualified = score_qualified[2*k];
    assign odd_qualified  = score_qualified[2*k+1];
    assign take_odd = odd_qualified
                    & (~even_qualified | (score_distance[2*k+1] < score_distance[2*k]));

    always_ff @(posedge pair_clock) begin
      pair_qualified[k] <= even_qualified | odd_qualified;
      pair_distance[k]  <= take_odd ? score_distance[2*k+1] : score_distance[2*k];
      pair_energy[k]    <= take_odd ? score_energy[2*k+1] : score_energy[2*k];
      pair_slot[k]      <= take_odd;
    end
  end

  // Minimum, second level: all pairs of the four banks, then a one-hot select
  logic [3:0][3:0]  closer;
  logic [3:0]       wins;
  logic [3:0][4:0]  bank_row;
  logic [15:0]      chosen_energy;
  logic [4:0]       chosen_row;
  logic             chosen_slot;
  logic             winner_clock;
  muon_t            last_stage;

  assign last_stage = stage[STAGES-1].info;

  always_comb begin
    closer = '0;
    for (int k = 1; k < 4; k++) begin
      for (int j = 0; j < k; j++) begin
        closer[k][j] = pair_distance[k] < pair_distance[j];
      end
    end
  end

  // A later bank must be strictly closer to beat an earlier one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wins[k] = pair_qualified[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          wins[k] = wins[k] & (~pair_qualified[j] | closer[k][j]);
        end else if (j > k) begin
          wins[k] = wins[k] & (~pair_qualified[j] | ~closer[j][k]);
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : row_of_bank
    assign bank_row[k] = {last_stage.rows[4+3*(k/2) +: 3], last_stage.rows[2*(k%2) +: 2]};
  end

  always_comb begin
    chosen_energy = '0;
    chosen_row    = '0;
    chosen_slot   = 1'b0;
    for (int k = 0; k < 4; k++) begin
      chosen_energy = chosen_energy | ({16{wins[k]}} & pair_energy[k]);
      chosen_row    = chosen_row | ({5{wins[k]}} & bank_row[k]);
      chosen_slot   = chosen_slot | (wins[k] & pair_slot[k]);
    end
  end

  clock_gate winner_gate (
    .clk        (clk),
    .enable     (stage_valid[STAGES-1]),
    .test_enable(scan_en),
    .gated_clk  (winner_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge winner_clock) begin
    winner_empty   <= last_stage.empty;
    winner_last    <= last_stage.last;
    winner_buffer  <= last_stage.buffer;
    winner_deposit <= last_stage.deposit;
    winner_match   <= |pair_qualified & reading[STAGES-1];
    winner_bank    <= {wins[2] | wins[3], wins[1] | wins[3]};
    winner_slot    <= chosen_slot;
    winner_row     <= chosen_row;
    winner_energy  <= chosen_energy;
  end

endmodule
