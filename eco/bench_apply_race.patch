diff --git a/tb/mcdp_tb.sv b/tb/mcdp_tb.sv
index 193da02..7368aa8 100644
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
@@ -532,7 +533,10 @@ module mcdp_tb;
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
@@ -2506,11 +2510,14 @@ module mcdp_tb;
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
@@ -2595,6 +2602,13 @@ module mcdp_tb;
     end
     reg_expect(REG_DCMD, 32'h9fff0f37, 32'h80230F01, "DCMD busy with the MRS");
     reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "MRS done");
+
+    // CTRL with APPLY around the load edge
+    refresh_off_unowed();
+    apply_race_calibrate(load_after_mode, wait_first);
+    for (int aim = -1; aim <= 1; aim++) begin
+      apply_race(aim, wait_first + aim - 2, load_after_mode);
+    end
     reg_write(REG_TIMING1, TIMING1_RESET);
     apply_settings(1'b1);
     dram_timings(TIMING0_RESET, TIMING1_RESET);
@@ -2684,6 +2698,227 @@ module mcdp_tb;
     reg_write(REG_IRQ_STATUS, 32'hf);
   endtask
 
+  // apply race
+  // An MRS that waits out the long tRFC behind a REF holds an apply pending,
+  // and a CTRL write with APPLY and REF_EN 1 is taken one cfg_clk edge
+  // before the load edge, on it, or one edge after it. REF_EN 1 must reach
+  // the core's copies, in that load or a second one, and CTRL[1] must fall
+  // on the edge after that load, neither before it nor later.
+  // The load edge is found from the MRS on the DFI, since the bench sees
+  // only the pins. A calibration pass reads CTRL once per try, one edge
+  // later each try, and the first read of CTRL[1] at 0 is the edge after
+  // the load edge.
+  //
+  // The load that carries REF_EN 1 is read off the DFI as well. While
+  // REF_EN is 0 in the copies the interval timer reloads tREFI on every
+  // cycle and the owed count stands still (mcdp_dfi_refresh.sv, tick and
+  // reload). With no REF owed, the timer counts down from the load edge,
+  // ticks tREFI - 1 cycles after it, the owed count rises on the next edge,
+  // and refresh_go puts the REF into the DFI command register one cycle
+  // later on an idle channel (mcdp_dfi.sv, refresh_go and command). The
+  // monitor therefore sees the first REF exactly tREFI + 2 cycles after the
+  // load edge. A read of CTRL whose handshake is at cycle H reads 0 only if
+  // that load edge is at H - 2 or earlier, and 1 only if it is at H or
+  // later, so the first REF comes no later than tREFI after the first read
+  // at 0 and no earlier than tREFI + 2 after the last read at 1.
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
+  // Refresh goes off within a few dozen cycles of a REF on every channel,
+  // far inside tREFI, so that no REF is owed while it is off and the first
+  // REF of each race comes a whole interval after its load.
+  task automatic refresh_off_unowed();
+    int waited;
+    monitor_clear();
+    waited = 0;
+    while (commands(0, MON_REF) == 0 || commands(1, MON_REF) == 0 || commands(2, MON_REF) == 0
+           || commands(3, MON_REF) == 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > int'(REFRESH_RESET[15:0]) + 200) begin
+        fail("apply race: no REF on every channel before refresh goes off");
+        break;
+      end
+    end
+    apply_settings(1'b0);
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
+  // handshake. CTRL is polled from the edge of the write's B handshake on,
+  // so the first read's handshake is two edges after the write is taken,
+  // the earliest that one access at a time allows. The bench's master
+  // returns an edge later, which would put that read beyond the second
+  // load of a write on edge L. The handshakes are sampled on the falling
+  // edge of clk, because a process woken by the rising edge may already
+  // see the master's next values.
+  task automatic apply_race(input int aim, input int wait_edges, input longint load_after_mode);
+    localparam logic [31:0] REFRESH_UNAPPLIED = 32'h00000208;
+    localparam int INTERVAL = int'(REFRESH_RESET[15:0]);
+    logic [1:0] resp;
+    logic [1:0] read_resp;
+    logic [31:0] value;
+    longint taken;
+    longint load_cycle;
+    longint pending_read;
+    longint done_read;
+    longint first_ref;
+    int gap;
+    string name;
+    name = edge_name(aim);
+    held_apply();
+    repeat (wait_edges) @(posedge cfg_clk);
+    monitor_clear();
+    taken = 0;
+    pending_read = -1;
+    done_read = -1;
+    fork
+      u_regs.write(REG_CTRL, 32'h3, resp);
+      begin
+        do @(negedge clk); while (!(axil_awvalid && axil_awready));
+        @(posedge cfg_clk);
+        taken = cycle + 2;
+        do @(negedge clk); while (!(axil_bvalid && axil_bready));
+        @(posedge cfg_clk);
+        for (int n = 0; n < 100 && done_read < 0; n++) begin
+          u_regs.read(REG_CTRL, value, read_resp);
+          if (value[1]) begin
+            pending_read = u_regs.accepted_cycle;
+          end else begin
+            done_read = u_regs.accepted_cycle;
+          end
+        end
+      end
+    join
+
+    // A setting written once CTRL[1] reads 0 waits for the next apply, so
+    // a load after it shows as a shorter second refresh interval.
+    reg_write(REG_REFRESH, REFRESH_UNAPPLIED);
+    held_apply_done();
+
+    // edge hit
+    load_cycle = last_mode_set() + load_after_mode;
+    note($sformatf("apply race: CTRL write aimed at edge %s, taken at cycle %0d with the load edge at cycle %0d: edge %s",
+                   name, taken, load_cycle, edge_name((taken - load_cycle) / 2)));
+    if (taken - load_cycle != 2 * aim) begin
+      fail($sformatf("apply race: CTRL write aimed at edge %s taken %0d cycles from the load edge",
+                     name, taken - load_cycle));
+    end
+    if (resp != RESP_OKAY) begin
+      fail($sformatf("apply race: CTRL write aimed at edge %s answered %0d", name, resp));
+    end
+    if (done_read < 0) begin
+      fail($sformatf("apply race, write on edge %s: CTRL[1] still reads 1 after 100 reads", name));
+    end
+
+    // REF_EN 1 in the copies
+    reg_expect(REG_CTRL, 32'h3, 32'h1, "apply race: CTRL after the apply");
+    wait_cycles(1200);
+    note($sformatf("apply race, write on edge %s: CTRL[1] last read 1 at cycle %0d and first read 0 at cycle %0d, first REF on channel 0 at cycle %0d",
+                   name, pending_read, done_read, ref_cycles[0].size() != 0 ? ref_cycles[0][0] : -1));
+    for (int c = 0; c < 4; c++) begin
+      if (commands(c, MON_REF) == 0) begin
+        fail($sformatf("apply race, write on edge %s: CTRL reads REF_EN 1 and no apply pending, but channel %0d issued no REF in 1200 cycles",
+                       name, c));
+        continue;
+      end
+      first_ref = ref_cycles[c][0];
+      if (done_read >= 0 && first_ref > done_read + INTERVAL) begin
+        fail($sformatf("apply race, write on edge %s: CTRL[1] read 0 at cycle %0d, but channel %0d issued its first REF at cycle %0d, so REF_EN 1 reached the copies at cycle %0d",
+                       name, done_read, c, first_ref, first_ref - INTERVAL - 2));
+      end
+      if (pending_read >= 0 && first_ref < pending_read + INTERVAL + 2) begin
+        fail($sformatf("apply race, write on edge %s: channel %0d issued its first REF at cycle %0d, so REF_EN 1 reached the copies at cycle %0d, but CTRL[1] still read 1 at cycle %0d",
+                       name, c, first_ref, first_ref - INTERVAL - 2, pending_read));
+      end
+    end
+
+    // no load after CTRL[1] reads 0
+    wait_cycles(INTERVAL);
+    for (int c = 0; c < 4; c++) begin
+      if (ref_cycles[c].size() >= 2) begin
+        gap = int'(ref_cycles[c][1] - ref_cycles[c][0]);
+        if (gap != INTERVAL) begin
+          fail($sformatf("apply race, write on edge %s: channel %0d refreshed again after %0d cycles, not the applied %0d, so the copies took REFRESH as written after CTRL[1] read 0",
+                         name, c, gap, INTERVAL));
+        end
+      end else if (commands(c, MON_REF) != 0) begin
+        fail($sformatf("apply race, write on edge %s: channel %0d issued one REF in %0d cycles", name, c, 1200 + INTERVAL));
+      end
+    end
+    reg_write(REG_REFRESH, REFRESH_RESET);
+    apply_settings(1'b0);
+  endtask
+
   // No traffic, refresh running. Then, each after 200 idle cycles, in
   // which every clock gate of the channels and ports closes: a lone read
   // and a lone write on each channel, a queue of reads and writes to one
