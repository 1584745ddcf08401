# Engine clock for the out-of-context run, a third above 90 MHz
ctx.addClock("clk", 120)
