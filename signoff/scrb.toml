include = "signoff/scrb.limits.toml"
design = "design.json"
patience = 4

# The build folder of the flow variant under judgement (make's BUILD)
[vars]
build = "build/scrb"

[files]
synth = "$build/synth/1_2_yosys.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CLOCK DOMAIN CROSSINGS
# Register accesses from the ring are a four-phase handshake: x_req and x_ack
# toggle once per access and each passes a two-stage synchroniser. The fields
# beside them are held from one toggle until the other side answers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.x_req", "u_regs.x_ack"]
reason = "access request and acknowledge toggles, each into a two-stage synchroniser (u_regs.u_request_sync, u_ring.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.x_op", "u_ring.x_addr", "u_ring.x_wdata"]
reason = "request fields, held by the ring node from its x_req toggle until x_ack returns; the core takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.x_rdata", "u_regs.x_err"]
reason = "reply, held by the core from its x_ack toggle until the next request; the ring node takes it on the synchronised acknowledge"

# The core's registered reset (merged by synthesis with notify_ready[0],
# which is equal to it) tells the ring node whether the core is running.
[[crossing]]
scheme = "reset"
from = ["u_lock.notify_ready[0]"]
modes = ["func"]
reason = "registered core reset into the ring node's two-stage synchroniser u_ring.u_core_sync"

# HAND-OFF VIEWS
# The committed text views against those that make views builds from the
# variant's final database
[[rebuilt]]
committed = "views/scrb.lef"
built = "$build/views/scrb.lef"

[[rebuilt]]
committed = "views/scrb_*.lib"
built = "$build/views/scrb_*.lib"

[[rebuilt]]
committed = "views/scrb_*.sdc"
built = "$build/views/scrb_*.sdc"
