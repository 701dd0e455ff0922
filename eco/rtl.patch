--- a/rtl/cwb_evict.sv
+++ b/rtl/cwb_evict.sv
@@ -22,7 +22,6 @@
   input  logic check_request_valid,
   input  logic [ID_BITS-1:0] check_request_index,
   input  logic [ID_BITS-1:0] full_close_index,
-  input  logic [ID_BITS:0] free_count,
   input  logic [ID_BITS:0] open_count,
   input  logic [ID_BITS:0] full_count,
   input  logic write_valid,
@@ -194,34 +193,31 @@
   assign touched[STAGES] = write_valid & (write_index == victim_index);
 
   // Fetch decision
-  // The watermark and free-entry terms are registered from registered counts, so they are two
-  // edges late. A fetch start holds off the next choice for three edges, which covers that.
+  // The watermark term is registered from registered counts, so it is two edges late. A fetch
+  // start holds off the next choice for three edges, which covers that.
   logic [SIZE-1:0] candidate_index;
   logic victim_live;
   logic timeout_expired;
   logic watermark_reached;
-  logic entries_scarce;
   logic pressure;
   logic fetch_line_ready;
   logic fetch_line_checked;
   logic fetch_start;
   logic [8:0] fetch_guard;
-  logic full_waiting;
 
   always_ff @(posedge clock) begin
     watermark_reached <= 8'(open_count - full_count) >= 8'(watermark_threshold);
-    entries_scarce <= free_count < (ID_BITS+1)'(4);
-    full_waiting <= full_close_valid;
   end
 
   assign candidate_index = SIZE'(victim_candidate);
   assign victim_live = victim_valid & candidate_index[victim_index] & ~(|touched);
   assign timeout_expired = (timeout != 8'd0) & (victim_age[11:0] > {timeout, 4'h0});
   // A full line waiting for a write-buffer slot frees its entry without a fetch, so the watermark
-  // counts partial OPEN entries only, and scarce entries fetch nothing while a full line waits. Else
-  // a sequential stream behind a stalled South port would fetch the line that it is writing, the
-  // only partial one left.
-  assign pressure = victim_age[12] | timeout_expired | watermark_reached | (entries_scarce & ~full_waiting);
+  // counts partial OPEN entries only. Else a sequential stream behind a stalled South port would
+  // fetch the line that it is writing, the only partial one left. The free entries start no
+  // fetch: a FETCH entry frees itself once its fill arrives, and the watermark's clamp at
+  // ENTRIES - 4 fetches before partial lines can hold the last free entries.
+  assign pressure = victim_age[12] | timeout_expired | watermark_reached;
 
   // A victim with a check request has its mask row checked first. The choice stands, and the
   // edge after the result fetches it unless the check found it full. The request comes through the
--- a/rtl/cwb_tag_array.sv
+++ b/rtl/cwb_tag_array.sv
@@ -24,7 +24,6 @@
   input  logic allocate,
   input  logic [23:0] allocate_line,
   output logic [ID_BITS-1:0] free_index,
-  output logic [ID_BITS:0] free_count,
   output logic [ID_BITS:0] free_count_next,
   output logic [ID_BITS:0] open_count,
   output logic [ID_BITS:0] full_count,
@@ -279,6 +278,7 @@
   // Entry counts
   // Allocations and fetch starts are counted one edge late, from registered copies, and a close
   // when the entry turns CLOSED.
+  logic [ID_BITS:0] free_count;
   logic allocated;
   logic fetch_started;
   logic open_closing;
--- a/rtl/island_cwb.sv
+++ b/rtl/island_cwb.sv
@@ -107,7 +107,6 @@
   logic [7:0] packet_mask;
   logic [6:0] watermark_threshold;
   logic [7:0] timeout;
-  logic [ID_BITS:0] free_count;
   logic [ID_BITS:0] free_count_next;
   logic [ID_BITS:0] open_count;
   logic [ID_BITS:0] full_count;
@@ -193,7 +192,6 @@
     .allocate          (allocate),
     .allocate_line     (resolve_line),
     .free_index        (free_index),
-    .free_count        (free_count),
     .free_count_next   (free_count_next),
     .open_count        (open_count),
     .full_count        (full_count),
@@ -400,7 +398,6 @@
     .check_flags         (check_flags),
     .check_request_valid (check_request_valid),
     .check_request_index (check_request_index),
-    .free_count          (free_count),
     .open_count          (open_count),
     .full_count          (full_count),
     .write_valid         (write_valid),
