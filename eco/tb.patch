diff -ruN a/tb/gce_cluster_tb.sv b/tb/gce_cluster_tb.sv
--- a/tb/gce_cluster_tb.sv
+++ b/tb/gce_cluster_tb.sv
@@ -1165,7 +1165,7 @@
     $display("%s: done, %0d admitted, %0d AND records checked", what, admitted_total, and_records_checked);
   endtask
 
-  `include "tb/gce_cluster_tb_tests.svh"
+  `include "gce_cluster_tb_tests.svh"
 
   // Run
 
diff -ruN a/tb/gce_cluster_tb_tests.svh b/tb/gce_cluster_tb_tests.svh
--- a/tb/gce_cluster_tb_tests.svh
+++ b/tb/gce_cluster_tb_tests.svh
@@ -817,6 +817,17 @@
     drain();
   endtask
 
+  // The offset registers read as zero, so the offset in use is seen only through the probe's records
+  task automatic offset_in_use(string what);
+    longint checked;
+    checked = and_records_checked;
+    garble_probe();
+    if (and_records_checked - checked != 2) begin
+      error($sformatf("%s: %0d probe records checked, expected 2", what, and_records_checked - checked));
+    end
+    $display("%s: probe records checked against offset %h tweak %h", what, model_offset, model_tweak);
+  endtask
+
   task automatic test_fab_reset();
     logic [31:0] status;
     logic [31:0] data;
@@ -896,7 +907,7 @@
       end
 
       // Reset values, then the garbler must use them
-      ahb_expect(REG_OFFSET_0, 32'h1, "after the fabric reset");
+      ahb_expect(REG_OFFSET_0, 32'h0, "after the fabric reset");
       ahb_expect(REG_OFFSET_0 + 8'd8, 32'h0, "after the fabric reset");
       ahb_expect(REG_OFFSET_0 + 8'd12, 32'h0, "after the fabric reset");
       ahb_expect(REG_TWEAK_0, (start_cycle % 2 == 1) ? 32'h0000_5A5A + 32'(start_cycle) : 32'h0,
@@ -939,7 +950,7 @@
           fab_reset_rise_now();
 
           // An access in the first cycle after each reset ends
-          ahb_expect(REG_OFFSET_0, 32'h1, "first access after both resets");
+          ahb_expect(REG_OFFSET_0, 32'h0, "first access after both resets");
           if (ahb_address_cycle - fab_reset_rise != 3) begin
             error($sformatf("first access after both resets is in fabric cycle %0d after the pin rose, not 3",
                             ahb_address_cycle - fab_reset_rise));
@@ -953,9 +964,10 @@
       gen_input(gen_pool[0], 8'hFF);
       wait_desc_ready(400, cycles);
       $display("desc_ready %0d cycles after both resets", cycles);
-      ahb_expect(REG_OFFSET_0, 32'h1, "after both resets");
+      ahb_expect(REG_OFFSET_0, 32'h0, "after both resets");
       ahb_expect(REG_TWEAK_0 + 8'd4, 32'h0, "after both resets");
       wait_config();
+      offset_in_use("after both resets");
       random_stream(150, "after both resets, reset values");
       random_config();
       gen_sync();
@@ -975,9 +987,10 @@
     end
   endtask
 
+  // The offset words of the shadow hold the offset in use, and their registers read as zero
   task automatic check_all_registers(string what);
     for (int i = 0; i < 6; i++) begin
-      ahb_expect(8'(4 * i), shadow_reg[i], what);
+      ahb_expect(8'(4 * i), (i < 4) ? 32'h0 : shadow_reg[i], what);
     end
     ahb_expect(REG_CONTROL, shadow_reg[7], what);
   endtask
@@ -1009,6 +1022,7 @@
     if (status[3:0] !== 4'b0001 || status[15:8] !== 8'h00) begin
       error($sformatf("STATUS after reset is %h, expected idle alone", status));
     end
+    offset_in_use("reset value");
 
     // Read and write every register
     for (int i = 0; i < 6; i++) begin
@@ -1019,6 +1033,9 @@
     ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
     check_all_registers("written value");
     wait_config();
+    model_offset = {shadow_reg[3], shadow_reg[2], shadow_reg[1], shadow_reg[0]};
+    model_tweak = {shadow_reg[5], shadow_reg[4]};
+    offset_in_use("written value");
 
     // Illegal transfers answer ERROR and change nothing
     check_illegal(1'b1, REG_STATUS, 3'd2, "write to STATUS");
@@ -1036,6 +1053,7 @@
     if (status[1] !== 1'b0) begin
       error("an ERROR response set cfg_pending");
     end
+    offset_in_use("after ERROR responses");
 
     // SEQ transfers are taken like NONSEQ, BUSY is not
     ahb_transfer(1'b1, REG_TWEAK_0, 3'd2, 2'b11, 32'h1234_5678, data, failed);
@@ -1203,11 +1221,176 @@
       error($sformatf("STATUS %h after the core reset, expected idle alone", status));
     end
     check_all_registers("after the core reset");
+    offset_in_use("after the core reset");
     gen_reset(24);
     random_stream(60, "after the stall");
     expect_idle("end of register run");
   endtask
 
+  // Offset registers, which are write-only
+
+  int offset_reads;
+  int offset_reads_behind_write;
+
+  // Write a register and read it in the next cycle, so that the read's address phase meets the write's data phase
+  // and takes the forward path
+  task automatic write_then_read(logic [7:0] address, logic [31:0] value, logic [31:0] expected, string what);
+    logic taken;
+    logic write_okay;
+    logic [31:0] data;
+
+    @(negedge fab_clk);
+    while (fab_rst_n !== 1'b1 || fab_cycle < fab_reset_rise + 2) begin
+      @(negedge fab_clk);
+    end
+    ahb_hsel = 1'b1;
+    ahb_haddr = address;
+    ahb_htrans = HTRANS_NONSEQ;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    @(posedge fab_clk);
+    taken = (ahb_hreadyout === 1'b1);
+
+    // Read address phase beside the write's data
+    @(negedge fab_clk);
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = value;
+    @(posedge fab_clk);
+    write_okay = (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0);
+
+    @(negedge fab_clk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = HTRANS_IDLE;
+    ahb_haddr = 8'(rnd(RNG_DATA));
+    ahb_hwdata = rnd(RNG_DATA);
+    @(posedge fab_clk);
+    data = ahb_hrdata;
+    if (!taken || !write_okay) begin
+      error($sformatf("%s: write of %h to %02h not taken with OKAY", what, value, address));
+    end
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      error($sformatf("%s: read of %02h behind its write got hreadyout %b hresp %b", what, address, ahb_hreadyout,
+                      ahb_hresp));
+    end
+    if (data !== expected) begin
+      error($sformatf("%s: register %02h reads %h in the cycle behind its write of %h, expected %h", what, address,
+                      data, value, expected));
+    end
+    if (address < REG_TWEAK_0) begin
+      offset_reads++;
+      offset_reads_behind_write++;
+    end
+    @(negedge fab_clk);
+    ahb_hwdata = rnd(RNG_DATA);
+  endtask
+
+  task automatic expect_offset_hidden(string what);
+    for (int word = 0; word < 4; word++) begin
+      ahb_expect(REG_OFFSET_0 + 8'(4 * word), 32'h0, what);
+      offset_reads++;
+    end
+  endtask
+
+  // A fresh offset and tweak base, each word read in the cycle behind its write and again after the load
+  task automatic hidden_configuration(string what);
+    logic [127:0] offset;
+    logic [63:0] tweak;
+
+    offset = rnd128(RNG_TEST);
+    tweak = {rnd(RNG_TEST), rnd(RNG_TEST)};
+    for (int word = 0; word < 4; word++) begin
+      write_then_read(REG_OFFSET_0 + 8'(4 * word), offset[32 * word +: 32], 32'h0, what);
+    end
+    write_then_read(REG_TWEAK_0, tweak[31:0], tweak[31:0], what);
+    write_then_read(REG_TWEAK_0 + 8'd4, tweak[63:32], tweak[63:32], what);
+    expect_offset_hidden(what);
+    wait_config();
+    model_offset = offset | 128'd1;
+    model_tweak = tweak;
+    expect_offset_hidden(what);
+    offset_in_use(what);
+  endtask
+
+  task automatic test_offset_hidden();
+    logic [31:0] value;
+    int cycles;
+
+    offset_reads = 0;
+    offset_reads_behind_write = 0;
+    model_random = 0;
+    start(16, 8);
+    gen_reset(8);
+
+    // Reset value
+    expect_offset_hidden("after power-up");
+    offset_in_use("after power-up");
+
+    // Whole configurations
+    for (int round = 0; round < 3; round++) begin
+      hidden_configuration($sformatf("configuration %0d", round));
+    end
+
+    // One word at a time, the others kept
+    for (int word = 0; word < 4; word++) begin
+      value = rnd(RNG_TEST);
+      write_then_read(REG_OFFSET_0 + 8'(4 * word), value, 32'h0, $sformatf("OFFSET_%0d alone", word));
+      wait_config();
+      model_offset[32 * word +: 32] = value;
+      model_offset[0] = 1'b1;
+      expect_offset_hidden($sformatf("OFFSET_%0d alone", word));
+      offset_in_use($sformatf("OFFSET_%0d alone", word));
+    end
+
+    // The other registers still forward a write
+    write_then_read(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
+    write_then_read(REG_CONTROL, 32'hFFFF_FFFE, 32'h0, "CONTROL");
+
+    // A core reset alone keeps the written offset
+    core_reset_fall_now();
+    repeat (16) @(posedge core_clk);
+    core_reset_rise_now();
+    wait_desc_ready(400, cycles);
+    expect_offset_hidden("after a core reset");
+    offset_in_use("after a core reset");
+    hidden_configuration("written after a core reset");
+
+    // A fabric reset alone brings back the reset offset
+    fab_reset_fall_now();
+    repeat (8) @(posedge fab_clk);
+    fab_reset_rise_now();
+    expect_offset_hidden("after a fabric reset");
+    wait_config();
+    model_offset = 128'd1;
+    model_tweak = '0;
+    offset_in_use("after a fabric reset");
+    hidden_configuration("written after a fabric reset");
+
+    // Both resets together
+    fork
+      begin
+        core_reset_fall_now();
+        repeat (16) @(posedge core_clk);
+        core_reset_rise_now();
+      end
+      begin
+        fab_reset_fall_now();
+        repeat (8) @(posedge fab_clk);
+        fab_reset_rise_now();
+      end
+    join
+    model_offset = 128'd1;
+    model_tweak = '0;
+    wait_desc_ready(400, cycles);
+    expect_offset_hidden("after both resets");
+    wait_config();
+    offset_in_use("after both resets");
+    hidden_configuration("written after both resets");
+
+    $display("offset reads: %0d of OFFSET_0 to OFFSET_3, %0d of them behind a write", offset_reads,
+             offset_reads_behind_write);
+    expect_idle("after offset reads");
+  endtask
+
   // Exchange latency, measured at the ports
 
   // Cycles from a descriptor's acceptance to its color beat, with an idle cluster
@@ -1544,6 +1727,7 @@
       "fab_reset": test_fab_reset();
       "both_resets": test_both_resets();
       "registers": test_registers();
+      "offset_hidden": test_offset_hidden();
       "latency": test_latency();
       "workload": test_workload();
       default: error($sformatf("unknown test %s", name));
diff -ruN a/tb/unit/gce_cluster_smoke_tb.sv b/tb/unit/gce_cluster_smoke_tb.sv
--- a/tb/unit/gce_cluster_smoke_tb.sv
+++ b/tb/unit/gce_cluster_smoke_tb.sv
@@ -256,8 +256,9 @@
     wait_status(32'h0000_0006, 32'h0, $sformatf("reload after a %0s reset %0d cycles into a transfer",
       core_side ? "core" : "fabric", delay));
     ahb_read(OFFSET_0 + 8'h4, data);
-    check(data == (core_side ? value : 32'h0), $sformatf("OFFSET_1 reads 0x%08h after the reset", data));
-    check(dut.u_cdc_handshake.config_offset[63:32] == data, "the core holds the offset the registers hold");
+    check(data == 32'h0, $sformatf("OFFSET_1 reads 0x%08h after the reset", data));
+    check(dut.u_cdc_handshake.config_offset[63:32] == (core_side ? value : 32'h0),
+      "the core holds the written offset, or the reset value after a fabric reset");
   endtask
 
   // Present a write and reads while the synchronized fabric reset is active, and see them ignored
@@ -280,7 +281,8 @@
     ahb_read(CONTROL, data);
     check(data == 32'h0, "write in the fabric reset left CONTROL at its reset value");
     ahb_read(OFFSET_0, data);
-    check(data == 32'h1, "OFFSET_0 reads its reset value after the fabric reset");
+    check(data == 32'h0, "OFFSET_0 reads zero after the fabric reset");
+    check(dut.u_cdc_handshake.config_offset == 128'h1, "the core holds the reset offset after the fabric reset");
   endtask
 
   function automatic logic color_expected(logic [32:0] beat);
@@ -352,7 +354,8 @@
     wait_status(32'h0000_0006, 32'h0, "core reset and reload done, nothing pending");
     wait_status(32'h0000_0001, 32'h1, "idle after reset");
     ahb_read(OFFSET_0, data);
-    check(data == 32'h1, "OFFSET_0 reset value");
+    check(data == 32'h0, "OFFSET_0 reads zero after reset");
+    check(dut.u_cdc_handshake.config_offset == 128'h1, "the core holds the reset offset");
     ahb_read(TWEAK_0, data);
     check(data == 32'h0, "TWEAK_0 reset value");
     check(desc_ready && label_ready, "descriptor and label readies high after reload");
@@ -368,7 +371,8 @@
     ahb_write(TWEAK_0 + 8'h4, TWEAK[63:32]);
     wait_status(32'h0000_0002, 32'h0, "configuration loaded");
     ahb_read(OFFSET_0, data);
-    check(data == OFFSET[31:0], "OFFSET_0 reads back with bit 0 set");
+    check(data == 32'h0, "OFFSET_0 reads zero after a write");
+    check(dut.u_cdc_handshake.config_offset == OFFSET, "the core holds the written offset with bit 0 set");
     ahb_read(TWEAK_0 + 8'h4, data);
     check(data == TWEAK[63:32], "TWEAK_1 reads back");
 
@@ -380,7 +384,8 @@
     ahb_transfer(1'b1, 8'h20, 3'd2, 32'h0, data, error);
     check(error, "write to an unlisted address gets ERROR");
     ahb_read(OFFSET_0, data);
-    check(data == OFFSET[31:0], "OFFSET_0 unchanged after the errors");
+    check(data == 32'h0, "OFFSET_0 reads zero after the errors");
+    check(dut.u_cdc_handshake.config_offset == OFFSET, "the offset in use unchanged after the errors");
 
     $display("cluster smoke: INPUT, XOR, NOT, AND and OUTPUT gates across slices 0 and 1");
     fork
