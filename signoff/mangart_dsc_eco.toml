include = "signoff/mangart_dsc.limits.toml"
design = "eco/design.json"

# the patched RTL resynthesized, and the ECO layout made from the routed layout of release 1.1
[files]
synth = "build/eco/synth/mangart_dsc.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/mangart_dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/mangart_dsc_shift.sdc"]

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


# the ECO on the routed layout of release 1.1, which make rebuilds unchanged
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the four registers that the patched RTL drops, and the gates, hold buffers and repair cells of the cones
# that the patched cones replace, as the stage lists them in its eco_changes.rpt
except = [
  "u_ahb_regs.hrst_n_q$_DFF_P_", "u_ahb_regs.phase_in_reset$_DFFE_PP_",
  "u_ahb_regs.stall_count[0]$_DFF_P_", "u_ahb_regs.stall_count[1]$_DFF_P_",
  "_4170_", "_4332_", "_4333_", "hold5436", "hold5498", "hold8624",
  "hold8663", "hold8683", "hold8685", "hold8703", "hold8708", "hold8848",
  "rebuffer571", "rebuffer572", "u_ahb_regs._1337_", "u_ahb_regs._1338_", "u_ahb_regs._1339_", "u_ahb_regs._1340_",
  "u_ahb_regs._1341_", "u_ahb_regs._1342_", "u_ahb_regs._1343_", "u_ahb_regs._1694_", "u_ahb_regs._1695_", "u_ahb_regs._2062_",
  "u_ahb_regs._2063_", "u_ahb_regs._2066_", "u_ahb_regs._2067_", "u_ahb_regs._2068_", "u_ahb_regs._2069_", "u_ahb_regs._2070_",
  "u_ahb_regs._2129_", "u_ahb_regs._2130_", "u_ahb_regs._2131_", "u_ahb_regs._2132_", "u_ahb_regs._2133_", "u_ahb_regs._2134_",
  "u_ahb_regs._2135_", "u_ahb_regs._2136_", "u_ahb_regs._2137_", "u_ahb_regs._2138_", "u_ahb_regs._2139_", "u_ahb_regs._2140_",
  "u_ahb_regs._2141_",
]
reason = "a functional ECO: new gates go into free sites, no start cell moves, and only the replaced cones and the four registers that the patched RTL drops leave, with those registers' clock pins"

# bounds from the ECO's plan: the patched cones hold 51 cells, hold repair of their nets may add up to 15
# buffers, the replaced cones and the dropped registers are 47 cells, and only their nets and the new ones
# are routed again
[[goal]]
figure = "cells_added"
max = 66

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180

# the ECO's fixes undone one at a time in the patched copy; each must fail the bench
[[fault]]
name = "eco_reset_unforced"
patch = "tests/cases/eco_reset_unforced/dsc_ahb_regs.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "eco_phase_dropped"
patch = "tests/cases/eco_phase_dropped/dsc_ahb_regs.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "eco_commit_not_held"
patch = "tests/cases/eco_commit_not_held/dsc_ahb_regs.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "eco_capture_on_hready"
patch = "tests/cases/eco_capture_on_hready/dsc_ahb_regs.patch"
fails = "bench:run/test=reset"
