include = ["signoff/shikra_iq.limits.toml", "signoff/shikra_iq.power.toml"]
design = "design.json"

# the timing audit of func at SS took 55 of its 60 minutes in the release 1.0 run, and the
# decap and spare cells add to the netlist
patience = 2

# layout folder, so that a trial layout can be judged in a folder of its own
[vars]
flow = "build/flow"

[files]
synth = "build/synth/shikra_iq.synth.v"
def = "$flow/results/metal_eco_1_3.def"
gds = "$flow/results/shikra_iq.gds"

# release 1.3: a metal-only ECO on release 1.2's layout, which is release 1.1's, rebuilt from its
# committed synthesis netlist and checked against the digests recorded from its build, with a
# metal-only ECO on its spare cells
[frozen]
start = "$flow/results/metal_eco.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.3 changes only metal and via layers: the AHB slave's synchronizers of the core status and the snapshot acknowledge leave the fabric reset, by moving four gate inputs of release 1.2 onto existing nets"

# bump feed points, written by the floorplan stage
[[rebuilt]]
committed = "signoff/shikra_iq.power.toml"
built = "$flow/results/power_sources.toml"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# payload SRAM, with a copy of the kit's view without its power tables, so that power counts
# each instance at the specification's figure alone
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "build/synth/kit/fakeregfile_32x46.lib", typical = "build/synth/kit/fakeregfile_32x46.lib", fast = "build/synth/kit/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after global placement"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset input reaches only its two-flop synchronizer on the always-on clock"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
reason = "the fabric reset reaches its two-flop synchronizer, the bus responses that it forces while low, and the AHB address-phase flag, whose input the bus holds low while the pin is low"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously, and the pin reaches only the asynchronous clears of the TAP controller, its instruction register, the BIST select flop and the tdo flop"

# fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.fusion_en", "u_ahb_slave.slice_en"]
reason = "static enables, one synchronizer for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.snapshot_request"]
reason = "four-phase snapshot request"

# core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_ack"]
reason = "four-phase snapshot acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.settle_count"]
reason = "core reset status, a level that changes once for each core reset"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_held"]
reason = "counter snapshot, held until the request falls and copied once the synchronized acknowledge is seen"

# test to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_bist_select.*"]
reason = "BIST start, a flop set in Update-IR while the BIST instruction is current"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done"]
gated_by = ["u_tap.u_state.*"]
reason = "BIST done, a core-domain flop that stays high until the run is aborted or restarted; Test-Logic-Reset clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail", "u_bist.pass"]
reason = "BIST results, steady while done is high and captured by the TAP once the synchronized done is seen"

# clock controllers
# The tck side's enable reaches the functional side's synchronizer only while test_mode is high
# and the modes change; every searched mode holds it constant, so it has no entry here. The
# clocking unit test in tests/periphery covers the handover.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_control.u_func_state.g_bit[3].g_set.u_flop", "u_fabric_clock_control.u_func_state.g_bit[3].g_set.u_flop"]
reason = "the functional side's enable, synchronized to tck before the tck side may run"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_control.u_tck_enable.g_bit[0].g_clear.u_flop", "u_fabric_clock_control.u_tck_enable.g_bit[0].g_clear.u_flop"]
reason = "the tck side's enable, synchronized to the functional clock by the controller's two-flop synchronizer before the functional side may run again"

# inputs that the bus protocol carries and this slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every access is taken as a word, so the byte offset and the transfer size are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are told from IDLE and BUSY by HTRANS[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL is the only writable register and holds bits 0 and 7 to 4; the other write data bits have no register"
