FREQUENCY PORT "clk" 36 MHZ;
FREQUENCY PORT "eng_clk" 90 MHZ;
