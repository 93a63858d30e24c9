include = "signoff/kanab_fec.limits.toml"
design = "design.json"

[files]
synth = "build/kanab_fec/synth/kanab_fec.v"
def = "build/kanab_fec/flow/results/sky130hd/kanab_fec/base/6_final.def"
gds = "build/kanab_fec/flow/results/sky130hd/kanab_fec/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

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
