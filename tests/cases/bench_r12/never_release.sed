# a held cam_first is never let go
s/^\(  assign release_held = \)hold_state == HOLD_CREDIT && .*;$/\11'b0;/
