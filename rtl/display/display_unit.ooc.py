ctx.addClock("clk_pix", 100)
ctx.addClock("clk_core", 180)
