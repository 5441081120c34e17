# Motion estimator sign-off settings of every release and grade

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Power window of the workload run: full, idle or merge
# The idle and merge-only targets are shares of full load, so each window gets its own run
# (signoff run ... --only power -D window=idle). Each configuration's [vars] gives the window.
[power]
mode = "func"
workload = "test=workload,case=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain's reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_cfg_sync.acknowledge", "u_cfg_sync.configured", "u_seq.picture_active",
  "u_cur_store.cur_error", "u_motion.col_error", "u_motion.fin_error", "u_window.ref_error",
  "u_cfg_sync.blocks_gray"]
reason = "the commit request and acknowledge, busy, configured and the four protocol error flags are single-bit levels, and the block counter crosses in Gray code. Each bit enters its own two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.width", "u_regs.height", "u_regs.lambda", "u_regs.merge", "u_regs.merge_only", "u_regs.refs",
  "u_regs.skip_threshold", "u_regs.spatial_scale", "u_regs.col_target", "u_regs.col_ref0"]
to = ["u_cfg_sync.width", "u_cfg_sync.height", "u_cfg_sync.lambda", "u_cfg_sync.merge_count",
  "u_cfg_sync.merge_only", "u_cfg_sync.reference_count", "u_cfg_sync.target_ref", "u_cfg_sync.skip_threshold",
  "u_cfg_sync.spatial_scale", "u_cfg_sync.col_target", "u_cfg_sync.col_ref0"]
reason = "the shadow set is held still from the commit request until the acknowledge has fallen, and the active set loads it only under the synchronized request"

[[allow]]
what = "unread_input"
names = [
  "col_tdata[36]", "col_tdata[37]", "col_tdata[38]", "col_tdata[39]", "col_tdata[40]", "col_tdata[41]",
  "col_tdata[42]", "col_tdata[43]", "col_tdata[44]", "col_tdata[45]", "col_tdata[46]", "col_tdata[47]",
  "col_tdata[48]", "col_tdata[49]", "col_tdata[50]", "col_tdata[51]", "col_tdata[52]", "col_tdata[53]",
  "col_tdata[54]", "col_tdata[55]", "col_tdata[56]", "col_tdata[57]", "col_tdata[58]", "col_tdata[59]",
  "col_tdata[60]", "col_tdata[61]", "col_tdata[62]", "col_tdata[63]",
  "fin_tdata[35]", "fin_tdata[36]", "fin_tdata[37]", "fin_tdata[38]", "fin_tdata[39]", "fin_tdata[40]",
  "fin_tdata[41]", "fin_tdata[42]", "fin_tdata[43]", "fin_tdata[44]", "fin_tdata[45]", "fin_tdata[46]",
  "fin_tdata[47]", "fin_tdata[48]", "fin_tdata[49]", "fin_tdata[50]", "fin_tdata[51]", "fin_tdata[52]",
  "fin_tdata[53]", "fin_tdata[54]", "fin_tdata[55]", "fin_tdata[56]", "fin_tdata[57]", "fin_tdata[58]",
  "fin_tdata[59]", "fin_tdata[60]", "fin_tdata[61]", "fin_tdata[62]", "fin_tdata[63]",
]
reason = "the interface ignores bits 63:36 of a collocated entry and bits 63:35 of a write-back (interface description, sections Collocated motion and Final motion write-back)"

[[allow]]
what = "constant_output"
names = [
  "res_tdata[91]", "res_tdata[92]", "res_tdata[93]", "res_tdata[94]", "res_tdata[95]", "res_tdata[96]",
  "res_tdata[97]", "res_tdata[98]", "res_tdata[99]", "res_tdata[100]", "res_tdata[101]", "res_tdata[102]",
  "res_tdata[103]", "res_tdata[104]", "res_tdata[105]", "res_tdata[106]", "res_tdata[107]", "res_tdata[108]",
  "res_tdata[109]", "res_tdata[110]", "res_tdata[111]", "res_tdata[112]", "res_tdata[113]", "res_tdata[114]",
  "res_tdata[115]", "res_tdata[116]", "res_tdata[117]", "res_tdata[118]", "res_tdata[119]", "res_tdata[120]",
  "res_tdata[121]", "res_tdata[122]", "res_tdata[123]", "res_tdata[124]", "res_tdata[125]", "res_tdata[126]",
  "res_tdata[127]",
]
reason = "bits 127:91 of a result are zero (interface description, section Result)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
