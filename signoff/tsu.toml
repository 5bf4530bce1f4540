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

# generated by scripts/power_sources.tcl from 2_floorplan.odb: bumps at 24 um pitch with 16 um pads, first at (9.36, 8.88) um
sources.VDD = [
  ["M9", 49.860, 7.380], ["M9", 55.860, 7.380], ["M9", 61.860, 7.380], ["M9", 49.860, 13.380], ["M9", 55.860, 13.380], ["M9", 61.860, 13.380],
  ["M9", 97.860, 7.380], ["M9", 103.860, 7.380], ["M9", 109.860, 7.380], ["M9", 97.860, 13.380], ["M9", 103.860, 13.380], ["M9", 109.860, 13.380],
  ["M9", 145.860, 7.380], ["M9", 151.860, 7.380], ["M9", 157.860, 7.380], ["M9", 145.860, 13.380], ["M9", 151.860, 13.380], ["M9", 157.860, 13.380],
  ["M9", 193.860, 7.380], ["M9", 199.860, 7.380], ["M9", 205.860, 7.380], ["M9", 193.860, 13.380], ["M9", 199.860, 13.380], ["M9", 205.860, 13.380],
  ["M9", 241.860, 7.380], ["M9", 247.860, 7.380], ["M9", 253.860, 7.380], ["M9", 241.860, 13.380], ["M9", 247.860, 13.380], ["M9", 253.860, 13.380],
  ["M9", 25.860, 37.380], ["M9", 31.860, 37.380], ["M9", 37.860, 37.380],
  ["M9", 73.860, 25.380], ["M9", 79.860, 25.380], ["M9", 85.860, 25.380], ["M9", 73.860, 31.380], ["M9", 79.860, 31.380], ["M9", 85.860, 31.380], ["M9", 73.860, 37.380], ["M9", 79.860, 37.380], ["M9", 85.860, 37.380],
  ["M9", 121.860, 25.380], ["M9", 127.860, 25.380], ["M9", 133.860, 25.380], ["M9", 121.860, 31.380], ["M9", 127.860, 31.380], ["M9", 133.860, 31.380], ["M9", 121.860, 37.380], ["M9", 127.860, 37.380], ["M9", 133.860, 37.380],
  ["M9", 169.860, 25.380], ["M9", 175.860, 25.380], ["M9", 181.860, 25.380], ["M9", 169.860, 31.380], ["M9", 175.860, 31.380], ["M9", 181.860, 31.380], ["M9", 169.860, 37.380], ["M9", 175.860, 37.380], ["M9", 181.860, 37.380],
  ["M9", 217.860, 25.380], ["M9", 223.860, 25.380], ["M9", 229.860, 25.380], ["M9", 217.860, 31.380], ["M9", 223.860, 31.380], ["M9", 229.860, 31.380], ["M9", 217.860, 37.380], ["M9", 223.860, 37.380], ["M9", 229.860, 37.380],
  ["M9", 7.860, 49.380], ["M9", 13.860, 49.380], ["M9", 7.860, 55.380], ["M9", 13.860, 55.380], ["M9", 7.860, 61.380], ["M9", 13.860, 61.380],
  ["M9", 49.860, 49.380], ["M9", 55.860, 49.380], ["M9", 61.860, 49.380], ["M9", 49.860, 55.380], ["M9", 55.860, 55.380], ["M9", 61.860, 55.380], ["M9", 49.860, 61.380], ["M9", 55.860, 61.380], ["M9", 61.860, 61.380],
  ["M9", 97.860, 49.380], ["M9", 103.860, 49.380], ["M9", 109.860, 49.380], ["M9", 97.860, 55.380], ["M9", 103.860, 55.380], ["M9", 109.860, 55.380], ["M9", 97.860, 61.380], ["M9", 103.860, 61.380], ["M9", 109.860, 61.380],
  ["M9", 145.860, 49.380], ["M9", 151.860, 49.380], ["M9", 157.860, 49.380], ["M9", 145.860, 55.380], ["M9", 151.860, 55.380], ["M9", 157.860, 55.380], ["M9", 145.860, 61.380], ["M9", 151.860, 61.380], ["M9", 157.860, 61.380],
  ["M9", 193.860, 49.380], ["M9", 199.860, 49.380], ["M9", 205.860, 49.380], ["M9", 193.860, 55.380], ["M9", 199.860, 55.380], ["M9", 205.860, 55.380], ["M9", 193.860, 61.380], ["M9", 199.860, 61.380], ["M9", 205.860, 61.380],
  ["M9", 241.860, 49.380], ["M9", 247.860, 49.380], ["M9", 253.860, 49.380], ["M9", 241.860, 55.380], ["M9", 247.860, 55.380], ["M9", 253.860, 55.380], ["M9", 241.860, 61.380], ["M9", 247.860, 61.380], ["M9", 253.860, 61.380],
  ["M9", 25.860, 73.380], ["M9", 31.860, 73.380], ["M9", 37.860, 73.380], ["M9", 25.860, 79.380], ["M9", 31.860, 79.380], ["M9", 37.860, 79.380], ["M9", 25.860, 85.380], ["M9", 31.860, 85.380], ["M9", 37.860, 85.380],
  ["M9", 73.860, 73.380], ["M9", 79.860, 73.380], ["M9", 85.860, 73.380], ["M9", 73.860, 79.380], ["M9", 79.860, 79.380], ["M9", 85.860, 79.380], ["M9", 73.860, 85.380], ["M9", 79.860, 85.380], ["M9", 85.860, 85.380],
  ["M9", 121.860, 73.380], ["M9", 127.860, 73.380], ["M9", 133.860, 73.380], ["M9", 121.860, 79.380], ["M9", 127.860, 79.380], ["M9", 133.860, 79.380], ["M9", 121.860, 85.380], ["M9", 127.860, 85.380], ["M9", 133.860, 85.380],
  ["M9", 169.860, 73.380], ["M9", 175.860, 73.380], ["M9", 181.860, 73.380], ["M9", 169.860, 79.380], ["M9", 175.860, 79.380], ["M9", 181.860, 79.380], ["M9", 169.860, 85.380], ["M9", 175.860, 85.380], ["M9", 181.860, 85.380],
  ["M9", 217.860, 73.380], ["M9", 223.860, 73.380], ["M9", 229.860, 73.380], ["M9", 217.860, 79.380], ["M9", 223.860, 79.380], ["M9", 229.860, 79.380], ["M9", 217.860, 85.380], ["M9", 223.860, 85.380], ["M9", 229.860, 85.380],
  ["M9", 7.860, 97.380], ["M9", 13.860, 97.380], ["M9", 7.860, 103.380], ["M9", 13.860, 103.380], ["M9", 7.860, 109.380], ["M9", 13.860, 109.380],
  ["M9", 49.860, 97.380], ["M9", 55.860, 97.380], ["M9", 61.860, 97.380], ["M9", 49.860, 103.380], ["M9", 55.860, 103.380], ["M9", 61.860, 103.380], ["M9", 49.860, 109.380], ["M9", 55.860, 109.380], ["M9", 61.860, 109.380],
  ["M9", 97.860, 97.380], ["M9", 103.860, 97.380], ["M9", 109.860, 97.380], ["M9", 97.860, 103.380], ["M9", 103.860, 103.380], ["M9", 109.860, 103.380], ["M9", 97.860, 109.380], ["M9", 103.860, 109.380], ["M9", 109.860, 109.380],
  ["M9", 145.860, 97.380], ["M9", 151.860, 97.380], ["M9", 157.860, 97.380], ["M9", 145.860, 103.380], ["M9", 151.860, 103.380], ["M9", 157.860, 103.380], ["M9", 145.860, 109.380], ["M9", 151.860, 109.380], ["M9", 157.860, 109.380],
  ["M9", 193.860, 97.380], ["M9", 199.860, 97.380], ["M9", 205.860, 97.380], ["M9", 193.860, 103.380], ["M9", 199.860, 103.380], ["M9", 205.860, 103.380], ["M9", 193.860, 109.380], ["M9", 199.860, 109.380], ["M9", 205.860, 109.380],
  ["M9", 241.860, 97.380], ["M9", 247.860, 97.380], ["M9", 253.860, 97.380], ["M9", 241.860, 103.380], ["M9", 247.860, 103.380], ["M9", 253.860, 103.380], ["M9", 241.860, 109.380], ["M9", 247.860, 109.380], ["M9", 253.860, 109.380],
  ["M9", 25.860, 121.380], ["M9", 31.860, 121.380], ["M9", 37.860, 121.380], ["M9", 25.860, 127.380], ["M9", 31.860, 127.380], ["M9", 37.860, 127.380], ["M9", 25.860, 133.380], ["M9", 31.860, 133.380], ["M9", 37.860, 133.380],
  ["M9", 73.860, 121.380], ["M9", 79.860, 121.380], ["M9", 85.860, 121.380], ["M9", 73.860, 127.380], ["M9", 79.860, 127.380], ["M9", 85.860, 127.380], ["M9", 73.860, 133.380], ["M9", 79.860, 133.380], ["M9", 85.860, 133.380],
  ["M9", 121.860, 121.380], ["M9", 127.860, 121.380], ["M9", 133.860, 121.380], ["M9", 121.860, 127.380], ["M9", 127.860, 127.380], ["M9", 133.860, 127.380], ["M9", 121.860, 133.380], ["M9", 127.860, 133.380], ["M9", 133.860, 133.380],
  ["M9", 169.860, 121.380], ["M9", 175.860, 121.380], ["M9", 181.860, 121.380], ["M9", 169.860, 127.380], ["M9", 175.860, 127.380], ["M9", 181.860, 127.380], ["M9", 169.860, 133.380], ["M9", 175.860, 133.380], ["M9", 181.860, 133.380],
  ["M9", 217.860, 121.380], ["M9", 223.860, 121.380], ["M9", 229.860, 121.380], ["M9", 217.860, 127.380], ["M9", 223.860, 127.380], ["M9", 229.860, 127.380], ["M9", 217.860, 133.380], ["M9", 223.860, 133.380], ["M9", 229.860, 133.380],
  ["M9", 7.860, 145.380], ["M9", 13.860, 145.380], ["M9", 7.860, 151.380], ["M9", 13.860, 151.380], ["M9", 7.860, 157.380], ["M9", 13.860, 157.380],
  ["M9", 49.860, 145.380], ["M9", 55.860, 145.380], ["M9", 61.860, 145.380], ["M9", 49.860, 151.380], ["M9", 55.860, 151.380], ["M9", 61.860, 151.380], ["M9", 49.860, 157.380], ["M9", 55.860, 157.380], ["M9", 61.860, 157.380],
  ["M9", 97.860, 145.380], ["M9", 103.860, 145.380], ["M9", 109.860, 145.380], ["M9", 97.860, 151.380], ["M9", 103.860, 151.380], ["M9", 109.860, 151.380], ["M9", 97.860, 157.380], ["M9", 103.860, 157.380], ["M9", 109.860, 157.380],
  ["M9", 145.860, 145.380], ["M9", 151.860, 145.380], ["M9", 157.860, 145.380], ["M9", 145.860, 151.380], ["M9", 151.860, 151.380], ["M9", 157.860, 151.380], ["M9", 145.860, 157.380], ["M9", 151.860, 157.380], ["M9", 157.860, 157.380],
  ["M9", 193.860, 145.380], ["M9", 199.860, 145.380], ["M9", 205.860, 145.380], ["M9", 193.860, 151.380], ["M9", 199.860, 151.380], ["M9", 205.860, 151.380], ["M9", 193.860, 157.380], ["M9", 199.860, 157.380], ["M9", 205.860, 157.380],
  ["M9", 241.860, 145.380], ["M9", 247.860, 145.380], ["M9", 253.860, 145.380], ["M9", 241.860, 151.380], ["M9", 247.860, 151.380], ["M9", 253.860, 151.380], ["M9", 241.860, 157.380], ["M9", 247.860, 157.380], ["M9", 253.860, 157.380],
]
sources.VSS = [
  ["M9", 76.860, 4.380], ["M9", 82.860, 4.380], ["M9", 88.860, 4.380], ["M9", 76.860, 10.380], ["M9", 82.860, 10.380], ["M9", 88.860, 10.380], ["M9", 76.860, 16.380], ["M9", 82.860, 16.380], ["M9", 88.860, 16.380],
  ["M9", 124.860, 4.380], ["M9", 130.860, 4.380], ["M9", 136.860, 4.380], ["M9", 124.860, 10.380], ["M9", 130.860, 10.380], ["M9", 136.860, 10.380], ["M9", 124.860, 16.380], ["M9", 130.860, 16.380], ["M9", 136.860, 16.380],
  ["M9", 172.860, 4.380], ["M9", 178.860, 4.380], ["M9", 184.860, 4.380], ["M9", 172.860, 10.380], ["M9", 178.860, 10.380], ["M9", 184.860, 10.380], ["M9", 172.860, 16.380], ["M9", 178.860, 16.380], ["M9", 184.860, 16.380],
  ["M9", 220.860, 4.380], ["M9", 226.860, 4.380], ["M9", 232.860, 4.380], ["M9", 220.860, 10.380], ["M9", 226.860, 10.380], ["M9", 232.860, 10.380], ["M9", 220.860, 16.380], ["M9", 226.860, 16.380], ["M9", 232.860, 16.380],
  ["M9", 4.860, 34.380], ["M9", 10.860, 34.380], ["M9", 16.860, 34.380], ["M9", 4.860, 40.380], ["M9", 10.860, 40.380], ["M9", 16.860, 40.380],
  ["M9", 52.860, 28.380], ["M9", 58.860, 28.380], ["M9", 64.860, 28.380], ["M9", 52.860, 34.380], ["M9", 58.860, 34.380], ["M9", 64.860, 34.380], ["M9", 52.860, 40.380], ["M9", 58.860, 40.380], ["M9", 64.860, 40.380],
  ["M9", 100.860, 28.380], ["M9", 106.860, 28.380], ["M9", 112.860, 28.380], ["M9", 100.860, 34.380], ["M9", 106.860, 34.380], ["M9", 112.860, 34.380], ["M9", 100.860, 40.380], ["M9", 106.860, 40.380], ["M9", 112.860, 40.380],
  ["M9", 148.860, 28.380], ["M9", 154.860, 28.380], ["M9", 160.860, 28.380], ["M9", 148.860, 34.380], ["M9", 154.860, 34.380], ["M9", 160.860, 34.380], ["M9", 148.860, 40.380], ["M9", 154.860, 40.380], ["M9", 160.860, 40.380],
  ["M9", 196.860, 28.380], ["M9", 202.860, 28.380], ["M9", 208.860, 28.380], ["M9", 196.860, 34.380], ["M9", 202.860, 34.380], ["M9", 208.860, 34.380], ["M9", 196.860, 40.380], ["M9", 202.860, 40.380], ["M9", 208.860, 40.380],
  ["M9", 244.860, 28.380], ["M9", 250.860, 28.380], ["M9", 244.860, 34.380], ["M9", 250.860, 34.380], ["M9", 244.860, 40.380], ["M9", 250.860, 40.380],
  ["M9", 28.860, 52.380], ["M9", 34.860, 52.380], ["M9", 40.860, 52.380], ["M9", 28.860, 58.380], ["M9", 34.860, 58.380], ["M9", 40.860, 58.380], ["M9", 28.860, 64.380], ["M9", 34.860, 64.380], ["M9", 40.860, 64.380],
  ["M9", 76.860, 52.380], ["M9", 82.860, 52.380], ["M9", 88.860, 52.380], ["M9", 76.860, 58.380], ["M9", 82.860, 58.380], ["M9", 88.860, 58.380], ["M9", 76.860, 64.380], ["M9", 82.860, 64.380], ["M9", 88.860, 64.380],
  ["M9", 124.860, 52.380], ["M9", 130.860, 52.380], ["M9", 136.860, 52.380], ["M9", 124.860, 58.380], ["M9", 130.860, 58.380], ["M9", 136.860, 58.380], ["M9", 124.860, 64.380], ["M9", 130.860, 64.380], ["M9", 136.860, 64.380],
  ["M9", 172.860, 52.380], ["M9", 178.860, 52.380], ["M9", 184.860, 52.380], ["M9", 172.860, 58.380], ["M9", 178.860, 58.380], ["M9", 184.860, 58.380], ["M9", 172.860, 64.380], ["M9", 178.860, 64.380], ["M9", 184.860, 64.380],
  ["M9", 220.860, 52.380], ["M9", 226.860, 52.380], ["M9", 232.860, 52.380], ["M9", 220.860, 58.380], ["M9", 226.860, 58.380], ["M9", 232.860, 58.380], ["M9", 220.860, 64.380], ["M9", 226.860, 64.380], ["M9", 232.860, 64.380],
  ["M9", 4.860, 76.380], ["M9", 10.860, 76.380], ["M9", 16.860, 76.380], ["M9", 4.860, 82.380], ["M9", 10.860, 82.380], ["M9", 16.860, 82.380], ["M9", 4.860, 88.380], ["M9", 10.860, 88.380], ["M9", 16.860, 88.380],
  ["M9", 52.860, 76.380], ["M9", 58.860, 76.380], ["M9", 64.860, 76.380], ["M9", 52.860, 82.380], ["M9", 58.860, 82.380], ["M9", 64.860, 82.380], ["M9", 52.860, 88.380], ["M9", 58.860, 88.380], ["M9", 64.860, 88.380],
  ["M9", 100.860, 76.380], ["M9", 106.860, 76.380], ["M9", 112.860, 76.380], ["M9", 100.860, 82.380], ["M9", 106.860, 82.380], ["M9", 112.860, 82.380], ["M9", 100.860, 88.380], ["M9", 106.860, 88.380], ["M9", 112.860, 88.380],
  ["M9", 148.860, 76.380], ["M9", 154.860, 76.380], ["M9", 160.860, 76.380], ["M9", 148.860, 82.380], ["M9", 154.860, 82.380], ["M9", 160.860, 82.380], ["M9", 148.860, 88.380], ["M9", 154.860, 88.380], ["M9", 160.860, 88.380],
  ["M9", 196.860, 76.380], ["M9", 202.860, 76.380], ["M9", 208.860, 76.380], ["M9", 196.860, 82.380], ["M9", 202.860, 82.380], ["M9", 208.860, 82.380], ["M9", 196.860, 88.380], ["M9", 202.860, 88.380], ["M9", 208.860, 88.380],
  ["M9", 244.860, 76.380], ["M9", 250.860, 76.380], ["M9", 244.860, 82.380], ["M9", 250.860, 82.380], ["M9", 244.860, 88.380], ["M9", 250.860, 88.380],
  ["M9", 28.860, 100.380], ["M9", 34.860, 100.380], ["M9", 40.860, 100.380], ["M9", 28.860, 106.380], ["M9", 34.860, 106.380], ["M9", 40.860, 106.380], ["M9", 28.860, 112.380], ["M9", 34.860, 112.380], ["M9", 40.860, 112.380],
  ["M9", 76.860, 100.380], ["M9", 82.860, 100.380], ["M9", 88.860, 100.380], ["M9", 76.860, 106.380], ["M9", 82.860, 106.380], ["M9", 88.860, 106.380], ["M9", 76.860, 112.380], ["M9", 82.860, 112.380], ["M9", 88.860, 112.380],
  ["M9", 124.860, 100.380], ["M9", 130.860, 100.380], ["M9", 136.860, 100.380], ["M9", 124.860, 106.380], ["M9", 130.860, 106.380], ["M9", 136.860, 106.380], ["M9", 124.860, 112.380], ["M9", 130.860, 112.380], ["M9", 136.860, 112.380],
  ["M9", 172.860, 100.380], ["M9", 178.860, 100.380], ["M9", 184.860, 100.380], ["M9", 172.860, 106.380], ["M9", 178.860, 106.380], ["M9", 184.860, 106.380], ["M9", 172.860, 112.380], ["M9", 178.860, 112.380], ["M9", 184.860, 112.380],
  ["M9", 220.860, 100.380], ["M9", 226.860, 100.380], ["M9", 232.860, 100.380], ["M9", 220.860, 106.380], ["M9", 226.860, 106.380], ["M9", 232.860, 106.380], ["M9", 220.860, 112.380], ["M9", 226.860, 112.380], ["M9", 232.860, 112.380],
  ["M9", 4.860, 124.380], ["M9", 10.860, 124.380], ["M9", 16.860, 124.380], ["M9", 4.860, 130.380], ["M9", 10.860, 130.380], ["M9", 16.860, 130.380], ["M9", 4.860, 136.380], ["M9", 10.860, 136.380], ["M9", 16.860, 136.380],
  ["M9", 52.860, 124.380], ["M9", 58.860, 124.380], ["M9", 64.860, 124.380], ["M9", 52.860, 130.380], ["M9", 58.860, 130.380], ["M9", 64.860, 130.380], ["M9", 52.860, 136.380], ["M9", 58.860, 136.380], ["M9", 64.860, 136.380],
  ["M9", 100.860, 124.380], ["M9", 106.860, 124.380], ["M9", 112.860, 124.380], ["M9", 100.860, 130.380], ["M9", 106.860, 130.380], ["M9", 112.860, 130.380], ["M9", 100.860, 136.380], ["M9", 106.860, 136.380], ["M9", 112.860, 136.380],
  ["M9", 148.860, 124.380], ["M9", 154.860, 124.380], ["M9", 160.860, 124.380], ["M9", 148.860, 130.380], ["M9", 154.860, 130.380], ["M9", 160.860, 130.380], ["M9", 148.860, 136.380], ["M9", 154.860, 136.380], ["M9", 160.860, 136.380],
  ["M9", 196.860, 124.380], ["M9", 202.860, 124.380], ["M9", 208.860, 124.380], ["M9", 196.860, 130.380], ["M9", 202.860, 130.380], ["M9", 208.860, 130.380], ["M9", 196.860, 136.380], ["M9", 202.860, 136.380], ["M9", 208.860, 136.380],
  ["M9", 244.860, 124.380], ["M9", 250.860, 124.380], ["M9", 244.860, 130.380], ["M9", 250.860, 130.380], ["M9", 244.860, 136.380], ["M9", 250.860, 136.380],
  ["M9", 28.860, 148.380], ["M9", 34.860, 148.380], ["M9", 40.860, 148.380], ["M9", 28.860, 154.380], ["M9", 34.860, 154.380], ["M9", 40.860, 154.380],
  ["M9", 76.860, 148.380], ["M9", 82.860, 148.380], ["M9", 88.860, 148.380], ["M9", 76.860, 154.380], ["M9", 82.860, 154.380], ["M9", 88.860, 154.380],
  ["M9", 124.860, 148.380], ["M9", 130.860, 148.380], ["M9", 136.860, 148.380], ["M9", 124.860, 154.380], ["M9", 130.860, 154.380], ["M9", 136.860, 154.380],
  ["M9", 172.860, 148.380], ["M9", 178.860, 148.380], ["M9", 184.860, 148.380], ["M9", 172.860, 154.380], ["M9", 178.860, 154.380], ["M9", 184.860, 154.380],
  ["M9", 220.860, 148.380], ["M9", 226.860, 148.380], ["M9", 232.860, 148.380], ["M9", 220.860, 154.380], ["M9", 226.860, 154.380], ["M9", 232.860, 154.380],
]
sources.VDDA = [
  ["M9", 16.320, 4.360], ["M9", 16.320, 9.960], ["M9", 16.320, 15.560],
]
sources.VSSA = [
  ["M9", 26.400, 7.160], ["M9", 26.400, 12.760],
]
# end of generated sources
