include = "signoff/mangart_dsc.limits.toml"
design = "eco_1_3/design.json"

# the patched RTL resynthesized, and the ECO layout made from the routed layout of release 1.1
[files]
synth = "build/eco_1_3/synth/mangart_dsc.v"
def = "build/eco_1_3/flow/6_final.def"
gds = "build/eco_1_3/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco_1_3/src/constraints/mangart_dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_1_3/src/constraints/mangart_dsc_shift.sdc"]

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
reason = "the transfer registers stay still from the commit until the acknowledge returns, and the core copies them only after the synchronized set-valid flag and request, once both live flags are set"

# the live flags of both sides, each into the other's clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_live", "u_ahb_regs.fabric_live"]
reason = "the flag that each side is out of reset and has settled is a register of its own, which passes a two-flop dsc_sync into the other clock; the other side reads only the synchronized copy"

# status handshake, core to fabric and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.snap_req", "u_ahb_regs.snap_ack"]
reason = "the snapshot request and acknowledge toggles each pass a two-flop dsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_hold"]
reason = "the holding register has no reset and changes only when the core answers a request, and the fabric takes it only after the synchronized acknowledge, while both live flags are set"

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
# the registers that the patched RTL drops or rebuilds, then the gates, hold buffers and repair cells of the
# cones that the patched cones replace, as the stage lists them in its eco_changes.rpt, and the new registers,
# which join leaf nets of the clock tree
except = [
  "u_ahb_regs.config_req$_DFF_P_", "u_ahb_regs.core_started$_DFF_P_", "u_ahb_regs.hclk_started$_DFF_P_",
  "u_ahb_regs.hrst_n_q$_DFF_P_", "u_ahb_regs.phase_in_reset$_DFFE_PP_", "u_ahb_regs.stall_count[0]$_DFF_P_",
  "u_ahb_regs.stall_count[1]$_DFF_P_", "u_ahb_regs._1809_", "u_ahb_regs._1936_", "u_ahb_regs._2092_",
  "u_ahb_regs._1499_", "u_ahb_regs._2062_", "u_ahb_regs._1497_", "u_ahb_regs._1695_", "u_ahb_regs._2065_",
  "u_ahb_regs._1336_", "u_ahb_regs._1335_", "u_ahb_regs._2069_", "u_ahb_regs._2070_", "u_ahb_regs._1694_",
  "u_ahb_regs._2084_", "u_ahb_regs._2085_", "u_ahb_regs._2091_", "u_ahb_regs._2094_", "u_ahb_regs._1538_",
  "u_ahb_regs._1527_", "u_ahb_regs._1526_", "u_ahb_regs._1521_", "u_ahb_regs._1520_", "u_ahb_regs._1536_",
  "u_ahb_regs._1529_", "u_ahb_regs._1528_", "u_ahb_regs._1531_", "u_ahb_regs._1530_", "u_ahb_regs._1533_",
  "u_ahb_regs._1532_", "u_ahb_regs._1534_", "u_ahb_regs._1535_", "u_ahb_regs._1537_", "u_ahb_regs._1522_",
  "u_ahb_regs._1523_", "u_ahb_regs._1525_", "u_ahb_regs._1524_", "u_ahb_regs._2095_", "u_ahb_regs._1547_",
  "u_ahb_regs._1540_", "u_ahb_regs._1539_", "u_ahb_regs._1542_", "u_ahb_regs._1541_", "u_ahb_regs._1546_",
  "u_ahb_regs._1545_", "u_ahb_regs._1544_", "u_ahb_regs._1543_", "u_ahb_regs._2096_", "u_ahb_regs._2097_",
  "u_ahb_regs._2098_", "u_ahb_regs._2099_", "u_ahb_regs._2100_", "u_ahb_regs._2101_", "u_ahb_regs._2102_",
  "u_ahb_regs._2103_", "u_ahb_regs._2104_", "u_ahb_regs._2105_", "u_ahb_regs._2106_", "u_ahb_regs._2107_",
  "u_ahb_regs._2108_", "u_ahb_regs._2109_", "u_ahb_regs._2110_", "u_ahb_regs._1495_", "u_ahb_regs._2111_",
  "u_ahb_regs._2112_", "u_ahb_regs._2113_", "u_ahb_regs._2114_", "u_ahb_regs._2115_", "u_ahb_regs._2116_",
  "u_ahb_regs._2117_", "u_ahb_regs._2118_", "u_ahb_regs._2119_", "u_ahb_regs._2120_", "u_ahb_regs._2121_",
  "u_ahb_regs._2122_", "u_ahb_regs._2123_", "u_ahb_regs._2124_", "u_ahb_regs._2093_", "rebuffer1142",
  "u_ahb_regs._2141_", "u_ahb_regs._2142_", "u_ahb_regs._2075_", "u_ahb_regs._2074_", "u_ahb_regs._2073_",
  "u_ahb_regs._2148_", "u_ahb_regs._2147_", "u_ahb_regs._2128_", "u_ahb_regs._2145_", "u_ahb_regs._2144_",
  "rebuffer1414", "_4240_", "_4231_", "_4229_", "_4228_", "_4224_", "_4150_", "_4149_", "_4222_", "_4221_", "_4230_",
  "_4227_", "_4216_", "_4333_", "_4332_", "_4170_", "_4331_", "_4322_", "_4233_",
  "u_ahb_regs.config_req$_DFFE_PP_", "u_ahb_regs.copy_wait$_DFF_P_", "u_ahb_regs.core_live$_DFFE_PP_",
  "u_ahb_regs.fabric_live$_DFF_P_", "u_ahb_regs.live_count[0]$_DFFE_PP_", "u_ahb_regs.live_count[1]$_DFFE_PP_",
  "u_ahb_regs.live_count[2]$_DFFE_PP_", "u_ahb_regs.live_count[3]$_DFFE_PP_", "u_ahb_regs.snap_primed$_DFFE_PP_",
  "u_ahb_regs.u_core_live_sync.meta$_DFF_P_", "u_ahb_regs.u_core_live_sync.q$_DFF_P_",
  "u_ahb_regs.u_fabric_live_sync.meta$_DFF_P_", "u_ahb_regs.u_fabric_live_sync.q$_DFF_P_",
]
reason = "a functional ECO: new gates and registers go into free sites, no start cell moves, only the replaced cones and the registers that the patched RTL drops leave, and the clock tree keeps every buffer and gains only the new registers' clock pins on the leaf nets of the registers that they follow"

# bounds from the ECO's plan, written after a run of the frozen check alone had measured 296 added, 114 removed
# and 642 rerouted: the change builds 290 cells with its 13 registers, the repair of its nets may add up to 14
# hold buffers, the replaced cones and the dropped registers are 114 cells, and only their nets, the new ones,
# the clock leaf nets and the scan links around the new registers are routed again
[[goal]]
figure = "cells_added"
max = 304

[[goal]]
figure = "cells_removed"
max = 118

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 680

# the mend undone one part at a time in the patched copy. The handshake test simulates the slave alone with
# synchronizers whose first flop can take a change one edge late, at clk 0.889 and 0.800 ns
[[fault]]
name = "snap_answered_unlinked"
build = "make eco-1.3-src && patch -p1 --fuzz=0 < tests/cases/snap_answered_unlinked/dsc_ahb_regs_1_3.patch"
command = "make eco-1.3-handshake-resets"
says = "FAIL clk 0.889 ns, STATUS, rounds after fabric resets of two to five hclk edges, events reported: "

[[fault]]
name = "snap_compared_across_reset"
build = "make eco-1.3-src && patch -p1 --fuzz=0 < tests/cases/snap_compared_across_reset/dsc_ahb_regs_1_3.patch"
command = "make eco-1.3-handshake-resets"
says = "FAIL clk 0.889 ns, STATUS, events in the core's first cycles after a core reset, reported: "

[[fault]]
name = "fabric_live_early"
build = "make eco-1.3-src && patch -p1 --fuzz=0 < tests/cases/fabric_live_early/dsc_ahb_regs_1_3.patch"
command = "make eco-1.3-handshake-resets"
says = "FAIL clk 0.889 ns, COMMIT, random resets, COMMIT[0] once both sides are live: "

[[fault]]
name = "config_follows_without_set"
build = "make eco-1.3-src && patch -p1 --fuzz=0 < tests/cases/config_follows_without_set/dsc_ahb_regs_1_3.patch"
command = "make eco-1.3-handshake-resets"
says = "FAIL clk 0.889 ns, COMMIT, directed resets, COMMIT[0] once both sides are live: "

[[fault]]
name = "commit_refusal_removed"
build = "make eco-1.3-src && patch -p1 --fuzz=0 < tests/cases/commit_refusal_removed/dsc_ahb_regs_1_3.patch"
command = "make eco-1.3-handshake-resets"
says = "FAIL clk 0.889 ns, COMMIT, write after a read of 0 taken: "
