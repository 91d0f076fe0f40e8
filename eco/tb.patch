--- a/tb/tuff_fps_tb.sv
+++ b/tb/tuff_fps_tb.sv
@@ -899,10 +899,23 @@
   endtask
 
   task automatic set_command(int value);
-    cond_command = (value >= CMD_NONE && value <= CMD_MS_W) ? value : CMD_NONE;
+    cond_command = (value >= CMD_NONE && value <= CMD_FREEZE) ? value : CMD_NONE;
     command(value);
   endtask
 
+  // The core takes a command within 30 ns of the data phase
+  task automatic set_freeze();
+    set_command(CMD_FREEZE);
+    wait_ns(35);
+    reg_expect(REG_SYNC_STATUS, 0, 32'h1);
+  endtask
+
+  // Working's fail or degrade has cleared. The wait to restore starts only if protection is the
+  // group actually held, whatever Freeze holds back.
+  function automatic void working_cleared();
+    cond_wtr = cfg_revertive && model_selected == PROTECTION;
+  endfunction
+
   task automatic set_control(bit revertive, bit sd_enable);
     cfg_revertive = revertive;
     cfg_sd_enable = sd_enable;
@@ -923,7 +936,7 @@
     longint f3;
     longint f4;
     longint tick;
-    watchdog_ns = 360 * 1000;
+    watchdog_ns = 600 * 1000;
     cfg_holdoff = 10;
     cfg_wtr = 20;
     lane_align = 1'b1;
@@ -1066,6 +1079,7 @@
     wait_output_group(WORKING, 1000, t1);
     expect_model("manual switch cleared");
     expect_switch_count("commands");
+    freeze_holds();
 
     // Block lock lost on the selected group before frame 3: switch after hold-off, rejoin, restore
     f3 = frame_time_ps(0, 3);
@@ -1088,6 +1102,7 @@
     check_delay("wait to restore after rejoin", tj, t1, (cfg_wtr - 1) * tick, (cfg_wtr + 1) * tick + 300 * NS);
     cond_wtr = 1'b0;
     expect_model("working restored");
+    freeze_at_switch();
 
     // Before frame 4: standby fails, then a forced switch and a working failure in its joining window
     f4 = frame_time_ps(0, 4);
@@ -1131,6 +1146,385 @@
     reg_write(REG_INT_STATUS, 32'h07);
     reg_expect(REG_INT_STATUS, 32'h00, 32'h1F);
     check(irq === 1'b0, "irq high with INT_MASK clear");
+    freeze_failed_group();
+    freeze_rejoin();
+  endtask
+
+  // Freeze against requests, commands over it and it over them, lifting it, and hresetn. Runs
+  // between the commands and the fail before frame 3, with both groups joined and working selected.
+  task automatic freeze_holds();
+    longint t0;
+    longint t1;
+    longint tick;
+    logic [31:0] switches;
+    logic [31:0] reads[$];
+    ahb_op_t ops[$];
+    tick = tick_ps();
+
+    // Only real changes count
+    reg_read(REG_SWITCHES, switches);
+    reg_write(REG_INT_STATUS, 32'h1);
+    reg_expect(REG_INT_STATUS, 32'h0, 32'h1);
+
+    // Freeze in the hold-off of a degrade on working, then a degrade on both
+    t0 = $time;
+    set_high_ber(1, 1'b1);
+    wait_ps(3 * tick);
+    reg_expect(REG_STATUS, 32'h0800, 32'h0F01);
+    set_freeze();
+    reg_expect(REG_STATUS, 32'h0800, 32'h0F01);
+    wait_until_ps(t0 + (cfg_holdoff + 2) * tick);
+    expect_model("Freeze on working, degrade on working");
+    set_high_ber(3, 1'b1);
+    wait_ps((cfg_holdoff + 2) * tick);
+    expect_model("Freeze on working, degrade on both");
+    set_high_ber(3, 1'b0);
+    expect_model("Freeze on working, degrade on protection cleared");
+
+    // Working recovers while held, with no wait to restore
+    set_high_ber(1, 1'b0);
+    working_cleared();
+    expect_model("Freeze on working, degrade on working cleared");
+    reg_expect(REG_STATUS, 32'h0, 32'h1800);
+    set_command(CMD_NONE);
+    wait_ps(3 * tick);
+    expect_model("Freeze on working lifted");
+    reg_expect(REG_SWITCHES, switches);
+    reg_expect(REG_INT_STATUS, 32'h0, 32'h1);
+
+    // Freeze lifted under a degrade on working
+    set_freeze();
+    set_high_ber(0, 1'b1);
+    wait_ps((cfg_holdoff + 2) * tick);
+    expect_model("Freeze on working, degrade on working again");
+    t0 = $time;
+    set_command(CMD_NONE);
+    wait_output_group(PROTECTION, 1000, t1);
+    check_delay("switch on lifting Freeze", t0, t1, 0, 150 * NS);
+    expect_model("Freeze lifted under a degrade on working");
+    reg_expect(REG_INT_STATUS, 32'h1, 32'h1);
+
+    // Freeze in a wait to restore
+    set_high_ber(0, 1'b0);
+    working_cleared();
+    t0 = $time;
+    wait_ps(3 * tick);
+    set_freeze();
+    expect_model("Freeze on protection, wait to restore");
+    reg_expect(REG_STATUS, 32'h1000, 32'h1800);
+    wait_until_ps(t0 + (cfg_wtr + 2) * tick);
+    cond_wtr = 1'b0;
+    expect_model("Freeze on protection, wait to restore expired");
+    reg_expect(REG_STATUS, 32'h0001, 32'h1801);
+    t0 = $time;
+    set_command(CMD_NONE);
+    wait_output_group(WORKING, 1000, t1);
+    check_delay("return on lifting Freeze", t0, t1, 0, 150 * NS);
+    expect_model("Freeze on protection lifted");
+
+    // Commands over Freeze and Freeze over them, with 6 and 7 as none
+    set_freeze();
+    set_command(CMD_FS);
+    wait_output_group(PROTECTION, 1000, t1);
+    expect_model("forced switch over Freeze");
+    set_freeze();
+    expect_model("Freeze over a forced switch");
+    set_command(CMD_LO);
+    wait_output_group(WORKING, 1000, t1);
+    expect_model("lockout over Freeze");
+    set_freeze();
+    expect_model("Freeze over lockout");
+    set_command(CMD_MS_P);
+    wait_output_group(PROTECTION, 1000, t1);
+    expect_model("manual switch to protection over Freeze");
+    set_freeze();
+    expect_model("Freeze over a manual switch to protection");
+    set_command(6);
+    wait_output_group(WORKING, 1000, t1);
+    expect_model("command 6 over Freeze");
+    set_command(CMD_MS_P);
+    wait_output_group(PROTECTION, 1000, t1);
+    expect_model("manual switch to protection");
+    set_freeze();
+    set_command(CMD_MS_W);
+    wait_output_group(WORKING, 1000, t1);
+    expect_model("manual switch to working over Freeze");
+    set_freeze();
+    expect_model("Freeze over a manual switch to working");
+    set_command(CMD_FS);
+    wait_output_group(PROTECTION, 1000, t1);
+    expect_model("forced switch");
+    set_freeze();
+    set_command(7);
+    wait_output_group(WORKING, 1000, t1);
+    expect_model("command 7 over Freeze");
+
+    // Degrades while held on protection, lifted in the wait to restore
+    set_command(CMD_FS);
+    wait_output_group(PROTECTION, 1000, t1);
+    expect_model("forced switch");
+    set_freeze();
+    set_high_ber(2, 1'b1);
+    wait_ps((cfg_holdoff + 2) * tick);
+    expect_model("Freeze on protection, degrade on protection");
+    set_high_ber(1, 1'b1);
+    wait_ps((cfg_holdoff + 2) * tick);
+    expect_model("Freeze on protection, degrade on both");
+    set_high_ber(2, 1'b0);
+    expect_model("Freeze on protection, degrade on working");
+    set_high_ber(1, 1'b0);
+    working_cleared();
+    t0 = $time;
+    expect_model("Freeze on protection, working recovered");
+    reg_expect(REG_STATUS, 32'h1000, 32'h1800);
+    set_command(CMD_NONE);
+    expect_model("Freeze lifted in the wait to restore");
+    wait_output_group(WORKING, 4000, t1);
+    check_delay("wait to restore after lifting Freeze", t0, t1, (cfg_wtr - 1) * tick,
+                (cfg_wtr + 1) * tick + 300 * NS);
+    cond_wtr = 1'b0;
+    expect_model("after the wait to restore");
+    expect_switch_count("Freeze");
+
+    // hresetn while held on protection. The configuration is written again in the first cycles
+    // after it, long before the next overhead frame checks the group numbers.
+    set_command(CMD_FS);
+    wait_output_group(PROTECTION, 1000, t1);
+    expect_model("forced switch before hresetn");
+    set_freeze();
+    expect_model("Freeze before hresetn");
+    hresetn_pulse();
+    t0 = $time;
+    ops = '{'{1'b0, REG_COMMAND, 0}, '{1'b1, REG_TICK, 32'(cfg_tick)}, '{1'b1, REG_HOLDOFF, 32'(cfg_holdoff)},
+            '{1'b1, REG_WTR, 32'(cfg_wtr)}, '{1'b1, REG_GROUP_W, 32'(cfg_group_w)},
+            '{1'b1, REG_GROUP_P, 32'(cfg_group_p)}, '{1'b1, REG_PHY_MAP, cfg_phy_map}};
+    ahb_pipeline(ops, reads);
+    check(reads[0] === 32'h0, $sformatf("COMMAND read in the first cycle after hresetn: 0x%08h", reads[0]));
+    cond_command = CMD_NONE;
+    wait_output_group(WORKING, 1000, t1);
+    check_delay("return to working after hresetn", t0, t1, 0, 300 * NS);
+    expect_model("Freeze on protection, hresetn");
+    reg_expect(REG_COMMAND, 0);
+    check($time < frame_time_ps(0, 3) - 12 * US, "Freeze cases overran the fail before frame 3");
+  endtask
+
+  // Freeze written as a degrade switches, with the hold-off at 0. Either group may be selected
+  // once the core has taken Freeze, and that group must then be held. The write is placed by the
+  // lag of a manual switch and moves one hclk cycle a step. Five cycles early it must still hold
+  // working, and five cycles late the switch must have been made. Then the degrade moves by
+  // 250 ps a step through the hclk cycle before the first step that held protection, which
+  // places Freeze more finely than whole hclk cycles.
+  task automatic freeze_at_switch();
+    longint t0;
+    longint t1;
+    longint base;
+    longint switch_ps;
+    longint lag_ps;
+    longint hclk_ps;
+    longint lead_ps;
+    longint late_ps;
+    longint switches;
+    int step;
+    int first_made;
+    hclk_ps = hclk_period_fs / 1000;
+    cfg_holdoff = 0;
+    reg_write(REG_HOLDOFF, 0);
+    wait_ns(50);
+
+    // Reference switch on a degrade, and the lag of a command
+    t0 = $time;
+    set_high_ber(1, 1'b1);
+    wait_output_group(PROTECTION, 1000, t1);
+    switch_ps = t1 - t0;
+    expect_model("degrade with no hold-off");
+    set_high_ber(1, 1'b0);
+    working_cleared();
+    t0 = $time;
+    set_command(CMD_MS_W);
+    wait_output_group(WORKING, 1000, t1);
+    lag_ps = t1 - t0;
+    cond_wtr = 1'b0;
+    expect_model("manual switch in the wait to restore");
+    set_command(CMD_NONE);
+    $display("degrade to output %0d ps, command to output %0d ps", switch_ps, lag_ps);
+    lead_ps = lag_ps - switch_ps + 6 * hclk_ps;
+    first_made = 5;
+
+    for (int k = 0; k < 21; k++) begin
+      step = k < 11 ? k - 5 : first_made;
+      late_ps = k < 11 ? 0 : (k - 10) * 250;
+      wait_ns(200);
+      @(negedge hclk);
+      base = $time;
+      fork
+        begin
+          wait_until_ps(base + lead_ps + late_ps);
+          set_high_ber(1, 1'b1);
+        end
+        begin
+          wait_until_ps(base + lead_ps + switch_ps - lag_ps + step * hclk_ps);
+          set_command(CMD_FREEZE);
+        end
+      join
+      wait_ns(200);
+      model_selected = sb.group;
+      switches = sb.switches_seen;
+      $display("Freeze %0d hclk cycles from a switch, degrade %0d ps later: group %0d held", step, late_ps,
+               model_selected);
+      expect_model($sformatf("Freeze %0d hclk cycles from a switch, degrade %0d ps later", step, late_ps));
+      wait_ns(300);
+      check(sb.switches_seen == switches && sb.group == model_selected,
+            $sformatf("Freeze %0d hclk cycles from a switch, degrade %0d ps later: group %0d not held", step,
+                      late_ps, model_selected));
+      if (k == 0)
+        check(model_selected == WORKING, "Freeze five cycles before a switch did not hold working");
+      if (k == 10)
+        check(model_selected == PROTECTION, "a switch five cycles before Freeze was not made");
+      if (k < 11 && model_selected == PROTECTION && first_made > step)
+        first_made = step;
+      set_high_ber(1, 1'b0);
+      working_cleared();
+      set_command(CMD_MS_W);
+      if (model_selected == PROTECTION)
+        wait_output_group(WORKING, 1000, t1);
+      cond_wtr = 1'b0;
+      expect_model("manual switch after Freeze at a switch");
+      set_command(CMD_NONE);
+    end
+    expect_switch_count("Freeze at a switch");
+    cfg_holdoff = 10;
+    reg_write(REG_HOLDOFF, 32'(cfg_holdoff));
+    expect_model("hold-off back");
+    check($time < frame_time_ps(0, 4) - 20 * US, "Freeze cases overran the fail of the standby before frame 4");
+  endtask
+
+  // Selected group failing while held. Working stays out until the release at frame 5.
+  task automatic freeze_failed_group();
+    longint t0;
+    longint t1;
+    longint pairs;
+    logic [31:0] switches;
+    reg_read(REG_SWITCHES, switches);
+    set_freeze();
+    sb.allow_gap(1);
+    t0 = $time;
+    rx_status[0][0] = 1'b0;
+    cond_joined[WORKING] = 1'b0;
+    wait_ns(200);
+    pairs = sb.pairs;
+    wait_until_ps(t0 + (cfg_holdoff + 2) * tick_ps());
+    expect_model("Freeze on working, working failed");
+    check(sb.pairs == pairs && sb.group == WORKING,
+          $sformatf("Freeze on a failed working group: %0d pairs from group %0d", sb.pairs - pairs, sb.group));
+    reg_expect(REG_SWITCHES, switches);
+    reg_expect(REG_INT_STATUS, 32'h2, 32'h3);
+    rx_status[0][0] = 1'b1;
+    t0 = $time;
+    set_command(CMD_NONE);
+    wait_output_group(PROTECTION, 1000, t1);
+    check_delay("switch on lifting Freeze from a failed group", t0, t1, 0, 150 * NS);
+    sb.allow_gap(0);
+    expect_model("Freeze lifted from a failed group");
+
+    // Lockout over Freeze cannot select working, which is not joined
+    set_freeze();
+    set_command(CMD_LO);
+    wait_ns(300);
+    expect_model("lockout over Freeze with working not joined");
+    expect_switch_count("Freeze, end");
+    reg_expect(REG_INT_STATUS, 32'h1, 32'h1);
+  endtask
+
+  // Fails of the selected group while held, and their recovery. Working is still out from the case
+  // before, so protection's fail leaves no group joined and both are released together at frame 5.
+  // Working then fails alone and rejoins at frame 6, the only frame start that protection leaves.
+  task automatic freeze_rejoin();
+    longint t0;
+    longint t1;
+    longint tick;
+    longint pairs;
+    longint f5;
+    longint f6;
+    logic [31:0] switches;
+    tick = tick_ps();
+    f5 = frame_time_ps(0, 5);
+    f6 = frame_time_ps(0, 6);
+
+    // Protection held, then it fails as well
+    set_freeze();
+    expect_model("Freeze on protection, working out");
+    reg_read(REG_SWITCHES, switches);
+    reg_write(REG_INT_STATUS, 32'h7);
+    reg_expect(REG_INT_STATUS, 32'h0, 32'h7);
+    sb.allow_gap(1);
+    sb.release_only = 1'b1;
+    t0 = $time;
+    rx_status[2][0] = 1'b0;
+    cond_joined[PROTECTION] = 1'b0;
+    wait_ns(200);
+    pairs = sb.pairs;
+    wait_until_ps(t0 + (cfg_holdoff + 2) * tick);
+    expect_model("Freeze on protection, protection failed");
+    reg_expect(REG_STATUS, 32'h0201, 32'h0701);
+    check(sb.pairs == pairs && sb.group == PROTECTION,
+          $sformatf("Freeze on a failed protection group: %0d pairs from group %0d", sb.pairs - pairs, sb.group));
+    reg_expect(REG_SWITCHES, switches);
+    reg_expect(REG_INT_STATUS, 32'h4, 32'h7);
+
+    // Both released at frame 5. The request before was protection's fail, not working's, so no
+    // wait to restore starts and lifting Freeze returns to working at once.
+    rx_status[2][0] = 1'b1;
+    wait_until_ps(f5 - 2 * US);
+    expect_model("Freeze on protection, both groups out");
+    wait_output_group(PROTECTION, (f5 - $time) / NS + 5000, t1);
+    check(t1 > f5, "output back before frame 5");
+    cond_joined = '{1'b1, 1'b1};
+    expect_model("Freeze on protection, both released");
+    reg_expect(REG_STATUS, 32'h0007, 32'h1F07);
+    reg_expect(REG_SWITCHES, switches);
+    t0 = $time;
+    set_command(CMD_NONE);
+    wait_output_group(WORKING, 1000, t1);
+    check_delay("return on lifting Freeze after protection rejoined", t0, t1, 0, 150 * NS);
+    expect_model("Freeze lifted after protection rejoined");
+    sb.allow_gap(0);
+    expect_switch_count("Freeze, release");
+
+    // Working held and failed, then rejoined at frame 6 with no wait to restore
+    reg_read(REG_SWITCHES, switches);
+    reg_write(REG_INT_STATUS, 32'h7);
+    reg_expect(REG_INT_STATUS, 32'h0, 32'h7);
+    set_freeze();
+    sb.allow_gap(1);
+    t0 = $time;
+    rx_status[1][0] = 1'b0;
+    cond_joined[WORKING] = 1'b0;
+    wait_ns(200);
+    pairs = sb.pairs;
+    wait_until_ps(t0 + (cfg_holdoff + 2) * tick);
+    expect_model("Freeze on working, working failed before frame 6");
+    reg_expect(REG_STATUS, 32'h0400, 32'h0701);
+    check(sb.pairs == pairs && sb.group == WORKING,
+          $sformatf("Freeze on a failed working group: %0d pairs from group %0d", sb.pairs - pairs, sb.group));
+    rx_status[1][0] = 1'b1;
+    wait_until_ps(f6 - 2 * US);
+    expect_model("Freeze on working, working waits for frame 6");
+    wait_output_group(WORKING, (f6 - $time) / NS + 5000, t1);
+    check(t1 > f6, "working back before frame 6");
+    cond_joined[WORKING] = 1'b1;
+    working_cleared();
+    expect_model("Freeze on working, working rejoined");
+    reg_expect(REG_STATUS, 32'h0000, 32'h1F01);
+    wait_ps(3 * tick);
+    reg_expect(REG_STATUS, 32'h0000, 32'h1F01);
+    set_command(CMD_NONE);
+    wait_ps(3 * tick);
+    expect_model("Freeze lifted after working rejoined");
+    reg_expect(REG_SWITCHES, switches);
+    reg_expect(REG_INT_STATUS, 32'h2, 32'h7);
+    sb.allow_gap(0);
+    sb.release_only = 1'b0;
+    expect_switch_count("Freeze, rejoin");
   endtask
 
   task automatic wait_ps(longint t);
@@ -1350,6 +1744,7 @@
     end
     reg_write(REG_HOLDOFF, 0);
     command(CMD_NONE);
+    freeze_registers();
 
     // Core side in reset: core registers answer ERROR, the register file keeps working
     reg_write(REG_HOLDOFF, 32'h77);
@@ -1416,6 +1811,45 @@
     lane_enable[0] = 1'b0;
   endtask
 
+  // Freeze at the register level. With no group joined it holds nothing, so STATUS shows the
+  // request as with no command (signal fail on protection).
+  task automatic freeze_registers();
+    logic [31:0] reads[$];
+    ahb_op_t ops[$];
+    int values[3];
+    command(CMD_FREEZE);
+    wait_ns(130);
+    reg_expect(REG_COMMAND, CMD_FREEZE);
+    reg_expect(REG_SYNC_STATUS, 0, 32'h3);
+    reg_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0701);
+
+    // Freeze, 6 and 7 each replace a lockout and read back
+    values = '{CMD_FREEZE, 6, 7};
+    foreach (values[i]) begin
+      command(CMD_LO);
+      wait_ns(130);
+      reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0701);
+      command(values[i]);
+      wait_ns(130);
+      reg_expect(REG_COMMAND, 32'(values[i]));
+      reg_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0701);
+    end
+
+    // Back to back with a lockout, the core ends with the newer command
+    for (int k = 0; k < 2; k++) begin
+      @(negedge hclk);
+      ops = k ? '{'{1'b1, REG_COMMAND, CMD_FREEZE}, '{1'b1, REG_COMMAND, CMD_LO}}
+              : '{'{1'b1, REG_COMMAND, CMD_LO}, '{1'b1, REG_COMMAND, CMD_FREEZE}};
+      ahb_pipeline(ops, reads);
+      wait_ns(130);
+      reg_expect(REG_STATUS, k ? 32'h0000_0100 : 32'h0000_0200, 32'h0000_0701);
+      reg_expect(REG_COMMAND, k ? CMD_LO : CMD_FREEZE);
+    end
+    reg_expect(REG_SWITCHES, 0);
+    reg_expect(REG_INT_STATUS, 0, 32'h1);
+    command(CMD_NONE);
+  endtask
+
   // Resets of single domains in mid-traffic
   task automatic pulse_rx_reset(int n, longint length_ps);
     rx_rst_n[n] = 1'b0;
@@ -1563,6 +1997,59 @@
     expect_all_counters_zero("all resets together");
     reg_expect(REG_INT_STATUS, 0);
     check(irq === 1'b0, "irq high after all resets");
+    freeze_across_resets();
+  endtask
+
+  // Freeze across each reset, with a transfer in the first cycle after it. No group is joined in
+  // this run, so only the command that the register file and the core keep is seen.
+  task automatic freeze_across_resets();
+    logic [31:0] reads[$];
+    ahb_op_t ops[$];
+    logic [31:0] value;
+    bit error;
+
+    // hresetn alone
+    command(CMD_FREEZE);
+    wait_ns(130);
+    reg_expect(REG_COMMAND, CMD_FREEZE);
+    hresetn_pulse();
+    ops = '{'{1'b0, REG_COMMAND, 0}, '{1'b0, REG_CONTROL, 0}};
+    ahb_pipeline(ops, reads);
+    check(reads[0] === 32'h0, $sformatf("COMMAND read in the first cycle after hresetn: 0x%08h", reads[0]));
+    wait_ns(200);
+    expect_status(WORKING, REQ_SF_P, "Freeze, hresetn", 0);
+    reg_expect(REG_SYNC_STATUS, 0, 32'h3);
+
+    // Core reset alone, with Freeze kept and sent again
+    command(CMD_FREEZE);
+    wait_ns(130);
+    core_rst_n = 1'b0;
+    #(20 * NS + rand_range(0, 1300));
+    @(posedge hclk);
+    core_rst_n = 1'b1;
+    ahb_xfer(1'b0, REG_COMMAND, 0, value, error);
+    check(error === 1'b0 && value === 32'(CMD_FREEZE),
+          $sformatf("COMMAND read in the first cycle after core reset: 0x%08h, error %b", value, error));
+    wait_ns(200);
+    expect_status(WORKING, REQ_SF_P, "Freeze, core reset", 0);
+    reg_expect(REG_COMMAND, CMD_FREEZE);
+    reg_expect(REG_SYNC_STATUS, 0, 32'h3);
+    reg_expect(REG_SWITCHES, 0);
+
+    // Both resets
+    core_rst_n = 1'b0;
+    @(negedge hclk);
+    hresetn = 1'b0;
+    #(20 * NS);
+    core_rst_n = 1'b1;
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ops = '{'{1'b0, REG_COMMAND, 0}, '{1'b0, REG_CONTROL, 0}};
+    ahb_pipeline(ops, reads);
+    check(reads[0] === 32'h0, $sformatf("COMMAND read in the first cycle after both resets: 0x%08h", reads[0]));
+    wait_ns(200);
+    expect_status(WORKING, REQ_SF_P, "Freeze, both resets", 0);
+    check_reset_values("Freeze, both resets");
   endtask
 
   // Skew: 650 ns at +100 ppm in every gather phase, and the capacity alarm just beyond. Each case
