# The slot request's fast latest delay 60 ps below its nominal 320 ps, outside the window
s/^set_input_delay {\*}\$outside -max 270 \[get_ports out_req\]/set_input_delay {*}$outside -max 260 [get_ports out_req]/
