# the lane's Metal1 differs from the 1.1 record, though the change leaves the lane alone
s|^PASS dsr_lane 8/0 Metal1.drawing$|FAIL dsr_lane 8/0 Metal1.drawing: checksum 0000000000000000 with 1 shapes, recorded 1111111111111111 with 1|
