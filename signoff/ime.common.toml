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
