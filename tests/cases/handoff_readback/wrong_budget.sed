0,/^set_input_delay [0-9.]* \(.*\) -max \[get_ports {pix_valid}\]$/s//set_input_delay 9.000000 \1 -max [get_ports {pix_valid}]/
