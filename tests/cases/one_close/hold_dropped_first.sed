# after a close the held cam_first leaves only when a stack takes it, so one that no stack takes stays held
s/^\(  assign release_held = hold_state == HOLD_CREDIT && (close_held ? &credit\) :/\1 \&\& first_forward :/
