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
