# Out-of-context timing of the SPI slave and register file

The SPI slave (scl_spi) and the register file (scl_regs, with its two coefficient
handshakes into the engine domain) were placed and routed on their own in the
LFE5U-85F, CABGA554, speed grade 8. The register clock was constrained to 36 MHz,
a third above its 27 MHz, and the engine clock to its 90 MHz. The harness
(tests/unit/regs/scl_regs_ooc.v) feeds the status counters from a scan chain of
flops, as the snapshot registers will in the design, and folds the two 755-bit
shadow sets onto eight output flops so that the design fits the package pins.

    tests/unit/regs/ooc.sh            # SEED=2 and SEED=3 for the other seeds

which runs

    yosys -p "read_verilog -Irtl tests/unit/regs/scl_regs_ooc.v rtl/scl_spi.v rtl/scl_regs.v \
        rtl/scl_handshake.v rtl/scl_reset_sync.v rtl/scl_sync.v; \
        synth_ecp5 -top scl_regs_ooc -json scl_regs_ooc.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json scl_regs_ooc.json \
        --lpf tests/unit/regs/scl_regs_ooc.lpf --lpf-allow-unconstrained

## Read mux

The first version read the shadow sets straight from their flops. Synthesis of
scl_regs alone gave 3,718 LUT4, about 3,270 of them in the read mux (it
selects 32 bits out of roughly 2,100 register bits), which is twice the 1,800
LUTs that the architecture gives the SPI bus and the loss-of-signal monitor
together. We now keep a write-through mirror of both shadow sets in one block
RAM and read it instead. A mirror word is used only after it has been written
since the hard reset, and until then the read returns the reset value, so the
block RAM never needs to be cleared. The flops still drive the shadow outputs.

| scl_regs alone, synth_ecp5 | LUT4 | TRELLIS_FF | DP16KD |
|---|---|---|---|
| Flop read mux | 3,718 | 1,858 | 0 |
| Block RAM mirror | 1,447 | 2,096 | 1 |

scl_spi adds 164 LUT4 and 181 flops and each scl_los 10 LUT4 and 8 flops, so
the register side uses about 1,630 LUT4 against its 1,800. Small edits of
scl_regs moved its count between 1,180 and 1,499 LUT4 from one ABC run to the
next, so the margin is thin.

## Result

    Info: Max frequency for clock '$glbnet$eng_clk$TRELLIS_IO_IN': 310.95 MHz (PASS at 90.00 MHz)
    Info: Max frequency for clock     '$glbnet$clk$TRELLIS_IO_IN': 121.64 MHz (PASS at 36.00 MHz)
    Info: Max delay posedge $glbnet$clk$TRELLIS_IO_IN     -> posedge $glbnet$eng_clk$TRELLIS_IO_IN: 1.16 ns
    Info: Max delay posedge $glbnet$eng_clk$TRELLIS_IO_IN -> posedge $glbnet$clk$TRELLIS_IO_IN    : 0.94 ns

| Seed | Register clock Fmax | Engine clock Fmax | Register to engine | Engine to register |
|---|---|---|---|---|
| 1 | 121.64 MHz | 310.95 MHz | 1.16 ns | 0.94 ns |
| 2 | 137.85 MHz | 223.36 MHz | 1.17 ns | 0.94 ns |
| 3 | 137.25 MHz | 335.01 MHz | 1.18 ns | 0.94 ns |

The register clock has more than three times the required margin. The worst
path (8.22 ns on seed 1) runs from the SPI address register through the
address decode and the read-word mux into read_word. The
crossing paths are far inside their bounds of one destination period (11.1 ns
into the engine domain, 37 ns into the register domain).

## Not checked

The harness pins have no locations, so the run needs --lpf-allow-unconstrained
and says nothing about pad timing of the SPI pins. nextpnr-ecp5 printed no hold
report for this run. The flop read mux version was synthesized but never
placed, so it has no Fmax.
