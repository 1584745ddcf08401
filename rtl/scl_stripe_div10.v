`default_nettype none

// Quotient and remainder by 10 of a 14-bit value, three register stages
module scl_stripe_div10 (
    input  wire        clk,
    input  wire [13:0] value,
    output reg  [9:0]  quotient,
    output reg  [3:0]  remainder
);

    // value = 60a + (4a + b) with a = value / 64, and the same split again
    // on the second term leaves a 7-bit part for a small table.
    reg [10:0] part1;
    reg [9:0]  six_a;
    reg [6:0]  part2;
    reg [9:0]  six_ac;

    wire [7:0] a = value[13:6];
    wire [4:0] c = part1[10:6];

    wire [3:0] table_q;
    wire [3:0] table_r;

    scl_stripe_tenths tenths (.value(part2), .quotient(table_q), .remainder(table_r));

    always @(posedge clk) begin
        part1     <= {1'b0, a, 2'b00} + {5'd0, value[5:0]};
        six_a     <= {a, 2'b00} + {1'b0, a, 1'b0};
        part2     <= {c, 2'b00} + {1'b0, part1[5:0]};
        six_ac    <= six_a + {3'd0, c, 2'b00} + {4'd0, c, 1'b0};
        quotient  <= six_ac + {6'd0, table_q};
        remainder <= table_r;
    end

endmodule

`default_nettype wire
