# Derates, drivers and loads

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive the clock ports harder than the others
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk test_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input && name != clk && name != cfg_clk && name != test_clk" *]

# Load every output
set_load 0.020 [all_outputs]
