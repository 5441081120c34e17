# Motion estimator clock-domain crossings of the reset-crossing revisions

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_cfg_live.stages"]
modes = ["func"]
reason = "the ring node's byte path is released at the first cfg_clk edge after cfg_rst_n rises, so that a packet whose header comes at that edge is handled, through a reset synchronizer of one stage. Its output has the rest of the 5 ns cycle, less the ring node's logic, to settle before the next register, where a two-stage synchronizer would release the byte path an edge late."

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain's reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.pending_level", "u_cfg_reset.stages", "u_cfg_sync.acknowledge", "u_cfg_sync.configured", "u_seq.picture_active",
  "u_cur_store.cur_error", "u_motion.col_error", "u_motion.fin_error", "u_window.ref_error",
  "u_cfg_sync.blocks_gray"]
reason = "the commit request, the pending flag, the configuration side's synchronized reset and the acknowledge, busy, configured and the four protocol error flags are single-bit levels, and the block counter crosses in Gray code. Each bit enters its own two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.width", "u_regs.height", "u_regs.lambda", "u_regs.merge", "u_regs.merge_only", "u_regs.refs",
  "u_regs.skip_threshold", "u_regs.spatial_scale", "u_regs.col_target", "u_regs.col_ref0"]
to = ["u_cfg_sync.width", "u_cfg_sync.height", "u_cfg_sync.lambda", "u_cfg_sync.merge_count",
  "u_cfg_sync.merge_only", "u_cfg_sync.reference_count", "u_cfg_sync.target_ref", "u_cfg_sync.skip_threshold",
  "u_cfg_sync.spatial_scale", "u_cfg_sync.col_target", "u_cfg_sync.col_ref0"]
reason = "the shadow set is held still from the commit request until the acknowledge has fallen, and the active set loads it only under the synchronized request"
