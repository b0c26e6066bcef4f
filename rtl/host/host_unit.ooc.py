ctx.addClock("clk_host", 50)
ctx.addClock("clk_core", 180)
