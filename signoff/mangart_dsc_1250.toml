include = "signoff/mangart_dsc_1250.limits.toml"
design = "grade_1250/design.json"

[vars]
window_depth = "16"

[files]
synth = "build/g1250/synth/depth$window_depth/mangart_dsc.v"
def = "build/g1250/flow/6_final.def"
gds = "build/g1250/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mangart_dsc_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mangart_dsc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, while the RTL ties scan_out low and leaves scan_in unread"

# configuration handshake, fabric to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_req", "u_ahb_regs.set_valid", "u_ahb_regs.config_ack"]
reason = "the commit request toggle, the static set-valid flag and the core's acknowledge toggle each pass a two-flop dsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.transfer_set"]
reason = "the transfer registers stay still from the commit until the acknowledge returns, and the core copies them only after the synchronized request"

# status handshake, core to fabric and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.snap_req", "u_ahb_regs.snap_ack"]
reason = "the snapshot request and acknowledge toggles each pass a two-flop dsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_hold"]
reason = "the core holds the snapshot from its acknowledge toggle until the next request, and the fabric takes it only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each raw reset enters only the first flop of its two-flop dsc_reset_sync, which synchronizes both edges; every other flop takes the synchronized reset, and hresetn reaches no other flop, only the two gates that force hreadyout and hresp"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, so the raw resets reach the flops directly, and the tester holds both resets inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[2*]", "hwdata[3*]"]
reason = "the register slave takes single-word accesses to 16-bit registers, so bursts, protection, the sequential transfer type, the byte address bits and the upper data half carry nothing it uses"

[[allow]]
what = "constant_output"
names = ["hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register has these read data bits set, the ID value included"

# outline frozen at RTL freeze: die 207.036 x 148.500 um, the L-shaped core inside it
[[goal]]
figure = "die_width_um"
min = 207.03
max = 207.04

[[goal]]
figure = "die_height_um"
min = 148.49
max = 148.51

# seeded RTL faults of release 1.1 and of its ECO, carried to the grade's sources; the shared modules take the
# patches of release 1.1 as they are, and the grade's register slave takes copies of them written for its file
# a buffer release that does not wait for the refill reads has no entry, for the reason given in release 1.1's
# configuration
[[fault]]
name = "unload_waits_for_reload"
patch = "tests/cases/unload_waits_for_reload/dsc_persist.patch"
fails = "bench:run/test=passthrough+dma_serial+release,period_ns=0.800"

[[fault]]
name = "config_ack_not_apart"
patch = "tests/cases/config_ack_not_apart/grade_dsc_ahb_regs.patch"
fails = "bench:run/test=commit_reset+config_restore,period_ns=0.800"

[[fault]]
name = "rejected_tile_not_counted"
patch = "tests/cases/rejected_tile_not_counted/dsc_tile_seq.patch"
fails = "bench:run/test=passthrough+dma_serial+release,period_ns=0.800"

[[fault]]
name = "eco_reset_unforced"
patch = "tests/cases/eco_reset_unforced/grade_dsc_ahb_regs.patch"
fails = "bench:run/test=reset,period_ns=0.800"

[[fault]]
name = "eco_phase_dropped"
patch = "tests/cases/eco_phase_dropped/grade_dsc_ahb_regs.patch"
fails = "bench:run/test=reset,period_ns=0.800"

[[fault]]
name = "eco_commit_not_held"
patch = "tests/cases/eco_commit_not_held/grade_dsc_ahb_regs.patch"
fails = "bench:run/test=reset,period_ns=0.800"

[[fault]]
name = "eco_capture_on_hready"
patch = "tests/cases/eco_capture_on_hready/grade_dsc_ahb_regs.patch"
fails = "bench:run/test=reset,period_ns=0.800"

# own checks on planted bad inputs, on the grade's layout

# the copy's files carry new times, so make takes the placed layout as it is instead of remaking it
[[fault]]
name = "floorplan_bank_facing_out"
build = '''sed -i -E 's/^(    - u_acoustic_even1\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;$/\1 FN ;/' build/g1250/flow/3_place.def && grep -qE '^    - u_acoustic_even1\.u_macro fakeram_256x128 .* FN ;$' build/g1250/flow/3_place.def'''
command = "make g1250-check-floorplan G1250_MAKE_ARGS='-o build/g1250/flow/3_place.def'"
says = "FAIL macros: u_acoustic_even1.u_macro (FN) has its pins east, away from channel E"
needs = ["build/g1250/flow/3_place.def", "build/g1250/synth/depth16/mangart_dsc.v"]

[[fault]]
name = "slvt_share_over"
build = '''sed -i -E 's/^(    - [^ ]+ [A-Za-z0-9_]+_ASAP7_75t)_R \+/\1_SL +/' build/g1250/flow/3_place.def'''
command = "make g1250-check-slvt G1250_MAKE_ARGS='-o build/g1250/flow/3_place.def'"
says = "FAIL slvt share: "
needs = ["build/g1250/flow/3_place.def"]

[[fault]]
name = "scan_si_swapped"
build = "tclsh tests/cases/scan_si_swapped/swap_si.tcl build/g1250/flow/6_final.v build/g1250/flow/scan_chains.txt 3 100 600 build/g1250/flow/6_final_swapped.v && mv build/g1250/flow/6_final_swapped.v build/g1250/flow/6_final.v"
command = "make g1250-scan-shift G1250_MAKE_ARGS='SCAN_NETLIST=build/g1250/flow/6_final.v'"
says = "FAIL chain 3 (clk, "
needs = ["build/g1250/flow/6_final.v"]

[[fault]]
name = "reset_x_po_count"
build = "patch -p1 --fuzz=0 < tests/cases/reset_x_po_count/dsc_persist.patch"
command = "make g1250-reset-x"
says = "reset_x: FAIL, "

[[fault]]
name = "refill_bound_cut"
build = '''sed -i "s/check_age_q\[slot\] < 3'd5)/check_age_q[slot] < 3'd4)/" rtl/dsc_win_ctrl.sv && grep -q "check_age_q\[slot\] < 3'd4)" rtl/dsc_win_ctrl.sv'''
command = "make g1250-check-refill"
says = "FAIL refill runs: "

[[fault]]
name = "port_register_skewed"
build = "make g1250-port-clocks-skew G1250_MAKE_ARGS='SKEWED_LAYOUT=build/g1250/flow/4_cts.odb'"
command = "make g1250-check-port-clocks"
says = "FAIL port clock skew clk func_slow: "
needs = ["build/g1250/flow/4_cts.odb"]
