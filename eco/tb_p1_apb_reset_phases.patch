diff --git a/tb/fpv_tb.sv b/tb/fpv_tb.sv
--- a/tb/fpv_tb.sv
+++ b/tb/fpv_tb.sv
@@ -4075,6 +4075,7 @@ module fpv_tb;
     bit error;
     bit write_done;
     bit write_error;
+    watch_apb_output_edges();
     wait_link_settled();
 
     // Geometry writes from each core cycle of the first APB cycles of a core reset, and of its release
@@ -4213,10 +4214,380 @@ module fpv_tb;
       first_access(0, ADDR_ID, ID_VALUE, $sformatf("both resets at cycle %0d of a read", 3 * k));
       settled_expect(ADDR_ID, ID_VALUE, "ID after both resets");
     end
+    run_core_reset_phases_case();
+    run_rx_reset_phases_case();
+    run_link_release_edge_case();
     apb_expect(ADDR_STATUS, 32'd0, "STATUS at the end");
     event_check(32'd0, "reset_sweep_apb");
   endtask
 
+  // ---------------------------------------------------------------- APB outputs at clk_apb edges only
+
+  bit apb_edges_armed = 0;
+  realtime apb_edge_time = 0.0;
+  string apb_change_names [$];
+  realtime apb_change_times [$];
+
+  always @(posedge clk_apb) apb_edge_time = $realtime;
+
+  // Note each change of an APB output while rst_apb_n is high, for the next falling edge to judge
+  function automatic void apb_output_changed(string name);
+    if (apb_edges_armed && rst_apb_n === 1'b1) begin
+      apb_change_names.push_back(name);
+      apb_change_times.push_back($realtime);
+    end
+  endfunction
+
+  always @(apb_pready) apb_output_changed("apb_pready");
+  always @(apb_pslverr) apb_output_changed("apb_pslverr");
+  always @(apb_prdata) apb_output_changed("apb_prdata");
+
+  // Judge the changes at the falling edge, after the rising edge's time is surely recorded. A change must
+  // fall in the time step of that rising edge. The gate-level runs of sign-off have no cell delays, so no
+  // window after the edge is allowed.
+  always @(negedge clk_apb) begin
+    foreach (apb_change_times[i]) begin
+      if (apb_change_times[i] != apb_edge_time) begin
+        fail($sformatf("%s changed at %0.3f ns with rst_apb_n high, between rising edges of clk_apb",
+                       apb_change_names[i], apb_change_times[i]));
+      end
+    end
+    apb_change_names.delete();
+    apb_change_times.delete();
+  end
+
+  task automatic watch_apb_output_edges();
+    apb_edges_armed = 1;
+    note("APB outputs watched for changes away from the clk_apb rising edges");
+  endtask
+
+  // ---------------------------------------------------------------- resets across each phase of an access
+
+  localparam int CROSS_TABLE_READ = 0;
+  localparam int CROSS_TABLE_WRITE = 1;
+  localparam int CROSS_REG_WRITE = 2;
+  localparam int CROSS_REG_READ = 3;
+  localparam int CROSS_PHASES = 8;
+  localparam int CROSS_TRIALS = 5 * CROSS_PHASES;
+  localparam int CROSS_ENTRY = 200;
+
+  // A reset that changes less than this before a clk_apb edge may be seen one edge later in silicon
+  localparam real RESET_EDGE_MARGIN = 6.0;
+
+  function automatic string cross_name(int kind);
+    case (kind)
+      CROSS_TABLE_READ: return "table read";
+      CROSS_TABLE_WRITE: return "table write";
+      CROSS_REG_WRITE: return "register write";
+      default: return "register read";
+    endcase
+  endfunction
+
+  function automatic bit cross_write(int kind);
+    return kind == CROSS_TABLE_WRITE || kind == CROSS_REG_WRITE;
+  endfunction
+
+  function automatic logic [15:0] cross_address(int kind);
+    if (kind == CROSS_REG_WRITE || kind == CROSS_REG_READ) begin
+      return ADDR_TOL_PAIR;
+    end
+    return ADDR_GEO + 16'(4 * CROSS_ENTRY);
+  endfunction
+
+  // Offset of trial i from the setup edge: eight phases in each of the setup cycle, the first wait cycle, the
+  // cycle in which the acknowledge leaves the core, the cycle in which it crosses and the answer cycle. The
+  // phases also move against the core clock.
+  function automatic real cross_offset(int i, int normal_cycles);
+    int cycle [5];
+    cycle = '{1, 2, normal_cycles - 1, normal_cycles, normal_cycles + 1};
+    return real'(cycle[i / CROSS_PHASES] - 1) * apb_period + real'(i % CROSS_PHASES) * apb_period /
+           real'(CROSS_PHASES) + 1.0 + 0.37 * real'(i % 7);
+  endfunction
+
+  // One access whose setup cycle starts at the next clk_apb edge, with a reset falling offset ns after that
+  // edge, or none for an offset below 0
+  task automatic cross_trial(input int kind, input bit core, input real offset, input logic [31:0] wdata,
+                             output bit error, output int cycles, output logic [31:0] rdata);
+    @(posedge clk_apb);
+    #(SKEW);
+    if (offset < 0.0) begin
+      apb_access(cross_write(kind), cross_address(kind), wdata, rdata, error, 1);
+    end else begin
+      fork
+        apb_access(cross_write(kind), cross_address(kind), wdata, rdata, error, 1);
+        begin
+          #(offset - SKEW);
+          pulse_resets(core, !core, 0, RESET_MIN);
+        end
+      join
+    end
+    cycles = apb_last_cycles;
+  endtask
+
+  // One access after the link has settled, which must be answered normally. Wait for an edge first, so that
+  // the time of a reset's rise in this time step is recorded.
+  task automatic cross_follow(input bit write, input logic [15:0] address, input logic [31:0] wdata,
+                              output logic [31:0] rdata, input string what);
+    bit error;
+    @(posedge clk_apb);
+    wait_link_settled();
+    apb_access(write, address, wdata, rdata, error);
+    if (error) begin
+      fail($sformatf("%s: the next access to 0x%04h answered with apb_pslverr", what, address));
+    end
+  endtask
+
+  // Access cycles of a kind without a reset, from a setup cycle at the same place. The current value is
+  // written back.
+  task automatic cross_calibrate(input int kind, input logic [31:0] wdata, output int cycles);
+    bit error;
+    logic [31:0] rdata;
+    cross_trial(kind, 0, -1.0, wdata, error, cycles, rdata);
+    if (error) begin
+      fail($sformatf("%s answered with apb_pslverr without a reset", cross_name(kind)));
+    end
+    if (cycles < 4) begin
+      fail($sformatf("bench: %s answered in access cycle %0d, too early for the phases", cross_name(kind), cycles));
+    end
+    note($sformatf("%s: apb_pready in access cycle %0d without a reset", cross_name(kind), cycles));
+  endtask
+
+  // rst_core_n falls in each phase of a table read, a table write and a register write. With apb_pready first
+  // high in access cycle C, the acknowledge leaves the core between edges C - 2 and C - 1 after the setup
+  // edge. A fall after edge C - 1 must leave the answer as it is, and a fall before edge C - 2 must end the
+  // access with apb_pslverr 1 from the third clk_apb edge after the fall. Between the two, the outcome
+  // switches once.
+  task automatic run_core_reset_phases_case();
+    case_open("p1_core_reset_phases");
+    wait_link_settled();
+    geo_write(CROSS_ENTRY, rng.next());
+    for (int kind = CROSS_TABLE_READ; kind <= CROSS_REG_WRITE; kind++) begin
+      int normal_cycles;
+      int errors_seen;
+      real last_error;
+      bit normal_seen;
+      cross_calibrate(kind, (kind == CROSS_REG_WRITE) ? RESET_TOLERANCE : geo_shadow[CROSS_ENTRY], normal_cycles);
+      errors_seen = 0;
+      last_error = -1.0;
+      normal_seen = 0;
+      for (int i = 0; i < CROSS_TRIALS; i++) begin
+        real offset;
+        real to_edge;
+        int first_edge;
+        int wanted;
+        bit error;
+        int cycles;
+        logic [31:0] rdata;
+        logic [31:0] fresh;
+        logic [31:0] old;
+        logic [31:0] value;
+        string what;
+        offset = cross_offset(i, normal_cycles);
+        first_edge = int'($ceil(offset / apb_period));
+        to_edge = real'(first_edge) * apb_period - offset;
+        fresh = rng.next();
+        old = geo_shadow[CROSS_ENTRY];
+        what = $sformatf("%s, rst_core_n falling %0.2f ns after the setup edge", cross_name(kind), offset);
+        cross_trial(kind, 1, offset, fresh, error, cycles, rdata);
+        after_core_reset();
+
+        // Check the answer against the phase of the fall
+        if (error) begin
+          errors_seen++;
+          last_error = offset;
+          wanted = first_edge + 2;
+          if (offset > real'(normal_cycles - 1) * apb_period) begin
+            fail({what, ": apb_pslverr 1 although the acknowledge had left the core"});
+          end else if (normal_seen) begin
+            fail({what, ": apb_pslverr 1 after an earlier fall had left the answer normal"});
+          end else if (cycles != wanted && !(to_edge < RESET_EDGE_MARGIN && cycles == wanted + 1)) begin
+            fail($sformatf("%s: apb_pslverr in access cycle %0d, expected %0d (the third edge after the fall)",
+                           what, cycles, wanted));
+          end
+        end else begin
+          normal_seen = 1;
+          if (offset <= real'(normal_cycles - 2) * apb_period) begin
+            fail({what, ": answered normally although the reset fell before the acknowledge could leave"});
+          end else if (cycles != normal_cycles) begin
+            fail($sformatf("%s: apb_pready in access cycle %0d, expected %0d", what, cycles, normal_cycles));
+          end else if (kind == CROSS_TABLE_READ && rdata !== old) begin
+            fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, old));
+          end
+        end
+
+        // Check the effect, and that the next access is carried out
+        case (kind)
+          CROSS_TABLE_READ: begin
+            cross_follow(1, cross_address(kind), fresh, value, what);
+            geo_shadow[CROSS_ENTRY] = fresh;
+          end
+          CROSS_TABLE_WRITE: begin
+            cross_follow(0, cross_address(kind), 32'd0, value, what);
+            if (!error && value !== fresh) begin
+              fail($sformatf("%s: answered normally, but the entry holds 0x%08h and not 0x%08h", what, value,
+                             fresh));
+            end else if (value !== fresh && value !== old) begin
+              fail($sformatf("%s: the entry holds 0x%08h, neither 0x%08h nor 0x%08h", what, value, old, fresh));
+            end else if (offset < apb_period && value !== old) begin
+              fail($sformatf("%s: a write whose setup cycle the reset crossed was done", what));
+            end
+            geo_shadow[CROSS_ENTRY] = value;
+          end
+          default: begin
+            cross_follow(0, cross_address(kind), 32'd0, value, what);
+            if (value !== RESET_TOLERANCE) begin
+              fail($sformatf("%s: TOL_PAIR 0x%08h after the core reset", what, value));
+            end
+          end
+        endcase
+      end
+      note($sformatf("%s: %0d falls, apb_pslverr 1 up to %0.2f ns after the setup edge and normal from then on",
+                     cross_name(kind), CROSS_TRIALS, last_error));
+      if (errors_seen == 0 || errors_seen == CROSS_TRIALS) begin
+        fail($sformatf("bench: the falls across a %s gave a single outcome", cross_name(kind)));
+      end
+    end
+    case_close();
+  endtask
+
+  // One access crossed by rst_rx_n, which must be answered as without it
+  task automatic rx_cross_trial(input int kind, input int i, input logic [31:0] value, input int normal_cycles);
+    real offset;
+    bit error;
+    int cycles;
+    logic [31:0] rdata;
+    string what;
+    offset = cross_offset(i, normal_cycles);
+    what = $sformatf("%s, rst_rx_n falling %0.2f ns after the setup edge", cross_name(kind), offset);
+    cross_trial(kind, 0, offset, value, error, cycles, rdata);
+    if (error) begin
+      fail({what, ": apb_pslverr 1"});
+    end else if (cycles != normal_cycles) begin
+      fail($sformatf("%s: apb_pready in access cycle %0d, expected %0d", what, cycles, normal_cycles));
+    end else if (!cross_write(kind) && rdata !== value) begin
+      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, value));
+    end
+  endtask
+
+  // rst_rx_n falls in each phase of a table write and a register write, and of a read of each after it, which
+  // must return the word written
+  task automatic run_rx_reset_phases_case();
+    int normal_cycles [4];
+    case_open("p1_rx_reset_phases");
+    wait_link_settled();
+    cross_calibrate(CROSS_TABLE_WRITE, geo_shadow[CROSS_ENTRY], normal_cycles[CROSS_TABLE_WRITE]);
+    cross_calibrate(CROSS_TABLE_READ, 32'd0, normal_cycles[CROSS_TABLE_READ]);
+    cross_calibrate(CROSS_REG_WRITE, RESET_TOLERANCE, normal_cycles[CROSS_REG_WRITE]);
+    cross_calibrate(CROSS_REG_READ, 32'd0, normal_cycles[CROSS_REG_READ]);
+    for (int i = 0; i < CROSS_TRIALS; i++) begin
+      logic [31:0] fresh;
+      fresh = rng.next();
+      rx_cross_trial(CROSS_TABLE_WRITE, i, fresh, normal_cycles[CROSS_TABLE_WRITE]);
+      rx_cross_trial(CROSS_TABLE_READ, i, fresh, normal_cycles[CROSS_TABLE_READ]);
+      geo_shadow[CROSS_ENTRY] = fresh;
+      fresh = {16'd0, 16'(rng.next())};
+      rx_cross_trial(CROSS_REG_WRITE, i, fresh, normal_cycles[CROSS_REG_WRITE]);
+      rx_cross_trial(CROSS_REG_READ, i, fresh, normal_cycles[CROSS_REG_READ]);
+    end
+    reg_write(ADDR_TOL_PAIR, RESET_TOLERANCE);
+    event_check(32'd0, "p1_rx_reset_phases");
+    case_close();
+  endtask
+
+  // ---------------------------------------------------------------- edge at which the link is up again
+
+  // Edge 1 is the first clk_apb edge after the reset rises, with the rise at least RESET_EDGE_MARGIN before it.
+  // An access whose setup cycle ends on edge LINK_LAST_REFUSED or earlier gets apb_pslverr 1, and one whose
+  // setup ends on the edge after it is carried out. An APB reset keeps the slave itself in reset up to edge 2,
+  // so an access whose setup ends on edge 1 or 2 is answered in the cycle from edge 3.
+  localparam int LINK_LAST_REFUSED = 5;
+  localparam int LINK_ENTRY = 210;
+
+  task automatic link_edge_trial(input bit core, input int setup_edge, input real ahead, input bit write);
+    realtime base;
+    bit error;
+    logic [31:0] rdata;
+    logic [31:0] fresh;
+    logic [31:0] old;
+    logic [31:0] value;
+    int wanted;
+    int cycles;
+    string access;
+    string reset;
+    string what;
+    fresh = rng.next();
+    old = geo_shadow[LINK_ENTRY];
+    access = "read";
+    if (write) begin
+      access = "write";
+    end
+    reset = "rst_apb_n";
+    if (core) begin
+      reset = "rst_core_n";
+    end
+    what = $sformatf("%s with its setup cycle ending on edge %0d after %s rises %0.1f ns before edge 1", access,
+                     setup_edge, reset, ahead);
+
+    // Raise the reset ahead ns before the fifth edge from here, which becomes edge 1, and start the setup cycle
+    // one edge before the chosen one
+    @(posedge clk_apb);
+    base = $realtime;
+    fork
+      begin
+        #(apb_period - ahead);
+        pulse_resets(core, 0, !core, RESET_MIN);
+      end
+      begin
+        #(real'(3 + setup_edge) * apb_period + SKEW);
+        apb_access(write, ADDR_GEO + 16'(4 * LINK_ENTRY), fresh, rdata, error, 1);
+      end
+    join
+    cycles = apb_last_cycles;
+    if (core) begin
+      after_core_reset();
+    end
+
+    if (setup_edge <= LINK_LAST_REFUSED) begin
+      wanted = (!core && setup_edge < 3) ? 4 - setup_edge : 1;
+      if (!error) begin
+        fail({what, ": carried out, expected apb_pslverr 1"});
+      end else if (cycles != wanted) begin
+        fail($sformatf("%s: apb_pslverr in access cycle %0d, expected %0d", what, cycles, wanted));
+      end
+    end else begin
+      if (error) begin
+        fail({what, ": apb_pslverr 1, expected the access carried out"});
+      end else if (!write && rdata !== old) begin
+        fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, old));
+      end
+    end
+
+    cross_follow(0, ADDR_GEO + 16'(4 * LINK_ENTRY), 32'd0, value, what);
+    if (write && !error && value !== fresh) begin
+      fail($sformatf("%s: answered normally, but the entry holds 0x%08h and not 0x%08h", what, value, fresh));
+    end else if ((!write || error) && value !== old) begin
+      fail($sformatf("%s: the entry holds 0x%08h, expected 0x%08h", what, value, old));
+    end
+    geo_shadow[LINK_ENTRY] = value;
+    note($sformatf("%s: apb_pslverr %b in access cycle %0d", what, error, cycles));
+  endtask
+
+  task automatic run_link_release_edge_case();
+    real aheads [6];
+    aheads = '{6.2, 12.9, 19.3, 25.7, 29.9, 9.4};
+    case_open("p1_link_release_edge");
+    wait_link_settled();
+    geo_write(LINK_ENTRY, rng.next());
+    for (int side = 0; side < 2; side++) begin
+      for (int write = 0; write < 2; write++) begin
+        for (int edge_number = 1; edge_number <= LINK_LAST_REFUSED + 1; edge_number++) begin
+          link_edge_trial(side == 0, edge_number, aheads[(edge_number + 3 * write + side) % 6], write == 1);
+        end
+      end
+    end
+    case_close();
+  endtask
+
   // ---------------------------------------------------------------- resets across a sample word
 
   task automatic run_reset_sweep_fifo();
diff --git a/tb/run_faults.sh b/tb/run_faults.sh
--- a/tb/run_faults.sh
+++ b/tb/run_faults.sh
@@ -52,7 +52,9 @@ expect_failure "$root/tests/faults/chain_abort_clears_always.patch" sign_flow
 expect_failure "$root/tests/faults/chain_readback_tag_bit1.patch" apb_map
 
 # Resets across the bridge and around the tables and the log
-expect_failure "$root/tests/faults/top_bridge_reset_per_side.patch" reset_alone reset_sweep_apb
+expect_failure "$root/tests/faults/top_ack_pair_cleared_by_core_reset.patch" reset_sweep_apb
+expect_failure "$root/tests/faults/top_link_sync_stage1_set.patch" reset_sweep_apb
+expect_failure "$root/tests/faults/top_link_takes_rx_reset.patch" reset_sweep_apb
 expect_failure "$root/tests/faults/top_table_addr_async.patch" reset_sweep_apb
 expect_failure "$root/tests/faults/top_log_index_async.patch" reset_sweep_fifo
 
