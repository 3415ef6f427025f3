FREQUENCY PORT "clk_write" 100 MHz;
FREQUENCY PORT "clk_read" 200 MHz;
