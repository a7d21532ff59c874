# Lofoten-IQC 3.3 sign-off configuration: the 1.5 RTL laid out with 3.2's settings in 3.1's
# outline with 3.1's pins. It reads 3.1's limits, so the power workload, its mode and the
# power ceiling are those of 3.1.
include = "signoff/iqc_compact_lp.limits.toml"
design = "eco/design-1.5.json"

[files]
synth = "build/compact_fo/synth/iqc.v"
def = "build/flow/results/asap7/iqc/compact_fo/6_final.def"
gds = "build/flow/results/asap7/iqc/compact_fo/6_final.gds"

# 3.3 swaps in for 3.1 and 3.2: ports, pins, their order and the outline are held to the
# routed 3.1 layout, which make rebuilds from the 1.2 sources. Cells and wires are new.
[frozen]
start = "build/flow/results/asap7/iqc/compact_lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.3 is a new layout of the 1.5 RTL in 3.1's outline with 3.1's pin plan, so that the top level can take either; cells, wires and the clock tree are new"

# modes
[[mode]]
name = "func"
sdc = ["constraints/iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_shift.sdc"]

# The scan ports carry nothing in functional mode, where scan_en is held low. The
# specification budgets them for shift only, so functional mode keeps the same 2 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# memories: kit views, own behavioural models, which report their enables to the testbench
[[macro]]
name = "fakeram_256x64"
model = ["macros/iqc_power_probe_pkg.sv", "macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/iqc_power_probe_pkg.sv", "macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["macros/iqc_power_probe_pkg.sv", "macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/iqc_power_probe_pkg.sv", "macros/fakeram7_64x28.sv"]

# Faults that the bench must fail, planted in the build's copy of the 1.5 RTL: two of the
# memory clock gates under rule set 1.2 (tests/faults/bench_fault.sh) and two of the
# tap store's word check (tests/faults/store_fault.sh)
[[fault]]
name = "memory_gate_held_open"
build = "sh tests/faults/bench_fault.sh open build/eco/1.5/rtl/iqc.sv"
fails = "bench"

[[fault]]
name = "memory_gate_closed_on_writes"
build = "sh tests/faults/bench_fault.sh closed build/eco/1.5/rtl/iqc.sv"
fails = "bench"

[[fault]]
name = "read_check_ignores_accumulator"
build = "sh tests/faults/store_fault.sh read_ignores_accumulator build/eco/1.5/rtl/iqc_taps.sv"
fails = "bench"

[[fault]]
name = "write_without_parity"
build = "sh tests/faults/store_fault.sh write_without_parity build/eco/1.5/rtl/iqc_taps.sv"
fails = "bench"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; equivalence compares functional mode"

# resets: each port lands on a two-flop synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
reason = "reset ports, asynchronous to the clocks, sampled by two-flop synchronizers"

# configuration handshake: request, acknowledge and each domain's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_mgmt.request_q", "u_config.u_core.acknowledge_q", "u_config.u_core.ready_q", "config_mgmt_reset_q"]
reason = "four-phase request and acknowledge levels, the core's ready level and the management reset, each into a two-flop synchronizer"

# request and response words, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_config.u_mgmt.opcode_q", "u_config.u_mgmt.address_q", "u_config.u_mgmt.data_q"]
gated_by = ["u_config.u_sync_request"]
reason = "the request word is stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_core.status_q", "u_config.u_core.read_data_q"]
gated_by = ["u_config.u_sync_acknowledge"]
reason = "the response word is stable from before the acknowledge rises until the request falls"

# request header bits that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]"]
reason = "bits 29:24 of a request header are zero by the packet format and ignored"

# defensive defaults of state registers
[[coverage.exclude]]
module = "iqc_config_mgmt"
text = ["default: begin"]
reason = "the packet state register holds one of its five codes from reset on, so no input leads to the three unused codes"

[[coverage.exclude]]
module = "iqc_taps"
text = ["default: begin"]
reason = "the tap unit state register holds one of its eleven codes from reset on, so no input leads to the five unused codes"
