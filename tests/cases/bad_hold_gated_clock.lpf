LOCATE COMP "clock_pin" SITE "A12";
IOBUF PORT "clock_pin" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_pin" 100 MHz;
LOCATE COMP "gate" SITE "AB25";
IOBUF PORT "gate" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in" SITE "AA22";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "captured" SITE "AA23";
IOBUF PORT "captured" IO_TYPE=LVCMOS33;
LOCATE COMP "chain_out" SITE "AB24";
IOBUF PORT "chain_out" IO_TYPE=LVCMOS33;
