// Simulation model of the fakeregfile_128x64 macro, one read and one masked write port
// Read and write of one address at the same edge: bits being written read X, the other bits read the stored value.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_register;
  logic [63:0] read_collision;
  logic [63:0] write_collision;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_mask;
  realtime     read_time;
  realtime     write_time;
  realtime     collision_time;
  bit          read_seen;
  bit          write_seen;
  bit          collision_seen;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
    collision_seen = 1'b0;
    read_time = 0;
    write_time = 0;
    collision_time = 0;
    write_collision = '0;
  end

  // The two clocks can rise in either order within one time step, so each port keeps the time and
  // address of its last access and the port that comes second marks the collision. The times are
  // real, because $time rounds to whole ns and gives two edges of a clock faster than 1 GHz one time.

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_register <= memory[raddr_in];
      read_address = raddr_in;
      read_time = $realtime;
      read_seen = 1'b1;
      if (write_seen && write_time == $realtime && write_address == raddr_in) begin
        read_collision <= write_mask;
      end else begin
        read_collision <= '0;
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 64; i++) begin
        if (wmask_in[i]) begin
          memory[waddr_in][i] <= wdata_in[i];
        end
      end
      write_address = waddr_in;
      write_mask = wmask_in;
      write_time = $realtime;
      write_seen = 1'b1;
      if (read_seen && read_time == $realtime && read_address == waddr_in) begin
        write_collision <= wmask_in;
        collision_time = $realtime;
        collision_seen = 1'b1;
      end
    end
  end

  // Read data
  logic [63:0] unknown_bits;

  always_comb begin
    unknown_bits = read_collision;
    if (collision_seen && collision_time == read_time) begin
      unknown_bits = unknown_bits | write_collision;
    end
  end

  assign rdata_out = (read_register & ~unknown_bits) | (unknown_bits & {64{1'bx}});

endmodule
