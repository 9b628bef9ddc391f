include = "signoff/mangart_dsc_1250.limits.toml"
design = "eco_1250/design.json"

[vars]
window_depth = "16"

# the patched RTL resynthesized, and the ECO layout made from the grade's routed layout
[files]
synth = "build/g1250/eco/synth/mangart_dsc.v"
def = "build/g1250/eco/flow/6_final.def"
gds = "build/g1250/eco/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/g1250/eco/src/constraints/mangart_dsc_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1250/eco/src/constraints/mangart_dsc_shift.sdc"]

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

# the core's live flag, core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_live"]
reason = "the flag that the core is out of reset and has settled is a register of its own, which passes a two-flop dsc_sync to hclk; the fabric side reads only the synchronized copy"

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

# the ECO on the grade's routed layout, which make rebuilds unchanged
[frozen]
start = "build/g1250/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# left out: logic and netlist, since the change adds registers and gates by design, and base_layers, since the
# new cells take free sites where fill stood
# the register that the patched RTL drops and the gates of the cones that the new ones replace, as the stage
# lists them in its eco_changes.rpt, then the eight new registers, which join two leaf nets of the clock tree
except = [
  "u_ahb_regs.core_started$_DFF_P_", "u_ahb_regs._1812_", "u_ahb_regs._1936_", "_4497_", "u_ahb_regs._2091_",
  "_4494_", "_4496_", "u_ahb_regs._2111_", "u_ahb_regs._2110_", "u_ahb_regs._2098_", "u_ahb_regs._2108_",
  "u_ahb_regs._2107_", "rebuffer1442", "_4403_", "_4394_", "_4391_", "_4377_", "_4185_", "_4374_", "_4373_",
  "_4393_", "_4392_", "_4390_", "_4389_", "_4498_", "_3983_", "_4493_", "_4396_",
  "u_ahb_regs.copy_wait$_DFF_P_", "u_ahb_regs.core_live$_DFFE_PP_", "u_ahb_regs.live_count[0]$_DFFE_PP_",
  "u_ahb_regs.live_count[1]$_DFFE_PP_", "u_ahb_regs.live_count[2]$_DFFE_PP_",
  "u_ahb_regs.live_count[3]$_DFFE_PP_", "u_ahb_regs.u_core_live_sync.meta$_DFF_P_",
  "u_ahb_regs.u_core_live_sync.q$_DFF_P_",
]
reason = "a functional ECO: new gates and registers go into free sites, no start cell moves, only the replaced cones and the register that the patched RTL drops leave, and the clock tree keeps every buffer and gains only the new registers' clock pins on the leaf nets of the registers that they follow"

# bounds from the ECO's plan, written after a run of the frozen check alone had measured 133 added, 28 removed
# and 248 rerouted on the change that passed the equivalence check: the change builds 131 cells with its eight
# registers, the repair of its nets may add up to 19 hold buffers, the replaced cones and the dropped register
# are 28 cells, and only their nets, the new ones, the two clock leaf nets and the scan links around the new
# registers are routed again
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 280

# the ECO's fixes undone one at a time in the patched copy. The refusal and the acknowledge held apart fail the
# bench's last run, which carries the new cases after the locked ones; the held copy, the acknowledge that follows only while a set is valid and the acknowledge
# cleared after the live flag need the synchronizers' late resolution, which only the reset-order test
# models. The grade's own configuration keeps its thirteen faults. The command names the last bench run with
# its period cut to 0.80, since the run's name is long, and the two bench faults name it so.
[[fault]]
name = "commit_taken_in_reset"
patch = "tests/cases/commit_taken_in_reset/dsc_ahb_regs.patch"
fails = "bench:run/test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse,period_ns=0.80"

[[fault]]
name = "ack_apart_once"
patch = "tests/cases/ack_apart_once/dsc_ahb_regs.patch"
fails = "bench:run/test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse,period_ns=0.80"

[[fault]]
name = "copy_not_held"
build = "make g1250-eco-src && patch -p1 --fuzz=0 < tests/cases/copy_not_held/dsc_ahb_regs.patch"
command = "make g1250-eco-reset-order"
says = "FAIL clk 0.800 ns, synchronizer order, accepted COMMIT kept: "

[[fault]]
name = "ack_follows_always"
build = "make g1250-eco-src && patch -p1 --fuzz=0 < tests/cases/ack_follows_always/dsc_ahb_regs.patch"
command = "make g1250-eco-reset-order"
says = "FAIL clk 0.800 ns, fabric reset in the core's first 16 cycles, COMMIT taken and copied: "

[[fault]]
name = "ack_cleared_with_live"
build = "make g1250-eco-src && patch -p1 --fuzz=0 < tests/cases/ack_cleared_with_live/dsc_ahb_regs.patch"
command = "make g1250-eco-reset-order"
says = "FAIL clk 0.800 ns, synchronizer order, accepted COMMIT kept: "
