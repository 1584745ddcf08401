`default_nettype none

// COUNT consecutive entries of a 20-entry ring, starting at entry start
module scl_stripe_rot #(
    parameter WIDTH = 16,
    parameter COUNT = 5
) (
    input  wire [20*WIDTH-1:0]    ring,
    input  wire [4:0]             start,
    output wire [COUNT*WIDTH-1:0] taps
);

    // Each stage keeps only the entries that the later, smaller shifts can
    // still reach. The ring wraps in the first stage only, and since start is
    // below 20 a shift by 16 leaves at most 3, so the upper entries of that
    // stage need no multiplexer.
    localparam N16 = COUNT + 15;
    localparam N8  = COUNT + 7;
    localparam N4  = COUNT + 3;
    localparam N2  = COUNT + 1;

    wire [N16*WIDTH-1:0] by16;
    wire [N8*WIDTH-1:0]  by8;
    wire [N4*WIDTH-1:0]  by4;
    wire [N2*WIDTH-1:0]  by2;

    genvar i;
    generate
        for (i = 0; i < N16; i = i + 1) begin : g16
            if (i < COUNT + 3) begin : g_mux
                assign by16[i*WIDTH +: WIDTH] = start[4] ? ring[((i + 16) % 20)*WIDTH +: WIDTH]
                                                         : ring[(i % 20)*WIDTH +: WIDTH];
            end else begin : g_wire
                assign by16[i*WIDTH +: WIDTH] = ring[(i % 20)*WIDTH +: WIDTH];
            end
        end
        for (i = 0; i < N8; i = i + 1) begin : g8
            assign by8[i*WIDTH +: WIDTH] = start[3] ? by16[(i + 8)*WIDTH +: WIDTH]
                                                    : by16[i*WIDTH +: WIDTH];
        end
        for (i = 0; i < N4; i = i + 1) begin : g4
            assign by4[i*WIDTH +: WIDTH] = start[2] ? by8[(i + 4)*WIDTH +: WIDTH]
                                                    : by8[i*WIDTH +: WIDTH];
        end
        for (i = 0; i < N2; i = i + 1) begin : g2
            assign by2[i*WIDTH +: WIDTH] = start[1] ? by4[(i + 2)*WIDTH +: WIDTH]
                                                    : by4[i*WIDTH +: WIDTH];
        end
        for (i = 0; i < COUNT; i = i + 1) begin : g1
            assign taps[i*WIDTH +: WIDTH] = start[0] ? by2[(i + 1)*WIDTH +: WIDTH]
                                                     : by2[i*WIDTH +: WIDTH];
        end
    endgenerate

endmodule

`default_nettype wire
