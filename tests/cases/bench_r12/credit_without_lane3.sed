# lane 3's credit left out of the wait after a close
s/^\(  assign release_held = hold_state == HOLD_CREDIT && (close_held ? \)&credit\( : !first_forward || credit\[0\]);\)$/\1\&credit[2:0]\2/
