include = "signoff/trace_renderer.limits.toml"
name = "trace_renderer-eco1"
design = "eco/design_eco1.json"   # the patched RTL, model, bench and test cases in build/eco1/src
patience = 2                        # a die of about 3.5 mm2, most of it SRAM

[vars]
layout = "build/eco1/layout"        # -D layout=FOLDER judges another layout run

[files]
synth = "build/eco1/synth/trace_renderer.v"   # the patched RTL's synthesis
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trace_renderer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trace_renderer.sdc"]

# MACROS
# Run-time copies of the kit's LEFs with a gate area on every input pin, so that antenna
# repair protects the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAMs' address and mask pins carry a 0.04 ns slew limit at the end of their tables, which no driving cell meets. The flow holds them to 0.5 ns, the limit that the macros give their other inputs, through a run-time view without that figure; an SDC limit can't name a pin, so the SDC holds them to its 1.0 ns for standard-cell nets."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring.u_core_up.*"]
reason = "The ring node sees the raw core reset through its own two-stage synchronizer, so that it can refuse accesses while the core is in reset."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and is released through its domain's two-stage reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req$*"]
to = ["u_regs.u_req.*"]
reason = "The four-phase request from the ring node enters the core through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack$*"]
to = ["u_ring.u_ack.*"]
reason = "The acknowledge from the register file enters the ring domain through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write*", "u_ring.req_addr*", "u_ring.req_wdata*"]
reason = "The request bundle changes only while request and acknowledge are both low, and the core reads it only after the synchronized request has risen."

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata*"]
reason = "The read data is loaded before the acknowledge rises and held while it is high, and the ring node reads it only after the synchronized acknowledge has risen."

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before scan and held for the whole test, and held low in functional operation."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into chains after the first placement."

# POWER
[power]
workload = "test=workload"

# EXTRA BENCH RUN
# The bench holds twelve runs at most, so in ECO 1's list the run of the change takes the place
# of the second random seed, which runs here for the bench, coverage and mutant checks.
[[extra_bench]]
top = "tb_trace_renderer"
files = ["build/eco1/src/tb/render_model.sv", "build/eco1/src/tb/tb_trace_renderer.sv"]
inc = ["build/eco1/src/tests/cases"]
plusargs = ["+test=random +seed=2"]

# FROZEN
# ECO 1 is made on the final routed database of release 1.2. Ports, pins, their order and the
# outline are kept, and so are the placement and the clock tree of every frozen cell.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Not kept: netlist and logic, because ECO 1 changes the function of fetch (37 registers and the logic of their next state, and 2:1 multiplexers at 32 points of the frozen netlist); base_layers, because the block has no spare cells, so new cells take sites on the base layers and the ECO is all-layer. Except: the fill cells that the new cells replace (placement), and the new registers, which join the clock leaves of their sibling registers (clock_tree)."
except = ["u_fetch.held_high[*][20]$_DFFE_PP_", "u_fetch.pair_no_die$_DFFE_PP_", "u_fetch.move_no_die$_DFFE_PP_",
          "u_fetch.done_no_die$_DFFE_PP_", "u_fetch.done_own_x[*]$_DFFE_PP_", "u_fetch.done_own_y[*]$_DFFE_PP_"]

# ECO GOALS
# Derived in the flow document, section ECO 1, from the size of the change: 113 cells of the
# edits and 356 nets whose pins they change.
[[goal]]
figure = "cells_added"
max = 340                           # the edits, and at most a repeater and a diode for each

[[goal]]
figure = "cells_removed"
max = 0                             # no frozen cell is removed; fill is not counted

[[goal]]
figure = "cells_moved"
max = 0                             # frozen cells are locked while the rows are legalized

[[goal]]
figure = "nets_rerouted"
max = 600                           # the touched nets, and those of up to three rounds on violations
