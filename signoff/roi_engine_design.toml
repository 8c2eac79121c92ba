[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/roi_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roi_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.frame_gray"]
to = ["g_lane[*].u_lane_rx.u_count_sync.stage1"]
gated_by = ["u_reset_ctrl.core_rst", "g_lane[*].u_lane_rx.u_ack_sync.stage2"]
reason = "Gray count of complete frames, which changes one bit at a time and is cleared by the core reset and the lane reset acknowledgement"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.release_gray"]
to = ["g_lane[*].u_lane_rx.u_release_sync.stage1"]
reason = "Gray release pointer, which steps by at most one word a core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.u_reset_sync.stage2"]
to = ["g_lane[*].u_lane_rx.u_ack_sync.stage1"]
reason = "lane reset state returned to the core as the reset acknowledgement level"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.lane_rst_req"]
to = ["g_lane[*].u_lane_rx.u_reset_sync.stage*"]
reason = "lane reset request, asserted asynchronously and released in step with the lane clock"

[[coverage.exclude]]
module = "reassembly"
text = ["if (copy_fill == 2'd1) begin"]
reason = "the list copy reads the ROI bank only while its two-word buffer is empty, or holds one word with no read in flight, so no word arrives while both places are full and the branch for a push and a pop at a fill of two is never taken"
