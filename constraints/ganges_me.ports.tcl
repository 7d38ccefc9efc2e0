# West
set_input_delay {*}$core -max $top_input_delay(cur) [get_ports {cur_valid cur_sof cur_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cur_valid cur_sof cur_data[*]}]
set_output_delay {*}$core -max $top_output_delay(cur) [get_ports cur_ready]
set_output_delay {*}$core -min 0 [get_ports cur_ready]
set_input_delay {*}$core -max $top_input_delay(ffrow) [get_ports {ffrow_valid ffrow_count[*]}]
set_input_delay {*}$core -min 0 [get_ports {ffrow_valid ffrow_count[*]}]
set_output_delay {*}$core -max $top_output_delay(ffrow) [get_ports ffrow_ready]
set_output_delay {*}$core -min 0 [get_ports ffrow_ready]
set_input_delay {*}$core -max $top_input_delay(thru) [get_ports {thru_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {thru_in[*]}]

# North
set_output_delay {*}$core -max $top_output_delay(req) [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -max $top_input_delay(req) [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]
set_input_delay {*}$core -max $top_input_delay(fill) [get_ports {fill_valid fill_tag[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_tag[*] fill_data[*]}]
set_output_delay {*}$core -max $top_output_delay(fill) [get_ports fill_credit]
set_output_delay {*}$core -min 0 [get_ports fill_credit]

# East
set_output_delay {*}$core -max $top_output_delay(res) [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max $top_input_delay(res) [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max $top_output_delay(thru) [get_ports {thru_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {thru_out[*]}]

# South: register ring
set_input_delay {*}$ring -max $ring_input_delay [get_ports {ring_in_valid ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in[*]}]
set_output_delay {*}$ring -max $ring_output_delay [get_ports {ring_out_valid ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out[*]}]
