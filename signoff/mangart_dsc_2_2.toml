include = "signoff/mangart_dsc_1250.limits.toml"
design = "eco_2_2/design.json"

[vars]
window_depth = "16"

# the patched RTL resynthesized, and the ECO layout made from the grade's routed layout
[files]
synth = "build/g1250/eco_2_2/synth/mangart_dsc.v"
def = "build/g1250/eco_2_2/flow/6_final.def"
gds = "build/g1250/eco_2_2/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/g1250/eco_2_2/src/constraints/mangart_dsc_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1250/eco_2_2/src/constraints/mangart_dsc_shift.sdc"]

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

# the ECO on the grade's routed layout, which make rebuilds unchanged
[frozen]
start = "build/g1250/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the registers that the patched RTL drops or rebuilds, then the gates, hold buffers and repair cells of the
# cones that the patched cones replace, as the stage lists them in its eco_changes.rpt, and the new registers,
# which join leaf nets of the clock tree
except = [
  "u_ahb_regs.config_req$_DFF_P_", "u_ahb_regs.core_started$_DFF_P_", "u_ahb_regs.hclk_started$_DFF_P_",
  "u_ahb_regs._1812_", "u_ahb_regs._1936_", "u_ahb_regs._1774_", "u_ahb_regs._1433_", "_4497_", "u_ahb_regs._2091_",
  "_4494_", "_4496_", "u_ahb_regs._1773_", "rebuffer2117", "u_ahb_regs._1775_", "u_ahb_regs._1480_",
  "u_ahb_regs._1470_", "u_ahb_regs._1463_", "u_ahb_regs._1462_", "u_ahb_regs._1465_", "u_ahb_regs._1464_",
  "u_ahb_regs._1467_", "u_ahb_regs._1466_", "u_ahb_regs._1468_", "u_ahb_regs._1469_", "u_ahb_regs._1479_",
  "u_ahb_regs._1472_", "u_ahb_regs._1471_", "u_ahb_regs._1476_", "u_ahb_regs._1475_", "u_ahb_regs._1478_",
  "u_ahb_regs._1477_", "u_ahb_regs._1473_", "u_ahb_regs._1474_", "u_ahb_regs._1776_", "u_ahb_regs._1489_",
  "u_ahb_regs._1486_", "u_ahb_regs._1485_", "u_ahb_regs._1488_", "u_ahb_regs._1487_", "u_ahb_regs._1484_",
  "u_ahb_regs._1483_", "u_ahb_regs._1481_", "u_ahb_regs._1482_", "u_ahb_regs._1777_", "u_ahb_regs._1778_",
  "u_ahb_regs._1779_", "u_ahb_regs._1780_", "u_ahb_regs._1781_", "u_ahb_regs._1782_", "u_ahb_regs._1783_",
  "u_ahb_regs._1784_", "u_ahb_regs._1785_", "u_ahb_regs._1786_", "u_ahb_regs._1787_", "u_ahb_regs._1788_",
  "u_ahb_regs._1789_", "u_ahb_regs._1790_", "u_ahb_regs._1791_", "u_ahb_regs._1792_", "u_ahb_regs._1793_",
  "u_ahb_regs._1794_", "u_ahb_regs._1795_", "u_ahb_regs._1796_", "u_ahb_regs._1797_", "u_ahb_regs._1798_",
  "u_ahb_regs._1428_", "u_ahb_regs._1799_", "u_ahb_regs._1800_", "u_ahb_regs._1801_", "u_ahb_regs._1802_", "_4616_",
  "u_ahb_regs._1803_", "_4617_", "u_ahb_regs._1804_", "u_ahb_regs._1805_", "rebuffer1115", "u_ahb_regs._2090_",
  "u_ahb_regs._1430_", "u_ahb_regs._2097_", "u_ahb_regs._1432_", "u_ahb_regs._2101_", "u_ahb_regs._2061_",
  "u_ahb_regs._2105_", "u_ahb_regs._2102_", "u_ahb_regs._2081_", "u_ahb_regs._2080_", "u_ahb_regs._2111_",
  "u_ahb_regs._2110_", "u_ahb_regs._2098_", "u_ahb_regs._2108_", "u_ahb_regs._2107_", "rebuffer1442", "_4403_",
  "_4394_", "_4391_", "_4377_", "rebuffer579", "_4185_", "_4184_", "_4374_", "_4373_", "_4393_", "_4392_", "_4390_",
  "_4389_", "_4498_", "_3983_", "_4493_", "_4396_",
  "u_ahb_regs.config_req$_DFFE_PP_", "u_ahb_regs.copy_wait$_DFF_P_", "u_ahb_regs.core_live$_DFFE_PP_",
  "u_ahb_regs.fabric_live$_DFF_P_", "u_ahb_regs.live_count[0]$_DFFE_PP_", "u_ahb_regs.live_count[1]$_DFFE_PP_",
  "u_ahb_regs.live_count[2]$_DFFE_PP_", "u_ahb_regs.live_count[3]$_DFFE_PP_", "u_ahb_regs.snap_primed$_DFFE_PP_",
  "u_ahb_regs.u_core_live_sync.meta$_DFF_P_", "u_ahb_regs.u_core_live_sync.q$_DFF_P_",
  "u_ahb_regs.u_fabric_live_sync.meta$_DFF_P_", "u_ahb_regs.u_fabric_live_sync.q$_DFF_P_",
]
reason = "a functional ECO: new gates and registers go into free sites, no start cell moves, only the replaced cones and the registers that the patched RTL drops leave, and the clock tree keeps every buffer and gains only the new registers' clock pins on the leaf nets of the registers that they follow"

# bounds from the ECO's plan, written after a run of the frozen check alone had measured 298 added, 109 removed
# and 636 rerouted: the change builds 296 cells with its 13 registers, the repair of its nets may add up to 14
# hold buffers, the replaced cones and the dropped registers are 109 cells, and only their nets, the new ones,
# the clock leaf nets and the scan links around the new registers are routed again
[[goal]]
figure = "cells_added"
max = 310

[[goal]]
figure = "cells_removed"
max = 112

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
build = "make eco-2.2-src && patch -p1 --fuzz=0 < tests/cases/snap_answered_unlinked/dsc_ahb_regs.patch"
command = "make eco-2.2-handshake-resets"
says = "FAIL clk 0.889 ns, STATUS, rounds after fabric resets of two to five hclk edges, events reported: "

[[fault]]
name = "snap_compared_across_reset"
build = "make eco-2.2-src && patch -p1 --fuzz=0 < tests/cases/snap_compared_across_reset/dsc_ahb_regs.patch"
command = "make eco-2.2-handshake-resets"
says = "FAIL clk 0.889 ns, STATUS, events in the core's first cycles after a core reset, reported: "

[[fault]]
name = "fabric_live_early"
build = "make eco-2.2-src && patch -p1 --fuzz=0 < tests/cases/fabric_live_early/dsc_ahb_regs.patch"
command = "make eco-2.2-handshake-resets"
says = "FAIL clk 0.889 ns, COMMIT, random resets, COMMIT[0] once both sides are live: "

[[fault]]
name = "config_follows_without_set"
build = "make eco-2.2-src && patch -p1 --fuzz=0 < tests/cases/config_follows_without_set/dsc_ahb_regs.patch"
command = "make eco-2.2-handshake-resets"
says = "FAIL clk 0.889 ns, COMMIT, directed resets, COMMIT[0] once both sides are live: "

[[fault]]
name = "commit_refusal_removed"
build = "make eco-2.2-src && patch -p1 --fuzz=0 < tests/cases/commit_refusal_removed/dsc_ahb_regs.patch"
command = "make eco-2.2-handshake-resets"
says = "FAIL clk 0.889 ns, COMMIT, write after a read of 0 taken: "
