# WORD CLOCKS, a third above 150 MHz
ctx.addClock("host_clk", 200)
ctx.addClock("host_clk_l", 200)

# EDGE CLOCKS, a third above 300 MHz; they reach only the I/O cells
ctx.addClock("host_eclk", 400)
ctx.addClock("host_eclk_l", 400)

# ENGINE CLOCK, a third above 90 MHz (eng_clk of host_link, clk of reg_bus)
ctx.addClock("eng_clk", 120)
ctx.addClock("clk", 120)
