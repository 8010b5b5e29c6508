include = ["signoff/porpoise_fec.limits.toml", "signoff/porpoise_fec.power.toml"]
design = "design.json"
patience = 4

# the flow's results; another run is judged with -D results=FOLDER
[vars]
results = "build/porpoise_fec/results/asap7/porpoise_fec/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/porpoise_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porpoise_fec.sdc", "constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, and the RTL leaves scan_in open and ties scan_out low"

# control handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_control_interface.request"]
to = ["u_control_plane.u_register_file.u_request_sync.stage1*"]
reason = "four-phase request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_register_file.acknowledge"]
to = ["u_control_plane.u_control_interface.u_acknowledge_sync.stage1*"]
reason = "four-phase acknowledge back to the fabric side"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_core_reset_sync.stage2*"]
to = ["u_control_plane.u_control_interface.u_core_reset_sync.stage1*"]
reason = "the core's reset state, which the fabric side needs to end an access in flight"

[[crossing]]
scheme = "qualified"
from = ["u_control_plane.u_control_interface.request_write", "u_control_plane.u_control_interface.request_address", "u_control_plane.u_control_interface.request_data"]
reason = "held while the request is high, and loaded into the core's access registers once the request synchronizer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_control_plane.u_register_file.response_error", "u_control_plane.u_register_file.response_data"]
to = ["u_control_plane.u_control_interface.read_data*", "u_control_plane.u_control_interface.ctl_out_*"]
reason = "held while the acknowledge is high, and loaded on the fabric side once the acknowledge synchronizer passes it"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized in its own domain"
