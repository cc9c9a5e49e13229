// Muon input and propagation to calorimeter depth, up to the read registers of the banks.
// A muon is accepted only while its event's buffer is filled, and with four distance units at
// most every second cycle, so the pipeline never stalls once a muon is in. The curvature times
// the table factor is a two-stage Booth multiply, followed by rounding to nearest even,
// saturation, the phi shift and the clamp, then the 2x2 neighbourhood and its occupancy bits.

module muon_propagator #(
  parameter int DISTANCE_UNITS = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // muon stream
  input  logic            muon_valid,
  output logic            muon_ready,
  input  logic [63:0]     muon_data,
  input  logic [3:0]      buffer_filled,

  // table lookup
  output logic [4:0]      table_index,
  input  logic [15:0]     table_factor,
  input  logic [15:0]     table_deposit,

  // neighbourhood reads, per bank {buffer, row}; occupancy index 2*bank + slot
  output logic [3:0][6:0] read_address,
  input  logic [7:0]      occupancy,
  output logic            read_request,
  output logic [7:0]      read_enable,

  // muon at the read registers, to the search
  output logic            search_valid,
  output logic            search_empty,
  output logic            search_last,
  output logic [1:0]      search_buffer,
  output logic [7:0]      search_eta,
  output logic [8:0]      search_phi,
  output logic [9:0]      search_rows,
  output logic [15:0]     search_deposit,
  output logic [7:0]      search_candidates
);

  localparam bit PACED = (DISTANCE_UNITS == 4);

  // A valid candidate lies within 127 eta and 255 phi counts of the muon, so the search needs only
  // the low 8 eta and 9 phi bits.
  typedef struct packed {
    logic        empty;
    logic        last;
    logic [1:0]  buffer;
    logic [9:0]  eta;
    logic [15:0] deposit;
  } carried_t;

  logic [6:0] stage_valid;

  // Input
  // Ready is registered, so it is computed for the pointer that the next word will see. A buffer
  // stays filled until its last muon leaves the write stage, so a pointer that comes round again
  // within that time must not take the buffer for the next event: we mark a buffer whose muons
  // are all in and clear the mark once it is no longer filled.
  logic       ready_held;
  logic [1:0] muon_pointer;
  logic [1:0] pointer_next;
  logic [3:0] muons_in;
  logic [3:0] muons_in_next;
  logic       accept;
  logic       accept_last;

  assign muon_ready    = ready_held & ~reset;
  assign accept        = muon_valid & muon_ready;
  assign accept_last   = accept & muon_data[63];
  assign pointer_next  = muon_pointer + {1'b0, accept_last};
  assign muons_in_next = (muons_in & buffer_filled) | ({3'b000, accept_last} << muon_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_held   <= 1'b0;
      muon_pointer <= '0;
      muons_in     <= '0;
      stage_valid  <= '0;
    end else begin
      ready_held   <= buffer_filled[pointer_next] & ~muons_in_next[pointer_next] & ~(PACED & accept);
      muon_pointer <= pointer_next;
      muons_in     <= muons_in_next;
      stage_valid  <= {stage_valid[5:0], accept};
    end
  end

  logic [15:0] curvature_0;
  logic [9:0]  eta_0;
  logic [9:0]  phi_0;
  logic        empty_0;
  logic        last_0;
  logic [1:0]  buffer_0;
  logic        clock_0;

  clock_gate gate_0 (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (clock_0)
  );

  always_ff @(posedge clock_0) begin
    curvature_0 <= muon_data[15:0];
    eta_0       <= muon_data[25:16];
    phi_0       <= muon_data[35:26];
    empty_0     <= muon_data[62];
    last_0      <= muon_data[63];
    buffer_0    <= muon_pointer;
  end

  // Table lookup
  carried_t    carried_1;
  logic [15:0] factor_1;
  logic [15:0] curvature_1;
  logic [9:0]  phi_1;
  logic        clock_1;

  assign table_index = eta_0[9:5];

  clock_gate gate_1 (
    .clk        (clk),
    .enable     (stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (clock_1)
  );

  always_ff @(posedge clock_1) begin
    carried_1   <= '{empty: empty_0, last: last_0, buffer: buffer_0, eta: eta_0, deposit: table_deposit};
    factor_1    <= table_factor;
    curvature_1 <= curvature_0;
    phi_1       <= phi_0;
  end

  // Multiply, first stage: radix-4 Booth rows, down to three rows
  // Digit k of the unsigned factor is -2..2 from bits 2k+1, 2k and 2k-1; the top digit is 0 or 1.
  // A negative row is the complement of its multiple, and its +1 goes into the next row at bit
  // 2k, below that row's own bits. Rows are not sign-extended: each row's sign s is replaced by
  // ~s, and the constant that this leaves (0xAAAB0000) sits in free bits as {~s, s, s} on top of
  // row 0 and a 1 above ~s on rows 1 to 7.
  logic [18:0]      factor_source;
  logic [8:0]       negative;
  logic [8:0][31:0] product_rows;
  logic [2:0][31:0] partial_rows;

  assign factor_source = {2'b00, factor_1, 1'b0};

  for (genvar k = 0; k < 9; k++) begin : booth
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [16:0] multiple;
    logic [16:0] value;
    logic [31:0] row;

    assign triplet     = factor_source[2*k +: 3];
    assign one         = triplet[1] ^ triplet[0];
    assign two         = triplet[2] ? ~triplet[1] & ~triplet[0] : triplet[1] & triplet[0];
    assign negative[k] = triplet[2] & ~(triplet[1] & triplet[0]);
    assign multiple    = one ? {curvature_1[15], curvature_1} : (two ? {curvature_1, 1'b0} : 17'd0);
    assign value       = multiple ^ {17{negative[k]}};

    if (k == 0) begin : first
      assign row = {13'd0, ~value[16], value[16], value[16], value[15:0]};
    end else if (k < 8) begin : middle
      assign row = ({14'd0, 1'b1, ~value[16], value[15:0]} << (2 * k))
                 | (32'(negative[k-1]) << (2 * k - 2));
    end else begin : top
      // The top row's ~s falls at bit 32.
      assign row = {value[15:0], 16'd0}
                 | (32'(negative[k-1]) << (2 * k - 2));
    end

    assign product_rows[k] = row;
  end

  carried_t         carried_2;
  logic [2:0][31:0] rows_2;
  logic [9:0]       phi_2;
  logic             clock_2;

  carry_save_tree #(
    .WIDTH      (32),
    .ROWS       (9),
    .RESULT_ROWS(3)
  ) partial_products (
    .rows   (product_rows),
    .reduced(partial_rows)
  );

  clock_gate gate_2 (
    .clk        (clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (clock_2)
  );

  always_ff @(posedge clock_2) begin
    carried_2 <= carried_1;
    rows_2    <= partial_rows;
    phi_2     <= phi_1;
  end

  // Multiply, second stage: the last 3:2 level and the carry-propagate add
  carried_t         carried_3;
  logic [1:0][31:0] final_rows;
  logic [31:0]      product_3;
  logic [9:0]       phi_3;
  logic             clock_3;

  carry_save_tree #(
    .WIDTH(32),
    .ROWS (3)
  ) final_level (
    .rows   (rows_2),
    .reduced(final_rows)
  );

  clock_gate gate_3 (
    .clk        (clk),
    .enable     (stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (clock_3)
  );

  always_ff @(posedge clock_3) begin
    carried_3 <= carried_2;
    product_3 <= final_rows[0] + final_rows[1];
    phi_3     <= phi_2;
  end

  // Rounding, saturation, phi shift and clamp
  // Saturation follows from the floor alone: a floor of 1023 or more gives 1023 either way, and one
  // of -1025 or less gives -1024. Saturated shifts always clamp phi to 1023 or 0.
  logic [19:0] floor_3;
  logic [11:0] remainder_3;
  logic        round_up;
  logic        saturate_high;
  logic        saturate_low;
  logic [11:0] shifted;
  logic [9:0]  phi_depth;

  assign floor_3       = product_3[31:12];
  assign remainder_3   = product_3[11:0];
  assign round_up      = remainder_3[11] & ((remainder_3[10:0] != 11'd0) | floor_3[0]);
  assign saturate_high = ~floor_3[19] & ((floor_3[18:10] != 9'd0) | (floor_3[9:0] == 10'h3ff));
  assign saturate_low  = floor_3[19] & (floor_3[18:10] != 9'h1ff);
  assign shifted       = {2'b00, phi_3} + {floor_3[10], floor_3[10:0]} + {11'd0, round_up};

  always_comb begin
    if (saturate_high) begin
      phi_depth = 10'h3ff;
    end else if (saturate_low | shifted[11]) begin
      phi_depth = 10'h000;
    end else if (shifted[10]) begin
      phi_depth = 10'h3ff;
    end else begin
      phi_depth = shifted[9:0];
    end
  end

  carried_t   carried_4;
  logic [9:0] phi_4;
  logic       clock_4;

  clock_gate gate_4 (
    .clk        (clk),
    .enable     (stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (clock_4)
  );

  always_ff @(posedge clock_4) begin
    carried_4 <= carried_3;
    phi_4     <= phi_depth;
  end

  // Neighbourhood
  // eta_base = clamp(eta_bin - 1 + eta[5], 0, 14) is ceil(eta[9:5] / 2) - 1 clamped, and phi_base
  // likewise from phi_depth[9:6] within 0..6. Of the two bins base and base + 1, the odd one is in
  // bank half 1 and the even one in half 0, and each half reads row bits base[3:1] or [2:1], plus
  // one for the half 0 bin of an odd base.
  logic [4:0] eta_half;
  logic [3:0] eta_base;
  logic [3:0] phi_half;
  logic [2:0] phi_base;
  logic [9:0] rows;

  assign eta_half = {1'b0, carried_4.eta[9:6]} + {4'b0, carried_4.eta[5]};
  assign eta_base = (eta_half == 5'd0) ? 4'd0 : (eta_half >= 5'd15) ? 4'd14 : 4'(eta_half - 5'd1);
  assign phi_half = {1'b0, phi_4[9:7]} + {3'b0, phi_4[6]};
  assign phi_base = (phi_half == 4'd0) ? 3'd0 : (phi_half >= 4'd7) ? 3'd6 : 3'(phi_half - 4'd1);
  assign rows     = {eta_base[3:1], eta_base[3:1] + {2'b0, eta_base[0]},
                     phi_base[2:1], phi_base[2:1] + {1'b0, phi_base[0]}};

  carried_t   carried_5;
  logic [8:0] phi_5;
  logic [9:0] rows_5;
  logic       clock_5;

  clock_gate gate_5 (
    .clk        (clk),
    .enable     (stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (clock_5)
  );

  always_ff @(posedge clock_5) begin
    carried_5 <= carried_4;
    phi_5     <= phi_4[8:0];
    rows_5    <= rows;
  end

  // Bank addresses and occupancy
  // Bank {eta_bin[0], phi_bin[0]} reads row {eta row of its half, phi row of its half}.
  for (genvar k = 0; k < 4; k++) begin : bank_address
    assign read_address[k] = {carried_5.buffer, rows_5[4+3*(k/2) +: 3], rows_5[2*(k%2) +: 2]};
  end

  assign read_request = stage_valid[5] & ~carried_5.empty;
  assign read_enable  = occupancy & {8{read_request}};

  // Muon at the read registers
  logic clock_6;

  clock_gate gate_6 (
    .clk        (clk),
    .enable     (stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk  (clock_6)
  );

  assign search_valid = stage_valid[6];

  always_ff @(posedge clock_6) begin
    search_empty      <= carried_5.empty;
    search_last       <= carried_5.last;
    search_buffer     <= carried_5.buffer;
    search_eta        <= carried_5.eta[7:0];
    search_phi        <= phi_5;
    search_rows       <= rows_5;
    search_deposit    <= carried_5.deposit;
    search_candidates <= read_enable;
  end

endmodule
