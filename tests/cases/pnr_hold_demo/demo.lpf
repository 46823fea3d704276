# CLOCK
FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "clk_chain[6]" 100 MHZ;
LOCATE COMP "clk" SITE "B29";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;

# DATA
LOCATE COMP "din" SITE "C19";
IOBUF PORT "din" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[0]" SITE "D19";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]" SITE "E19";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]" SITE "F19";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]" SITE "A20";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS33;
