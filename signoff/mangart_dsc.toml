include = "signoff/mangart_dsc.limits.toml"
design = "design.json"

[vars]
window_depth = "16"

[files]
synth = "build/synth/depth$window_depth/mangart_dsc.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mangart_dsc_func.sdc"]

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
reason = "each raw reset enters only the first flop of its two-flop dsc_reset_sync, which synchronizes both edges; every other flop takes the synchronized reset"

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

# seeded RTL faults
# a buffer release that does not wait for the refill reads (window controller) has no entry, because no
# run can tell it from the design. A miss's last refill word is sent in the third cycle after detection,
# and the release register, the buffer state, the descriptor and the first footprint word put the first
# footprint write in the fourth cycle at the earliest.
[[fault]]
name = "unload_waits_for_reload"
patch = "tests/cases/unload_waits_for_reload/dsc_persist.patch"
fails = "bench:run/test=passthrough+dma_serial+release"

[[fault]]
name = "config_ack_not_apart"
patch = "tests/cases/config_ack_not_apart/dsc_ahb_regs.patch"
fails = "bench:run/test=commit_reset+config_restore"

[[fault]]
name = "rejected_tile_not_counted"
patch = "tests/cases/rejected_tile_not_counted/dsc_tile_seq.patch"
fails = "bench:run/test=passthrough+dma_serial+release"

# own checks on planted bad inputs

# the copy's files carry new times, so make takes the placed layout as it is instead of remaking it
[[fault]]
name = "floorplan_bank_facing_out"
build = '''sed -i -E 's/^(    - u_acoustic_even1\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;$/\1 FN ;/' build/flow/3_place.def && grep -qE '^    - u_acoustic_even1\.u_macro fakeram_256x128 .* FN ;$' build/flow/3_place.def'''
command = "make -o build/flow/3_place.def check-floorplan"
says = "FAIL macros: u_acoustic_even1.u_macro (FN) has its pins east, away from channel E"
needs = ["build/flow/3_place.def", "build/synth/depth16/mangart_dsc.v"]

[[fault]]
name = "slvt_share_over"
build = '''sed -i -E 's/^(    - [^ ]+ [A-Za-z0-9_]+_ASAP7_75t)_R \+/\1_SL +/' build/flow/3_place.def'''
command = "make check-slvt"
says = "FAIL slvt share: "
needs = ["build/flow/3_place.def"]

[[fault]]
name = "scan_si_swapped"
build = "tclsh tests/cases/scan_si_swapped/swap_si.tcl build/flow/6_final.v build/flow/scan_chains.txt 3 100 600 build/flow/6_final_swapped.v && mv build/flow/6_final_swapped.v build/flow/6_final.v"
command = "make scan-shift SCAN_NETLIST=build/flow/6_final.v"
says = "FAIL chain 3 (clk, "
needs = ["build/flow/6_final.v"]

[[fault]]
name = "reset_x_po_count"
build = "patch -p1 --fuzz=0 < tests/cases/reset_x_po_count/dsc_persist.patch"
command = "make reset-x"
says = "reset_x: FAIL, "

[[fault]]
name = "refill_bound_cut"
build = '''sed -i "s/check_age_q\[slot\] < 3'd5)/check_age_q[slot] < 3'd4)/" rtl/dsc_win_ctrl.sv && grep -q "check_age_q\[slot\] < 3'd4)" rtl/dsc_win_ctrl.sv'''
command = "make check-refill"
says = "FAIL refill runs: "

[[fault]]
name = "port_register_skewed"
build = "make port-clocks-skew SKEWED_LAYOUT=build/flow/4_cts.odb"
command = "make check-port-clocks"
says = "FAIL port clock skew clk func_slow: "
needs = ["build/flow/4_cts.odb"]
