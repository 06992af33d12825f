include = "signoff/pmh.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/pmh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pmh_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.command_request", "u_context.command_ack", "u_context.core_armed", "u_context.command_busy"]
reason = "the four-phase command handshake and the core's ready and busy flags, each through a two-flop pmh_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "rst_n is asynchronous to every clock and enters only the two-flop core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.stage_guest_root", "u_apb.stage_hyp_root", "u_apb.stage_nested_root", "u_apb.stage_base", "u_apb.stage_limit", "u_apb.stage_mode", "u_apb.command_op", "u_apb.command_index"]
reason = "staging and command registers, written only while busy is 0 and taken by the core on the edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_context.counter_hold"]
to = ["u_apb.result"]
reason = "the counter value is held by the core until the request falls and is taken by the APB side on the synchronized acknowledge"
