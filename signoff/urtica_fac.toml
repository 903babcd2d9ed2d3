include = "signoff/urtica_fac.limits.toml"
design = "design.json"

# the tester drives the three clock pins from three channels, pulsed together in shift and one at a
# time in capture
related_clocks = [["clk", "cfg_clk", "jtag_tck"]]

[files]
synth = "build/urtica_fac/1_synth.v"
odb = "build/urtica_fac/6_final.odb"
gds = "build/urtica_fac/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/urtica_fac.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/urtica_fac.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/urtica_fac.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/urtica_fac.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fac_lane"
lef = "build/fac_lane/views/fac_lane.lef"
gds = "build/fac_lane/6_final.gds"
lib = { slow = "build/fac_lane/views/fac_lane_slow.lib", typical = "build/fac_lane/views/fac_lane_typical.lib", fast = "build/fac_lane/views/fac_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_enable_reg", "len_free_reg"]
reason = "enable and the length free flag are levels from the register block, each through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["idle_reg", "len_put_reg"]
reason = "core idle and the length put flag are levels from the clk side, each through a two-flop synchronizer in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["tap_bist_start_reg"]
reason = "the BIST start level from the TAP goes through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_busy_reg", "bist_done_reg", "bist_refused_reg"]
reason = "BIST busy, done and refused are levels from the clk side, each through a two-flop synchronizer in jtag_tck"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset pin is synchronized separately in clk and in cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func", "bist"]
reason = "the register port reset pin is synchronized in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["len_data*"]
reason = "the length entry is held stable while len_put is high and captured only after the synchronized len_put"

[[crossing]]
scheme = "qualified"
from = ["row_words*", "chunk_rows*"]
reason = "the geometry is static while enabled and sampled only at the rise of the synchronized enable"

[[crossing]]
scheme = "qualified"
from = ["macro_status*"]
reason = "the per-macro BIST status is captured in Capture-DR only when the synchronized done is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock branch, open while their clock is low"
