--- a/rtl/tile/ssm_egress.sv
+++ b/rtl/tile/ssm_egress.sv
@@ -15,6 +15,7 @@
   input  logic         state_out_ready,
   output logic [127:0] state_out_data,
 
+  output logic         departure,
   output logic         beat_done,
   output logic         busy
 );
@@ -42,7 +43,6 @@
     assign push_data = result;
   end
 
-  logic                          departure;
   logic                          head_load;
   logic                          queue_pop;
   logic                          queue_push;
--- a/rtl/tile/ssm_sequencer.sv
+++ b/rtl/tile/ssm_sequencer.sv
@@ -30,6 +30,7 @@
   output logic [1:0]   collection_tokens,
 
   input  logic [3:0]   egress_free,
+  input  logic         egress_departure,
   output logic         egress_push,
   output logic         egress_hold,
 
@@ -178,7 +179,14 @@
   assign pairs_present = !pair_distance[4] && pair_distance[3:0] > 4'(grant_tokens);
   assign columns_present = bank_ready[grant_bank];
   assign collection_room = collection_clear || !(grant_pair == 5'd31 && grant_beat == 2'd0);
-  assign egress_room = 4'(outstanding) < egress_free;
+  if (LANES == 2) begin : egress_credit
+    assign egress_room = 4'(outstanding) < egress_free;
+  end else begin : egress_credit_now
+    // A beat leaving in this cycle returns its credit to this cycle's grant, and one credit is
+    // held back instead. The top's registered ready passes a stall at the cluster port on a
+    // cycle later, so the grant of the cycle after the stall must already see it.
+    assign egress_room = 4'(outstanding) + 4'd1 < egress_free + 4'(egress_departure);
+  end
   assign in_order = grant_span > 5'(final_distance);
   assign grant_next = slot_free && pairs_present && columns_present && collection_room && egress_room
                       && in_order;
--- a/rtl/tile/ssm_tile.sv
+++ b/rtl/tile/ssm_tile.sv
@@ -127,6 +127,7 @@
   logic                   collection_issue;
   logic [1:0]             collection_tokens;
   logic [3:0]             egress_free;
+  logic                   egress_departure;
   logic                   egress_push;
   logic                   egress_hold;
   logic                   issue_valid;
@@ -172,6 +173,7 @@
     .collection_issue   (collection_issue),
     .collection_tokens  (collection_tokens),
     .egress_free        (egress_free),
+    .egress_departure   (egress_departure),
     .egress_push        (egress_push),
     .egress_hold        (egress_hold),
     .issue_valid        (issue_valid),
@@ -260,6 +262,7 @@
     .state_out_valid (state_out_valid),
     .state_out_ready (state_out_ready),
     .state_out_data  (state_out_data),
+    .departure       (egress_departure),
     .beat_done       (sts_beat_done),
     .busy            (egress_busy)
   );
