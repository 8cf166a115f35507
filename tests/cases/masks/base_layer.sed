# the top's Activ differs from the 1.1 record, as a cell moved would make it
s|^PASS isabela_dsr 1/0 Activ.drawing$|FAIL isabela_dsr 1/0 Activ.drawing: checksum 0000000000000000 with 1 shapes, recorded 1111111111111111 with 1|
