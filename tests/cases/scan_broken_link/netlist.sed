/ \\g_slice\[0\]\.u_state_file\/g_entry\[0\]\.value\[1\]\$_DFF_P_ /,/;$/s/\.SI([^()]*)/.SI(1'b0)/
