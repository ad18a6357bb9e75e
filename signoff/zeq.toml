# Zenith-EQ slice sign-off

include = "signoff/zeq.limits.toml"
design = "design.json"
patience = 3

# Build folder, which signoff run -D build=FOLDER points at another run's results
[vars]
build = "build/zeq"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ready handshakes at the specification's budgets, because the requirements give none
[[timing.port]]
name = ["pil_ready", "smp_ready", "op_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["eq_ready"]
modes = ["func"]
input_ns = [0.0, 0.311]

# Fabric reset, driven from an hclk register like the AHB-Lite inputs
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# Scan ports in functional mode, timed like the other ports of their clock
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.400]

# Tester budgets in shift, 3 ns of the 10 ns cycle each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive every port from a mid-size buffer, and load it with a neighbour's input and about 18 um of M4
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan, and the chains are stitched after global placement"

# Final beat indexes whose two low bits synthesis replaces with a constant 1
[[retimed]]
registers = ["u_pilot_writer.final_index_q", "u_interp.final_output_q"]
reason = "each is loaded only with a multiple of four less one and has no reset, so synthesis ties bits 1 and 0 to 1 and removes their flops"

# AHB-Lite slave with no wait states and no error response
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register bank is always ready and always answers OKAY"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
         "op_data[20]", "op_data[21]",
         "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]",
         "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]",
         "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]",
         "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]",
         "op_data[46]", "op_data[47]", "op_data[51]", "op_data[53]", "op_data[54]", "op_data[55]",
         "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]"]
reason = "AHB-Lite byte address bits and the sequential flag are ignored, and so are the reserved bits of an operation"

# Core reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters only the data input of the reset synchronizer's first stage, so the core reset asserts and releases on the second clk edge"

# Request and acknowledge toggles, the core's copy flag, and its request for a copy with the answer
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.request_q*", "u_cfg_crossing.acknowledge_q*", "u_cfg_crossing.has_config_q*",
        "u_cfg_crossing.asking_q*", "u_cfg_crossing.answer_q*",
        "u_status_crossing.request_q*", "u_status_crossing.acknowledge_q*"]
reason = "single-bit toggles and levels, each into a two-stage synchronizer of the other clock"

# Held configuration and status words
[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.held_q*", "u_status_crossing.held_q*"]
reason = "held stable from launch until the acknowledge returns, and captured on the synchronized request toggle"
