# Motion estimator clock-domain crossings of every release and grade up to 1.8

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
