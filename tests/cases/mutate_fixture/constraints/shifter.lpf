IOBUF PORT "value[0]" IO_TYPE=LVCMOS33;
