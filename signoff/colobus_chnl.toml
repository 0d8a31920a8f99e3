include = "signoff/colobus_chnl.limits.toml"
design = "design.json"

[files]
synth = "build/synth/colobus_chnl.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[platform]
lef = ["build/kit/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef", "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef", "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# clock pins and the dsp reset, functional mode
[[timing.port]]
name = ["dsp_clk", "hclk", "dsp_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the AHB slave's synchronous reset, timed like the bus
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test ports, functional mode
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz: every port keeps its functional budget
[[timing.port]]
name = ["rx_*", "scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ch_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["dsp_clk", "hclk", "dsp_rst_n"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
