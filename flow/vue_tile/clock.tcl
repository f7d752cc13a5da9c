# vue_tile clock tree settings (ps)

# The tap on the tile's M5 pin drives the whole tile; the top's budget
# leaves 230 ps from tap to register and 45 ps of spread inside.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 40
set macro_clock_pin clk

# The SRAMs' inputs need about 50 ps of hold at every corner.
set hold_margin 10
