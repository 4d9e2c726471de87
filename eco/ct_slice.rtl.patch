--- a/rtl/ct_select.sv
+++ b/rtl/ct_select.sv
@@ -84,6 +84,8 @@
   logic            expired_found;
   logic            renew;
 
+  logic            quota_full;
+  logic            quota_at_limit;
   logic            quota_reject;
   logic [15:0]     charge_count;
 
@@ -215,8 +217,14 @@
 
   // QUOTA DECISION
   // A credit of this tenant by the previous operation lands after our read. The credited
-  // count is one less, so "count - 1 >= limit" is decided as "count > limit" on the read value.
-  assign quota_reject = quota_credited ? (quota_count > quota_limit) : (quota_count >= quota_limit);
+  // count is one less, so "count - 1 >= limit" is decided as "count > limit" on the read value,
+  // and "count - 1 == limit" as "count == limit + 1". A credited count is at least 1, so the
+  // wrap of limit + 1 at 0xFFFF never matches.
+  // A tenant exactly at its limit takes neither a free way nor a CLOCK victim, because both
+  // would charge it past the limit. It evicts its own oldest entry or is rejected.
+  assign quota_full = quota_credited ? (quota_count > quota_limit) : (quota_count >= quota_limit);
+  assign quota_at_limit = quota_credited ? (quota_count == quota_limit + 16'd1) : (quota_count == quota_limit);
+  assign quota_reject = quota_full & ~quota_at_limit;
   assign charge_count = quota_credited ? quota_count : quota_count + 16'd1;
 
   // OPERATION
@@ -273,7 +281,7 @@
           write_info = 1'b1;
           write_status = 1'b1;
           new_referenced = referenced | way_match;
-        end else if (free) begin
+        end else if (free && !quota_full) begin
           code = RSP_INSERTED;
           way = free_way;
           write_key = 1'b1;
@@ -284,7 +292,7 @@
           new_referenced = referenced | free_way;
           new_aged = aged & ~free_way;
           charge = 1'b1;
-        end else if (clock_found) begin
+        end else if (clock_found && !quota_full) begin
           code = RSP_INSERTED_EVICT;
           way = clock_victim;
           write_key = 1'b1;
@@ -309,6 +317,8 @@
           new_aged = aged & ~own_oldest;
           slow = 1'b1;
           slow_reason = SLOW_EVICTED;
+        end else if (quota_full) begin
+          code = RSP_REJECT_QUOTA;
         end else begin
           code = RSP_REJECT_FULL;
         end
