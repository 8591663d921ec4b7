# Sistrum-CNP sign-off settings shared by every configuration of the block
include = ["signoff/cnp.limits.toml", "signoff/cnp.power.toml"]

# The flow variant to judge (signoff run ... -D variant=NAME): the ECO of the layout with
# spare cells by default (release 1.2); sized_eco is release 1.1's and base_eco release 1.0.1's.
[vars]
variant = "spare_eco"

[files]
odb = "build/flow/results/ihp-sg13g2/cnp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cnp/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cnp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cnp.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/cnp.sdc"]
vars = { MODE = "capture" }

# Release 1.1 targets of the sized clock tree: the clock network's power and the whole
# block's at the typical corner on the workload (specification, clock, power and layers).
[[goal]]
figure = "clock_power_mw"
max = 6.5

[[goal]]
figure = "power_mw"
max = 22.0

# Ports: drivers and loads as the specification assumes. The locked limits give the port
# budgets for func only; shift and capture carry the same budgets in the SDC.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out*"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "dac_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

# scan capture on the core clock pin, with the shift mode's uncertainty
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# The macro's Liberty gives A_DOUT a load limit of 6.4e-14 pF, its 64 fF written in farads,
# which no net can meet. The SDC holds these pins to 0.064 pF, the end of the macro's tables.
[[timing.macro_pin]]
name = ["u_lane*.u_bank*_*.u_macro/A_DOUT*"]
reason = "the kit's Liberty states the 64 fF load limit in farads; the SDC holds the pins to 0.064 pF"

# clock-domain crossings in operation
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.config_overrun", "u_config.stream_overrun", "u_config.strobe_error", "u_config.control_toggle", "u_ring.request"]
reason = "request and acknowledge of the write handshake, the sticky status bits and the CONTROL load toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_data"]
reason = "held by the ring node from request to acknowledge; the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.refused"]
reason = "held by the core with the acknowledge; the ring node takes it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.null_enable", "u_config.loop_gain", "u_config.loop_delay"]
reason = "the core's CONTROL register, held from one accepted write to the next; the ring node copies it on its synchronized load toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2", "u_ring_core_reset.sync_stage1", "u_ring_core_reset.sync_stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_core_ring_reset.sync_stage1", "u_core_ring_reset.sync_stage2", "u_ring_reset.sync_stage1", "u_ring_reset.sync_stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through a synchronizer in each domain"

# crossings in scan capture
[[crossing]]
scheme = "static"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers to the pins, and the tester holds both resets inactive through shift and capture"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis, where the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the core clock to the ring domain's test clock"

# scan ports: a fifth of the core period at each port, as the SDC sets them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
