# Buckbean-NCM: the specification's limits for ncm_1200_rect, speed grade 1200 in the rectangular footprint R
kind = "block"
kit = "asap7"
# Planned size for the size check: twice the specification's estimate of about
# 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# Functional mode: core 1.2 GHz, fabric 400 MHz as in grade 1125
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Scan shift: both clocks at 100 MHz
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["sym_*", "est_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Test ports in both modes, every port in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbol_cycles"
max = 1800

# Footprint R: a 2:1 rectangle without a notch, sized by 54% utilization of
# the core at the floorplan stage (483 rows, 260.82 x 130.41 um, estimated),
# with room for one row more; the outline never grows
[[goal]]
figure = "die_area_um2"
max = 34200
