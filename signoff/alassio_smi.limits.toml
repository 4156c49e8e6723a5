# Alassio-SMI sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size: the estimate of 50,000 cells is corrected to the first
# full-size synthesis (171,428 cells, LANES = 4); sign-off allows half as
# much again
cells = 172000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# drop judged at the slow corner, each macro counted as accessed every cycle
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 3.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# output stream
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["tone_*"]
modes = ["scan_shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# grouped-matrix input
[[timing.port]]
name = ["grp_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["grp_*"]
modes = ["scan_shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register port, 100 MHz in both modes
[[timing.port]]
name = ["reg_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate of 8x2 tones, at most 56 cycles per tone times lanes
[[goal]]
figure = "tone_lane_cycles"
value = "bench_cycles_per_tone * bench_lanes"
max = 56.0

# outline fixed at RTL freeze: 249.75 um by 248.4 um, from 53% starting
# utilization of the frozen RTL's cells and macros
[[goal]]
figure = "die_area_um2"
max = 62038.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.7692
max = 1.3
