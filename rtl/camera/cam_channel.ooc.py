ctx.addClock("pclk", 100)
ctx.addClock("clk_core", 180)
