LOCATE COMP "clock_a_pin" SITE "A12";
IOBUF PORT "clock_a_pin" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_a_pin" 100 MHz;
LOCATE COMP "clock_b_pin" SITE "K4";
IOBUF PORT "clock_b_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock_b_pin" 125 MHz;
LOCATE COMP "data_in" SITE "AB25";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "synchronized" SITE "AA22";
IOBUF PORT "synchronized" IO_TYPE=LVCMOS33;
LOCATE COMP "direct" SITE "AA23";
IOBUF PORT "direct" IO_TYPE=LVCMOS33;
