include = "signoff/tsu.limits.toml"
design = "design.json"
# 84,000 cells and 15 macros: every tool gets four times its usual time
patience = 4

# the flow variant judged; make signoff builds base
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/tsu/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tsu/$variant/6_final.odb"
gds = "build/flow/results/asap7/tsu/$variant/6_final.gds"

# memories and the pll
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "clock_pll"
lef = "views/clock_pll.lef"
lib = { typical = "views/clock_pll.lib" }
model = ["models/clock_pll.sv"]

# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["disp_data[111]", "disp_data[223]", "disp_data[335]", "disp_data[447]"]
reason = "bit 111 of each link's dispatch message is reserved and 0 (interface manual, dispatch message)"

[[allow]]
what = "constant_output"
names = ["disp_data[5]", "disp_data[117]", "disp_data[229]", "disp_data[341]", "dma_cmd[10]"]
reason = "bit 5 of the six-bit tag in the dispatch message and the DMA command: the window has 32 entries, so tags run from 0 to 31"

[[allow]]
what = "constant_output"
names = ["dma_cmd[79]", "dma_cmd[80]", "dma_cmd[81]", "dma_cmd[82]", "dma_cmd[83]", "dma_cmd[84]", "dma_cmd[85]", "dma_cmd[86]", "dma_cmd[87]", "dma_cmd[88]", "dma_cmd[89]", "dma_cmd[90]", "dma_cmd[91]", "dma_cmd[92]", "dma_cmd[93]", "dma_cmd[94]", "dma_cmd[95]"]
reason = "bits 95:79 of the DMA command are reserved and 0 (interface manual, DMA command)"

[[allow]]
what = "unread_input"
names = ["cmpl_data[9]", "cmpl_data[10]", "cmpl_data[11]", "cmpl_data[21]", "cmpl_data[22]", "cmpl_data[23]", "cmpl_data[33]", "cmpl_data[34]", "cmpl_data[35]", "cmpl_data[45]", "cmpl_data[46]", "cmpl_data[47]"]
reason = "bits 11:9 of each link's completion are reserved and ignored (interface manual, completion)"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# crossings between the register and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_run"]
reason = "CONTROL.CORE_RUN, a level that holds the core domain in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.mask_req"]
reason = "request of the four-phase handshake that carries PE_ENABLE to the core"

[[crossing]]
scheme = "qualified"
from = ["u_regport.mask_data"]
reason = "PE_ENABLE, held stable while mask_req is 1 and taken when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.mask_ack"]
reason = "acknowledge of the enable mask handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.mask_fetch"]
reason = "level raised after a core reset until an enable mask has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ready"]
reason = "STATUS.CORE_READY, a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.stat_req"]
reason = "request of the four-phase handshake that carries STALE_COMPLETIONS to the register domain"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.stat_data"]
reason = "STALE_COMPLETIONS, held stable while stat_req is 1 and taken when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.stat_ack"]
reason = "acknowledge of the status handshake"

# crossings between the register and reference domains
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.pll_req"]
reason = "request of the four-phase handshake that reads or writes PLL_CTRL"

[[crossing]]
scheme = "qualified"
from = ["u_regport.pll_write", "u_regport.pll_wdata"]
reason = "direction and write data of PLL_CTRL, held stable while pll_req is 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_ctrl.pll_ack"]
reason = "acknowledge of the PLL_CTRL handshake"

[[crossing]]
scheme = "qualified"
from = ["u_pll_ctrl.pll_en", "u_pll_ctrl.pll_fbdiv"]
to = ["u_regport.reg_rdata"]
reason = "EN and FBDIV as read back, which change only on a write and so stay stable while pll_ack is 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/LOCK"]
reason = "STATUS.LOCK, an asynchronous output of the pll"

# pll configuration in shift mode
[[crossing]]
scheme = "other"
from = ["u_pll_ctrl.pll_en", "u_pll_ctrl.pll_fbdiv"]
to = ["u_pll.EN", "u_pll.FBDIV"]
modes = ["shift"]
reason = "pll_ctrl shifts on scan_clk while the pll samples on ref_clk, and the pll output is not used in shift mode"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each set at once into its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift mode, and the synchronizer flops stay out of the scan chains"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after synthesis and stitches eight chains by placement"

# power and drop
[power]
mode = "func"
corner = "TT"
workload = "test=workload"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
# the pll's 3 mW are in its liberty view as leakage, so it takes no macro_mw, which would add to them

# generated by scripts/power_sources.tcl from 2_floorplan.odb, die 258.768 x 161.730 um
sources.VDD = [
  ["M9", 56.560, 18.365],
  ["M9", 121.360, 18.365],
  ["M9", 164.560, 18.365],
  ["M9", 207.760, 18.365],
  ["M9", 13.360, 68.365],
  ["M9", 56.560, 68.365],
  ["M9", 121.360, 68.365],
  ["M9", 164.560, 68.365],
  ["M9", 207.760, 68.365],
  ["M9", 13.360, 118.365],
  ["M9", 56.560, 118.365],
  ["M9", 121.360, 118.365],
  ["M9", 164.560, 118.365],
  ["M9", 207.760, 118.365],
]
sources.VSS = [
  ["M9", 31.760, 43.365],
  ["M9", 96.560, 43.365],
  ["M9", 139.760, 43.365],
  ["M9", 182.960, 43.365],
  ["M9", 247.760, 43.365],
  ["M9", 31.760, 93.365],
  ["M9", 96.560, 93.365],
  ["M9", 139.760, 93.365],
  ["M9", 182.960, 93.365],
  ["M9", 247.760, 93.365],
  ["M9", 31.760, 143.365],
  ["M9", 96.560, 143.365],
  ["M9", 139.760, 143.365],
  ["M9", 182.960, 143.365],
  ["M9", 247.760, 143.365],
]
sources.VDDA = [["M9", 12.160, 14.160]]
sources.VSSA = [["M9", 22.160, 14.160]]
