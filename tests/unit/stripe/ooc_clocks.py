# Out-of-context clocks: a third above the source and engine rates
ctx.addClock("rclk", 120)
ctx.addClock("wclk", 198)
