diff -ru a/rtl/riu_ctrl_pkg.sv b/rtl/riu_ctrl_pkg.sv
--- a/rtl/riu_ctrl_pkg.sv
+++ b/rtl/riu_ctrl_pkg.sv
@@ -41,7 +41,8 @@
   localparam int SETTINGS_ENABLE = 0;
   localparam int SETTINGS_TRIM   = 1;
   localparam int SETTINGS_MASK   = 7;
-  localparam int SETTINGS_WIDTH  = 8;
+  localparam int SETTINGS_HOLD   = 8;
+  localparam int SETTINGS_WIDTH  = 16;
 
   // START WORD, FABRIC TO CORE
   localparam int START_SLICE_SHIFT = 13;
diff -ru a/rtl/riu_ctrl_regs.sv b/rtl/riu_ctrl_regs.sv
--- a/rtl/riu_ctrl_regs.sv
+++ b/rtl/riu_ctrl_regs.sv
@@ -45,6 +45,7 @@
   logic        sensor_enable;
   logic [5:0]  sensor_trim;
   logic        throttle_mask;
+  logic [7:0]  throttle_hold;
   logic [2:0]  irq_enable;
   logic [2:0]  irq_status;
   logic        settings_pending;
@@ -54,6 +55,7 @@
   logic        sensor_enable_next;
   logic [5:0]  sensor_trim_next;
   logic        throttle_mask_next;
+  logic [7:0]  throttle_hold_next;
   logic [2:0]  irq_enable_next;
   logic [2:0]  irq_status_next;
   logic [2:0]  irq_clear;
@@ -83,6 +85,7 @@
   assign sensor_enable_next = written[REG_SENSOR_CTRL] ? hwdata[0] : sensor_enable;
   assign sensor_trim_next = written[REG_SENSOR_CTRL] ? hwdata[13:8] : sensor_trim;
   assign throttle_mask_next = written[REG_THROTTLE_MASK] ? hwdata[0] : throttle_mask;
+  assign throttle_hold_next = written[REG_THROTTLE_MASK] ? hwdata[15:8] : throttle_hold;
   assign irq_enable_next = written[REG_IRQ_ENABLE] ? hwdata[2:0] : irq_enable;
 
   // INTERRUPT EVENTS
@@ -100,6 +103,7 @@
       sensor_enable <= 1'b0;
       sensor_trim <= 6'd0;
       throttle_mask <= 1'b0;
+      throttle_hold <= 8'd0;
       irq_enable <= 3'd0;
       irq_status <= 3'd0;
       irq <= 1'b0;
@@ -109,6 +113,7 @@
       sensor_enable <= sensor_enable_next;
       sensor_trim <= sensor_trim_next;
       throttle_mask <= throttle_mask_next;
+      throttle_hold <= throttle_hold_next;
       irq_enable <= irq_enable_next;
       irq_status <= irq_status_next;
       irq <= |(irq_status_next & irq_enable_next);
@@ -133,7 +138,7 @@
   // SENSOR SETTINGS, a write while the handshake is busy or in reset is sent once it is free
   assign settings_write = written[REG_SENSOR_CTRL] || written[REG_THROTTLE_MASK];
   assign settings_send = settings_write || settings_pending;
-  assign settings_data = {throttle_mask_next, sensor_trim_next, sensor_enable_next};
+  assign settings_data = {throttle_hold_next, throttle_mask_next, sensor_trim_next, sensor_enable_next};
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -222,6 +227,7 @@
       end
       REG_THROTTLE_MASK: begin
         read_data[0] = throttle_mask_next;
+        read_data[15:8] = throttle_hold_next;
       end
       REG_IRQ_ENABLE: begin
         read_data[2:0] = irq_enable_next;
diff -ru a/rtl/riu_sensor_if.sv b/rtl/riu_sensor_if.sv
--- a/rtl/riu_sensor_if.sv
+++ b/rtl/riu_sensor_if.sv
@@ -24,6 +24,9 @@
 );
 
   logic       throttle_mask;
+  logic [7:0] throttle_hold;
+  logic [7:0] hold_count;
+  logic       holding;
   logic       alarm_captured;
   logic       alarm_unmasked;
   logic       alarm_previous;
@@ -39,14 +42,16 @@
       sensor_enable <= 1'b0;
       sensor_trim <= 6'd0;
       throttle_mask <= 1'b0;
+      throttle_hold <= 8'd0;
     end else if (settings_valid) begin
       sensor_enable <= settings_data[SETTINGS_ENABLE];
       sensor_trim <= settings_data[SETTINGS_TRIM +: 6];
       throttle_mask <= settings_data[SETTINGS_MASK];
+      throttle_hold <= settings_data[SETTINGS_HOLD +: 8];
     end
   end
 
-  // ALARM TO THROTTLE, capture, mask stage, throttle flop
+  // ALARM TO THROTTLE, capture, mask stage, hold counter, throttle flop
   always_ff @(posedge clk) begin
     if (ctl_rst) begin
       alarm_captured <= 1'b0;
@@ -56,11 +61,27 @@
     end else begin
       alarm_captured <= sensor_alarm;
       alarm_unmasked <= alarm_captured && !throttle_mask;
-      throttle <= alarm_unmasked;
+      throttle <= alarm_unmasked || holding;
       alarm_previous <= alarm_captured;
     end
   end
 
+  // The count loads HOLD while the mask stage is high and then runs down, so throttle falls HOLD
+  // cycles after the mask stage; MASK clears it before the load
+  assign holding = (hold_count != 8'd0) && !throttle_mask;
+
+  always_ff @(posedge clk) begin
+    if (ctl_rst) begin
+      hold_count <= 8'd0;
+    end else if (throttle_mask) begin
+      hold_count <= 8'd0;
+    end else if (alarm_unmasked) begin
+      hold_count <= throttle_hold;
+    end else if (hold_count != 8'd0) begin
+      hold_count <= hold_count - 8'd1;
+    end
+  end
+
   assign alarm_event = alarm_captured && !alarm_previous;
 
   // SENSOR CODE, no reset
