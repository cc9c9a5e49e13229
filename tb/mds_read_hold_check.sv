// Check bound into the configuration registers, for the project's own runs

// The read holding register takes a value only at the end of a read access. An extra load on a
// write shows at no port, because the fabric side samples the register once, at the end of the
// read whose access loaded it, and no other access can come between the two. Values are sampled on
// the falling edge, where the clock gate's enable for the next rising edge already stands. The check
// starts once the compute reset has cleared the access flop, since an unknown enable before that
// loads unknown bits.
module read_hold_check (
  input logic        clk,
  input logic        reset,
  input logic        access,
  input logic        write,
  input logic [31:0] read_data
);

  bit          armed = 1'b0;
  logic        loading = 1'b0;
  logic [31:0] held;

  always @(negedge clk) begin
    if (armed && !loading && read_data !== held) begin
      $error("BENCH FAIL %m: read holding register changed from %h to %h outside a read access", held,
             read_data);
    end
    armed <= armed || (reset === 1'b1 && access === 1'b0);
    held <= read_data;
    loading <= access === 1'b1 && write === 1'b0;
  end

endmodule

bind config_regs read_hold_check hold_check (.clk, .reset, .access, .write, .read_data);
