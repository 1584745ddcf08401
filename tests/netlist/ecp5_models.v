// Simulation models of the ECP5 cells that Yosys installs only as black boxes
`timescale 1ps / 1fs

// PLL, outputs derived from the measured reference and the instance's dividers.
// Only feedback from CLKOP or CLKOS, external or internal, and the two outputs
// that scl_top uses are modelled, with their rising edges aligned at lock. A
// divider setting outside the device's PFD and VCO ranges stops the run.
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter FEEDBK_PATH = "CLKOP",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter STDBY_ENABLE = "DISABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter integer LOCK_CYCLES = 16
) (
    input  wire CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  wire STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg  CLKOP, CLKOS, LOCK,
    output wire CLKINTFB
);

    real    reference_start;
    real    reference_period;
    real    op_half;
    real    os_half;
    real    lock_time;
    real    pfd_mhz;
    real    vco_mhz;
    integer feedback_edges;
    integer op_edges;
    integer fed_back_edges;

    localparam FROM_OS = FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS";

    assign CLKINTFB = FROM_OS ? CLKOS : CLKOP;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        LOCK = 1'b0;
        feedback_edges = 0;
        op_edges = 0;
        fed_back_edges = 0;

        if (!(FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP" || FROM_OS)
            || (FROM_OS && CLKOS_ENABLE != "ENABLED") || OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB"
            || CLKOP_ENABLE != "ENABLED" || CLKOS2_ENABLE == "ENABLED" || CLKOS3_ENABLE == "ENABLED")
            $fatal(1, "%m: only CLKOP and CLKOS feedback and the DIVA and DIVB outputs are modelled");
        if (CLKOP_CPHASE != CLKOP_DIV - 1 || CLKOP_FPHASE != 0
            || (CLKOS_ENABLE == "ENABLED" && (CLKOS_CPHASE != CLKOS_DIV - 1 || CLKOS_FPHASE != 0)))
            $fatal(1, "%m: phase shifts are not modelled");

        // Reference period
        @(posedge CLKI);
        reference_start = $realtime;
        repeat (LOCK_CYCLES) @(posedge CLKI);
        reference_period = ($realtime - reference_start) / LOCK_CYCLES;

        // Device ranges
        pfd_mhz = 1.0e6 / (reference_period * CLKI_DIV);
        vco_mhz = pfd_mhz * CLKFB_DIV * (FROM_OS ? CLKOS_DIV : CLKOP_DIV);
        if (pfd_mhz < 3.125 || pfd_mhz > 400.0 || vco_mhz < 400.0 || vco_mhz > 800.0)
            $fatal(1, "%m: PFD %.3f MHz or VCO %.3f MHz out of range", pfd_mhz, vco_mhz);
        op_half = 0.5e6 * CLKOP_DIV / vco_mhz;
        os_half = 0.5e6 * CLKOS_DIV / vco_mhz;
        $display("%m: reference %.5f MHz, CLKOP %.5f MHz, CLKOS %.5f MHz, VCO %.3f MHz",
                 1.0e6 / reference_period, 0.5e6 / op_half,
                 CLKOS_ENABLE == "ENABLED" ? 0.5e6 / os_half : 0.0, vco_mhz);

        lock_time = $realtime;
        LOCK = 1'b1;
    end

    always begin : clkop_output
        wait (LOCK);
        op_edges = op_edges + 1;
        #(lock_time + op_edges * op_half - $realtime) CLKOP = !CLKOP;
        if (!FROM_OS) fed_back_edges = fed_back_edges + 1;
    end

    generate
        if (CLKOS_ENABLE == "ENABLED") begin : secondary
            integer os_edges = 0;

            always begin : clkos_output
                wait (LOCK);
                os_edges = os_edges + 1;
                #(lock_time + os_edges * os_half - $realtime) CLKOS = !CLKOS;
                if (FROM_OS) fed_back_edges = fed_back_edges + 1;
            end
        end
    endgenerate

    // The feedback must be the output that FEEDBK_PATH names, or the real loop
    // runs at another rate
    always @(posedge CLKFB) begin
        feedback_edges = feedback_edges + 1;
        if (feedback_edges == 64 && (fed_back_edges < 126 || fed_back_edges > 128))
            $fatal(1, "%m: CLKFB is not %0s (%0d of its edges at 64 CLKFB edges)", FEEDBK_PATH, fed_back_edges);
    end

endmodule

// Multiplier, combinational signed or unsigned 18x18 product. The netlist's
// multipliers have no pipeline registers and no shift inputs, and any other
// setting stops the run rather than simulate wrongly.
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    initial begin
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
            || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
            $fatal(1, "%m: registered or bypassed multiplier modes are not modelled");
    end

    initial #1
        if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
            $fatal(1, "%m: shift inputs SRIA and SRIB are not modelled");

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    wire signed [18:0] a_wide = {SIGNEDA & a[17], a};
    wire signed [18:0] b_wide = {SIGNEDB & b[17], b};
    wire signed [37:0] product = a_wide * b_wide;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
    assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule

// Output DDR register. D0 goes out after the rising edge of SCLK and D1, taken
// at the same edge, after the falling edge. The registers start at zero as the
// device's do after configuration.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D0, D1, SCLK, RST,
    output wire Q
);

    reg first = 1'b0;
    reg second = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end

    assign Q = SCLK ? first : second;

endmodule

// Block RAM in the two modes that Yosys's DP16KD mapping gives: true dual port
// of 1024 x 18 with byte enables on address bits 1:0, and pseudo dual port of
// 512 x 36 written on port A with byte enables on address bits 3:0 and read on
// port B. Reads are synchronous without the output register. The contents
// start from INITVAL, 16 words of 18 bits in 20-bit slots per parameter.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam WIDE = DATA_WIDTH_A == 36;

    localparam [64 * 320 - 1:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] memory [0:1023];
    reg [17:0] read_a;
    reg [17:0] read_b;
    reg [17:0] read_low;
    integer word;

    initial begin
        if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18 && WRITEMODE_B != "WRITETHROUGH")
            && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
            $fatal(1, "%m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
            || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || WRITEMODE_A == "WRITETHROUGH")
            $fatal(1, "%m: output registers, chip selects, inverted clocks or write-through are not modelled");
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INITVAL[20 * word +: 18];
        read_a = 18'd0;
        read_b = 18'd0;
        read_low = 18'd0;
    end

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // In the wide mode word w is held in entries 2w (bits 17:0) and 2w + 1
    wire [9:0] row_a = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
    wire [9:0] row_b = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];

    // Port A
    always @(posedge CLKA or posedge RSTA) begin
        if (RSTA) begin
            read_a <= 18'd0;
        end else if (CEA) begin
            if (WIDE) begin
                if (address_a[0]) memory[row_a][8:0] <= data_a[8:0];
                if (address_a[1]) memory[row_a][17:9] <= data_a[17:9];
                if (address_a[2]) memory[row_a + 10'd1][8:0] <= data_b[8:0];
                if (address_a[3]) memory[row_a + 10'd1][17:9] <= data_b[17:9];
            end else begin
                if (WEA && address_a[0]) memory[row_a][8:0] <= data_a[8:0];
                if (WEA && address_a[1]) memory[row_a][17:9] <= data_a[17:9];
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= memory[row_a];
            end
        end
    end

    // Port B
    always @(posedge CLKB or posedge RSTB) begin
        if (RSTB) begin
            read_low <= 18'd0;
            read_b <= 18'd0;
        end else if (CEB) begin
            if (WIDE) begin
                read_low <= memory[row_b];
                read_b <= memory[row_b + 10'd1];
            end else begin
                if (WEB && address_b[0]) memory[row_b][8:0] <= data_b[8:0];
                if (WEB && address_b[1]) memory[row_b][17:9] <= data_b[17:9];
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= memory[row_b];
            end
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_low : read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule

`ifdef VERILATOR
// I/O buffer for Verilator, which rejects the high-impedance test on T in
// Yosys's model. Verilator keeps the first definition of a module, so this one
// is read before Yosys's cells.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "OUTPUT") begin : output_buffer
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : other
            initial $fatal(1, "%m: only output buffers are modelled");
        end
    endgenerate

endmodule
`endif

// Input delay. The simulation has no delays, so the data passes straight
// through, whatever the mode.
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule
