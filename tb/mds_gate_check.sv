// Check bound into the slice, for the project's own runs

// The gate of a register that loads only on a write, a count, a clear or an event's start opens in
// exactly the cycles that its rule gives. A gate held open shows at no port, so the rules are rebuilt
// here from the reset, the configuration accesses, the counts, the candidate port, the cluster words
// at C0, the buffer states and the valid bits. The enables are sampled as the edge rises, before the
// flops load, which is what the gate's latch holds for that edge. A set of a valid bit shows only
// after its edge, so the occupancy gates are compared a cycle late. The compare starts at the second
// edge of the first reset, since the first one clears the control flops.
module gate_enable_check (
  input logic        clk,
  input logic        reset,
  input logic        candidate_valid,
  input logic        candidate_ready,
  input logic [71:0] candidate_data
);

  // Gate indices
  localparam int OCCUPANCY      = 0;
  localparam int TABLE          = 16;
  localparam int ENTRY          = 17;
  localparam int WINDOW         = 49;
  localparam int THRESHOLD      = 50;
  localparam int DROPPED        = 51;
  localparam int UNMATCHED      = 52;
  localparam int EVENTS         = 53;
  localparam int COUNT          = 54;
  localparam int NUMBER         = 55;
  localparam int READOUT_NUMBER = 59;
  localparam int GATES          = 60;

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] SEARCHED = 3'd3;

  function automatic string gate_name(input int gate);
    if (gate < TABLE) return $sformatf("clusters.buffer_bits[%0d].bank_bits[%0d].gate", gate / 4, gate % 4);
    if (gate == TABLE) return "registers.table_gate";
    if (gate < WINDOW) return $sformatf("registers.gen_table[%0d].entry_gate", gate - ENTRY);
    case (gate)
      WINDOW:         return "registers.window_gate";
      THRESHOLD:      return "registers.threshold_gate";
      DROPPED:        return "registers.dropped_gate";
      UNMATCHED:      return "registers.unmatched_gate";
      EVENTS:         return "registers.events_gate";
      COUNT:          return "events.count_gate";
      READOUT_NUMBER: return "candidates.number_gate";
      default:        return $sformatf("events.buffer[%0d].number_gate", gate - NUMBER);
    endcase
  endfunction

  // Levels of the slice
  logic [GATES-1:0]  enable;
  logic [3:0][63:0]  bits [4];
  logic [3:0]        free;
  logic [3:0]        searched;

  for (genvar b = 0; b < 4; b++) begin : buffer
    for (genvar k = 0; k < 4; k++) begin : bank
      assign enable[OCCUPANCY + 4*b + k] = clusters.buffer_bits[b].bank_bits[k].gate.enable;
      assign bits[b][k] = clusters.occupancy[b][k];
    end
    assign enable[NUMBER + b] = events.buffer[b].number_gate.enable;
    assign free[b]     = events.buffer_states[3*b +: 3] === FREE;
    assign searched[b] = events.buffer_states[3*b +: 3] === SEARCHED;
  end

  for (genvar n = 0; n < 32; n++) begin : entry
    assign enable[ENTRY + n] = registers.gen_table[n].entry_gate.enable;
  end

  assign enable[TABLE]          = registers.table_gate.enable;
  assign enable[WINDOW]         = registers.window_gate.enable;
  assign enable[THRESHOLD]      = registers.threshold_gate.enable;
  assign enable[DROPPED]        = registers.dropped_gate.enable;
  assign enable[UNMATCHED]      = registers.unmatched_gate.enable;
  assign enable[EVENTS]         = registers.events_gate.enable;
  assign enable[COUNT]          = events.count_gate.enable;
  assign enable[READOUT_NUMBER] = candidates.number_gate.enable;

  // Cluster words at C0
  logic        word_waiting;
  logic        word_moves;
  logic        word_last;

  assign word_waiting = clusters.input_buffer.out_valid === 1'b1;
  assign word_moves   = word_waiting && clusters.input_buffer.out_ready === 1'b1;
  assign word_last    = clusters.input_buffer.out_data[53] === 1'b1;

  // Tallies
  bit          armed = 1'b0;
  int unsigned cycles = 0;
  int unsigned compared[GATES];
  int unsigned opened[GATES];
  int unsigned opened_in_reset[GATES];
  int unsigned mismatches[GATES];
  string       first_mismatch[GATES];
  int unsigned inconsistencies = 0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      compared[gate] = 0;
      opened[gate] = 0;
      opened_in_reset[gate] = 0;
      mismatches[gate] = 0;
      first_mismatch[gate] = "";
    end
  end

  task automatic compare(input int gate, input logic actual, input logic expected, input logic in_reset,
                         input realtime edge_ns, input int unsigned cycle, input string terms);
    compared[gate]++;
    if (actual === 1'b1) begin
      opened[gate]++;
      if (in_reset === 1'b1) opened_in_reset[gate]++;
    end
    if (actual !== expected) begin
      mismatches[gate]++;
      if (mismatches[gate] == 1) begin
        first_mismatch[gate] = $sformatf("%0.3f ns", edge_ns);
        $error("BENCH FAIL %m: %s enable %b at the clk edge of %0.3f ns (cycle %0d of the check), its rule gives %b (%s)",
               gate_name(gate), actual, edge_ns, cycle, expected, terms);
      end
    end
  endtask

  // The levels that the rules read are held to the architecture too, so that a wrong level cannot
  // pass a wrong gate.
  task automatic inconsistent(input string message);
    inconsistencies++;
    if (inconsistencies <= 5) begin
      $error("BENCH FAIL %m: %s (at %0.3f ns)", message, $realtime);
    end
  endtask

  // Carried between cycles
  logic             first_word = 1'b1;
  logic [1:0]       take_ring = 2'd0;
  logic [1:0]       read_ring = 2'd0;
  logic             starting = 1'b0;
  logic [1:0]       starting_buffer = 2'd0;
  logic             last_taken = 1'b0;
  logic [GATES-1:0] enable_before;
  logic             reset_before;
  logic [3:0]       clear_before;
  logic [3:0][63:0] bits_before [4];
  realtime          edge_before;
  bit               compare_occupancy = 1'b0;

  always @(posedge clk) begin
    logic        in_reset;
    logic        write;
    logic [11:0] address;
    logic [3:0]  clear;
    logic        read_start;
    logic [1:0]  read_buffer;
    logic        expected;
    logic        table_write;
    string       write_terms;
    int          sets;

    in_reset = reset;

    if (armed) begin
      cycles++;

      // Configuration write
      write = registers.access === 1'b1 && registers.write === 1'b1;
      address = registers.address;
      if (write && $isunknown(address)) inconsistent("configuration write with an unknown address");
      write_terms = write ? $sformatf("write to %h", address) : "no write";

      // A buffer is cleared while the first word of its event waits in C0 and the buffer is free.
      // Event n takes buffer n mod 4.
      for (int b = 0; b < 4; b++) begin
        clear[b] = word_waiting && first_word && free[b] && take_ring == 2'(b);
      end

      // Configuration registers and counters
      table_write = write && address < 12'h080;
      compare(TABLE, enable[TABLE], in_reset | table_write, in_reset, $realtime, cycles,
              $sformatf("reset %b, %s", in_reset, write_terms));
      for (int n = 0; n < 32; n++) begin
        compare(ENTRY + n, enable[ENTRY + n], in_reset | (write && address == 12'(4 * n)), in_reset, $realtime, cycles,
                $sformatf("reset %b, %s", in_reset, write_terms));
      end
      compare(WINDOW, enable[WINDOW], in_reset | (write && address == 12'h080), in_reset, $realtime, cycles,
              $sformatf("reset %b, %s", in_reset, write_terms));
      compare(THRESHOLD, enable[THRESHOLD], in_reset | (write && address == 12'h084), in_reset, $realtime, cycles,
              $sformatf("reset %b, %s", in_reset, write_terms));
      compare(DROPPED, enable[DROPPED], in_reset | (write && address == 12'h08C) | registers.count_dropped, in_reset,
              $realtime, cycles, $sformatf("reset %b, %s, count %b", in_reset, write_terms, registers.count_dropped));
      compare(UNMATCHED, enable[UNMATCHED], in_reset | (write && address == 12'h090) | registers.count_unmatched,
              in_reset, $realtime, cycles,
              $sformatf("reset %b, %s, count %b", in_reset, write_terms, registers.count_unmatched));
      compare(EVENTS, enable[EVENTS], in_reset | (write && address == 12'h094) | last_taken, in_reset, $realtime,
              cycles, $sformatf("reset %b, %s, last candidate word taken at the edge before %b", in_reset,
                                write_terms, last_taken));

      // Event numbers
      compare(COUNT, enable[COUNT], in_reset | starting, in_reset, $realtime, cycles,
              $sformatf("reset %b, first word in C1 %b", in_reset, starting));
      for (int b = 0; b < 4; b++) begin
        compare(NUMBER + b, enable[NUMBER + b], starting && starting_buffer == 2'(b), in_reset, $realtime, cycles,
                starting ? $sformatf("reset %b, first word of buffer %0d in C1", in_reset, starting_buffer)
                         : $sformatf("reset %b, no first word in C1", in_reset));
      end

      // Readout start
      read_start = events.read_start === 1'b1;
      read_buffer = events.read_buffer;
      if (read_start && (read_buffer !== read_ring || !searched[read_buffer])) begin
        inconsistent($sformatf("readout starts buffer %0d in state %0d where the ring gives buffer %0d", read_buffer,
                               events.buffer_states[3*read_buffer +: 3], read_ring));
      end
      compare(READOUT_NUMBER, enable[READOUT_NUMBER], read_start, in_reset, $realtime, cycles,
              $sformatf("reset %b, readout start %b", in_reset, read_start));

      // Event start against the take
      if ((events.take === 1'b1) !== starting || (starting && events.take_buffer !== starting_buffer)) begin
        inconsistent($sformatf("take %b of buffer %0d where the cluster words give %b of buffer %0d", events.take,
                               events.take_buffer, starting, starting_buffer));
      end
      if (starting && !in_reset && (!free[starting_buffer] || bits[starting_buffer] !== '0)) begin
        inconsistent($sformatf("buffer %0d not free and clear when its first word is in C1", starting_buffer));
      end

      // Occupancy of the cycle before
      if (compare_occupancy) begin
        sets = 0;
        for (int b = 0; b < 4; b++) begin
          for (int k = 0; k < 4; k++) begin
            logic set;
            set = (bits[b][k] & ~bits_before[b][k]) != '0;
            sets += $countones(bits[b][k] & ~bits_before[b][k]);
            expected = reset_before | clear_before[b] | set;
            compare(OCCUPANCY + 4*b + k, enable_before[OCCUPANCY + 4*b + k], expected, reset_before, edge_before,
                    cycles - 1, $sformatf("reset %b, clear of the buffer %b, valid bit set in the bank %b",
                                          reset_before, clear_before[b], set));
          end
        end
        if (sets > 1 && !reset_before) inconsistent($sformatf("%0d valid bits set at one edge", sets));
      end

      enable_before = enable;
      reset_before = in_reset;
      clear_before = clear;
      bits_before = bits;
      edge_before = $realtime;
      compare_occupancy = 1'b1;

      // Levels for the next cycle
      last_taken = candidate_valid === 1'b1 && candidate_ready === 1'b1 && candidate_data[71] === 1'b1;
      starting = !in_reset && word_moves && first_word;
      starting_buffer = take_ring;
      if (in_reset) begin
        first_word = 1'b1;
        take_ring = 2'd0;
        read_ring = 2'd0;
      end else begin
        if (word_moves) begin
          if (first_word) take_ring = take_ring + 2'd1;
          first_word = word_last;
        end
        if (read_start) read_ring = read_ring + 2'd1;
      end
    end

    if (in_reset === 1'b1) armed = 1'b1;
  end

  final begin
    int unsigned total;
    int unsigned failing;
    total = 0;
    failing = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      total += mismatches[gate];
      if (mismatches[gate] != 0) failing++;
      $display("%m: %s %0d cycles, open in %0d (%0d in reset), %0d mismatches%s", gate_name(gate), compared[gate],
               opened[gate], opened_in_reset[gate], mismatches[gate],
               mismatches[gate] != 0 ? {", the first at ", first_mismatch[gate]} : "");
    end
    $display("FIGURE gate_cycles %0d", cycles);
    if (cycles < 2) begin
      $display("BENCH FAIL %m: the gates were compared in %0d cycles, as no compute reset was seen", cycles);
    end else if (failing != 0 || inconsistencies != 0) begin
      $display("BENCH FAIL %m: %0d gates opened against their rules in %0d gate cycles, %0d inconsistent levels",
               failing, total, inconsistencies);
    end else begin
      $display("%m: %0d gates held to their rules over %0d clk cycles", GATES, cycles);
    end
  end

endmodule

bind mds gate_enable_check gate_enables (.clk, .reset, .candidate_valid, .candidate_ready, .candidate_data);
