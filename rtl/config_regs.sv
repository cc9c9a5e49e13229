// Configuration and status registers on clk, reached from the AHB side by a four-phase handshake.
// We synchronize the request level, capture the held address and data on the next edge, perform the
// access in the cycle after that, and raise the acknowledge with the read data in a holding register.
// The acknowledge falls once the synchronized request has fallen. The propagation table is read
// combinationally by the muon pipeline, and the window and threshold apply from the cycle after a write.

module config_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [4:0]  table_index,
  output logic [15:0] table_factor,
  output logic [15:0] table_deposit,
  output logic [20:0] window,
  output logic [15:0] threshold,
  output logic        threshold_floor,
  input  logic [11:0] buffer_states,
  input  logic        count_dropped,
  input  logic        count_unmatched,
  input  logic        count_event
);

  localparam logic [11:0] WINDOW_ADDRESS = 12'h080;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h084;
  localparam logic [11:0] STATUS_ADDRESS = 12'h088;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h08C;
  localparam logic [11:0] UNMATCHED_ADDRESS = 12'h090;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h094;

  // Request synchronizer
  logic request_synced;

  synchronizer #(
    .RESET_VALUE(1'b0)
  ) request_sync (
    .clk  (clk),
    .reset(reset),
    .d    (request),
    .q    (request_synced)
  );

  // Handshake
  logic capture;
  logic access;

  assign capture = request_synced & ~access & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Captured request
  // The fabric side holds address, direction and data steady while its request is high, so they are
  // sampled once, at the edge after the synchronized request rises.
  logic        capture_clock;
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;

  clock_gate capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address <= request_address;
    write <= request_write;
    write_data <= request_wdata;
  end

  // Address decode
  logic write_access;
  logic table_selected;
  logic window_write;
  logic threshold_write;
  logic status_write;
  logic dropped_write;
  logic unmatched_write;
  logic events_write;

  assign write_access = access & write;
  assign table_selected = address[11:7] == 5'd0;
  assign window_write = write_access & (address == WINDOW_ADDRESS);
  assign threshold_write = write_access & (address == THRESHOLD_ADDRESS);
  assign status_write = write_access & (address == STATUS_ADDRESS);
  assign dropped_write = write_access & (address == DROPPED_ADDRESS);
  assign unmatched_write = write_access & (address == UNMATCHED_ADDRESS);
  assign events_write = write_access & (address == EVENTS_ADDRESS);

  // Propagation table
  // Every entry has its own clock gate, which also opens during reset so that the entry clears.
  // The entry gates hang on a gate of the whole table, so that their 32 clock pins rest between
  // table writes.
  logic [31:0] table_entry [32];
  logic        table_clock;

  clock_gate table_gate (
    .clk        (clk),
    .enable     ((write_access & table_selected) | reset),
    .test_enable(scan_en),
    .gated_clk  (table_clock)
  );

  for (genvar n = 0; n < 32; n++) begin : gen_table
    logic        entry_write;
    logic        entry_clock;
    logic [31:0] entry;

    assign entry_write = write_access & table_selected & (address[6:2] == n);

    clock_gate entry_gate (
      .clk        (table_clock),
      .enable     (entry_write | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign table_entry[n] = entry;
  end

  assign table_factor = table_entry[table_index][15:0];
  assign table_deposit = table_entry[table_index][31:16];

  // Window and threshold
  // Both registers load only on their writes, and their gates open during reset so that they clear.
  logic window_clock;
  logic threshold_clock;

  clock_gate window_gate (
    .clk        (clk),
    .enable     (window_write | reset),
    .test_enable(scan_en),
    .gated_clk  (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (reset) begin
      window <= '0;
    end else begin
      window <= write_data[20:0];
    end
  end

  clock_gate threshold_gate (
    .clk        (clk),
    .enable     (threshold_write | reset),
    .test_enable(scan_en),
    .gated_clk  (threshold_clock)
  );

  // Floored threshold bit 0
  // From release 2.2 the readout compares with the larger of the threshold and 1, so a residual of
  // 0 never leaves. Bit 0 of that value is kept in a flop of its own, loaded with the floor of the
  // write data, because the floor of the register's output was too slow for the readout at 1.2 GHz.
  always_ff @(posedge threshold_clock) begin
    if (reset) begin
      threshold       <= '0;
      threshold_floor <= 1'b1;
    end else begin
      threshold       <= write_data[15:0];
      threshold_floor <= write_data[0] | (write_data[15:1] == 15'd0);
    end
  end

  // Compute reset seen
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (status_write & write_data[16]) begin
      reset_seen <= 1'b0;
    end
  end

  // Event counters
  // A write subtracts its data [15:0], saturating at 0, and a count in the same cycle is added after
  // the subtraction, saturating at 0xFFFF. Software that writes back the value it read loses no count.
  logic [15:0] dropped_count;
  logic [15:0] unmatched_count;
  logic [15:0] event_count;

  function automatic logic [15:0] counter_next(input logic [15:0] value, input logic write,
                                               input logic [15:0] amount, input logic count);
    logic [15:0] taken;
    logic [16:0] difference;
    logic        saturated;
    taken = write ? amount : 16'd0;
    difference = {1'b0, value} - {1'b0, taken};
    saturated = (&value) && taken == 16'd0;
    if (difference[16]) begin
      counter_next = {15'd0, count};
    end else if (count && !saturated) begin
      counter_next = difference[15:0] + 16'd1;
    end else begin
      counter_next = difference[15:0];
    end
  endfunction

  // Each counter is clocked only when it counts, is written or is reset.
  logic dropped_clock;
  logic unmatched_clock;
  logic events_clock;

  clock_gate dropped_gate (
    .clk        (clk),
    .enable     (count_dropped | dropped_write | reset),
    .test_enable(scan_en),
    .gated_clk  (dropped_clock)
  );

  always_ff @(posedge dropped_clock) begin
    if (reset) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= counter_next(dropped_count, dropped_write, write_data[15:0], count_dropped);
    end
  end

  clock_gate unmatched_gate (
    .clk        (clk),
    .enable     (count_unmatched | unmatched_write | reset),
    .test_enable(scan_en),
    .gated_clk  (unmatched_clock)
  );

  always_ff @(posedge unmatched_clock) begin
    if (reset) begin
      unmatched_count <= '0;
    end else begin
      unmatched_count <= counter_next(unmatched_count, unmatched_write, write_data[15:0], count_unmatched);
    end
  end

  clock_gate events_gate (
    .clk        (clk),
    .enable     (count_event | events_write | reset),
    .test_enable(scan_en),
    .gated_clk  (events_clock)
  );

  always_ff @(posedge events_clock) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      event_count <= counter_next(event_count, events_write, write_data[15:0], count_event);
    end
  end

  // Read data
  // The bridge forwards mapped addresses only, so the events counter takes the remaining case.
  logic [31:0] register_value;

  always_comb begin
    if (table_selected) begin
      register_value = table_entry[address[6:2]];
    end else begin
      case (address)
        WINDOW_ADDRESS: register_value = {11'd0, window};
        THRESHOLD_ADDRESS: register_value = {16'd0, threshold};
        STATUS_ADDRESS: register_value = {15'd0, reset_seen, 4'd0, buffer_states};
        DROPPED_ADDRESS: register_value = {16'd0, dropped_count};
        UNMATCHED_ADDRESS: register_value = {16'd0, unmatched_count};
        default: register_value = {16'd0, event_count};
      endcase
    end
  end

  // Read holding register
  logic read_clock;

  clock_gate read_gate (
    .clk        (clk),
    .enable     (access & ~write),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= register_value;
  end

endmodule
