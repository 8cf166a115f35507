# the fifos' read data pins allow 0.06 pF, which routed wires to their loads went past by up to 0.02 pF
set cap_margin 30
set slew_margin 20

# Hold is repaired to 0.15 ns, not the lane's 0.1. An input's budget counts from one register's clock arrival,
# and on extracted wires the registers behind scan_in[9] were clocked 0.08 ns later against it than the
# placement estimate showed.
set hold_margin 0.15
