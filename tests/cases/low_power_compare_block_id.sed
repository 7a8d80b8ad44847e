# The block ID of the copy one higher (0x43520003 to 0x43520004), which only a read of ID shows
# file: rtl/register_port.sv
# expect: first difference at
s/BLOCK_ID = 32'h4352_0003;/BLOCK_ID = 32'h4352_0004;/
