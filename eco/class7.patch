--- a/rtl/dqs_port_sched.sv
+++ b/rtl/dqs_port_sched.sv
@@ -156,6 +156,7 @@
 
   // S1 CHOICE
   logic [CLASSES-1:0]            waiting_classes;
+  logic                          class7_waiting;
   logic [CLASSES-1:0]            eligible_classes;
   logic                          class_round;
   logic [2:0]                    class_choice;
@@ -164,10 +165,12 @@
   logic [CLASSES-1:0][1:0]       cache_groups;
   logic [CLASSES-1:0]            load_wanted;
 
+  // A waiting class 7 takes the choice. The round robin decides only while class 7 is not waiting, so it never picks class 7 and needs no mask. Class 7 is never spent, so while it waits it is eligible and its grant starts no class round.
   assign waiting_classes = class_seen & ~pause;
+  assign class7_waiting = waiting_classes[CLASSES-1];
   assign eligible_classes = waiting_classes & ~class_spent;
   assign class_round = eligible_classes == '0;
-  assign class_choice = round_robin(class_round ? waiting_classes : eligible_classes, class_pointer);
+  assign class_choice = class7_waiting ? 3'(CLASSES - 1) : round_robin(class_round ? waiting_classes : eligible_classes, class_pointer);
 
   // group choice of every class
   always_comb
@@ -553,14 +556,17 @@
 
   // class level
   logic [CLASSES-1:0] class_bit;
+  logic               s2_class7;
   logic [CLASSES-1:0] class_spent_base;
   logic [CLASSES-1:0] class_active_granted;
   logic [CLASSES-1:0] class_spent_granted;
 
+  // A grant of class 7 leaves the class spent bits and the class pointer, so the DRR of classes 0 to 6 resumes where it stood.
   assign class_bit = CLASSES'(1) << s2_class;
+  assign s2_class7 = class_bit[CLASSES-1];
   assign class_spent_base = s2_class_round ? '0 : class_spent;
   assign class_active_granted = (class_active & ~class_bit) | (group_active_granted != '0 ? class_bit : '0);
-  assign class_spent_granted = class_spent_base | (class_spent_now ? class_bit : '0);
+  assign class_spent_granted = class_spent_base | (class_spent_now && !s2_class7 ? class_bit : '0);
 
   // lock and cache
   // A locked packet keeps its group cached even when the group is spent, so the lock never waits for a load. The prefetch runs under the lock too, from the locked group, and the packet's last cell swaps it in, so the class's next group is cached when the lock ends. An event applied during S1 is seen by the choice, so it cannot overtake the prefetch.
@@ -726,7 +732,8 @@
     if (s2_valid) begin
       class_active_next = class_active_granted;
       class_spent_next = class_spent_granted;
-      class_pointer_next = (class_active_granted & ~class_spent_granted & ~pause & class_bit) != '0 ? s2_class : s2_class + 3'd1;
+      if (!s2_class7)
+        class_pointer_next = (class_active_granted & ~class_spent_granted & ~pause & class_bit) != '0 ? s2_class : s2_class + 3'd1;
       lock_valid_next = lock_granted;
       lock_queue_next = command_queue;
     end else if (event_apply)
@@ -772,8 +779,14 @@
       .gated_clk   (class_clk)
     );
 
-    always_ff @(posedge class_clk)
+    // Class 7 keeps the deficit and owed flag of its reset, because no grant or correction charges it.
+    always_ff @(posedge class_clk) begin
       value <= class_input;
+      if (index == CLASSES - 1) begin
+        value.deficit <= '0;
+        value.owed <= 1'b0;
+      end
+    end
 
     assign classes[index] = value;
   end
