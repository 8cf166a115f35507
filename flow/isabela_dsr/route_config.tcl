# The fifos' read data pins allow 0.064 pF, which routed wires to their loads went past by up to 0.013 pF
# at a margin of 30%, and data slews on the long spine wires read a quarter slower after extraction than
# the global-route estimate.
set cap_margin 50
set slew_margin 40

# Hold is repaired to 0.15 ns, not the lane's 0.1. An input's budget counts from one register's clock arrival,
# and on extracted wires the registers behind scan_in[9] were clocked 0.08 ns later against it than the
# placement estimate showed.
set hold_margin 0.15
