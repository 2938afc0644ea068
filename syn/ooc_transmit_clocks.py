# Clock targets of the transmit FIFO run, a third above each clock
ctx.addClock("read_clk", 167)
ctx.addClock("write_clk", 133)
