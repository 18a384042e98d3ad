ctx.addClock("clk_proc", 150)
ctx.addClock("clk_gear", 180)
ctx.addClock("clk_edge", 360)
