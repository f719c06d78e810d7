include = "signoff/scrb_1100.limits.toml"
# The design description gives core_clk exactly 10/11 ns at a time precision
# of 1 fs, so that the bench runs the core at eleven edges a ring cycle. At 1 ps
# the half period rounds to 455 ps and the two clocks slide past each other.
design = "design_1100.json"
patience = 4

# The build folder of the flow variant under judgement (make's BUILD)
[vars]
build = "build/scrb_1100"

[files]
synth = "$build/synth/1_2_yosys.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scrb_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrb_1100/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CLOCK DOMAIN CROSSINGS
# The RTL is the 1.0 GHz grade's, so are its crossings. Register accesses from
# the ring are a four-phase handshake: x_req and x_ack toggle once per access
# and each passes a two-stage synchroniser. The fields beside them are held
# from one toggle until the other side answers.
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
# The grade's committed text views against those that make LEVEL=scrb_1100
# views builds from its final database
[[rebuilt]]
committed = "views/scrb_1100.lef"
built = "$build/views/scrb_1100.lef"

[[rebuilt]]
committed = "views/scrb_1100_*.lib"
built = "$build/views/scrb_1100_*.lib"

[[rebuilt]]
committed = "views/scrb_1100_*.sdc"
built = "$build/views/scrb_1100_*.sdc"

# PROJECT FAULTS
# The top-level bench faults are repeated here, because this grade's bench
# runs at 0.909 ns with eleven core cycles to a ring cycle. Several of them
# (push_full_leave, retry_limit_commit, notify_commit_race) show only where a
# ring transfer meets a core event, and that alignment moves with the ratio.
# Two faults stay with the 1.0 GHz grade's configuration alone:
# sram_scan_write (the SRAM wrapper's unit bench) and egress_pointer_unreset
# (make signoff-xcheck). Their benches keep their own clocks and read no
# grade, so repeating them would run the same files the same way again.
[[fault]]
patch = "tests/faults/gf_polynomial.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gf_member_coefficient.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/accum_collision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/notify_answer_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/notify_commit_race.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/localizer_modulo.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_timeout_largest.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/push_full_leave.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/retry_limit_commit.patch"
fails = "bench"

# The grade's own layout, named by LEVEL in the build scripts and in make
[[fault]]
name = "scan_chain_cut"
build = "LEVEL=scrb_1100 openroad -no_splash -exit -python tests/faults/cut_scan_chain.py"
command = "make LEVEL=scrb_1100 signoff-scan-shift"
says = "chain 5: scan_out[5] never repeats the pattern on scan_in[5]"

[[fault]]
name = "sram_off_row"
build = "LEVEL=scrb_1100 openroad -no_splash -exit -python tests/faults/move_sram.py"
needs = ["build/scrb_1100/orfs/results/asap7/scrb/base/2_1_floorplan.odb", "build/scrb_1100/orfs/results/asap7/scrb/base/3_place.odb"]
command = "make LEVEL=scrb_1100 check-floorplan"
says = "FAIL  u_syndrome.u_buf1_q stands on the core's south edge"

# TIMED AND SYNTHESIZED FAULTS
# The grade's own constraints, and its own synthesis at 909 ps
[[fault]]
patch = "tests/faults/notify_output_budget_1100.patch"
fails = "sdc"
release = true

[[fault]]
patch = "tests/faults/crossing_false_path_1100.patch"
fails = "constrained"
release = true

[[fault]]
patch = "tests/faults/ack_sync_removed.patch"
build = "LEVEL=scrb_1100 bash tests/faults/synthesize.sh"
fails = "crossings"
release = true
