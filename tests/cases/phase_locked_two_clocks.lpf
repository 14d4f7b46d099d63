LOCATE COMP "clock_pin" SITE "A12";
IOBUF PORT "clock_pin" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_pin" 50 MHz;
LOCATE COMP "mix[0]" SITE "AB25";
IOBUF PORT "mix[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[1]" SITE "AA22";
IOBUF PORT "mix[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[2]" SITE "AA23";
IOBUF PORT "mix[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[3]" SITE "AB24";
IOBUF PORT "mix[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[4]" SITE "AA24";
IOBUF PORT "mix[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[5]" SITE "A14";
IOBUF PORT "mix[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[6]" SITE "A15";
IOBUF PORT "mix[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[7]" SITE "A16";
IOBUF PORT "mix[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[8]" SITE "A17";
IOBUF PORT "mix[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[9]" SITE "A18";
IOBUF PORT "mix[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[10]" SITE "A19";
IOBUF PORT "mix[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "mix[11]" SITE "A21";
IOBUF PORT "mix[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "slow_out" SITE "A22";
IOBUF PORT "slow_out" IO_TYPE=LVCMOS33;
LOCATE COMP "direct_out" SITE "B13";
IOBUF PORT "direct_out" IO_TYPE=LVCMOS33;
