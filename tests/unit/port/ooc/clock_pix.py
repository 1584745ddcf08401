# The pixel clock a third above its 74.25 MHz
ctx.addClock("clk_pix", 99)
