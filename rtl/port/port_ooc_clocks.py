# RECEIVE CLOCK, a third above 125 MHz
ctx.addClock("rgmii_rxc", 166)

# TRANSMIT CLOCK, a third above 125 MHz
ctx.addClock("tx_clk", 166)

# ENGINE CLOCK, a third above 90 MHz
ctx.addClock("eng_clk", 120)
