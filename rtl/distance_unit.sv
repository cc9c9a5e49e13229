// Distance squared from a muon to one candidate cluster, and the window test, in three stages.
// A 2x2 neighbourhood bounds the differences of a valid candidate to 127 eta and 255 phi counts,
// so only the low 8 eta and 9 phi bits come in, and d2 fits 17 bits. The squares are summed as one
// carry-save tree, and the window test adds the negated window into it so that no second carry
// chain follows the sum.

module distance_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        difference_enable,
  input  logic        square_enable,
  input  logic        sum_enable,
  input  logic        candidate_valid,
  input  logic [7:0]  candidate_eta,
  input  logic [8:0]  candidate_phi,
  input  logic [15:0] candidate_energy,
  input  logic [7:0]  muon_eta,
  input  logic [8:0]  muon_phi,
  input  logic [20:0] window,
  output logic [16:0] distance,
  output logic        qualified,
  output logic [15:0] energy
);

  // Differences
  logic [7:0] eta_forward;
  logic [6:0] eta_backward;
  logic [8:0] phi_forward;
  logic [7:0] phi_backward;
  logic       difference_clock;
  logic [6:0] eta_magnitude;
  logic [7:0] phi_magnitude;
  logic       difference_valid;
  logic [15:0] difference_energy;

  assign eta_forward  = candidate_eta - muon_eta;
  assign eta_backward = muon_eta[6:0] - candidate_eta[6:0];
  assign phi_forward  = candidate_phi - muon_phi;
  assign phi_backward = muon_phi[7:0] - candidate_phi[7:0];

  clock_gate difference_gate (
    .clk        (clk),
    .enable     (difference_enable),
    .test_enable(scan_en),
    .gated_clk  (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    eta_magnitude     <= eta_forward[7] ? eta_backward : eta_forward[6:0];
    phi_magnitude     <= phi_forward[8] ? phi_backward : phi_forward[7:0];
    difference_valid  <= candidate_valid;
    difference_energy <= candidate_energy;
  end

  // Squares
  // Row i of a square holds a[i] at 2i and a[i]&a[j] at i+j+1 for j > i. Rows whose bits do not
  // overlap are merged, which leaves nine rows for the two squares together.
  function automatic logic [16:0] square_row(input logic [7:0] value, input int width, input int i);
    logic [16:0] row;
    row = '0;
    row[2*i] = value[i];
    for (int j = i + 1; j < width; j++) begin
      row[i+j+1] = value[i] & value[j];
    end
    return row;
  endfunction

  logic [8:0][16:0] square_rows;
  logic [7:0]       eta_value;
  logic [1:0][16:0] square_pair;
  logic             square_clock;
  logic [16:0]      sum_row;
  logic [16:0]      carry_row;
  logic             square_valid;
  logic [15:0]      square_energy;

  assign eta_value = {1'b0, eta_magnitude};

  assign square_rows[0] = square_row(phi_magnitude, 8, 0) | square_row(phi_magnitude, 8, 5);
  assign square_rows[1] = square_row(phi_magnitude, 8, 1) | square_row(phi_magnitude, 8, 6);
  assign square_rows[2] = square_row(phi_magnitude, 8, 2) | square_row(phi_magnitude, 8, 7);
  assign square_rows[3] = square_row(phi_magnitude, 8, 3);
  assign square_rows[4] = square_row(phi_magnitude, 8, 4);
  assign square_rows[5] = square_row(eta_value, 7, 0) | square_row(eta_value, 7, 4);
  assign square_rows[6] = square_row(eta_value, 7, 1) | square_row(eta_value, 7, 5);
  assign square_rows[7] = square_row(eta_value, 7, 2) | square_row(eta_value, 7, 6);
  assign square_rows[8] = square_row(eta_value, 7, 3);

  carry_save_tree #(
    .WIDTH(17),
    .ROWS (9)
  ) squares (
    .rows   (square_rows),
    .reduced(square_pair)
  );

  clock_gate square_gate (
    .clk        (clk),
    .enable     (square_enable),
    .test_enable(scan_en),
    .gated_clk  (square_clock)
  );

  always_ff @(posedge square_clock) begin
    sum_row       <= square_pair[0];
    carry_row     <= square_pair[1];
    square_valid  <= difference_valid;
    square_energy <= difference_energy;
  end

  // Sum and window test
  // sum + carry + (2^19 - 1 - window) keeps bit 18 set exactly when d2 <= window[16:0].
  logic [18:0] bound_a;
  logic [18:0] bound_b;
  logic [18:0] bound_c;
  logic [17:0] bound_majority;
  logic [18:0] bound_total;
  logic        in_window;
  logic        sum_clock;

  assign bound_a        = {2'b00, sum_row};
  assign bound_b        = {2'b00, carry_row};
  assign bound_c        = {2'b11, ~window[16:0]};
  assign bound_majority = (bound_a[17:0] & bound_b[17:0]) | (bound_a[17:0] & bound_c[17:0])
                        | (bound_b[17:0] & bound_c[17:0]);
  assign bound_total    = (bound_a ^ bound_b ^ bound_c) + {bound_majority, 1'b0};
  assign in_window         = (window[20:17] != 4'd0) | bound_total[18];

  clock_gate sum_gate (
    .clk        (clk),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    distance  <= sum_row + carry_row;
    qualified <= square_valid & in_window;
    energy    <= square_energy;
  end

endmodule
