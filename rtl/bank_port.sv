// Read and write port registers of one bank and its two slot macros.
// The registers sit beside the macro pins and drive them directly. A muon read takes the read port
// before the readout, and a muon write-back takes the write port before a cluster.

module bank_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // reads
  input  logic        muon_read,
  input  logic [1:0]  muon_read_enable,
  input  logic [6:0]  muon_read_address,
  input  logic        readout_read,
  input  logic [1:0]  readout_read_enable,
  input  logic [6:0]  readout_address,
  output logic [1:0][63:0] read_data,

  // writes
  input  logic        muon_write,
  input  logic        muon_write_slot,
  input  logic [6:0]  muon_write_address,
  input  logic [15:0] muon_write_energy,
  input  logic        cluster_write,
  input  logic        cluster_write_slot,
  input  logic [6:0]  cluster_write_address,
  input  logic [51:0] cluster_write_data
);

  // Read registers
  logic [1:0] read_enable;
  logic [6:0] read_address;
  logic       read_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= muon_read ? muon_read_enable : readout_read_enable;
    end
  end

  clock_gate read_gate (
    .clk        (clk),
    .enable     (muon_read | readout_read),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_address <= muon_read ? muon_read_address : readout_address;
  end

  // Write registers
  // A write-back changes only the energy, so the upper data bits load for cluster writes alone and
  // the mask keeps the rest of the stored word.
  logic [1:0]  write_enable;
  logic [6:0]  write_address;
  logic [15:0] write_low;
  logic [51:16] write_high;
  logic        write_whole;
  logic        write_clock;
  logic        cluster_clock;
  logic        cluster_only;

  assign cluster_only = cluster_write & ~muon_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else if (muon_write) begin
      write_enable <= {muon_write_slot, ~muon_write_slot};
    end else begin
      write_enable <= {2{cluster_write}} & {cluster_write_slot, ~cluster_write_slot};
    end
  end

  clock_gate write_gate (
    .clk        (clk),
    .enable     (muon_write | cluster_write),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= muon_write ? muon_write_address : cluster_write_address;
    write_low     <= muon_write ? muon_write_energy : cluster_write_data[15:0];
    write_whole   <= ~muon_write;
  end

  clock_gate cluster_gate (
    .clk        (clk),
    .enable     (cluster_only),
    .test_enable(scan_en),
    .gated_clk  (cluster_clock)
  );

  always_ff @(posedge cluster_clock) begin
    write_high <= cluster_write_data[51:16];
  end

  // Slot macros
  for (genvar s = 0; s < 2; s++) begin : slot
    sram_128x64 macro (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[s]),
      .read_address (read_address),
      .read_data    (read_data[s]),
      .write_enable (write_enable[s]),
      .write_address(write_address),
      .write_data   ({12'd0, write_high, write_low}),
      .write_mask   ({{48{write_whole}}, 16'hffff})
    );
  end

endmodule
