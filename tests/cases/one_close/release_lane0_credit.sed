# the release rule from before b75b4ac: a held cam_first leaves on lane 0's credit even after a close
s/^\(  assign release_held = hold_state == HOLD_CREDIT && \).*;$/\1(!first_forward || credit[0]);/
