# Coutances-SCH sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size: about 85,000 placed instances; twice that as the ceiling
cells = 170000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.714

# core clock at SS, 0.63 V, 100 C: 1.25 GHz in the specification, 1.4 GHz for the speed grade of
# release 1.2, which serves the 1.25 GHz part with the same layout
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

# register ring, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# south, host side
[[timing.port]]
name = ["doorbell_*", "desc_*", "fetch_*", "task_cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# north, network side
[[timing.port]]
name = ["wreq_*", "rsp_*", "send_cpl_*", "check_*", "verdict_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# receive bus, west to east
[[timing.port]]
name = ["rx_in*", "rx_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register ring on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR
[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram_256x128 = 1.5, fakeram7_256x32 = 0.8 }

# throughput of the sustained workload
[[goal]]
figure = "bench_response_rate"
min = 1.0

[[goal]]
figure = "bench_send_cpl_rate"
min = 1.0

[[goal]]
figure = "bench_check_rate"
min = 1.0

[[goal]]
figure = "bench_dispatch_rate"
min = 0.5

# latency bounds without contention
[[goal]]
figure = "bench_dispatch_latency_max"
max = 7

[[goal]]
figure = "bench_check_latency_max"
max = 6

# outline fixed at RTL freeze: 58% utilization, 1.6:1, long side east-west
[[goal]]
figure = "die_area_um2"
max = 63100

# speed grade of release 1.2, the sustained workload at TT at 1.4 GHz: release 1.1's bar of
# 92.0 mW with its standard-cell part (52.8 mW) scaled by 800/714 and the macros' 39.2 mW as given,
# so no more energy per cycle than release 1.1 was allowed
[[goal]]
figure = "power_mw"
max = 98.4

# speed grade of release 1.2: cells within the fixed outline at about 59% utilization
[[goal]]
figure = "cell_area_um2"
max = 21000
