# HOLD_WAIT ends with wait_count at 1, one cycle short of CLOSE_WAIT
s/^\(        if (wait_count == 3'd\)0) begin$/\11) begin/
