# a held cam_first leaves at the end of the wait without any lane's credit
s/^\(  assign release_held = hold_state == HOLD_CREDIT\) && .*;$/\1;/
