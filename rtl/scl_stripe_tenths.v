`default_nettype none

// Quotient and remainder by 10 of a 7-bit value, as a lookup table
module scl_stripe_tenths (
    input  wire [6:0] value,
    output wire [3:0] quotient,
    output wire [3:0] remainder
);

    // Written as a constant table so that synthesis builds LUTs rather than
    // a chain of carry-chain comparators.
    function [1023:0] table_of_tenths;
        input integer entries;
        integer n;
        begin
            table_of_tenths = 1024'd0;
            for (n = 0; n < entries; n = n + 1)
                table_of_tenths[8*n +: 8] = n[7:0] / 8'd10 * 8'd16 + n[7:0] % 8'd10;
        end
    endfunction

    localparam [1023:0] TENTHS = table_of_tenths(128);

    wire [7:0] entry = TENTHS[8*value +: 8];

    assign quotient  = entry[7:4];
    assign remainder = entry[3:0];

endmodule

`default_nettype wire
