diff --git a/tb/mcdp_tb.sv b/tb/mcdp_tb.sv
index 17132ad..2c77e87 100644
--- a/tb/mcdp_tb.sv
+++ b/tb/mcdp_tb.sv
@@ -435,6 +435,7 @@ module mcdp_tb;
   logic [12:0] act_row [4][4];
   int trcd_min [4];
   longint ref_cycles [4][$];
+  longint mode_cycle [4];
   logic [21:0] read_bursts [4][$];
   int return_word [4];
   logic return_last_valid [4];
@@ -515,7 +516,10 @@ module mcdp_tb;
           ref_cycles[c].push_back(cycle);
         end
         4'b0010: command_seen[c][MON_PREA]++;
-        4'b0000: command_seen[c][dfi_bank[c] == 2'd0 ? MON_MRS : MON_EMRS]++;
+        4'b0000: begin
+          command_seen[c][dfi_bank[c] == 2'd0 ? MON_MRS : MON_EMRS]++;
+          mode_cycle[c] = cycle;
+        end
         4'b0111, 4'b1111, 4'b1110, 4'b1101, 4'b1100, 4'b1011, 4'b1010, 4'b1001, 4'b1000: begin
         end
         default: command_seen[c][MON_OTHER]++;
@@ -2341,11 +2345,14 @@ module mcdp_tb;
     dram_check(first_block, 3 * SPAN);
   endtask
 
-  // every register, the error log with overflow, the interrupt, and DRAM
-  // commands at both phases of the 2:1 marker
+  // every register, the error log with overflow, the interrupt, DRAM
+  // commands at both phases of the 2:1 marker, and CTRL with APPLY around
+  // the load edge of a pending apply
   task automatic run_registers();
     localparam int FIRST_BLOCK = 36864;
     logic [1:0] resp;
+    longint load_after_mode;
+    int wait_first;
     logic [27:0] addr;
     logic [127:0] data;
     logic [27:0] user;
@@ -2430,6 +2437,13 @@ module mcdp_tb;
     end
     reg_expect(REG_DCMD, 32'h9fff0f37, 32'h80230F01, "DCMD busy with the MRS");
     reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "MRS done");
+
+    // CTRL with APPLY around the load edge
+    apply_settings(1'b0);
+    apply_race_calibrate(load_after_mode, wait_first);
+    for (int aim = -1; aim <= 1; aim++) begin
+      apply_race(aim, wait_first + aim - 2, load_after_mode);
+    end
     reg_write(REG_TIMING1, TIMING1_RESET);
     apply_settings(1'b1);
     dram_timings(TIMING0_RESET, TIMING1_RESET);
@@ -2519,6 +2533,122 @@ module mcdp_tb;
     reg_write(REG_IRQ_STATUS, 32'hf);
   endtask
 
+  // apply race
+  // An MRS that waits out the long tRFC behind a REF holds an apply pending,
+  // and a CTRL write with APPLY and REF_EN 1 is taken one cfg_clk edge
+  // before the load edge, on it, or one edge after it. REF_EN 1 must reach
+  // the core's copies, in that load or a second one, before CTRL[1] reads 0.
+  // The load edge is found from the MRS on the DFI, since the bench sees
+  // only the pins. A calibration pass reads CTRL once per try, one edge
+  // later each try, and the first read of CTRL[1] at 0 is the edge after
+  // the load edge.
+
+  function automatic longint last_mode_set();
+    longint latest;
+    latest = mode_cycle[0];
+    for (int c = 1; c < 4; c++) begin
+      if (mode_cycle[c] > latest) begin
+        latest = mode_cycle[c];
+      end
+    end
+    return latest;
+  endfunction
+
+  task automatic held_apply();
+    dram_command(32'h00000F04);
+    reg_write(REG_DCMD, 32'h00230F01);
+    reg_write(REG_CTRL, 32'h2);
+  endtask
+
+  task automatic held_apply_done();
+    reg_poll(REG_CTRL, 32'h2, 32'h0, 400, "apply race: APPLY pending");
+    reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "apply race: MRS done");
+  endtask
+
+  // load edge in cycles after the MRS, and the wait whose read first finds
+  // the apply done
+  task automatic apply_race_calibrate(output longint load_after_mode, output int wait_first);
+    logic [31:0] value;
+    logic [1:0] resp;
+    longint read_cycle;
+    longint read_after_mode;
+    longint pending_after_mode;
+    load_after_mode = 0;
+    wait_first = 0;
+    pending_after_mode = 0;
+    for (int wait_edges = 0; wait_edges < 40; wait_edges++) begin
+      held_apply();
+      repeat (wait_edges) @(posedge cfg_clk);
+      u_regs.read(REG_CTRL, value, resp);
+      read_cycle = u_regs.accepted_cycle;
+      held_apply_done();
+      read_after_mode = read_cycle - last_mode_set();
+      if (value[1]) begin
+        pending_after_mode = read_after_mode;
+        continue;
+      end
+
+      // CTRL[1] at 0 from the edge after the load edge
+      if (wait_edges < 3) begin
+        fail($sformatf("apply race: the MRS holds the apply for %0d edges only", wait_edges));
+        return;
+      end
+      if (read_after_mode != pending_after_mode + 2) begin
+        fail($sformatf("apply race: reads of CTRL %0d and %0d cycles after the MRS, not one edge apart",
+                       pending_after_mode, read_after_mode));
+        return;
+      end
+      load_after_mode = read_after_mode - 2;
+      wait_first = wait_edges;
+      note($sformatf("apply race: the held apply loads %0d cycles after the MRS, CTRL[1] first reads 0 after a wait of %0d edges",
+                     load_after_mode, wait_first));
+      return;
+    end
+    fail("apply race: CTRL[1] read 1 at every wait");
+  endtask
+
+  // edge L is the load edge
+  function automatic string edge_name(input longint edges);
+    if (edges == 0) begin
+      return "L";
+    end
+    return $sformatf("L%s%0d", edges > 0 ? "+" : "-", edges > 0 ? edges : -edges);
+  endfunction
+
+  // The register file takes a write on the cfg_clk edge after its
+  // handshake, two cycles after the master's accepted cycle.
+  task automatic apply_race(input int aim, input int wait_edges, input longint load_after_mode);
+    logic [1:0] resp;
+    longint taken;
+    longint load_cycle;
+    held_apply();
+    repeat (wait_edges) @(posedge cfg_clk);
+    u_regs.write(REG_CTRL, 32'h3, resp);
+    taken = u_regs.accepted_cycle + 2;
+    held_apply_done();
+
+    // edge hit
+    load_cycle = last_mode_set() + load_after_mode;
+    note($sformatf("apply race: CTRL write aimed at edge %s, taken at cycle %0d with the load edge at cycle %0d: edge %s",
+                   edge_name(aim), taken, load_cycle, edge_name((taken - load_cycle) / 2)));
+    if (taken - load_cycle != 2 * aim) begin
+      fail($sformatf("apply race: CTRL write aimed at edge %s taken %0d cycles from the load edge",
+                     edge_name(aim), taken - load_cycle));
+    end
+
+    // REF_EN 1 in the copies
+    reg_expect(REG_CTRL, 32'h3, 32'h1, "apply race: CTRL after the apply");
+    monitor_clear();
+    wait_cycles(1200);
+    for (int c = 0; c < 4; c++) begin
+      if (commands(c, MON_REF) == 0) begin
+        fail($sformatf("apply race, write on edge %s: CTRL reads REF_EN 1 and no apply pending, but channel %0d issued no REF in 1200 cycles",
+                       edge_name(aim), c));
+      end
+    end
+    apply_settings(1'b0);
+  endtask
+
   // No traffic, refresh running. Then, each after 200 idle cycles, in
   // which every clock gate of the channels and ports closes: a lone read
   // and a lone write on each channel, a queue of reads and writes to one
