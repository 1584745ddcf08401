# Targets a third above the 74.25 MHz pixel and 90 MHz engine clocks
ctx.addClock("clk_pix", 99)
ctx.addClock("clk_eng", 120)
