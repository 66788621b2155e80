diff -ruN a/model/pager_model/registers.py b/model/pager_model/registers.py
--- a/model/pager_model/registers.py
+++ b/model/pager_model/registers.py
@@ -40,6 +40,17 @@
 }
 
 
+# IRQ_MASK bits 5:0 mask IRQ_STATUS, and bit 15 (active_low) inverts the irq pin.
+IRQ_MASK_BITS = 0x803F
+IRQ_ACTIVE_LOW = 0x8000
+
+
+def irq_level(irq_status, irq_mask):
+    """Level that the irq pin takes at the next strobe."""
+    pending = (irq_status & irq_mask & 0x3F) != 0
+    return int(pending != bool(irq_mask & IRQ_ACTIVE_LOW))
+
+
 def loop_gain_fields(value):
     """KP_SHIFT, KI_SHIFT and SOFT_SHIFT from LOOP_GAIN."""
     return value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF
diff -ruN a/rtl/host_registers.sv b/rtl/host_registers.sv
--- a/rtl/host_registers.sv
+++ b/rtl/host_registers.sv
@@ -98,6 +98,7 @@
     // REGISTERS
     logic [5:0]  irq_status;
     logic [5:0]  irq_mask;
+    logic        irq_active_low;
     logic [15:0] pattern_error_slot;
     logic [15:0] state_error_slot;
     logic [15:0] slip_count;
@@ -151,7 +152,7 @@
             REG_DETECT_THRESHOLD: register_value = detect_threshold;
             REG_LOOP_GAIN: register_value = {4'd0, soft_shift, ki_shift, kp_shift};
             REG_IRQ_STATUS: register_value = {10'd0, irq_status};
-            REG_IRQ_MASK: register_value = {10'd0, irq_mask};
+            REG_IRQ_MASK: register_value = {irq_active_low, 9'd0, irq_mask};
             REG_PATTERN_ERR_SLOT: register_value = pattern_error_slot;
             REG_STATE_ERR_SLOT: register_value = state_error_slot;
             REG_CHECKER: register_value = {4'd0, checker_status};
@@ -461,12 +462,22 @@
         end
     end
 
+    // INTERRUPT POLARITY
+    // The bit is clocked by the free-running clk with its own load enable, not by the
+    // configuration gate, because the spare flip-flop that carries it in the layout is.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            irq_active_low <= 1'b0;
+        else if (register_write && register_index == REG_IRQ_MASK)
+            irq_active_low <= access_wdata[15];
+    end
+
     // INTERRUPT PAD REGISTER
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             irq <= 1'b0;
         else if (strobe8)
-            irq <= irq_pending;
+            irq <= irq_pending ^ irq_active_low;
     end
 
 endmodule
diff -ruN a/tb/pager_chip_tb.sv b/tb/pager_chip_tb.sv
--- a/tb/pager_chip_tb.sv
+++ b/tb/pager_chip_tb.sv
@@ -1376,6 +1376,145 @@
     check_reset_values("read cut by reset");
   endtask
 
+  // IRQ POLARITY
+  // IRQ_MASK.active_low inverts irq ahead of its pad register. A register write takes effect at the
+  // fourth clk edge after the SCK rise of the word's last bit, so the pin takes its new level at the
+  // first strobe edge after that one and not before.
+  localparam int WRITE_EDGES = 4;
+  localparam int WRITE_SCK_RISES = 40;        // command, address and one data word
+
+  bit irq_held_low = 1'b0;
+
+  always @(irq) begin
+    if (irq_held_low && irq !== 1'b0) fail($sformatf("irq polarity: irq %b during or after rst_n, before active_low was set again", irq));
+  end
+
+  // One word written and irq followed edge by edge, up to a strobe period past the expected change.
+  // The frame starts 3 ns after the clk edge that is the given number of edges past a strobe, and a
+  // frame takes a fixed number of cycles, so the eight phases land the write at eight phases of the
+  // strobe.
+  task automatic write_expect_irq(input logic [15:0] address, input logic [15:0] data, input logic level,
+                                  input int phase, input string what);
+    logic   previous_level;
+    logic   expected;
+    bit     wrong;
+    longint write_edge;
+    longint strobe_edge;
+    if (monitor.strobe_phase < 0) begin
+      fail($sformatf("irq polarity: %s: bench error, no strobe phase", what));
+      return;
+    end
+    previous_level = irq;
+    wrong = 1'b0;
+    do begin
+      @(posedge clk);
+      #1.0;
+    end while (int'((monitor.cycle + 8 - monitor.strobe_phase) % 8) != phase);
+    #2.0;
+    fork
+      host_write(address, data);
+      begin
+        wait (spi.in_frame);
+        repeat (WRITE_SCK_RISES) @(posedge spi_sck);
+        if ($realtime - monitor.edge_ns < 0.01) fail($sformatf("irq polarity: %s: bench error, SCK rose at a clk edge", what));
+        write_edge = monitor.cycle + WRITE_EDGES;
+        strobe_edge = write_edge + 1;
+        while (int'(strobe_edge % 8) != monitor.strobe_phase) strobe_edge++;
+        while (monitor.cycle < strobe_edge + 8 && !wrong) begin
+          @(posedge clk);
+          #1.0;
+          expected = (monitor.cycle < strobe_edge) ? previous_level : level;
+          if (irq !== expected) begin
+            wrong = 1'b1;
+            fail($sformatf("irq polarity: %s: irq %b at %0d clk edges after the write, expected %b with the strobe at %0d",
+                           what, irq, monitor.cycle - write_edge, expected, strobe_edge - write_edge));
+          end
+        end
+      end
+    join
+  endtask
+
+  task automatic expect_irq_mask(input logic [15:0] expected, input bit pending, input string what);
+    logic [15:0] value;
+    logic [7:0]  status;
+    spi.read_word(REG_IRQ_MASK, value, status);
+    if (status[SB_BUSY]) fail($sformatf("irq polarity: %s: IRQ_MASK read refused, status %h", what, status));
+    if (value !== expected) fail($sformatf("irq polarity: %s: IRQ_MASK reads %h, expected %h", what, value, expected));
+    if (status[SB_IRQ] !== pending)
+      fail($sformatf("irq polarity: %s: status byte %h, irq pending bit expected %b with irq %b", what, status, pending, irq));
+  endtask
+
+  // Run after the frames cut by reset, with the chip just out of its last rst_n and nothing pending.
+  task automatic test_irq_polarity();
+    int          slot;
+    logic [15:0] value;
+
+    // reset value, read-back and the reserved bits, with nothing pending
+    expect_irq_mask(16'h0000, 1'b0, "after rst_n");
+    if (irq !== 1'b0) fail("irq polarity: irq high after rst_n");
+    write_expect_irq(REG_IRQ_MASK, 16'hFFC0, 1'b1, 0, "active low, all masked");
+    expect_irq_mask(16'h8000, 1'b0, "active low, all masked");
+    write_expect_irq(REG_IRQ_MASK, 16'h7FFF, 1'b0, 1, "active high, none masked");
+    expect_irq_mask(16'h003F, 1'b0, "active high, none masked");
+
+    // the bit alone moves the pin, with the write landing at each phase of the strobe
+    for (int phase = 0; phase < 8; phase++) begin
+      write_expect_irq(REG_IRQ_MASK, 16'h803F, 1'b1, phase, $sformatf("active low set, phase %0d", phase));
+      write_expect_irq(REG_IRQ_MASK, 16'h003F, 1'b0, phase, $sformatf("active low cleared, phase %0d", phase));
+    end
+
+    // a pattern parity error, pending while its mask bit is clear
+    write_expect_irq(REG_IRQ_MASK, 16'h0000, 1'b0, 0, "active high, all masked");
+    host_write(REG_CTRL, 16'h0002);
+    host_write(PATTERN_BASE, pattern_word(8'h23, 2'd1, 1'b0));
+    host_write(REG_CTRL, 16'h0000);
+    host_write(REG_PATTERN_LEN, 16'd1);
+    slot = enable_slot();
+    adc.wait_sample(slot, 150);
+    host_write(REG_CTRL, 16'h0001);
+    adc.wait_sample(slot + 1, 40);
+    host_write(REG_CTRL, 16'h0000);
+    host_expect(REG_IRQ_STATUS, 16'h0008, 16'hFFFF, "irq polarity: IRQ_STATUS after the pattern parity error");
+    if (irq !== 1'b0) fail("irq polarity: irq high with the pattern parity error masked");
+
+    // both polarities with the error pending, unmasked and masked
+    write_expect_irq(REG_IRQ_MASK, 16'h0008, 1'b1, 2, "active high, pending");
+    expect_irq_mask(16'h0008, 1'b1, "active high, pending");
+    write_expect_irq(REG_IRQ_MASK, 16'h8008, 1'b0, 3, "active low, pending");
+    expect_irq_mask(16'h8008, 1'b1, "active low, pending");
+    write_expect_irq(REG_IRQ_MASK, 16'h8037, 1'b1, 4, "active low, pending but masked");
+    expect_irq_mask(16'h8037, 1'b0, "active low, pending but masked");
+    write_expect_irq(REG_IRQ_MASK, 16'h8008, 1'b0, 5, "active low, pending again");
+    write_expect_irq(REG_IRQ_STATUS, 16'h0008, 1'b1, 6, "active low, error cleared");
+    expect_irq_mask(16'h8008, 1'b0, "active low, error cleared");
+    host_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "irq polarity: IRQ_STATUS after clearing");
+
+    // rst_n with the bit set: irq low from the reset on, until the host sets the bit again
+    if (irq !== 1'b1) fail("irq polarity: irq low with active_low set and nothing pending");
+    @(posedge clk);
+    #2.0;
+    fork
+      pulse_rst(RST_MIN_NS);
+      begin
+        @(negedge rst_n);
+        #0.5;
+        if (irq !== 1'b0) fail("irq polarity: irq high 0.5 ns into rst_n with active_low set");
+        irq_held_low = 1'b1;
+      end
+    join
+    wait_init("irq polarity: rst_n with active_low set");
+    expect_irq_mask(16'h0000, 1'b0, "after rst_n with active_low set");
+    host_read(REG_IRQ_STATUS, value);
+    if (value !== 16'h0000) fail($sformatf("irq polarity: IRQ_STATUS %h after rst_n", value));
+    repeat (64) @(posedge clk);
+    irq_held_low = 1'b0;
+    if (irq !== 1'b0) fail("irq polarity: irq high after rst_n");
+    write_expect_irq(REG_IRQ_MASK, 16'h8000, 1'b1, 7, "active low set again after rst_n");
+    expect_irq_mask(16'h8000, 1'b0, "active low set again after rst_n");
+    write_expect_irq(REG_IRQ_MASK, 16'h0000, 1'b0, 0, "active low cleared at the end");
+    $display("%t irq polarity: checks done", $realtime);
+  endtask
+
   // rst_n asserted in each clk cycle around the end of a register write, the SCK to clk crossing.
   task automatic test_reset_each_cycle();
     int first;
@@ -1783,7 +1922,10 @@
       "drift":            test_drift();
       "mbist_host":       test_mbist_host();
       "scan_en_func":     test_scan_en_func();
-      "spi_reset":        test_spi_reset();
+      "spi_reset": begin
+        test_spi_reset();
+        test_irq_polarity();
+      end
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tests/proofs/host_registers_miter.sv b/tests/proofs/host_registers_miter.sv
--- a/tests/proofs/host_registers_miter.sv
+++ b/tests/proofs/host_registers_miter.sv
@@ -129,6 +129,7 @@
                       && original.symbol_half == mutant.symbol_half
                       && original.irq_status == mutant.irq_status
                       && original.irq_mask == mutant.irq_mask
+                      && original.irq_active_low == mutant.irq_active_low
                       && original.pattern_error_slot == mutant.pattern_error_slot
                       && original.state_error_slot == mutant.state_error_slot
                       && original.slip_count == mutant.slip_count
