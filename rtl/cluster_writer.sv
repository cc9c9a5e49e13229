// Cluster input, bin and slot choice, slot occupancy and write requests to the banks.
// The first word of an event takes the next buffer when it moves into C1, and that buffer's 256
// valid bits are cleared while the word waits for it in C0, in that cycle at the latest. C1 picks
// slot 0 or 1 of the bin from the valid bits, or drops a third cluster, and sets the chosen bit as
// it leaves. C2 asks its bank for the write port, which the muon write-back always wins, and the
// word leaves C3 as the macro commits the write.

module cluster_writer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // cluster stream
  input  logic            cluster_valid,
  output logic            cluster_ready,
  input  logic [63:0]     cluster_data,

  // buffer states
  input  logic [3:0]      buffer_free,
  output logic            take,
  output logic [1:0]      take_buffer,
  output logic            fill_done,
  output logic [1:0]      fill_buffer,

  // write port; a bank is busy in the cycle after a muon write-back asks for it here
  input  logic [3:0]      bank_busy_next,
  output logic [3:0]      write_request,
  output logic            write_slot,
  output logic [6:0]      write_address,
  output logic [51:0]     write_data,

  // occupancy reads, addressed by {buffer, row}; index 2*bank + slot
  input  logic [3:0][6:0] search_address,
  output logic [7:0]      search_occupancy,
  input  logic [6:0]      readout_address,
  output logic [7:0]      readout_occupancy,

  output logic            count_dropped
);

  // Occupancy, [buffer][bank][slot][row]
  logic [3:0][3:0][1:0][31:0] occupancy;

  // C0: input register behind the skid buffer
  logic        c0_valid;
  logic [53:0] c0_word;
  logic        c0_go;
  logic [1:0]  c0_bank;
  logic [4:0]  c0_row;
  logic [1:0]  c0_occupied;
  logic        c1_open;

  skid_buffer #(
    .WIDTH(54)
  ) input_buffer (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (cluster_valid),
    .in_ready (cluster_ready),
    .in_data  ({cluster_data[63:62], cluster_data[51:0]}),
    .out_valid(c0_valid),
    .out_ready(c0_go),
    .out_data (c0_word)
  );

  // Buffer of the word in C0
  // The take reaches the buffer states a cycle later, which keeps the stall chain out of the
  // event counter. Nothing looks at a just-taken buffer's state before the ring comes round.
  logic [1:0] fill_pointer;
  logic       in_event;
  logic       taking;

  assign c0_go  = c0_valid & (in_event | buffer_free[fill_pointer]) & c1_open;
  assign taking = c0_go & ~in_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= '0;
      in_event     <= 1'b0;
      take         <= 1'b0;
    end else begin
      take <= taking;
      if (c0_go) begin
        in_event     <= ~c0_word[53];
        fill_pointer <= fill_pointer + {1'b0, c0_word[53]};
      end
    end
  end

  always_ff @(posedge clk) begin
    take_buffer <= fill_pointer;
  end

  // The valid bits are read here, a cycle ahead of the slot choice, to keep the 512-way
  // multiplexer out of C1. The one update that this read cannot see is that of the word leaving C1
  // at the same edge, so its choice is merged in when the bins match. A word that is not the first
  // of its event follows a word of the same buffer, so the bins compare without the buffer, and the
  // first word's bits are dead. The buffer is selected last, being the select that fans out least.
  logic [3:0][1:0] bin_occupied;
  logic [1:0]      ahead_sets;

  assign c0_bank = {c0_word[22], c0_word[33]};
  assign c0_row  = {c0_word[25:23], c0_word[35:34]};

  for (genvar b = 0; b < 4; b++) begin : bin_read
    assign bin_occupied[b] = {occupancy[b][c0_bank][1][c0_row], occupancy[b][c0_bank][0][c0_row]};
  end

  assign c0_occupied = bin_occupied[fill_pointer];

  // C1: bin and slot choice
  logic        c1_valid;
  logic        c1_sets;
  logic        slot_0_taken;
  logic        slot_1_taken;
  logic [51:0] c1_data;
  logic        c1_empty;
  logic        c1_last;
  logic [1:0]  c1_buffer;
  logic [1:0]  c1_bank;
  logic [4:0]  c1_row;
  logic [1:0]  c1_occupied;
  logic        c1_clock;
  logic        c1_go;

  logic        c2_valid;
  logic [51:0] c2_data;
  logic        c2_last;
  logic        c2_sets;
  logic        c2_slot;
  logic [1:0]  c2_buffer;
  logic [1:0]  c2_bank;
  logic [4:0]  c2_row;
  logic        c2_blocked;
  logic        c2_go;
  logic        c2_open;

  clock_gate c1_gate (
    .clk        (clk),
    .enable     (c0_go),
    .test_enable(scan_en),
    .gated_clk  (c1_clock)
  );

  always_ff @(posedge c1_clock) begin
    c1_data     <= c0_word[51:0];
    c1_empty    <= c0_word[52];
    c1_last     <= c0_word[53];
    c1_buffer   <= fill_pointer;
    c1_bank     <= c0_bank;
    c1_row      <= c0_row;
    c1_occupied <= in_event ? (c0_occupied | ahead_sets) : 2'b00;
  end

  logic c1_dropped;

  assign slot_0_taken = c1_occupied[0];
  assign slot_1_taken = c1_occupied[1];
  assign c1_sets      = ~c1_empty & ~(slot_0_taken & slot_1_taken);
  assign ahead_sets   = {2{c1_valid & c1_sets & ({c1_bank, c1_row} == {c0_bank, c0_row})}}
                      & {slot_0_taken, ~slot_0_taken};
  assign c1_dropped   = ~c1_empty & slot_0_taken & slot_1_taken;

  assign c1_open = ~c1_valid | c2_open;
  assign c1_go   = c1_valid & c2_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid      <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      c1_valid      <= c0_go | (c1_valid & ~c1_go);
      count_dropped <= c1_go & c1_dropped;
    end
  end

  // Occupancy update
  // The bin decode comes from flops; only the slot choice arrives late.
  logic [3:0][31:0] bin_select;
  logic [255:0]     set_mask;

  for (genvar k = 0; k < 4; k++) begin : bin_decode
    for (genvar r = 0; r < 32; r++) begin : row_decode
      assign bin_select[k][r]       = (c1_bank == 2'(k)) & (c1_row == 5'(r));
      assign set_mask[64*k + r]      = bin_select[k][r] & ~slot_0_taken;
      assign set_mask[64*k + 32 + r] = bin_select[k][r] & slot_0_taken;
    end
  end

  // A free buffer's bits are dead, so the buffer is cleared in every cycle in which the first word
  // of its event waits in C0, which keeps the clear off the stall chain of C1 and C2. Each bank's
  // bits of a buffer have their own clock gate, because a cluster write sets a bit of one bank and
  // a gate over the whole buffer clocked its 256 flops in nearly every cycle of a fill.
  for (genvar b = 0; b < 4; b++) begin : buffer_bits
    logic clear;
    logic set;

    assign clear = c0_valid & ~in_event & buffer_free[b] & (fill_pointer == 2'(b));
    assign set   = c1_go & c1_sets & (c1_buffer == 2'(b));

    for (genvar k = 0; k < 4; k++) begin : bank_bits
      logic        bank_set;
      logic        clock;
      logic [63:0] bits;

      assign bank_set = set & (c1_bank == 2'(k));

      // Enabled during reset, so that a reset clears the bits whatever the gate was doing.
      clock_gate gate (
        .clk        (clk),
        .enable     (reset | clear | bank_set),
        .test_enable(scan_en),
        .gated_clk  (clock)
      );

      always_ff @(posedge clock) begin
        if (reset | clear) begin
          bits <= '0;
        end else begin
          bits <= bits | set_mask[64*k +: 64];
        end
      end

      assign occupancy[b][k] = bits;
    end
  end

  // Occupancy reads for the muon neighbourhood and the readout rows, row first and buffer last
  for (genvar k = 0; k < 4; k++) begin : bank_bits
    for (genvar s = 0; s < 2; s++) begin : slot_bits
      logic [3:0] search_row;
      logic [3:0] readout_row;

      for (genvar b = 0; b < 4; b++) begin : buffer_row
        assign search_row[b]  = occupancy[b][k][s][search_address[k][4:0]];
        assign readout_row[b] = occupancy[b][k][s][readout_address[4:0]];
      end

      assign search_occupancy[2*k+s]  = search_row[search_address[k][6:5]];
      assign readout_occupancy[2*k+s] = readout_row[readout_address[6:5]];
    end
  end

  // C2: write request
  logic c2_clock;

  clock_gate c2_gate (
    .clk        (clk),
    .enable     (c1_go),
    .test_enable(scan_en),
    .gated_clk  (c2_clock)
  );

  always_ff @(posedge c2_clock) begin
    c2_data   <= c1_data;
    c2_last   <= c1_last;
    c2_sets   <= c1_sets;
    c2_slot   <= slot_0_taken;
    c2_buffer <= c1_buffer;
    c2_bank   <= c1_bank;
    c2_row    <= c1_row;
  end

  assign c2_go   = c2_valid & ~(c2_sets & c2_blocked);
  assign c2_open = ~c2_valid | c2_go;

  assign write_request = {4{c2_valid & c2_sets & ~c2_blocked}} & (4'b0001 << c2_bank);
  assign write_slot    = c2_slot;
  assign write_address = {c2_buffer, c2_row};
  assign write_data    = c2_data;

  // C3: the write is at the macro pins
  logic       c3_final;
  logic [1:0] c3_buffer;

  // The write-back requests of the next cycle are known a cycle ahead, so whether C2 will lose its
  // bank is registered, and the stall chain through C2, C1 and C0 starts at flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid   <= 1'b0;
      c2_blocked <= 1'b0;
      c3_final   <= 1'b0;
    end else begin
      c2_valid   <= c1_go | (c2_valid & ~c2_go);
      c2_blocked <= c1_go ? bank_busy_next[c1_bank] : bank_busy_next[c2_bank];
      c3_final   <= c2_go & c2_last;
    end
  end

  always_ff @(posedge clk) begin
    c3_buffer <= c2_buffer;
  end

  assign fill_done   = c3_final;
  assign fill_buffer = c3_buffer;

endmodule
