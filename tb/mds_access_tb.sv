// Bench top that counts the macros' port clock openings by kind, for the project's own runs

// The bank port decides a cycle ahead what an opening is for (a search read when muon_read was high,
// else a readout read; a write-back when muon_write was high, else a cluster write), so the enables
// are sampled at the falling edge and each opening is charged to the event whose buffer its address
// names. The gated clocks' own edges are counted as well and must agree.

`timescale 1ns / 1ps

module mds_access_tb;

  // The bench top as sign-off runs it; the counting below looks inside its slice.
  mds_tb top ();

  localparam int CLUSTER_WRITE = 0;
  localparam int SEARCH_READ   = 1;
  localparam int WRITE_BACK    = 2;
  localparam int READOUT_READ  = 3;
  localparam int KINDS         = 4;
  localparam int MAX_EVENTS    = 4096;

  function automatic string kind_name(input int kind);
    case (kind)
      CLUSTER_WRITE: return "cluster_write";
      SEARCH_READ:   return "search_read";
      WRITE_BACK:    return "write_back";
      default:       return "readout_read";
    endcase
  endfunction

  // Levels of the slice, gathered by generate loops so that the counting below can index them
  logic [3:0]      muon_read;
  logic [3:0]      muon_write;
  logic [3:0]      cluster_write;
  logic [7:0]      read_enable;
  logic [7:0]      write_enable;
  logic [7:0][1:0] read_buffer;
  logic [7:0][1:0] write_buffer;
  int              gated_reads[8];
  int              gated_writes[8];

  for (genvar k = 0; k < 4; k++) begin : bank
    assign muon_read[k]     = top.dut.bank[k].port.muon_read;
    assign muon_write[k]    = top.dut.bank[k].port.muon_write;
    assign cluster_write[k] = top.dut.bank[k].port.cluster_write;

    for (genvar s = 0; s < 2; s++) begin : slot
      assign read_enable[2*k+s]  = top.dut.bank[k].port.slot[s].macro.read_enable;
      assign write_enable[2*k+s] = top.dut.bank[k].port.slot[s].macro.write_enable;
      assign read_buffer[2*k+s]  = top.dut.bank[k].port.slot[s].macro.read_address[6:5];
      assign write_buffer[2*k+s] = top.dut.bank[k].port.slot[s].macro.write_address[6:5];

      initial begin
        gated_reads[2*k+s] = 0;
        gated_writes[2*k+s] = 0;
      end

      // an unknown enable before the first reset gives edges to X, which open nothing
      always @(posedge top.dut.bank[k].port.slot[s].macro.read_clock) begin
        if (top.dut.bank[k].port.slot[s].macro.read_clock === 1'b1) gated_reads[2*k+s]++;
      end
      always @(posedge top.dut.bank[k].port.slot[s].macro.write_clock) begin
        if (top.dut.bank[k].port.slot[s].macro.write_clock === 1'b1) gated_writes[2*k+s]++;
      end
    end
  end

  int   opened[MAX_EVENTS][KINDS];
  int   total[KINDS];
  int   buffer_event[4];
  int   events = 0;
  int   unattributed = 0;
  bit   chose_muon_read[4];
  bit   chose_muon_write[4];
  bit   chose_cluster_write[4];

  initial begin
    for (int e = 0; e < MAX_EVENTS; e++) begin
      for (int kind = 0; kind < KINDS; kind++) opened[e][kind] = 0;
    end
    for (int kind = 0; kind < KINDS; kind++) total[kind] = 0;
    for (int b = 0; b < 4; b++) begin
      buffer_event[b] = -1;
      chose_muon_read[b] = 1'b0;
      chose_muon_write[b] = 1'b0;
      chose_cluster_write[b] = 1'b0;
    end
  end

  task automatic charge(input int kind, input int buffer, input int macro_index);
    int number;
    number = buffer_event[buffer];
    if (number < 0 || number >= MAX_EVENTS) begin
      unattributed++;
      $error("BENCH FAIL %m: %s opening of macro %0d on buffer %0d, which holds no event", kind_name(kind), macro_index,
             buffer);
      return;
    end
    opened[number][kind]++;
    total[kind]++;
  endtask

  // The enables are flops of the bank ports, so at the falling edge they hold what the next rising
  // edge latches into the gates. The choice of kind was made at the rising edge before, from the
  // bank port's inputs that we sampled at the falling edge before.
  always @(negedge top.clk) begin
    if (top.scan_en !== 1'b0) begin
      $error("BENCH FAIL %m: scan_en is not 0, so the gates run on their test enable");
    end
    for (int m = 0; m < 8; m++) begin
      if (read_enable[m] === 1'b1) begin
        charge(chose_muon_read[m / 2] ? SEARCH_READ : READOUT_READ, read_buffer[m], m);
      end
      if (write_enable[m] === 1'b1) begin
        if (chose_muon_write[m / 2]) begin
          charge(WRITE_BACK, write_buffer[m], m);
        end else if (chose_cluster_write[m / 2]) begin
          charge(CLUSTER_WRITE, write_buffer[m], m);
        end else begin
          unattributed++;
          $error("BENCH FAIL %m: write opening of macro %0d with neither a write-back nor a cluster write", m);
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      chose_muon_read[b] = muon_read[b] === 1'b1;
      chose_muon_write[b] = muon_write[b] === 1'b1;
      chose_cluster_write[b] = cluster_write[b] === 1'b1;
    end
    // A buffer taken for filling in this cycle starts the next event; its last opening of the event
    // before was a readout read, which comes well before the buffer is free again.
    if (top.dut.reset === 1'b0 && top.dut.take === 1'b1) begin
      buffer_event[top.dut.take_buffer] = events;
      events++;
    end
  end

  final begin
    int sum_read;
    int sum_write;
    int kinds_read;
    int kinds_write;
    sum_read = 0;
    sum_write = 0;
    for (int m = 0; m < 8; m++) begin
      sum_read += gated_reads[m];
      sum_write += gated_writes[m];
    end
    kinds_read = total[SEARCH_READ] + total[READOUT_READ];
    kinds_write = total[CLUSTER_WRITE] + total[WRITE_BACK];
    // Openings sampled at the last falling edge fall after the end, so the gated edges may count
    // fewer only if the run ended with an enable high, which an idle slice never has.
    if (sum_read != kinds_read || sum_write != kinds_write) begin
      $display("BENCH FAIL %m: gated clock edges %0d reads, %0d writes, but %0d and %0d openings by kind", sum_read,
               sum_write, kinds_read, kinds_write);
    end
    for (int e = 0; e < events && e < MAX_EVENTS; e++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        $display("FIGURE macro_openings_event%0d_%s %0d", e, kind_name(kind), opened[e][kind]);
      end
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("FIGURE macro_openings_%s %0d", kind_name(kind), total[kind]);
    end
    $display("FIGURE macro_openings_events %0d", events);
    $display("FIGURE macro_gated_edges_read %0d", sum_read);
    $display("FIGURE macro_gated_edges_write %0d", sum_write);
    $display("FIGURE macro_openings_unattributed %0d", unattributed);
  end

endmodule
