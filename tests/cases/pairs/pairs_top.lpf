# SOURCE DOMAIN, LEFT EDGE
LOCATE COMP "clk_source" SITE "C2";
IOBUF PORT "clk_source" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_source" 100 MHZ;
LOCATE COMP "level_in[0]" SITE "F2";
IOBUF PORT "level_in[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "level_in[1]" SITE "F1";
IOBUF PORT "level_in[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "reset_in" SITE "E4";
IOBUF PORT "reset_in" IO_TYPE=LVCMOS25;

# DESTINATION DOMAIN, RIGHT EDGE
LOCATE COMP "clk_destination" SITE "A24";
IOBUF PORT "clk_destination" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_destination" 120 MHZ;
LOCATE COMP "level_out[0]" SITE "F22";
IOBUF PORT "level_out[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "level_out[1]" SITE "H22";
IOBUF PORT "level_out[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "reset_out" SITE "J21";
IOBUF PORT "reset_out" IO_TYPE=LVCMOS25;
LOCATE COMP "fill_out" SITE "H23";
IOBUF PORT "fill_out" IO_TYPE=LVCMOS25;
