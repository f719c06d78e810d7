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
reason = "reply, written at the x_ack rise and without reset, so held through a core reset until the core captures the next request; the ring node takes it on the synchronised acknowledge"

# The core's registered reset (merged by synthesis with notify_ready[0],
# which is equal to it) tells the ring node whether the core is running.
[[crossing]]
scheme = "reset"
from = ["u_lock.notify_ready[0]"]
modes = ["func"]
reason = "registered core reset into the ring node's two-stage synchroniser u_ring.u_core_sync"

# The shift mode leaves scan_en free, so it sees the same path through the
# first stage's scan mux.
[[crossing]]
scheme = "reset"
from = ["u_lock.notify_ready[0]"]
modes = ["shift"]
reason = "registered core reset into the ring node's two-stage synchroniser u_ring.u_core_sync, through its scan mux"

# HAND-OFF VIEWS
# The committed text views against those that make views builds from the
# variant's final database
[[rebuilt]]
committed = "views/scrb.lef"
built = "$build/views/scrb.lef"

# Named one by one, since views/ also holds the 1.1 GHz grade's views
[[rebuilt]]
committed = "views/scrb_SS.lib"
built = "$build/views/scrb_SS.lib"

[[rebuilt]]
committed = "views/scrb_FF.lib"
built = "$build/views/scrb_FF.lib"

[[rebuilt]]
committed = "views/scrb_func.sdc"
built = "$build/views/scrb_func.sdc"

[[rebuilt]]
committed = "views/scrb_shift.sdc"
built = "$build/views/scrb_shift.sdc"

# PROJECT FAULTS
# The patches and build scripts are in tests/faults. A build script changes
# only a copy of its file, and stops in a checkout whose build is a link.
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

[[fault]]
patch = "tests/faults/ring_valid_registered_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/egress_valid_registered_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/egress_pointer_unreset.patch"
command = "make signoff-xcheck"
says = "eg_tvalid is x in cycle 1 after the resets"

# The top-level bench holds scan_en low, so only the wrapper's unit bench
# shifts with the SRAM enabled.
[[fault]]
patch = "tests/faults/sram_scan_write.patch"
command = "mkdir -p build/faults/sram_tb && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module sram_tb -Mdir build/faults/sram_tb -o sram_tb tb/unit/sram_tb.sv rtl/scrb_sram.sv tb/models/fakeram_256x128.sv > build/faults/sram_tb/build.log && build/faults/sram_tb/sram_tb"
says = "write during scan shift reached the array"

# The reply's hold through a core reset is checked in the ring unit bench,
# where the reset can be placed against x_ack.
[[fault]]
patch = "tests/faults/reply_cleared_by_reset.patch"
command = "mkdir -p build/faults/ring_tb && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 --timescale 1ns/1ps --top-module ring_tb -Mdir build/faults/ring_tb -o ring_tb tb/unit/ring_tb.sv rtl/scrb_sync.sv rtl/scrb_regs.sv rtl/scrb_ring.sv > build/faults/ring_tb/build.log && build/faults/ring_tb/ring_tb"
says = "x_rdata or x_err changed between the rise of x_ack and the fall of x_req"

[[fault]]
name = "scan_chain_cut"
build = "openroad -no_splash -exit -python tests/faults/cut_scan_chain.py"
command = "make signoff-scan-shift"
says = "chain 5: scan_out[5] never repeats the pattern on scan_in[5]"

[[fault]]
name = "sram_off_row"
build = "openroad -no_splash -exit -python tests/faults/move_sram.py"
needs = ["build/scrb/orfs/results/asap7/scrb/base/2_1_floorplan.odb", "build/scrb/orfs/results/asap7/scrb/base/3_place.odb"]
command = "make check-floorplan"
says = "FAIL  u_syndrome.u_buf1_q stands on the core's south edge"

# TIMED AND SYNTHESIZED FAULTS
[[fault]]
patch = "tests/faults/notify_output_budget.patch"
fails = "sdc"
release = true

[[fault]]
patch = "tests/faults/crossing_false_path.patch"
fails = "constrained"
release = true

[[fault]]
patch = "tests/faults/ack_sync_removed.patch"
build = "bash tests/faults/synthesize.sh"
fails = "crossings"
release = true
