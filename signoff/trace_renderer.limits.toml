# Trace renderer: the specification's limits

kind = "block"
kit = "sky130hd"
cells = 76000                       # ceiling: twice the planned 38,000 instances

[limits]
ir_drop_pct = 2.0                   # per rail, SRAMs at 6 mW each

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # grid on met4 and met5, met5 shared with the chip

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 6.0
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 6.0

[timing]
max_delay_ns = 13.333               # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333                  # 75 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0                   # 10 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                    # scan shift at 20 MHz, both clocks
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "s_axis_*"                   # segment stream, host fetch abuts on the west
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "m_axis_*"                   # stripe stream, formatter across the die
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 45.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# THROUGHPUT
[[goal]]
figure = "bench_drain_cycles"       # one stripe, m_axis_tready held high
max = 512

[[goal]]
figure = "bench_merge_words_per_kcycle"   # saturating workload, four or more span engines
min = 1600

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 45% starting utilization at RTL freeze gave 2365.3 x 1482.0 um
max = 3540000
