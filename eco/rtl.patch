Release 1.1 RTL: a LANE_RESET bit cleared before the lane reset starts cancels it, the sorter queues up to six more unloaded frames ahead of the announced loaded frame, and lane reset marks are taken when an event opens.
diff --git a/rtl/hit_sorter.sv b/rtl/hit_sorter.sv
index 08b04bc..f0a045d 100644
--- a/rtl/hit_sorter.sv
+++ b/rtl/hit_sorter.sv
@@ -128,7 +128,22 @@ module hit_sorter (
   logic             next_truncated;
   logic             next_crc_ok;
 
-  // FRAME ANNOUNCED BEHIND IT
+  // UNLOADED FRAMES BEHIND IT
+  // Frames without a load, chosen behind an unloaded next frame so that the
+  // first loaded frame behind them can be announced at once. One event has
+  // eight sensors, so seven unloaded frames can stand ahead of a loaded one.
+  localparam int WAITING = 6;
+
+  logic [WAITING-1:0]       wait_valid;     // entry 0 is the oldest
+  logic [WAITING-1:0][1:0]  wait_lane;
+  logic [WAITING-1:0][2:0]  wait_sensor;
+  logic [WAITING-1:0]       wait_bank;
+  logic [WAITING-1:0][9:0]  wait_addr;
+  logic [WAITING-1:0][9:0]  wait_length;
+  logic [WAITING-1:0]       wait_truncated;
+  logic [WAITING-1:0]       wait_crc_ok;
+
+  // FRAME ANNOUNCED BEHIND THEM
   // Holds only a loaded frame behind an unloaded next frame.
   logic [1:0]       after_lane;
   logic [9:0]       after_addr;
@@ -170,9 +185,19 @@ module hit_sorter (
   // against the next event in turn, so that its first frame can be chosen in
   // the cycle it is activated.
   assign class_source  = taking ? fill_bank : turn;
+  logic wait_closing;
+
+  always_comb begin
+    wait_closing = 1'b0;
+    for (int entry = 0; entry < WAITING; entry++) begin
+      wait_closing = wait_closing | (wait_valid[entry] & (wait_bank[entry] == close_bank));
+    end
+  end
+
   assign close_now     = close_pending
                        & ~(read_valid & (read_bank == close_bank))
-                       & ~(next_valid & (next_bank == close_bank));
+                       & ~(next_valid & (next_bank == close_bank))
+                       & ~wait_closing;
   assign open_now      = fill_active & ~fill_open & (~close_pending | close_now);
   assign finish        = fill_active & fill_open & (all_done | timed_out);
   assign activate      = (~fill_active | finish) & bank_full[turn] & asm_ready[turn];
@@ -199,6 +224,7 @@ module hit_sorter (
   logic [1:0] taken;
   logic       commit;
   logic       fill_next;
+  logic       fill_wait;
   logic       fill_after;
   logic       discard;
   logic [3:0] take;
@@ -239,12 +265,18 @@ module hit_sorter (
   assign read_end     = read_valid & (read_last | space_apply);
   assign promote      = next_valid & (next_ready | ~next_load) & (~read_valid | read_end);
 
-  // A loaded frame is announced behind an unloaded one, so that its ROIs can
+  // A loaded frame is announced behind unloaded ones, so that its ROIs can
   // load while the frames in front are read.
-  assign fill_next  = ~next_valid | (promote & ~after_valid);
-  assign fill_after = next_valid & ~next_load & ~after_valid & ~promote & class_load[pick];
+  logic wait_pop;
+  logic wait_room;
 
-  assign commit  = taking & (fill_next | fill_after) & |candidate;
+  assign wait_pop   = promote & wait_valid[0];
+  assign wait_room  = wait_pop | ~wait_valid[WAITING-1];
+  assign fill_next  = ~next_valid | (promote & ~wait_valid[0] & ~after_valid);
+  assign fill_wait  = next_valid & ~next_load & ~after_valid & ~fill_next & ~class_load[pick] & wait_room;
+  assign fill_after = next_valid & ~next_load & ~after_valid & ~fill_next & class_load[pick];
+
+  assign commit  = taking & (fill_next | fill_wait | fill_after) & |candidate;
   assign discard = taking & ~commit & |reject;
   assign taken   = commit ? pick : reject_pick;
 
@@ -258,6 +290,21 @@ module hit_sorter (
   logic [3:0]      reading;
   logic [3:0]      fetch;
   logic [3:0][9:0] target;
+  logic [3:0]      waiting_lane;
+  logic [3:0][9:0] waiting_addr;    // oldest unloaded frame of the lane
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      waiting_lane[lane] = 1'b0;
+      waiting_addr[lane] = '0;
+      for (int entry = WAITING - 1; entry >= 0; entry--) begin
+        if (wait_valid[entry] & (wait_lane[entry] == lane[1:0])) begin
+          waiting_lane[lane] = 1'b1;
+          waiting_addr[lane] = wait_addr[entry];
+        end
+      end
+    end
+  end
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
@@ -267,13 +314,15 @@ module hit_sorter (
                       & (frames_ready[lane] != consumed[lane]);
       rd_en[lane]     = reading[lane] | fetch[lane];
       rd_addr[lane]   = reading[lane] ? read_addr[8:0] : head_addr[lane][8:0];
-      lane_idle[lane] = ~reading[lane] & ~(next_valid & (next_lane == lane[1:0]))
+      lane_idle[lane] = ~reading[lane] & ~(next_valid & (next_lane == lane[1:0])) & ~waiting_lane[lane]
                       & ~(after_valid & (after_lane == lane[1:0])) & ~head_pending[lane]
                       & ~head_arrive[lane];
       if (reading[lane]) begin
         target[lane] = read_addr;
       end else if (next_valid & (next_lane == lane[1:0])) begin
         target[lane] = next_addr;
+      end else if (waiting_lane[lane]) begin
+        target[lane] = waiting_addr[lane];
       end else if (after_valid & (after_lane == lane[1:0])) begin
         target[lane] = after_addr;
       end else begin
@@ -354,14 +403,14 @@ module hit_sorter (
   end
 
   // LANE RESET MARKS
-  // A held lane's sensors are closed only in an event that was filling while
-  // its LANE_RESET bit was set. A reset that waits for a frame boundary past
-  // the clearing of the bit and into the next event leaves that event's frames
-  // to arrive.
+  // A held lane's sensors are closed only in an event that has opened, and that
+  // was open at some time while the lane's LANE_RESET bit was set. An event can
+  // be activated several frames before it opens, so one that opens after the
+  // bit was cleared leaves the lane's frames to arrive.
   logic [3:0] reset_marked;
 
   always_ff @(posedge clk) begin
-    if (rst | activate) begin
+    if (rst | open_now) begin
       reset_marked <= cfg_lane_reset;
     end else begin
       reset_marked <= reset_marked | cfg_lane_reset;
@@ -421,7 +470,7 @@ module hit_sorter (
         if (commit) begin
           got[head_sensor[pick]] <= 1'b1;
         end
-        closed <= closed | {2{(lane_held & reset_marked) | waiting}};
+        closed <= closed | {2{(lane_held & reset_marked & {4{fill_open}}) | waiting}};
         if (discard & mismatch[reject_pick]) begin
           fill_mismatch <= 1'b1;
         end
@@ -457,7 +506,16 @@ module hit_sorter (
 
   // ANNOUNCED FRAMES
   always_ff @(posedge clk) begin
-    if (promote & after_valid) begin
+    if (wait_pop) begin
+      next_lane      <= wait_lane[0];
+      next_sensor    <= wait_sensor[0];
+      next_bank      <= wait_bank[0];
+      next_load      <= 1'b0;
+      next_addr      <= wait_addr[0];
+      next_length    <= wait_length[0];
+      next_truncated <= wait_truncated[0];
+      next_crc_ok    <= wait_crc_ok[0];
+    end else if (promote & after_valid) begin
       next_lane      <= after_lane;
       next_sensor    <= after_sensor;
       next_bank      <= after_bank;
@@ -494,17 +552,68 @@ module hit_sorter (
       if (commit) begin
         next_valid <= 1'b1;
       end else if (promote) begin
-        next_valid <= after_valid;
+        next_valid <= wait_valid[0] | after_valid;
       end
 
       if (commit & fill_after) begin
         after_valid <= 1'b1;
-      end else if (promote) begin
+      end else if (promote & ~wait_valid[0]) begin
         after_valid <= 1'b0;
       end
     end
   end
 
+  // WAITING FRAMES
+  // A shift queue: the oldest entry moves to the next frame, and a new frame
+  // enters the first free entry after the shift.
+  logic [WAITING-1:0] wait_kept;
+  logic [WAITING-1:0] wait_push;
+
+  always_comb begin
+    for (int entry = 0; entry < WAITING; entry++) begin
+      if (entry == WAITING - 1) begin
+        wait_kept[entry] = wait_valid[entry] & ~wait_pop;
+      end else begin
+        wait_kept[entry] = wait_pop ? wait_valid[entry + 1] : wait_valid[entry];
+      end
+    end
+    for (int entry = 0; entry < WAITING; entry++) begin
+      if (entry == 0) begin
+        wait_push[entry] = commit & fill_wait & ~wait_kept[entry];
+      end else begin
+        wait_push[entry] = commit & fill_wait & ~wait_kept[entry] & wait_kept[entry - 1];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < WAITING; entry++) begin
+      if (wait_push[entry]) begin
+        wait_lane[entry]      <= pick;
+        wait_sensor[entry]    <= head_sensor[pick];
+        wait_bank[entry]      <= fill_bank;
+        wait_addr[entry]      <= head_addr[pick];
+        wait_length[entry]    <= head[pick][15:6];
+        wait_truncated[entry] <= head[pick][TRUNCATED];
+        wait_crc_ok[entry]    <= head[pick][CRC_GOOD];
+      end else if (wait_pop && entry < WAITING - 1) begin
+        wait_lane[entry]      <= wait_lane[entry + 1];
+        wait_sensor[entry]    <= wait_sensor[entry + 1];
+        wait_bank[entry]      <= wait_bank[entry + 1];
+        wait_addr[entry]      <= wait_addr[entry + 1];
+        wait_length[entry]    <= wait_length[entry + 1];
+        wait_truncated[entry] <= wait_truncated[entry + 1];
+        wait_crc_ok[entry]    <= wait_crc_ok[entry + 1];
+      end
+    end
+
+    if (rst) begin
+      wait_valid <= '0;
+    end else begin
+      wait_valid <= wait_kept | wait_push;
+    end
+  end
+
   // FRAME READ
   always_ff @(posedge clk) begin
     if (promote) begin
@@ -640,6 +749,9 @@ module hit_sorter (
     if (!rst && commit) begin
       assert (head[pick][15:6] >= (head[pick][TRUNCATED] ? 10'd2 : 10'd4));
     end
+    if (!rst && (wait_valid[0] || after_valid)) begin
+      assert (next_valid && !next_load);
+    end
   end
 
 endmodule
diff --git a/rtl/reset_ctrl.sv b/rtl/reset_ctrl.sv
index e51817a..37aa666 100644
--- a/rtl/reset_ctrl.sv
+++ b/rtl/reset_ctrl.sv
@@ -14,7 +14,7 @@ module reset_ctrl (
 
   typedef enum logic [2:0] {
     RUN,
-    STOP,        // sorter finishes the frames it has taken from the lane
+    STOP,        // sorter finishes the frames it has taken from the lane, or the bit is cleared
     RESET,       // request asserted, held while the configuration asks
     RELEASE,     // request released, waiting for the lane to leave reset
     CLEAR_1,
@@ -47,8 +47,11 @@ module reset_ctrl (
             end
           end
 
+          // A bit cleared before the lane went idle cancels the reset.
           STOP: begin
-            if (lane_idle[lane]) begin
+            if (~cfg_lane_reset[lane]) begin
+              state[lane] <= RUN;
+            end else if (lane_idle[lane]) begin
               state[lane]        <= RESET;
               lane_rst_req[lane] <= 1'b1;
             end
