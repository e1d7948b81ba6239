include = "signoff/chough_ctx.limits.toml"
design = "design.json"

# the layout checks read the final database unless -D odb=... names another
[vars]
odb = "build/final/chough_ctx.odb"

[files]
synth = "build/synth/chough_ctx.synth.v"
odb = "$odb"
gds = "build/final/chough_ctx.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/chough_ctx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/chough_ctx.shift.sdc"]

# seven-layer stack from make kit
[platform]
lef = [
  "build/kit/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# SRAM macros, with the kit's views and the project's own models
[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in functional use"

# header bits outside the interface's fields
[[allow]]
what = "constant_output"
names = [
  "fab_req_hdr[1]", "fab_req_hdr[85]", "fab_req_hdr[86]", "fab_req_hdr[87]",
  "fab_req_hdr[88]", "fab_req_hdr[89]", "fab_req_hdr[90]", "fab_req_hdr[91]",
  "fab_req_hdr[92]", "fab_req_hdr[93]", "fab_req_hdr[94]", "fab_req_hdr[95]",
  "fab_req_hdr[96]", "fab_req_hdr[97]", "fab_req_hdr[98]", "fab_req_hdr[99]",
  "fab_req_hdr[100]", "fab_req_hdr[101]", "fab_req_hdr[102]",
  "fab_req_hdr[103]", "fab_req_hdr[104]", "fab_req_hdr[105]",
  "fab_req_hdr[106]", "fab_req_hdr[107]", "fab_req_hdr[108]",
  "fab_req_hdr[109]", "fab_req_hdr[110]", "fab_req_hdr[111]",
  "fab_req_hdr[112]", "fab_req_hdr[113]", "fab_req_hdr[114]",
  "fab_req_hdr[115]", "fab_req_hdr[116]", "fab_req_hdr[117]",
  "fab_req_hdr[118]", "fab_req_hdr[119]", "fab_req_hdr[120]",
  "fab_req_hdr[121]", "fab_req_hdr[122]", "fab_req_hdr[123]",
  "fab_req_hdr[124]", "fab_req_hdr[125]", "fab_req_hdr[126]",
  "fab_req_hdr[127]",
]
reason = "fabric request header bits 127:85 carry no field and are driven low, and opcode bit 1 is low because only reads and writes go to the fabric (Interface, section Header formats)"

[[allow]]
what = "unread_input"
names = [
  "fab_rsp_hdr[30]", "fab_rsp_hdr[31]", "fab_rsp_hdr[32]", "fab_rsp_hdr[33]",
  "fab_rsp_hdr[34]", "fab_rsp_hdr[35]", "fab_rsp_hdr[36]", "fab_rsp_hdr[37]",
  "fab_rsp_hdr[38]", "fab_rsp_hdr[39]", "fab_rsp_hdr[40]", "fab_rsp_hdr[41]",
  "fab_rsp_hdr[42]", "fab_rsp_hdr[43]", "fab_rsp_hdr[44]", "fab_rsp_hdr[45]",
  "fab_rsp_hdr[46]", "fab_rsp_hdr[47]", "fab_rsp_hdr[48]", "fab_rsp_hdr[49]",
  "fab_rsp_hdr[50]", "fab_rsp_hdr[51]", "fab_rsp_hdr[52]", "fab_rsp_hdr[53]",
  "fab_rsp_hdr[54]", "fab_rsp_hdr[55]", "fab_rsp_hdr[56]", "fab_rsp_hdr[57]",
  "fab_rsp_hdr[58]", "fab_rsp_hdr[59]", "fab_rsp_hdr[60]", "fab_rsp_hdr[61]",
  "fab_rsp_hdr[62]", "fab_rsp_hdr[63]",
]
reason = "fabric response header bits 63:30 carry no field and are ignored (Interface, section Header formats)"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_ingress.hdr_write_gray[*]_reg",
  "u_ingress.dat_write_gray[*]_reg",
  "u_ingress.hdr_read_gray[*]_reg",
  "u_ingress.dat_read_gray[*]_reg",
  "u_response_return.hdr_write_gray[*]_reg",
  "u_response_return.dat_write_gray[*]_reg",
  "u_response_return.hdr_read_gray[*]_reg",
  "u_response_return.dat_read_gray[*]_reg",
]
reason = "FIFO pointers in Gray code, which move at most one step a cycle, each bit through a ctx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.hdr_discard_reg", "u_ingress.dat_discard_reg", "fab_up_reg"]
reason = "level status bits (ingress reader discarding, fabric side up) through a ctx_sync"

# FIFO words cross inside the two-clock fakeregfile_64x64 macros, written on
# one clock and read on the other. The check cannot see into a macro, and an
# entry for them matches no crossing, so they are left to the bench.

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset_ctrl.u_fab_reset.meta_n_reg", "u_reset_ctrl.u_host_fab_reset.meta_n_reg"]
reason = "the port reset is sampled as data by a ctx_reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_reset_ctrl.u_host_reset.meta_n_reg", "u_reset_ctrl.u_fab_host_reset.meta_n_reg"]
reason = "the port reset is sampled as data by a ctx_reset_sync in each clock domain"

# M7 feed points of the redistribution layer, as written by the floorplan stage
# (flow/pdn.tcl) to build/floorplan/power_sources.toml for this outline
# hand-off views of release 1.0, written by make final (the feed-point list
# comes after sign-off and is not compared)
[[rebuilt]]
committed = "views/chough_ctx.lef"
built = "build/final/chough_ctx.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/final/*.lib"

[[rebuilt]]
committed = "views/chough_ctx.func.sdc"
built = "build/final/chough_ctx.func.sdc"

[[rebuilt]]
committed = "views/chough_ctx.shift.sdc"
built = "build/final/chough_ctx.shift.sdc"

[power]
sources.VDD = [
  ["M7", 4.750, 24.500],
  ["M7", 4.750, 64.500],
  ["M7", 4.750, 104.500],
  ["M7", 4.750, 144.500],
  ["M7", 4.750, 184.500],
  ["M7", 44.750, 24.500],
  ["M7", 44.750, 64.500],
  ["M7", 44.750, 104.500],
  ["M7", 44.750, 144.500],
  ["M7", 44.750, 184.500],
  ["M7", 84.750, 24.500],
  ["M7", 84.750, 64.500],
  ["M7", 84.750, 104.500],
  ["M7", 84.750, 144.500],
  ["M7", 84.750, 184.500],
  ["M7", 124.750, 24.500],
  ["M7", 124.750, 64.500],
  ["M7", 124.750, 104.500],
  ["M7", 124.750, 144.500],
  ["M7", 124.750, 184.500],
  ["M7", 164.750, 24.500],
  ["M7", 164.750, 64.500],
  ["M7", 164.750, 104.500],
  ["M7", 164.750, 144.500],
  ["M7", 164.750, 184.500],
  ["M7", 204.750, 24.500],
  ["M7", 204.750, 64.500],
  ["M7", 204.750, 104.500],
  ["M7", 204.750, 144.500],
  ["M7", 204.750, 184.500],
  ["M7", 244.750, 24.500],
  ["M7", 244.750, 64.500],
  ["M7", 244.750, 104.500],
  ["M7", 244.750, 144.500],
  ["M7", 244.750, 184.500],
]
sources.VSS = [
  ["M7", 24.750, 4.500],
  ["M7", 24.750, 44.500],
  ["M7", 24.750, 84.500],
  ["M7", 24.750, 124.500],
  ["M7", 24.750, 164.500],
  ["M7", 64.750, 4.500],
  ["M7", 64.750, 44.500],
  ["M7", 64.750, 84.500],
  ["M7", 64.750, 124.500],
  ["M7", 64.750, 164.500],
  ["M7", 104.750, 4.500],
  ["M7", 104.750, 44.500],
  ["M7", 104.750, 84.500],
  ["M7", 104.750, 124.500],
  ["M7", 104.750, 164.500],
  ["M7", 144.750, 4.500],
  ["M7", 144.750, 44.500],
  ["M7", 144.750, 84.500],
  ["M7", 144.750, 124.500],
  ["M7", 144.750, 164.500],
  ["M7", 184.750, 4.500],
  ["M7", 184.750, 44.500],
  ["M7", 184.750, 84.500],
  ["M7", 184.750, 124.500],
  ["M7", 184.750, 164.500],
  ["M7", 224.750, 4.500],
  ["M7", 224.750, 44.500],
  ["M7", 224.750, 84.500],
  ["M7", 224.750, 124.500],
  ["M7", 224.750, 164.500],
  ["M7", 264.750, 4.500],
  ["M7", 264.750, 44.500],
  ["M7", 264.750, 84.500],
  ["M7", 264.750, 124.500],
  ["M7", 264.750, 164.500],
]
