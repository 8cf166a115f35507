0,/\[get_ports {pix_valid}\]/s/\[get_ports {pix_valid}\]/[get_ports {pix_vaild}]/
