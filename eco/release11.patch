Release 1.1 of the tile: decodes whose two flips need two words of one codeword macro send the second
through a second flip register (Pichincha-FEC specification, section Pending registers and admission). Applied by make eco-rtl.

diff -ru a/fec_tile.sv b/fec_tile.sv
--- a/fec_tile.sv
+++ b/fec_tile.sv
@@ -215,6 +215,34 @@
     end
   end
 
+  // Second flips. The first lane whose decode needs the second register, its
+  // component not an anchor, claims it for the turn, whatever becomes of that
+  // lane, so that no lane waits on another's checks. A second flip is sent at most 24 edges
+  // after E4 = X + 46 + (F mod 4) + 4 t and written two edges later, so it is
+  // admitted in turns 0 to 28 only, which keeps every write by X + 187.
+  logic             late_e2;
+  logic             late_e3;
+  logic             second_free;
+  logic [LANES-1:0] second_need;
+  logic [LANES-1:0] second_ok;
+  logic [LANES-1:0] second_grant;
+  logic [LANES-1:0] claimed_ahead;
+
+  always_ff @(posedge clk) begin
+    late_e2 <= turn_index_e1 > 5'd28;
+    late_e3 <= late_e2;
+  end
+
+  always_comb begin
+    claimed_ahead[0] = 1'b0;
+    for (int l = 1; l < LANES; l++)
+      claimed_ahead[l] = claimed_ahead[l - 1] | second_need[l - 1];
+    for (int l = 0; l < LANES; l++) begin
+      second_ok[l] = second_free & ~claimed_ahead[l] & ~late_e3;
+      second_grant[l] = second_need[l] & second_ok[l];
+    end
+  end
+
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic        active_e1;
     logic [16:0] entry_e1;
@@ -241,9 +269,11 @@
       .frame_mod6_e3     (frame_mod6_e3),
       .bank_ok           (bank_ok),
       .flip_ok_by_word   (flip_ok_by_word),
+      .second_ok         (second_ok[l]),
       .clean             (clean[l]),
       .candidate         (candidate[l]),
       .eligible          (eligible[l]),
+      .second_need       (second_need[l]),
       .need_bank         (need_bank[32 * l +: 32]),
       .need_flip         (need_flip[24 * l +: 24]),
       .delta_valid       (delta_record_valid[2 * l +: 2]),
@@ -297,6 +327,16 @@
     .delta_data        (delta_data)
   );
 
+  logic [1:0]  queue_flip_valid;
+  logic [11:0] queue_flip_address;
+  logic [11:0] queue_flip_bit_a;
+  logic [11:0] queue_flip_bit_b;
+  logic [1:0]  queue_flip_bit_b_valid;
+  logic [1:0]  second_port_valid;
+  logic [11:0] second_port_address;
+  logic [11:0] second_port_bit_a;
+  logic [1:0]  second_port_mask;
+
   fec_tile_flip_queue #(.LANES(LANES)) u_flip_queue (
     .clk                (clk),
     .rst                (rst),
@@ -308,17 +348,31 @@
     .record_bit_a       (flip_record_bit_a),
     .record_bit_b       (flip_record_bit_b),
     .record_bit_b_valid (flip_record_bit_b_valid),
+    .second_grant       (second_grant),
     .flip_send_now      (flip_send_now),
     .next_flip_0        (next_flip_0),
     .next_flip_1        (next_flip_1),
     .flip_ok            (flip_ok),
-    .flip_valid         (flip_valid),
-    .flip_address       (flip_address),
-    .flip_bit_a         (flip_bit_a),
-    .flip_bit_b         (flip_bit_b),
-    .flip_bit_b_valid   (flip_bit_b_valid)
+    .second_free        (second_free),
+    .flip_valid         (queue_flip_valid),
+    .flip_address       (queue_flip_address),
+    .flip_bit_a         (queue_flip_bit_a),
+    .flip_bit_b         (queue_flip_bit_b),
+    .flip_bit_b_valid   (queue_flip_bit_b_valid),
+    .second_port_valid  (second_port_valid),
+    .second_port_address(second_port_address),
+    .second_port_bit_a  (second_port_bit_a),
+    .second_port_mask   (second_port_mask)
   );
 
+  // Flip ports: the second register sends at edges that no other flip of its
+  // macro uses, and the first flip of a split decode carries no second bit
+  assign flip_valid = queue_flip_valid | second_port_valid;
+  assign flip_address = queue_flip_address | second_port_address;
+  assign flip_bit_a = queue_flip_bit_a | second_port_bit_a;
+  assign flip_bit_b = queue_flip_bit_b & ~{{6{second_port_mask[1]}}, {6{second_port_mask[0]}}};
+  assign flip_bit_b_valid = queue_flip_bit_b_valid & ~second_port_mask;
+
   // A delta port never sends at an edge whose RMW write would fall on frame
   // offset 6 or 8
   a_reserved_offsets: assert property (@(posedge clk) disable iff (rst)
diff -ru a/fec_tile_flip_queue.sv b/fec_tile_flip_queue.sv
--- a/fec_tile_flip_queue.sv
+++ b/fec_tile_flip_queue.sv
@@ -1,7 +1,10 @@
-// Flip registers of the 24 codeword macros and the two flip ports. A register
-// is taken at the commit and sends at the next edge at which the crossbar
-// gives this tile its macro, at most twelve edges later. As in the delta
-// queue, the data is written one edge after the commit.
+// Flip registers of the 24 codeword macros, the tile's second flip register
+// and the two flip ports. A register is taken at the commit and sends at the
+// next edge at which the crossbar gives this tile its macro, at most twelve
+// edges later. As in the delta queue, the data is written one edge after the
+// commit. The second register takes the other flip of a decode whose two flips
+// fall in two words of one macro, and sends it at the macro's following slot,
+// twelve edges after the first; until then that macro's register stays busy.
 module fec_tile_flip_queue #(
   parameter int LANES = 4
 ) (
@@ -17,6 +20,7 @@
   input  logic [12*LANES-1:0] record_bit_a,
   input  logic [12*LANES-1:0] record_bit_b,
   input  logic [2*LANES-1:0]  record_bit_b_valid,
+  input  logic [LANES-1:0]    second_grant,
 
   // Calendar
   input  logic [23:0]         flip_send_now,
@@ -24,11 +28,20 @@
   input  logic [23:0]         next_flip_1,
 
   output logic [23:0]         flip_ok,
+  output logic                second_free,
   output logic [1:0]          flip_valid,
   output logic [11:0]         flip_address,
   output logic [11:0]         flip_bit_a,
   output logic [11:0]         flip_bit_b,
-  output logic [1:0]          flip_bit_b_valid
+  output logic [1:0]          flip_bit_b_valid,
+
+  // The second register's own port registers, which the tile merges into the
+  // flip ports: its sends, and a mask for the second bit of a split decode's
+  // first flip
+  output logic [1:0]          second_port_valid,
+  output logic [11:0]         second_port_address,
+  output logic [11:0]         second_port_bit_a,
+  output logic [1:0]          second_port_mask
 );
 
   localparam int RECORDS = 2 * LANES;
@@ -66,7 +79,79 @@
     end
   end
 
-  assign flip_ok = ~busy | flip_send_now;
+  // Second flip register
+  logic       second_valid;
+  logic       second_armed;
+  logic [4:0] second_key;
+  logic [5:0] second_address;
+  logic [5:0] second_bit;
+  logic [23:0] second_held;
+  logic [1:0] second_send;
+  logic [1:0] second_first;
+  logic [LANES-1:0] second_take;
+  logic       second_load;
+  logic [4:0] grant_key;
+  logic [5:0] grant_address;
+  logic [5:0] grant_bit;
+
+  // The granted lane's flip is copied whether the lane is admitted or not;
+  // only the valid bit waits for admission.
+  always_comb begin
+    grant_key = '0;
+    grant_address = '0;
+    grant_bit = '0;
+    for (int l = 0; l < LANES; l++) begin
+      second_take[l] = admit[l] & second_grant[l];
+      grant_key = grant_key | (second_grant[l] ? record_key_index[10 * l + 5 +: 5] : 5'd0);
+      grant_address = grant_address | (second_grant[l] ? record_address[12 * l + 6 +: 6] : 6'd0);
+      grant_bit = grant_bit | (second_grant[l] ? record_bit_a[12 * l + 6 +: 6] : 6'd0);
+    end
+  end
+
+  assign second_load = |second_take;
+  assign second_free = ~second_valid;
+  assign second_held = second_valid ? 24'd1 << second_key : 24'd0;
+
+  // The first slot of the macro after the commit carries the first flip; the
+  // register arms there and sends at the next one. A grant arms it as if the
+  // lane were admitted, since the register stays invalid if it is not.
+  logic [1:0] held_first;
+  logic [1:0] grant_first;
+
+  always_comb begin
+    for (int q = 0; q < 2; q++) begin
+      logic [31:0] next_by_key;
+      next_by_key = {8'b0, (q == 0) ? next_flip_0 : next_flip_1};
+      second_send[q] = second_valid & second_armed & next_by_key[second_key];
+      held_first[q] = second_valid & ~second_armed & next_by_key[second_key];
+      grant_first[q] = 1'b0;
+      second_first[q] = held_first[q];
+      for (int l = 0; l < LANES; l++) begin
+        grant_first[q] = grant_first[q] | (second_grant[l] & next_by_key[record_key_index[10 * l + 5 +: 5]]);
+        second_first[q] = second_first[q] | (second_take[l] & next_by_key[record_key_index[10 * l + 5 +: 5]]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      second_valid <= 1'b0;
+      second_armed <= 1'b0;
+    end else begin
+      second_valid <= second_load | (second_valid & ~(|second_send));
+      second_armed <= (|second_grant) ? |grant_first : second_armed | (|held_first);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|second_grant) begin
+      second_key <= grant_key;
+      second_address <= grant_address;
+      second_bit <= grant_bit;
+    end
+  end
+
+  assign flip_ok = (~busy | flip_send_now) & ~second_held;
 
   // Copy of the records
   logic [RECORDS-1:0] copy_taken;
@@ -184,8 +269,42 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      second_port_valid <= '0;
+      second_port_address <= '0;
+      second_port_bit_a <= '0;
+      second_port_mask <= '0;
+    end else begin
+      for (int q = 0; q < 2; q++) begin
+        second_port_valid[q] <= second_send[q];
+        second_port_address[6 * q +: 6] <= second_send[q] ? second_address : 6'd0;
+        second_port_bit_a[6 * q +: 6] <= second_send[q] ? second_bit : 6'd0;
+        second_port_mask[q] <= second_first[q];
+      end
+    end
+  end
+
   // Checks. The send check looks 7 to 12 edges back through a nested $past,
   // because Verilator warns on longer delays.
+  // One flip a port and edge
+  for (genvar q = 0; q < 2; q++) begin : g_check_port
+    logic [23:0]      waiting_q;
+    logic [LANES-1:0] lane_q;
+
+    always_comb begin
+      for (int m = 0; m < 24; m++)
+        waiting_q[m] = ((q == 0) ? next_flip_0[m] : next_flip_1[m]) & busy[m];
+      for (int l = 0; l < LANES; l++)
+        lane_q[l] = admit[l] & lane_hit[l][q];
+    end
+
+    a_one_flip: assert property (@(posedge clk) disable iff (rst) $onehot0({waiting_q, lane_q, second_send[q]}));
+  end
+
+  a_second_once: assert property (@(posedge clk) disable iff (rst) $onehot0(second_take));
+  a_second_free: assert property (@(posedge clk) disable iff (rst) (|second_grant) |-> !second_valid);
+
   for (genvar m = 0; m < 24; m++) begin : g_check
     a_load_when_free: assert property (@(posedge clk) disable iff (rst) load[m] |-> (!busy[m] || flip_send_now[m]));
     a_one_record: assert property (@(posedge clk) disable iff (rst) $onehot0(select[m]));
diff -ru a/fec_tile_lane.sv b/fec_tile_lane.sv
--- a/fec_tile_lane.sv
+++ b/fec_tile_lane.sv
@@ -25,11 +25,13 @@
   input  logic [2:0]    frame_mod6_e3,
   input  logic [31:0]   bank_ok,
   input  logic [23:0]   flip_ok_by_word,
+  input  logic          second_ok,
 
   // To admission
   output logic          clean,
   output logic          candidate,
   output logic          eligible,
+  output logic          second_need,
   output logic [31:0]   need_bank,
   output logic [23:0]   need_flip,
   output logic [1:0]    delta_valid,
@@ -404,6 +406,9 @@
   logic resources_ok;
 
   assign resources_ok = ~(|(need_bank & ~bank_ok)) & ~(|(need_flip & ~flip_ok_by_word));
-  assign eligible = candidate & resources_ok & ~bank_clash & ~macro_clash;
+  // A decode with its two flips in two words of one macro sends the second
+  // through the tile's second flip register; an anchor's stale entry needs none
+  assign second_need = macro_clash & ~own_anchor;
+  assign eligible = candidate & resources_ok & ~bank_clash & (~macro_clash | second_ok);
 
 endmodule
