s/^set_output_delay 650\.000000 \(-clock \[get_clocks {core_clk}\] -max .*\[get_ports {scan_out\[2\]}\]\)$/set_output_delay 750.000000 \1/
