# the release rule of release 1.1: a held cam_first that no stack takes leaves without credit
s/^\(  assign release_held = hold_state == HOLD_CREDIT && \)(close_held ? &credit : !first_forward || credit\[0\]);$/\1(!first_forward || (close_held ? \&credit : credit[0]));/
