// Simple dual-port block RAM with registered read
`default_nettype none

module scl_engine_ram #(
  parameter ADDR_BITS = 10,
  parameter DATA_BITS = 36
) (
  input  wire                 clk,
  input  wire                 wr_en,
  input  wire [ADDR_BITS-1:0] wr_addr,
  input  wire [DATA_BITS-1:0] wr_data,
  input  wire [ADDR_BITS-1:0] rd_addr,
  output reg  [DATA_BITS-1:0] rd_data
);

  // A read never meets a write to the same word in legal use (the context
  // hazard window, and any mix is allowed for coefficients), so we tell
  // synthesis to skip the collision bypass logic on the read data.
  (* no_rw_check *)
  reg [DATA_BITS-1:0] mem [0:(1 << ADDR_BITS) - 1];

  always @(posedge clk) begin
    if (wr_en)
      mem[wr_addr] <= wr_data;
    rd_data <= mem[rd_addr];
  end

endmodule

`default_nettype wire
