# icd_top_g1000: the detector's top level of speed grade 1000, with sixteen icd_tile blocks of that grade.
kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3 % static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.000           # bound on the register-port crossings and asynchronous resets

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000              # 1.0 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0                # 250 MHz register clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "sr_*"
modes = ["func"]
input_ns = [0.0, 0.440]        # the read buffer abuts; its delay does not shrink with the clock
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.550]        # the decoder is farther away
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]            # test ports, clocks and resets in functional mode
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_wordline_cycles"   # steady-state cycles per 16 KB wordline
max = 8270

[[goal]]
figure = "latency_margin"          # 4W + 12 less the soft-read-to-LLR latency
value = "4 * bench_window_steps + 12 - bench_latency_cycles"
min = 0

[[goal]]
figure = "wordline_time_us"        # one 16 KB wordline at the grade's clock
value = "bench_wordline_cycles * period_ns / 1000"
max = 8.27

# The outline of the 900 MHz grade, so that the grade drops into its slot: 418.716 x 413.640 um
[[goal]]
figure = "die_area_um2"
min = 173197.0
max = 173198.4
