FREQUENCY PORT "clk" 100 MHZ;
