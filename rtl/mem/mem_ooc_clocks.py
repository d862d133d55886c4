# ENGINE CLOCK, a third above 90 MHz
ctx.addClock("eng_clk", 120)
ctx.addClock("clk", 120)            # the mover port name

# SDRAM CLOCKS, a third above 125 MHz
ctx.addClock("sdram_clk", 166)
ctx.addClock("sdram_clk_rd", 166)

# HOST-LINK WORD CLOCK, a third above 150 MHz
ctx.addClock("host_clk", 200)
