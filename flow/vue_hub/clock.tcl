# vue_hub clock tree settings (ps)

# The tap on the tile's M5 pin drives the whole hub; the top's budget
# leaves 230 ps from tap to register, as in a tile, and 45 ps of spread inside.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# distance of the root buffer from the clock pin, um
set clock_root_offset 2.16
set clock_max_skew 40
set macro_clock_pin clk

# The SRAMs' inputs need about 50 ps of hold at every corner.
set hold_margin 10
