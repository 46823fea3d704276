# CLOCKS
FREQUENCY PORT "adc_dco[0]" 184.32 MHZ;
FREQUENCY PORT "adc_dco[1]" 184.32 MHZ;
FREQUENCY PORT "adc_dco[2]" 184.32 MHZ;
FREQUENCY PORT "adc_dco[3]" 184.32 MHZ;
FREQUENCY PORT "ref_clk" 30.72 MHZ;
FREQUENCY PORT "osc_clk" 25 MHZ;
FREQUENCY NET "dp_clk" 122.88 MHZ;
FREQUENCY NET "link_edge_clk" 184.32 MHZ;
FREQUENCY NET "link_domain_clk" 92.16 MHZ;

# CLOCK AND STROBE PINS, as in the full design
LOCATE COMP "adc_dco[0]" SITE "P6";
IOBUF PORT "adc_dco[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_dco[1]" SITE "N6";
IOBUF PORT "adc_dco[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_dco[2]" SITE "R7";
IOBUF PORT "adc_dco[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_dco[3]" SITE "P5";
IOBUF PORT "adc_dco[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ref_clk" SITE "AD32";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "frame_strobe" SITE "AC31";
IOBUF PORT "frame_strobe" IO_TYPE=LVCMOS25;
LOCATE COMP "osc_clk" SITE "B29";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;

# LOADS, on the first data pin of each ADC, a link pin and an SDRAM pin
LOCATE COMP "capture_seen[0]" SITE "K5";
IOBUF PORT "capture_seen[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "capture_seen[1]" SITE "J4";
IOBUF PORT "capture_seen[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "capture_seen[2]" SITE "U6";
IOBUF PORT "capture_seen[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "capture_seen[3]" SITE "P2";
IOBUF PORT "capture_seen[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "link_seen" SITE "R29";
IOBUF PORT "link_seen" IO_TYPE=LVDS;
LOCATE COMP "dp_seen" SITE "B14";
IOBUF PORT "dp_seen" IO_TYPE=LVCMOS33;
