include = "signoff/vole_fxm.limits.toml"
design = "design.json"

[files]
synth = "build/vole_fxm/synth/synth.v"
odb = "build/vole_fxm/final/final.odb"
gds = "build/vole_fxm/final/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[vars]
part_views = "build/fxm_part/views"

[[macro]]
name = "fxm_part"
lef = "$part_views/fxm_part.lef"
gds = "build/fxm_part/final/final.gds"
lib = { slow = "$part_views/fxm_part_slow.lib", typical = "$part_views/fxm_part_typical.lib", fast = "$part_views/fxm_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vole_fxm.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vole_fxm.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and its chains 16 to 20 stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_reg", "u_reg_bridge.cross_ack_reg", "u_reg_bridge.cross_request_reg"]
reason = "the register bridge's core-ready, request and acknowledge levels, each into a two-flop fxm_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage_reg"]
reason = "asynchronous register-port reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_reg_bridge.u_core_reset_sync.first_stage_reg"]
reason = "asynchronous core reset into the core synchronizer, and into the bridge's reg_clk synchronizer that withdraws a request during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.port_write_reg", "u_reg_bridge.port_addr[*]_reg", "u_reg_bridge.port_wdata[*]_reg"]
to = ["u_reg_bridge.command_write_reg", "u_reg_bridge.command_addr[*]_reg", "u_reg_bridge.command_wdata[*]_reg"]
reason = "request fields load only while the port is idle and stay stable while cross_request is high; the core side loads them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer[*]_reg"]
to = ["u_reg_bridge.reg_rdata[*]_reg"]
reason = "the answer stays stable while cross_ack is high; reg_rdata loads it only after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["u_part*.csr_rdata"]
to = ["u_reg_bridge.answer[*]_reg"]
reason = "core_clk to core_clk: csr_rdata leaves a register of the partition clocked from its clk pin, which its timing view gives as a rising-edge arc from clk; the search takes the output of the hardened partition as unclocked"

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.00, 0.20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.00, 0.20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_rst_n"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.00, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "odu*"
modes = ["shift"]
output_ns = [0.00, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.00, 2.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.00, 2.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.00, 2.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.00, 2.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.00, 2.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.00, 2.00]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Feed points of the bump plan (flow/vole_fxm/bump_plan.py), on the M9 straps under each pad
# Written by scripts/power_sources.py (make vole_fxm-power-sources); do not edit.
[power]
sources.VDD = [
  ["M9", 7.080, 15.160], ["M9", 7.080, 17.160], ["M9", 7.080, 19.160], ["M9", 7.080, 21.160], ["M9", 7.080, 23.160], ["M9", 7.080, 25.160],
  ["M9", 7.080, 27.160], ["M9", 7.080, 29.160], ["M9", 7.080, 31.160], ["M9", 7.080, 79.000], ["M9", 7.080, 81.000], ["M9", 7.080, 83.000],
  ["M9", 7.080, 85.000], ["M9", 7.080, 87.000], ["M9", 7.080, 89.000], ["M9", 7.080, 91.000], ["M9", 7.080, 93.000], ["M9", 7.080, 95.000],
  ["M9", 7.080, 150.280], ["M9", 7.080, 152.280], ["M9", 7.080, 154.280], ["M9", 7.080, 156.280], ["M9", 7.080, 158.280], ["M9", 7.080, 160.280],
  ["M9", 7.080, 162.280], ["M9", 7.080, 164.280], ["M9", 7.080, 166.280], ["M9", 7.080, 221.560], ["M9", 7.080, 223.560], ["M9", 7.080, 225.560],
  ["M9", 7.080, 227.560], ["M9", 7.080, 229.560], ["M9", 7.080, 231.560], ["M9", 7.080, 233.560], ["M9", 7.080, 235.560], ["M9", 7.080, 237.560],
  ["M9", 7.080, 292.840], ["M9", 7.080, 294.840], ["M9", 7.080, 296.840], ["M9", 7.080, 298.840], ["M9", 7.080, 300.840], ["M9", 7.080, 302.840],
  ["M9", 7.080, 304.840], ["M9", 7.080, 306.840], ["M9", 7.080, 308.840], ["M9", 15.080, 15.160], ["M9", 15.080, 17.160], ["M9", 15.080, 19.160],
  ["M9", 15.080, 21.160], ["M9", 15.080, 23.160], ["M9", 15.080, 25.160], ["M9", 15.080, 27.160], ["M9", 15.080, 29.160], ["M9", 15.080, 31.160],
  ["M9", 15.080, 79.000], ["M9", 15.080, 81.000], ["M9", 15.080, 83.000], ["M9", 15.080, 85.000], ["M9", 15.080, 87.000], ["M9", 15.080, 89.000],
  ["M9", 15.080, 91.000], ["M9", 15.080, 93.000], ["M9", 15.080, 95.000], ["M9", 15.080, 150.280], ["M9", 15.080, 152.280], ["M9", 15.080, 154.280],
  ["M9", 15.080, 156.280], ["M9", 15.080, 158.280], ["M9", 15.080, 160.280], ["M9", 15.080, 162.280], ["M9", 15.080, 164.280], ["M9", 15.080, 166.280],
  ["M9", 15.080, 221.560], ["M9", 15.080, 223.560], ["M9", 15.080, 225.560], ["M9", 15.080, 227.560], ["M9", 15.080, 229.560], ["M9", 15.080, 231.560],
  ["M9", 15.080, 233.560], ["M9", 15.080, 235.560], ["M9", 15.080, 237.560], ["M9", 15.080, 292.840], ["M9", 15.080, 294.840], ["M9", 15.080, 296.840],
  ["M9", 15.080, 298.840], ["M9", 15.080, 300.840], ["M9", 15.080, 302.840], ["M9", 15.080, 304.840], ["M9", 15.080, 306.840], ["M9", 15.080, 308.840],
  ["M9", 31.080, 43.360], ["M9", 31.080, 45.360], ["M9", 31.080, 47.360], ["M9", 31.080, 49.360], ["M9", 31.080, 51.360], ["M9", 31.080, 53.360],
  ["M9", 31.080, 55.360], ["M9", 31.080, 57.360], ["M9", 31.080, 59.360], ["M9", 31.080, 114.640], ["M9", 31.080, 116.640], ["M9", 31.080, 118.640],
  ["M9", 31.080, 120.640], ["M9", 31.080, 122.640], ["M9", 31.080, 124.640], ["M9", 31.080, 126.640], ["M9", 31.080, 128.640], ["M9", 31.080, 130.640],
  ["M9", 31.080, 185.920], ["M9", 31.080, 187.920], ["M9", 31.080, 189.920], ["M9", 31.080, 191.920], ["M9", 31.080, 193.920], ["M9", 31.080, 195.920],
  ["M9", 31.080, 197.920], ["M9", 31.080, 199.920], ["M9", 31.080, 201.920], ["M9", 31.080, 257.200], ["M9", 31.080, 259.200], ["M9", 31.080, 261.200],
  ["M9", 31.080, 263.200], ["M9", 31.080, 265.200], ["M9", 31.080, 267.200], ["M9", 31.080, 269.200], ["M9", 31.080, 271.200], ["M9", 31.080, 273.200],
  ["M9", 39.080, 43.360], ["M9", 39.080, 45.360], ["M9", 39.080, 47.360], ["M9", 39.080, 49.360], ["M9", 39.080, 51.360], ["M9", 39.080, 53.360],
  ["M9", 39.080, 55.360], ["M9", 39.080, 57.360], ["M9", 39.080, 59.360], ["M9", 39.080, 114.640], ["M9", 39.080, 116.640], ["M9", 39.080, 118.640],
  ["M9", 39.080, 120.640], ["M9", 39.080, 122.640], ["M9", 39.080, 124.640], ["M9", 39.080, 126.640], ["M9", 39.080, 128.640], ["M9", 39.080, 130.640],
  ["M9", 39.080, 185.920], ["M9", 39.080, 187.920], ["M9", 39.080, 189.920], ["M9", 39.080, 191.920], ["M9", 39.080, 193.920], ["M9", 39.080, 195.920],
  ["M9", 39.080, 197.920], ["M9", 39.080, 199.920], ["M9", 39.080, 201.920], ["M9", 39.080, 257.200], ["M9", 39.080, 259.200], ["M9", 39.080, 261.200],
  ["M9", 39.080, 263.200], ["M9", 39.080, 265.200], ["M9", 39.080, 267.200], ["M9", 39.080, 269.200], ["M9", 39.080, 271.200], ["M9", 39.080, 273.200],
  ["M9", 47.080, 15.160], ["M9", 47.080, 17.160], ["M9", 47.080, 19.160], ["M9", 47.080, 21.160], ["M9", 47.080, 23.160], ["M9", 47.080, 25.160],
  ["M9", 47.080, 27.160], ["M9", 47.080, 29.160], ["M9", 47.080, 31.160], ["M9", 47.080, 79.000], ["M9", 47.080, 81.000], ["M9", 47.080, 83.000],
  ["M9", 47.080, 85.000], ["M9", 47.080, 87.000], ["M9", 47.080, 89.000], ["M9", 47.080, 91.000], ["M9", 47.080, 93.000], ["M9", 47.080, 95.000],
  ["M9", 47.080, 150.280], ["M9", 47.080, 152.280], ["M9", 47.080, 154.280], ["M9", 47.080, 156.280], ["M9", 47.080, 158.280], ["M9", 47.080, 160.280],
  ["M9", 47.080, 162.280], ["M9", 47.080, 164.280], ["M9", 47.080, 166.280], ["M9", 47.080, 221.560], ["M9", 47.080, 223.560], ["M9", 47.080, 225.560],
  ["M9", 47.080, 227.560], ["M9", 47.080, 229.560], ["M9", 47.080, 231.560], ["M9", 47.080, 233.560], ["M9", 47.080, 235.560], ["M9", 47.080, 237.560],
  ["M9", 47.080, 292.840], ["M9", 47.080, 294.840], ["M9", 47.080, 296.840], ["M9", 47.080, 298.840], ["M9", 47.080, 300.840], ["M9", 47.080, 302.840],
  ["M9", 47.080, 304.840], ["M9", 47.080, 306.840], ["M9", 47.080, 308.840], ["M9", 55.080, 15.160], ["M9", 55.080, 17.160], ["M9", 55.080, 19.160],
  ["M9", 55.080, 21.160], ["M9", 55.080, 23.160], ["M9", 55.080, 25.160], ["M9", 55.080, 27.160], ["M9", 55.080, 29.160], ["M9", 55.080, 31.160],
  ["M9", 55.080, 79.000], ["M9", 55.080, 81.000], ["M9", 55.080, 83.000], ["M9", 55.080, 85.000], ["M9", 55.080, 87.000], ["M9", 55.080, 89.000],
  ["M9", 55.080, 91.000], ["M9", 55.080, 93.000], ["M9", 55.080, 95.000], ["M9", 55.080, 150.280], ["M9", 55.080, 152.280], ["M9", 55.080, 154.280],
  ["M9", 55.080, 156.280], ["M9", 55.080, 158.280], ["M9", 55.080, 160.280], ["M9", 55.080, 162.280], ["M9", 55.080, 164.280], ["M9", 55.080, 166.280],
  ["M9", 55.080, 221.560], ["M9", 55.080, 223.560], ["M9", 55.080, 225.560], ["M9", 55.080, 227.560], ["M9", 55.080, 229.560], ["M9", 55.080, 231.560],
  ["M9", 55.080, 233.560], ["M9", 55.080, 235.560], ["M9", 55.080, 237.560], ["M9", 55.080, 292.840], ["M9", 55.080, 294.840], ["M9", 55.080, 296.840],
  ["M9", 55.080, 298.840], ["M9", 55.080, 300.840], ["M9", 55.080, 302.840], ["M9", 55.080, 304.840], ["M9", 55.080, 306.840], ["M9", 55.080, 308.840],
  ["M9", 71.080, 43.360], ["M9", 71.080, 45.360], ["M9", 71.080, 47.360], ["M9", 71.080, 49.360], ["M9", 71.080, 51.360], ["M9", 71.080, 53.360],
  ["M9", 71.080, 55.360], ["M9", 71.080, 57.360], ["M9", 71.080, 59.360], ["M9", 71.080, 114.640], ["M9", 71.080, 116.640], ["M9", 71.080, 118.640],
  ["M9", 71.080, 120.640], ["M9", 71.080, 122.640], ["M9", 71.080, 124.640], ["M9", 71.080, 126.640], ["M9", 71.080, 128.640], ["M9", 71.080, 130.640],
  ["M9", 71.080, 185.920], ["M9", 71.080, 187.920], ["M9", 71.080, 189.920], ["M9", 71.080, 191.920], ["M9", 71.080, 193.920], ["M9", 71.080, 195.920],
  ["M9", 71.080, 197.920], ["M9", 71.080, 199.920], ["M9", 71.080, 201.920], ["M9", 71.080, 257.200], ["M9", 71.080, 259.200], ["M9", 71.080, 261.200],
  ["M9", 71.080, 263.200], ["M9", 71.080, 265.200], ["M9", 71.080, 267.200], ["M9", 71.080, 269.200], ["M9", 71.080, 271.200], ["M9", 71.080, 273.200],
  ["M9", 79.080, 43.360], ["M9", 79.080, 45.360], ["M9", 79.080, 47.360], ["M9", 79.080, 49.360], ["M9", 79.080, 51.360], ["M9", 79.080, 53.360],
  ["M9", 79.080, 55.360], ["M9", 79.080, 57.360], ["M9", 79.080, 59.360], ["M9", 79.080, 114.640], ["M9", 79.080, 116.640], ["M9", 79.080, 118.640],
  ["M9", 79.080, 120.640], ["M9", 79.080, 122.640], ["M9", 79.080, 124.640], ["M9", 79.080, 126.640], ["M9", 79.080, 128.640], ["M9", 79.080, 130.640],
  ["M9", 79.080, 185.920], ["M9", 79.080, 187.920], ["M9", 79.080, 189.920], ["M9", 79.080, 191.920], ["M9", 79.080, 193.920], ["M9", 79.080, 195.920],
  ["M9", 79.080, 197.920], ["M9", 79.080, 199.920], ["M9", 79.080, 201.920], ["M9", 79.080, 257.200], ["M9", 79.080, 259.200], ["M9", 79.080, 261.200],
  ["M9", 79.080, 263.200], ["M9", 79.080, 265.200], ["M9", 79.080, 267.200], ["M9", 79.080, 269.200], ["M9", 79.080, 271.200], ["M9", 79.080, 273.200],
  ["M9", 87.080, 15.160], ["M9", 87.080, 17.160], ["M9", 87.080, 19.160], ["M9", 87.080, 21.160], ["M9", 87.080, 23.160], ["M9", 87.080, 25.160],
  ["M9", 87.080, 27.160], ["M9", 87.080, 29.160], ["M9", 87.080, 31.160], ["M9", 87.080, 79.000], ["M9", 87.080, 81.000], ["M9", 87.080, 83.000],
  ["M9", 87.080, 85.000], ["M9", 87.080, 87.000], ["M9", 87.080, 89.000], ["M9", 87.080, 91.000], ["M9", 87.080, 93.000], ["M9", 87.080, 95.000],
  ["M9", 87.080, 150.280], ["M9", 87.080, 152.280], ["M9", 87.080, 154.280], ["M9", 87.080, 156.280], ["M9", 87.080, 158.280], ["M9", 87.080, 160.280],
  ["M9", 87.080, 162.280], ["M9", 87.080, 164.280], ["M9", 87.080, 166.280], ["M9", 87.080, 221.560], ["M9", 87.080, 223.560], ["M9", 87.080, 225.560],
  ["M9", 87.080, 227.560], ["M9", 87.080, 229.560], ["M9", 87.080, 231.560], ["M9", 87.080, 233.560], ["M9", 87.080, 235.560], ["M9", 87.080, 237.560],
  ["M9", 87.080, 292.840], ["M9", 87.080, 294.840], ["M9", 87.080, 296.840], ["M9", 87.080, 298.840], ["M9", 87.080, 300.840], ["M9", 87.080, 302.840],
  ["M9", 87.080, 304.840], ["M9", 87.080, 306.840], ["M9", 87.080, 308.840], ["M9", 95.080, 15.160], ["M9", 95.080, 17.160], ["M9", 95.080, 19.160],
  ["M9", 95.080, 21.160], ["M9", 95.080, 23.160], ["M9", 95.080, 25.160], ["M9", 95.080, 27.160], ["M9", 95.080, 29.160], ["M9", 95.080, 31.160],
  ["M9", 95.080, 79.000], ["M9", 95.080, 81.000], ["M9", 95.080, 83.000], ["M9", 95.080, 85.000], ["M9", 95.080, 87.000], ["M9", 95.080, 89.000],
  ["M9", 95.080, 91.000], ["M9", 95.080, 93.000], ["M9", 95.080, 95.000], ["M9", 95.080, 150.280], ["M9", 95.080, 152.280], ["M9", 95.080, 154.280],
  ["M9", 95.080, 156.280], ["M9", 95.080, 158.280], ["M9", 95.080, 160.280], ["M9", 95.080, 162.280], ["M9", 95.080, 164.280], ["M9", 95.080, 166.280],
  ["M9", 95.080, 221.560], ["M9", 95.080, 223.560], ["M9", 95.080, 225.560], ["M9", 95.080, 227.560], ["M9", 95.080, 229.560], ["M9", 95.080, 231.560],
  ["M9", 95.080, 233.560], ["M9", 95.080, 235.560], ["M9", 95.080, 237.560], ["M9", 95.080, 292.840], ["M9", 95.080, 294.840], ["M9", 95.080, 296.840],
  ["M9", 95.080, 298.840], ["M9", 95.080, 300.840], ["M9", 95.080, 302.840], ["M9", 95.080, 304.840], ["M9", 95.080, 306.840], ["M9", 95.080, 308.840],
  ["M9", 111.080, 43.360], ["M9", 111.080, 45.360], ["M9", 111.080, 47.360], ["M9", 111.080, 49.360], ["M9", 111.080, 51.360], ["M9", 111.080, 53.360],
  ["M9", 111.080, 55.360], ["M9", 111.080, 57.360], ["M9", 111.080, 59.360], ["M9", 111.080, 114.640], ["M9", 111.080, 116.640], ["M9", 111.080, 118.640],
  ["M9", 111.080, 120.640], ["M9", 111.080, 122.640], ["M9", 111.080, 124.640], ["M9", 111.080, 126.640], ["M9", 111.080, 128.640], ["M9", 111.080, 130.640],
  ["M9", 111.080, 185.920], ["M9", 111.080, 187.920], ["M9", 111.080, 189.920], ["M9", 111.080, 191.920], ["M9", 111.080, 193.920], ["M9", 111.080, 195.920],
  ["M9", 111.080, 197.920], ["M9", 111.080, 199.920], ["M9", 111.080, 201.920], ["M9", 111.080, 257.200], ["M9", 111.080, 259.200], ["M9", 111.080, 261.200],
  ["M9", 111.080, 263.200], ["M9", 111.080, 265.200], ["M9", 111.080, 267.200], ["M9", 111.080, 269.200], ["M9", 111.080, 271.200], ["M9", 111.080, 273.200],
  ["M9", 119.080, 43.360], ["M9", 119.080, 45.360], ["M9", 119.080, 47.360], ["M9", 119.080, 49.360], ["M9", 119.080, 51.360], ["M9", 119.080, 53.360],
  ["M9", 119.080, 55.360], ["M9", 119.080, 57.360], ["M9", 119.080, 59.360], ["M9", 119.080, 114.640], ["M9", 119.080, 116.640], ["M9", 119.080, 118.640],
  ["M9", 119.080, 120.640], ["M9", 119.080, 122.640], ["M9", 119.080, 124.640], ["M9", 119.080, 126.640], ["M9", 119.080, 128.640], ["M9", 119.080, 130.640],
  ["M9", 119.080, 185.920], ["M9", 119.080, 187.920], ["M9", 119.080, 189.920], ["M9", 119.080, 191.920], ["M9", 119.080, 193.920], ["M9", 119.080, 195.920],
  ["M9", 119.080, 197.920], ["M9", 119.080, 199.920], ["M9", 119.080, 201.920], ["M9", 119.080, 257.200], ["M9", 119.080, 259.200], ["M9", 119.080, 261.200],
  ["M9", 119.080, 263.200], ["M9", 119.080, 265.200], ["M9", 119.080, 267.200], ["M9", 119.080, 269.200], ["M9", 119.080, 271.200], ["M9", 119.080, 273.200],
  ["M9", 127.080, 15.160], ["M9", 127.080, 17.160], ["M9", 127.080, 19.160], ["M9", 127.080, 21.160], ["M9", 127.080, 23.160], ["M9", 127.080, 25.160],
  ["M9", 127.080, 27.160], ["M9", 127.080, 29.160], ["M9", 127.080, 31.160], ["M9", 127.080, 79.000], ["M9", 127.080, 81.000], ["M9", 127.080, 83.000],
  ["M9", 127.080, 85.000], ["M9", 127.080, 87.000], ["M9", 127.080, 89.000], ["M9", 127.080, 91.000], ["M9", 127.080, 93.000], ["M9", 127.080, 95.000],
  ["M9", 127.080, 150.280], ["M9", 127.080, 152.280], ["M9", 127.080, 154.280], ["M9", 127.080, 156.280], ["M9", 127.080, 158.280], ["M9", 127.080, 160.280],
  ["M9", 127.080, 162.280], ["M9", 127.080, 164.280], ["M9", 127.080, 166.280], ["M9", 127.080, 221.560], ["M9", 127.080, 223.560], ["M9", 127.080, 225.560],
  ["M9", 127.080, 227.560], ["M9", 127.080, 229.560], ["M9", 127.080, 231.560], ["M9", 127.080, 233.560], ["M9", 127.080, 235.560], ["M9", 127.080, 237.560],
  ["M9", 127.080, 292.840], ["M9", 127.080, 294.840], ["M9", 127.080, 296.840], ["M9", 127.080, 298.840], ["M9", 127.080, 300.840], ["M9", 127.080, 302.840],
  ["M9", 127.080, 304.840], ["M9", 127.080, 306.840], ["M9", 127.080, 308.840], ["M9", 135.080, 15.160], ["M9", 135.080, 17.160], ["M9", 135.080, 19.160],
  ["M9", 135.080, 21.160], ["M9", 135.080, 23.160], ["M9", 135.080, 25.160], ["M9", 135.080, 27.160], ["M9", 135.080, 29.160], ["M9", 135.080, 31.160],
  ["M9", 135.080, 79.000], ["M9", 135.080, 81.000], ["M9", 135.080, 83.000], ["M9", 135.080, 85.000], ["M9", 135.080, 87.000], ["M9", 135.080, 89.000],
  ["M9", 135.080, 91.000], ["M9", 135.080, 93.000], ["M9", 135.080, 95.000], ["M9", 135.080, 150.280], ["M9", 135.080, 152.280], ["M9", 135.080, 154.280],
  ["M9", 135.080, 156.280], ["M9", 135.080, 158.280], ["M9", 135.080, 160.280], ["M9", 135.080, 162.280], ["M9", 135.080, 164.280], ["M9", 135.080, 166.280],
  ["M9", 135.080, 221.560], ["M9", 135.080, 223.560], ["M9", 135.080, 225.560], ["M9", 135.080, 227.560], ["M9", 135.080, 229.560], ["M9", 135.080, 231.560],
  ["M9", 135.080, 233.560], ["M9", 135.080, 235.560], ["M9", 135.080, 237.560], ["M9", 135.080, 292.840], ["M9", 135.080, 294.840], ["M9", 135.080, 296.840],
  ["M9", 135.080, 298.840], ["M9", 135.080, 300.840], ["M9", 135.080, 302.840], ["M9", 135.080, 304.840], ["M9", 135.080, 306.840], ["M9", 135.080, 308.840],
  ["M9", 151.080, 43.360], ["M9", 151.080, 45.360], ["M9", 151.080, 47.360], ["M9", 151.080, 49.360], ["M9", 151.080, 51.360], ["M9", 151.080, 53.360],
  ["M9", 151.080, 55.360], ["M9", 151.080, 57.360], ["M9", 151.080, 59.360], ["M9", 151.080, 114.640], ["M9", 151.080, 116.640], ["M9", 151.080, 118.640],
  ["M9", 151.080, 120.640], ["M9", 151.080, 122.640], ["M9", 151.080, 124.640], ["M9", 151.080, 126.640], ["M9", 151.080, 128.640], ["M9", 151.080, 130.640],
  ["M9", 151.080, 185.920], ["M9", 151.080, 187.920], ["M9", 151.080, 189.920], ["M9", 151.080, 191.920], ["M9", 151.080, 193.920], ["M9", 151.080, 195.920],
  ["M9", 151.080, 197.920], ["M9", 151.080, 199.920], ["M9", 151.080, 201.920], ["M9", 151.080, 257.200], ["M9", 151.080, 259.200], ["M9", 151.080, 261.200],
  ["M9", 151.080, 263.200], ["M9", 151.080, 265.200], ["M9", 151.080, 267.200], ["M9", 151.080, 269.200], ["M9", 151.080, 271.200], ["M9", 151.080, 273.200],
  ["M9", 159.080, 43.360], ["M9", 159.080, 45.360], ["M9", 159.080, 47.360], ["M9", 159.080, 49.360], ["M9", 159.080, 51.360], ["M9", 159.080, 53.360],
  ["M9", 159.080, 55.360], ["M9", 159.080, 57.360], ["M9", 159.080, 59.360], ["M9", 159.080, 114.640], ["M9", 159.080, 116.640], ["M9", 159.080, 118.640],
  ["M9", 159.080, 120.640], ["M9", 159.080, 122.640], ["M9", 159.080, 124.640], ["M9", 159.080, 126.640], ["M9", 159.080, 128.640], ["M9", 159.080, 130.640],
  ["M9", 159.080, 185.920], ["M9", 159.080, 187.920], ["M9", 159.080, 189.920], ["M9", 159.080, 191.920], ["M9", 159.080, 193.920], ["M9", 159.080, 195.920],
  ["M9", 159.080, 197.920], ["M9", 159.080, 199.920], ["M9", 159.080, 201.920], ["M9", 159.080, 257.200], ["M9", 159.080, 259.200], ["M9", 159.080, 261.200],
  ["M9", 159.080, 263.200], ["M9", 159.080, 265.200], ["M9", 159.080, 267.200], ["M9", 159.080, 269.200], ["M9", 159.080, 271.200], ["M9", 159.080, 273.200],
]
sources.VSS = [
  ["M9", 11.080, 43.360], ["M9", 11.080, 45.360], ["M9", 11.080, 47.360], ["M9", 11.080, 49.360], ["M9", 11.080, 51.360], ["M9", 11.080, 53.360],
  ["M9", 11.080, 55.360], ["M9", 11.080, 57.360], ["M9", 11.080, 59.360], ["M9", 11.080, 114.640], ["M9", 11.080, 116.640], ["M9", 11.080, 118.640],
  ["M9", 11.080, 120.640], ["M9", 11.080, 122.640], ["M9", 11.080, 124.640], ["M9", 11.080, 126.640], ["M9", 11.080, 128.640], ["M9", 11.080, 130.640],
  ["M9", 11.080, 185.920], ["M9", 11.080, 187.920], ["M9", 11.080, 189.920], ["M9", 11.080, 191.920], ["M9", 11.080, 193.920], ["M9", 11.080, 195.920],
  ["M9", 11.080, 197.920], ["M9", 11.080, 199.920], ["M9", 11.080, 201.920], ["M9", 11.080, 257.200], ["M9", 11.080, 259.200], ["M9", 11.080, 261.200],
  ["M9", 11.080, 263.200], ["M9", 11.080, 265.200], ["M9", 11.080, 267.200], ["M9", 11.080, 269.200], ["M9", 11.080, 271.200], ["M9", 11.080, 273.200],
  ["M9", 19.080, 43.360], ["M9", 19.080, 45.360], ["M9", 19.080, 47.360], ["M9", 19.080, 49.360], ["M9", 19.080, 51.360], ["M9", 19.080, 53.360],
  ["M9", 19.080, 55.360], ["M9", 19.080, 57.360], ["M9", 19.080, 59.360], ["M9", 19.080, 114.640], ["M9", 19.080, 116.640], ["M9", 19.080, 118.640],
  ["M9", 19.080, 120.640], ["M9", 19.080, 122.640], ["M9", 19.080, 124.640], ["M9", 19.080, 126.640], ["M9", 19.080, 128.640], ["M9", 19.080, 130.640],
  ["M9", 19.080, 185.920], ["M9", 19.080, 187.920], ["M9", 19.080, 189.920], ["M9", 19.080, 191.920], ["M9", 19.080, 193.920], ["M9", 19.080, 195.920],
  ["M9", 19.080, 197.920], ["M9", 19.080, 199.920], ["M9", 19.080, 201.920], ["M9", 19.080, 257.200], ["M9", 19.080, 259.200], ["M9", 19.080, 261.200],
  ["M9", 19.080, 263.200], ["M9", 19.080, 265.200], ["M9", 19.080, 267.200], ["M9", 19.080, 269.200], ["M9", 19.080, 271.200], ["M9", 19.080, 273.200],
  ["M9", 27.080, 15.160], ["M9", 27.080, 17.160], ["M9", 27.080, 19.160], ["M9", 27.080, 21.160], ["M9", 27.080, 23.160], ["M9", 27.080, 25.160],
  ["M9", 27.080, 27.160], ["M9", 27.080, 29.160], ["M9", 27.080, 31.160], ["M9", 27.080, 79.000], ["M9", 27.080, 81.000], ["M9", 27.080, 83.000],
  ["M9", 27.080, 85.000], ["M9", 27.080, 87.000], ["M9", 27.080, 89.000], ["M9", 27.080, 91.000], ["M9", 27.080, 93.000], ["M9", 27.080, 95.000],
  ["M9", 27.080, 150.280], ["M9", 27.080, 152.280], ["M9", 27.080, 154.280], ["M9", 27.080, 156.280], ["M9", 27.080, 158.280], ["M9", 27.080, 160.280],
  ["M9", 27.080, 162.280], ["M9", 27.080, 164.280], ["M9", 27.080, 166.280], ["M9", 27.080, 221.560], ["M9", 27.080, 223.560], ["M9", 27.080, 225.560],
  ["M9", 27.080, 227.560], ["M9", 27.080, 229.560], ["M9", 27.080, 231.560], ["M9", 27.080, 233.560], ["M9", 27.080, 235.560], ["M9", 27.080, 237.560],
  ["M9", 27.080, 292.840], ["M9", 27.080, 294.840], ["M9", 27.080, 296.840], ["M9", 27.080, 298.840], ["M9", 27.080, 300.840], ["M9", 27.080, 302.840],
  ["M9", 27.080, 304.840], ["M9", 27.080, 306.840], ["M9", 27.080, 308.840], ["M9", 35.080, 15.160], ["M9", 35.080, 17.160], ["M9", 35.080, 19.160],
  ["M9", 35.080, 21.160], ["M9", 35.080, 23.160], ["M9", 35.080, 25.160], ["M9", 35.080, 27.160], ["M9", 35.080, 29.160], ["M9", 35.080, 31.160],
  ["M9", 35.080, 79.000], ["M9", 35.080, 81.000], ["M9", 35.080, 83.000], ["M9", 35.080, 85.000], ["M9", 35.080, 87.000], ["M9", 35.080, 89.000],
  ["M9", 35.080, 91.000], ["M9", 35.080, 93.000], ["M9", 35.080, 95.000], ["M9", 35.080, 150.280], ["M9", 35.080, 152.280], ["M9", 35.080, 154.280],
  ["M9", 35.080, 156.280], ["M9", 35.080, 158.280], ["M9", 35.080, 160.280], ["M9", 35.080, 162.280], ["M9", 35.080, 164.280], ["M9", 35.080, 166.280],
  ["M9", 35.080, 221.560], ["M9", 35.080, 223.560], ["M9", 35.080, 225.560], ["M9", 35.080, 227.560], ["M9", 35.080, 229.560], ["M9", 35.080, 231.560],
  ["M9", 35.080, 233.560], ["M9", 35.080, 235.560], ["M9", 35.080, 237.560], ["M9", 35.080, 292.840], ["M9", 35.080, 294.840], ["M9", 35.080, 296.840],
  ["M9", 35.080, 298.840], ["M9", 35.080, 300.840], ["M9", 35.080, 302.840], ["M9", 35.080, 304.840], ["M9", 35.080, 306.840], ["M9", 35.080, 308.840],
  ["M9", 51.080, 43.360], ["M9", 51.080, 45.360], ["M9", 51.080, 47.360], ["M9", 51.080, 49.360], ["M9", 51.080, 51.360], ["M9", 51.080, 53.360],
  ["M9", 51.080, 55.360], ["M9", 51.080, 57.360], ["M9", 51.080, 59.360], ["M9", 51.080, 114.640], ["M9", 51.080, 116.640], ["M9", 51.080, 118.640],
  ["M9", 51.080, 120.640], ["M9", 51.080, 122.640], ["M9", 51.080, 124.640], ["M9", 51.080, 126.640], ["M9", 51.080, 128.640], ["M9", 51.080, 130.640],
  ["M9", 51.080, 185.920], ["M9", 51.080, 187.920], ["M9", 51.080, 189.920], ["M9", 51.080, 191.920], ["M9", 51.080, 193.920], ["M9", 51.080, 195.920],
  ["M9", 51.080, 197.920], ["M9", 51.080, 199.920], ["M9", 51.080, 201.920], ["M9", 51.080, 257.200], ["M9", 51.080, 259.200], ["M9", 51.080, 261.200],
  ["M9", 51.080, 263.200], ["M9", 51.080, 265.200], ["M9", 51.080, 267.200], ["M9", 51.080, 269.200], ["M9", 51.080, 271.200], ["M9", 51.080, 273.200],
  ["M9", 59.080, 43.360], ["M9", 59.080, 45.360], ["M9", 59.080, 47.360], ["M9", 59.080, 49.360], ["M9", 59.080, 51.360], ["M9", 59.080, 53.360],
  ["M9", 59.080, 55.360], ["M9", 59.080, 57.360], ["M9", 59.080, 59.360], ["M9", 59.080, 114.640], ["M9", 59.080, 116.640], ["M9", 59.080, 118.640],
  ["M9", 59.080, 120.640], ["M9", 59.080, 122.640], ["M9", 59.080, 124.640], ["M9", 59.080, 126.640], ["M9", 59.080, 128.640], ["M9", 59.080, 130.640],
  ["M9", 59.080, 185.920], ["M9", 59.080, 187.920], ["M9", 59.080, 189.920], ["M9", 59.080, 191.920], ["M9", 59.080, 193.920], ["M9", 59.080, 195.920],
  ["M9", 59.080, 197.920], ["M9", 59.080, 199.920], ["M9", 59.080, 201.920], ["M9", 59.080, 257.200], ["M9", 59.080, 259.200], ["M9", 59.080, 261.200],
  ["M9", 59.080, 263.200], ["M9", 59.080, 265.200], ["M9", 59.080, 267.200], ["M9", 59.080, 269.200], ["M9", 59.080, 271.200], ["M9", 59.080, 273.200],
  ["M9", 67.080, 15.160], ["M9", 67.080, 17.160], ["M9", 67.080, 19.160], ["M9", 67.080, 21.160], ["M9", 67.080, 23.160], ["M9", 67.080, 25.160],
  ["M9", 67.080, 27.160], ["M9", 67.080, 29.160], ["M9", 67.080, 31.160], ["M9", 67.080, 79.000], ["M9", 67.080, 81.000], ["M9", 67.080, 83.000],
  ["M9", 67.080, 85.000], ["M9", 67.080, 87.000], ["M9", 67.080, 89.000], ["M9", 67.080, 91.000], ["M9", 67.080, 93.000], ["M9", 67.080, 95.000],
  ["M9", 67.080, 150.280], ["M9", 67.080, 152.280], ["M9", 67.080, 154.280], ["M9", 67.080, 156.280], ["M9", 67.080, 158.280], ["M9", 67.080, 160.280],
  ["M9", 67.080, 162.280], ["M9", 67.080, 164.280], ["M9", 67.080, 166.280], ["M9", 67.080, 221.560], ["M9", 67.080, 223.560], ["M9", 67.080, 225.560],
  ["M9", 67.080, 227.560], ["M9", 67.080, 229.560], ["M9", 67.080, 231.560], ["M9", 67.080, 233.560], ["M9", 67.080, 235.560], ["M9", 67.080, 237.560],
  ["M9", 67.080, 292.840], ["M9", 67.080, 294.840], ["M9", 67.080, 296.840], ["M9", 67.080, 298.840], ["M9", 67.080, 300.840], ["M9", 67.080, 302.840],
  ["M9", 67.080, 304.840], ["M9", 67.080, 306.840], ["M9", 67.080, 308.840], ["M9", 75.080, 15.160], ["M9", 75.080, 17.160], ["M9", 75.080, 19.160],
  ["M9", 75.080, 21.160], ["M9", 75.080, 23.160], ["M9", 75.080, 25.160], ["M9", 75.080, 27.160], ["M9", 75.080, 29.160], ["M9", 75.080, 31.160],
  ["M9", 75.080, 79.000], ["M9", 75.080, 81.000], ["M9", 75.080, 83.000], ["M9", 75.080, 85.000], ["M9", 75.080, 87.000], ["M9", 75.080, 89.000],
  ["M9", 75.080, 91.000], ["M9", 75.080, 93.000], ["M9", 75.080, 95.000], ["M9", 75.080, 150.280], ["M9", 75.080, 152.280], ["M9", 75.080, 154.280],
  ["M9", 75.080, 156.280], ["M9", 75.080, 158.280], ["M9", 75.080, 160.280], ["M9", 75.080, 162.280], ["M9", 75.080, 164.280], ["M9", 75.080, 166.280],
  ["M9", 75.080, 221.560], ["M9", 75.080, 223.560], ["M9", 75.080, 225.560], ["M9", 75.080, 227.560], ["M9", 75.080, 229.560], ["M9", 75.080, 231.560],
  ["M9", 75.080, 233.560], ["M9", 75.080, 235.560], ["M9", 75.080, 237.560], ["M9", 75.080, 292.840], ["M9", 75.080, 294.840], ["M9", 75.080, 296.840],
  ["M9", 75.080, 298.840], ["M9", 75.080, 300.840], ["M9", 75.080, 302.840], ["M9", 75.080, 304.840], ["M9", 75.080, 306.840], ["M9", 75.080, 308.840],
  ["M9", 91.080, 43.360], ["M9", 91.080, 45.360], ["M9", 91.080, 47.360], ["M9", 91.080, 49.360], ["M9", 91.080, 51.360], ["M9", 91.080, 53.360],
  ["M9", 91.080, 55.360], ["M9", 91.080, 57.360], ["M9", 91.080, 59.360], ["M9", 91.080, 114.640], ["M9", 91.080, 116.640], ["M9", 91.080, 118.640],
  ["M9", 91.080, 120.640], ["M9", 91.080, 122.640], ["M9", 91.080, 124.640], ["M9", 91.080, 126.640], ["M9", 91.080, 128.640], ["M9", 91.080, 130.640],
  ["M9", 91.080, 185.920], ["M9", 91.080, 187.920], ["M9", 91.080, 189.920], ["M9", 91.080, 191.920], ["M9", 91.080, 193.920], ["M9", 91.080, 195.920],
  ["M9", 91.080, 197.920], ["M9", 91.080, 199.920], ["M9", 91.080, 201.920], ["M9", 91.080, 257.200], ["M9", 91.080, 259.200], ["M9", 91.080, 261.200],
  ["M9", 91.080, 263.200], ["M9", 91.080, 265.200], ["M9", 91.080, 267.200], ["M9", 91.080, 269.200], ["M9", 91.080, 271.200], ["M9", 91.080, 273.200],
  ["M9", 99.080, 43.360], ["M9", 99.080, 45.360], ["M9", 99.080, 47.360], ["M9", 99.080, 49.360], ["M9", 99.080, 51.360], ["M9", 99.080, 53.360],
  ["M9", 99.080, 55.360], ["M9", 99.080, 57.360], ["M9", 99.080, 59.360], ["M9", 99.080, 114.640], ["M9", 99.080, 116.640], ["M9", 99.080, 118.640],
  ["M9", 99.080, 120.640], ["M9", 99.080, 122.640], ["M9", 99.080, 124.640], ["M9", 99.080, 126.640], ["M9", 99.080, 128.640], ["M9", 99.080, 130.640],
  ["M9", 99.080, 185.920], ["M9", 99.080, 187.920], ["M9", 99.080, 189.920], ["M9", 99.080, 191.920], ["M9", 99.080, 193.920], ["M9", 99.080, 195.920],
  ["M9", 99.080, 197.920], ["M9", 99.080, 199.920], ["M9", 99.080, 201.920], ["M9", 99.080, 257.200], ["M9", 99.080, 259.200], ["M9", 99.080, 261.200],
  ["M9", 99.080, 263.200], ["M9", 99.080, 265.200], ["M9", 99.080, 267.200], ["M9", 99.080, 269.200], ["M9", 99.080, 271.200], ["M9", 99.080, 273.200],
  ["M9", 107.080, 15.160], ["M9", 107.080, 17.160], ["M9", 107.080, 19.160], ["M9", 107.080, 21.160], ["M9", 107.080, 23.160], ["M9", 107.080, 25.160],
  ["M9", 107.080, 27.160], ["M9", 107.080, 29.160], ["M9", 107.080, 31.160], ["M9", 107.080, 79.000], ["M9", 107.080, 81.000], ["M9", 107.080, 83.000],
  ["M9", 107.080, 85.000], ["M9", 107.080, 87.000], ["M9", 107.080, 89.000], ["M9", 107.080, 91.000], ["M9", 107.080, 93.000], ["M9", 107.080, 95.000],
  ["M9", 107.080, 150.280], ["M9", 107.080, 152.280], ["M9", 107.080, 154.280], ["M9", 107.080, 156.280], ["M9", 107.080, 158.280], ["M9", 107.080, 160.280],
  ["M9", 107.080, 162.280], ["M9", 107.080, 164.280], ["M9", 107.080, 166.280], ["M9", 107.080, 221.560], ["M9", 107.080, 223.560], ["M9", 107.080, 225.560],
  ["M9", 107.080, 227.560], ["M9", 107.080, 229.560], ["M9", 107.080, 231.560], ["M9", 107.080, 233.560], ["M9", 107.080, 235.560], ["M9", 107.080, 237.560],
  ["M9", 107.080, 292.840], ["M9", 107.080, 294.840], ["M9", 107.080, 296.840], ["M9", 107.080, 298.840], ["M9", 107.080, 300.840], ["M9", 107.080, 302.840],
  ["M9", 107.080, 304.840], ["M9", 107.080, 306.840], ["M9", 107.080, 308.840], ["M9", 115.080, 15.160], ["M9", 115.080, 17.160], ["M9", 115.080, 19.160],
  ["M9", 115.080, 21.160], ["M9", 115.080, 23.160], ["M9", 115.080, 25.160], ["M9", 115.080, 27.160], ["M9", 115.080, 29.160], ["M9", 115.080, 31.160],
  ["M9", 115.080, 79.000], ["M9", 115.080, 81.000], ["M9", 115.080, 83.000], ["M9", 115.080, 85.000], ["M9", 115.080, 87.000], ["M9", 115.080, 89.000],
  ["M9", 115.080, 91.000], ["M9", 115.080, 93.000], ["M9", 115.080, 95.000], ["M9", 115.080, 150.280], ["M9", 115.080, 152.280], ["M9", 115.080, 154.280],
  ["M9", 115.080, 156.280], ["M9", 115.080, 158.280], ["M9", 115.080, 160.280], ["M9", 115.080, 162.280], ["M9", 115.080, 164.280], ["M9", 115.080, 166.280],
  ["M9", 115.080, 221.560], ["M9", 115.080, 223.560], ["M9", 115.080, 225.560], ["M9", 115.080, 227.560], ["M9", 115.080, 229.560], ["M9", 115.080, 231.560],
  ["M9", 115.080, 233.560], ["M9", 115.080, 235.560], ["M9", 115.080, 237.560], ["M9", 115.080, 292.840], ["M9", 115.080, 294.840], ["M9", 115.080, 296.840],
  ["M9", 115.080, 298.840], ["M9", 115.080, 300.840], ["M9", 115.080, 302.840], ["M9", 115.080, 304.840], ["M9", 115.080, 306.840], ["M9", 115.080, 308.840],
  ["M9", 131.080, 43.360], ["M9", 131.080, 45.360], ["M9", 131.080, 47.360], ["M9", 131.080, 49.360], ["M9", 131.080, 51.360], ["M9", 131.080, 53.360],
  ["M9", 131.080, 55.360], ["M9", 131.080, 57.360], ["M9", 131.080, 59.360], ["M9", 131.080, 114.640], ["M9", 131.080, 116.640], ["M9", 131.080, 118.640],
  ["M9", 131.080, 120.640], ["M9", 131.080, 122.640], ["M9", 131.080, 124.640], ["M9", 131.080, 126.640], ["M9", 131.080, 128.640], ["M9", 131.080, 130.640],
  ["M9", 131.080, 185.920], ["M9", 131.080, 187.920], ["M9", 131.080, 189.920], ["M9", 131.080, 191.920], ["M9", 131.080, 193.920], ["M9", 131.080, 195.920],
  ["M9", 131.080, 197.920], ["M9", 131.080, 199.920], ["M9", 131.080, 201.920], ["M9", 131.080, 257.200], ["M9", 131.080, 259.200], ["M9", 131.080, 261.200],
  ["M9", 131.080, 263.200], ["M9", 131.080, 265.200], ["M9", 131.080, 267.200], ["M9", 131.080, 269.200], ["M9", 131.080, 271.200], ["M9", 131.080, 273.200],
  ["M9", 139.080, 43.360], ["M9", 139.080, 45.360], ["M9", 139.080, 47.360], ["M9", 139.080, 49.360], ["M9", 139.080, 51.360], ["M9", 139.080, 53.360],
  ["M9", 139.080, 55.360], ["M9", 139.080, 57.360], ["M9", 139.080, 59.360], ["M9", 139.080, 114.640], ["M9", 139.080, 116.640], ["M9", 139.080, 118.640],
  ["M9", 139.080, 120.640], ["M9", 139.080, 122.640], ["M9", 139.080, 124.640], ["M9", 139.080, 126.640], ["M9", 139.080, 128.640], ["M9", 139.080, 130.640],
  ["M9", 139.080, 185.920], ["M9", 139.080, 187.920], ["M9", 139.080, 189.920], ["M9", 139.080, 191.920], ["M9", 139.080, 193.920], ["M9", 139.080, 195.920],
  ["M9", 139.080, 197.920], ["M9", 139.080, 199.920], ["M9", 139.080, 201.920], ["M9", 139.080, 257.200], ["M9", 139.080, 259.200], ["M9", 139.080, 261.200],
  ["M9", 139.080, 263.200], ["M9", 139.080, 265.200], ["M9", 139.080, 267.200], ["M9", 139.080, 269.200], ["M9", 139.080, 271.200], ["M9", 139.080, 273.200],
  ["M9", 147.080, 15.160], ["M9", 147.080, 17.160], ["M9", 147.080, 19.160], ["M9", 147.080, 21.160], ["M9", 147.080, 23.160], ["M9", 147.080, 25.160],
  ["M9", 147.080, 27.160], ["M9", 147.080, 29.160], ["M9", 147.080, 31.160], ["M9", 147.080, 79.000], ["M9", 147.080, 81.000], ["M9", 147.080, 83.000],
  ["M9", 147.080, 85.000], ["M9", 147.080, 87.000], ["M9", 147.080, 89.000], ["M9", 147.080, 91.000], ["M9", 147.080, 93.000], ["M9", 147.080, 95.000],
  ["M9", 147.080, 150.280], ["M9", 147.080, 152.280], ["M9", 147.080, 154.280], ["M9", 147.080, 156.280], ["M9", 147.080, 158.280], ["M9", 147.080, 160.280],
  ["M9", 147.080, 162.280], ["M9", 147.080, 164.280], ["M9", 147.080, 166.280], ["M9", 147.080, 221.560], ["M9", 147.080, 223.560], ["M9", 147.080, 225.560],
  ["M9", 147.080, 227.560], ["M9", 147.080, 229.560], ["M9", 147.080, 231.560], ["M9", 147.080, 233.560], ["M9", 147.080, 235.560], ["M9", 147.080, 237.560],
  ["M9", 147.080, 292.840], ["M9", 147.080, 294.840], ["M9", 147.080, 296.840], ["M9", 147.080, 298.840], ["M9", 147.080, 300.840], ["M9", 147.080, 302.840],
  ["M9", 147.080, 304.840], ["M9", 147.080, 306.840], ["M9", 147.080, 308.840], ["M9", 155.080, 15.160], ["M9", 155.080, 17.160], ["M9", 155.080, 19.160],
  ["M9", 155.080, 21.160], ["M9", 155.080, 23.160], ["M9", 155.080, 25.160], ["M9", 155.080, 27.160], ["M9", 155.080, 29.160], ["M9", 155.080, 31.160],
  ["M9", 155.080, 79.000], ["M9", 155.080, 81.000], ["M9", 155.080, 83.000], ["M9", 155.080, 85.000], ["M9", 155.080, 87.000], ["M9", 155.080, 89.000],
  ["M9", 155.080, 91.000], ["M9", 155.080, 93.000], ["M9", 155.080, 95.000], ["M9", 155.080, 150.280], ["M9", 155.080, 152.280], ["M9", 155.080, 154.280],
  ["M9", 155.080, 156.280], ["M9", 155.080, 158.280], ["M9", 155.080, 160.280], ["M9", 155.080, 162.280], ["M9", 155.080, 164.280], ["M9", 155.080, 166.280],
  ["M9", 155.080, 221.560], ["M9", 155.080, 223.560], ["M9", 155.080, 225.560], ["M9", 155.080, 227.560], ["M9", 155.080, 229.560], ["M9", 155.080, 231.560],
  ["M9", 155.080, 233.560], ["M9", 155.080, 235.560], ["M9", 155.080, 237.560], ["M9", 155.080, 292.840], ["M9", 155.080, 294.840], ["M9", 155.080, 296.840],
  ["M9", 155.080, 298.840], ["M9", 155.080, 300.840], ["M9", 155.080, 302.840], ["M9", 155.080, 304.840], ["M9", 155.080, 306.840], ["M9", 155.080, 308.840],
]
