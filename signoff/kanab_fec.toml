include = ["signoff/kanab_fec.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/kanab_fec/synth/kanab_fec.v"
def = "build/kanab_fec/flow/results/sky130hd/kanab_fec/base/6_final.def"
gds = "build/kanab_fec/flow/results/sky130hd/kanab_fec/base/6_final.gds"

# The kit's LEF states no antenna gate area; the flow's run-time copy gives
# every input 0.06 um2, so the antenna check covers the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The locked port list leaves out the bus reset, which is timed like the AHB
# inputs, and gives the functional ports no figures in shift mode, where they
# keep their functional ones.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["dec_clk", "hclk", "dec_rst_n"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["dmd_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["fs_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[coverage.exclude]]
module = "fec_loader"
text = ["default: begin"]
reason = "the loader's state is reset to DROP and only ever given its seven named codes, so the eighth code that the default arm catches never occurs"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "every access is a full word at a word address, and burst, protection, lock and the SEQ/NONSEQ distinction change nothing in this slave"

# DESC_THRESHOLD reads write data bits 11:0 and saturates on any of bits
# 31:12, so no write data bit is unread.

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_cross.request", "u_regs.u_cfg_cross.acknowledge", "u_regs.u_count_cross.acknowledge", "u_regs.u_count_cross.request"]
reason = "four-phase request and acknowledge of the two bus crossings, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["dec_rst_n"]
to = ["u_dec_reset.u_release.stage1", "u_dec_reset.u_release.stage2"]
reason = "the decoder reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_cross.held"]
to = ["u_regs.u_cfg_cross.dst_data"]
reason = "held configuration, the threshold included, loaded into the decoder domain only after the synchronized request shows it stable"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_count_cross.held"]
to = ["u_regs.u_count_cross.dst_data"]
reason = "held counter values, loaded into the bus domain only after the synchronized request shows them stable"

# SRAM PINS
[[timing.macro_pin]]
name = ["u_core.*.u_sram.u_macro/addr0*", "u_core.*.u_sram.u_macro/addr1*", "u_core.*.u_sram.u_macro/wmask0*"]
reason = "the SRAM's typical view limits these pins to a 0.04 ns slew, which no cell of the library meets; they are held to the constraints' 0.5 ns instead"

# The scan data ports idle in functional mode and are held to the decoder's
# port budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
