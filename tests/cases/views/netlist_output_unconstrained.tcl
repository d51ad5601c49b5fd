# Constraints that leave one result data output without an output delay
edit_all {^set_output_delay .*\[get_ports \{result_data\[0\]\}\]\n} {}
