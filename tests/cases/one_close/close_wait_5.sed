# the top waits 5 cycles after pix_close instead of 8
s/^\( *localparam int CLOSE_WAIT = \)8;$/\15;/
