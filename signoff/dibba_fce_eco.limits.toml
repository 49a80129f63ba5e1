# ------------------------------------------------------------------------------
# dibba_fce_eco.limits.toml    Sign-off limits of the ECO revision
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
# Planned size: twice the 107,193 cells that the frozen RTL (LANES = 12)
# gives at synthesis, which replaces the estimate of about 38,000
cells = 214000

# Transition limit, 1.2 ns at the base
[timing]
max_slew_ns = 0.9

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Hold uncertainty 60 ps on every clock, 40 ps at the base

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.06, 0.375]

[[timing.clock]]
name           = "clk_link"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.06, 0.6]

# Both clock ports carry the 25 MHz shift clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.06, 0.6]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Sample stream, from the abutting trajectory generator
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 5

# Command stream, to the serializer at the die edge
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Clocks, resets and static test controls
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of 3,188.26 x 1,781.60 um, sized at RTL freeze for 45% starting
# utilization of the core outside the keep-out
[[goal]]
figure = "die_area_um2"
max    = 5681000

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# Largest gap between acceptances in the sustained run
[[goal]]
figure = "bench_interval_cycles"
max    = 40

# Largest port latency over the runs that print it
[[goal]]
figure = "bench_max_latency_cycles"
max    = 56

# ------------------------------------------------------------------------------
# ECO changes
# ------------------------------------------------------------------------------

# Cells added and moved since the base revision's final database
[[goal]]
figure = "cells_added"
max    = 1200

[[goal]]
figure = "cells_moved"
max    = 400

# Nets whose wires differ from the base's. The ECO stage selects 5,025 nets
# before routing on the base of run route-9: 2,752 nets on the cells that the
# repair added, resized or moved, or with changed pins, and 2,273 kept nets
# whose met1 wires lie over those cells' pins or met1 obstructions. The
# router may add at most a quarter of that count: 5,025 + 1,256 = 6,281.
[[goal]]
figure = "nets_rerouted"
max    = 6281
