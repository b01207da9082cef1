# Timing of the ECO terms for their synthesis alone, in ps. Input delays are
# the arrivals of the tapped nets in the released tile at the slow corner,
# less the clock's insertion delay; output delays leave each output where its
# net's loads need it, 25 ps inside the slack that the net had.
create_clock -name clk -period 1000 [get_ports clk]

# register outputs of the tile
set_input_delay 150 -clock clk [get_ports {turn_index_e1_n* next_flip_* frame_mod3_n* mirror_n* turn_bits_n* active_n* valid_a_n* valid_b_n* flip_a_n* flip_b_n* rst}]

# lane and queue nets
set_input_delay 300 -clock clk [get_ports {key_b* word_differs_0}]
set_input_delay 560 -clock clk [get_ports withheld_0]
set_input_delay 350 -clock clk [get_ports macro_clash_n_1]
set_input_delay 450 -clock clk [get_ports {macro_clash_2 macro_clash_3 address_b* bit_b*}]
set_input_delay 780 -clock clk [get_ports admit*]
set_input_delay 130 -clock clk [get_ports port_*]

# the split tests take over nets that have 70 to 120 ps of slack
set_output_delay 620 -clock clk [get_ports word_differs_0_withdrawn]
set_output_delay 560 -clock clk [get_ports macro_clash_2_withdrawn]
set_output_delay 520 -clock clk [get_ports macro_clash_3_withdrawn]
set_output_delay 600 -clock clk [get_ports macro_clash_n_1_withdrawn]
set_output_delay 440 -clock clk [get_ports withheld_0_eco]
set_output_delay 600 -clock clk [get_ports port_*_eco*]
