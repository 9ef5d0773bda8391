diff -ruN a/model/hts_model_pkg.sv b/model/hts_model_pkg.sv
--- a/model/hts_model_pkg.sv	2026-12-24 18:16:15.974446105 +0000
+++ b/model/hts_model_pkg.sv	2026-12-24 18:16:15.984196809 +0000
@@ -36,6 +36,7 @@
   localparam logic [11:0] REG_WAKES         = 12'h01C;
   localparam logic [11:0] REG_ERRORS        = 12'h020;
   localparam logic [11:0] REG_SLEEP_STATE   = 12'h024;
+  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h028;
 
   localparam logic [31:0] ID_VALUE = 32'h4854_5346;
 
@@ -243,6 +244,7 @@
     logic [1:0] threshold;
     logic [3:0] window_exp;
     logic [3:0] idle_exp;
+    logic [5:0] irq_enable;
 
     function new();
       reset();
@@ -255,6 +257,7 @@
       threshold      = 2'd1;
       window_exp     = 4'd8;
       idle_exp       = 4'd8;
+      irq_enable     = 6'd0;
     endfunction
 
     static function logic [3:0] clamp(logic [3:0] value, logic [3:0] low, logic [3:0] high);
@@ -275,6 +278,7 @@
           window_exp     = clamp(data[11:8], 4'd5, 4'd12);
           idle_exp       = clamp(data[19:16], 4'd4, 4'd15);
         end
+        REG_IRQ_ENABLE: irq_enable = data[5:0];
         default: ;
       endcase
     endfunction
@@ -293,6 +297,7 @@
         REG_ID:           value = ID_VALUE;
         REG_SLEEP_CTRL:   value = sleep_ctrl();
         REG_PREDICT_CTRL: value = predict_ctrl();
+        REG_IRQ_ENABLE:   value = {26'b0, irq_enable};
         default: begin
           value = '0;
           return 1'b0;
@@ -302,5 +307,167 @@
     endfunction
 
   endclass
+
+  // ==========================================================================
+  // Interrupt
+  // ==========================================================================
+
+  localparam int     ERROR_BITS   = 6;
+  localparam int     VALUE_EITHER = 2;
+  localparam longint NEVER        = 64'sh0FFF_FFFF_FFFF_FFFF;
+
+  // A change of one ERRORS bit as irq sees it: the new value may show from
+  // fabric edge first and has surely shown by edge last
+  typedef struct {
+    int     index;
+    int     value;
+    longint first;
+    longint last;
+    bit     dominant;
+  } error_change_t;
+
+  // Fabric edges are counted as rising edges of ahb_clk, and irq at edge n is
+  // the value it takes at that edge. Changes of every bit stand in one queue,
+  // in order of their last edge.
+  class hts_interrupt_model;
+
+    int            settled[ERROR_BITS];
+    error_change_t changes[$];
+    int            open_index[int];
+    longint        open_first[int];
+    longint        enable_edges[$];
+    logic [5:0]    enable_values[$];
+    logic [5:0]    enable_settled;
+
+    function new();
+      foreach (settled[index]) settled[index] = 0;
+      enable_settled = '0;
+    endfunction
+
+    static function bit [1:0] value_mask(int value);
+      if (value == 0) return 2'b01;
+      if (value == 1) return 2'b10;
+      return 2'b11;
+    endfunction
+
+    // Two changes of a bit to different values whose windows overlap leave it
+    // open after both, because either may have come first. A core reset wins
+    // over everything before it.
+    function void add_change(int index, int value, longint first, longint last, bit dominant = 1'b0);
+      error_change_t change;
+      int            position;
+      change.index    = index;
+      change.value    = value;
+      change.first    = first;
+      change.last     = last;
+      change.dominant = dominant;
+      if (!dominant) begin
+        foreach (changes[other]) begin
+          if (changes[other].index == index && !changes[other].dominant && changes[other].value != value
+              && changes[other].first <= last && first <= changes[other].last) begin
+            if (changes[other].last > last) changes[other].value = VALUE_EITHER;
+            else change.value = VALUE_EITHER;
+          end
+        end
+        foreach (open_index[key]) begin
+          if (open_index[key] == index && value != 1 && open_first[key] <= last) change.value = VALUE_EITHER;
+        end
+      end
+      position = changes.size();
+      while (position > 0 && (changes[position - 1].last > last
+                              || (changes[position - 1].last == last && changes[position - 1].dominant && !dominant)))
+        position--;
+      changes.insert(position, change);
+    endfunction
+
+    function void set_error(int index, longint first, longint last);
+      add_change(index, 1, first, last);
+    endfunction
+
+    function void clear_errors(logic [5:0] mask, longint first, longint last);
+      for (int index = 0; index < ERROR_BITS; index++) begin
+        if (mask[index]) add_change(index, 0, first, last);
+      end
+    endfunction
+
+    function void core_reset(longint at_edge);
+      for (int index = 0; index < ERROR_BITS; index++) add_change(index, 0, at_edge, at_edge, 1'b1);
+    endfunction
+
+    // A set whose latest edge is not known yet, such as a lookup in flight
+    function void open_error(int key, int index, longint first);
+      open_index[key] = index;
+      open_first[key] = first;
+    endfunction
+
+    function void close_error(int key, longint last);
+      int     index;
+      longint first;
+      if (!open_index.exists(key)) return;
+      index = open_index[key];
+      first = open_first[key];
+      open_index.delete(key);
+      open_first.delete(key);
+      add_change(index, 1, first, last > first ? last : first);
+    endfunction
+
+    function void set_enable(longint from_edge, logic [5:0] value);
+      int position;
+      position = enable_edges.size();
+      while (position > 0 && enable_edges[position - 1] > from_edge) position--;
+      enable_edges.insert(position, from_edge);
+      enable_values.insert(position, value);
+    endfunction
+
+    function logic [5:0] enable_at(longint at_edge);
+      logic [5:0] value;
+      value = enable_settled;
+      foreach (enable_edges[position]) begin
+        if (enable_edges[position] <= at_edge) value = enable_values[position];
+      end
+      return value;
+    endfunction
+
+    // Bit 0 set: the bit may read 0 at the edge; bit 1 set: it may read 1
+    function bit [1:0] possible(int index, longint at_edge);
+      bit [1:0] values;
+      values = value_mask(settled[index]);
+      foreach (changes[position]) begin
+        if (changes[position].index != index) continue;
+        if (at_edge >= changes[position].last) values = value_mask(changes[position].value);
+        else if (at_edge >= changes[position].first) values |= value_mask(changes[position].value);
+      end
+      foreach (open_index[key]) begin
+        if (open_index[key] == index && at_edge >= open_first[key]) values[1] = 1'b1;
+      end
+      return values;
+    endfunction
+
+    // Enabled bits that are surely set, and those that may be set
+    function void expect_irq(longint at_edge, output logic [5:0] must, output logic [5:0] may);
+      logic [5:0] enable;
+      enable = enable_at(at_edge);
+      for (int index = 0; index < ERROR_BITS; index++) begin
+        bit [1:0] values;
+        values       = possible(index, at_edge);
+        must[index]  = enable[index] && values == 2'b10;
+        may[index]   = enable[index] && values[1];
+      end
+    endfunction
+
+    // Edges up to at_edge are judged, so what they settled is folded in
+    function void settle(longint at_edge);
+      while (changes.size() != 0 && changes[0].last <= at_edge) begin
+        settled[changes[0].index] = changes[0].value;
+        void'(changes.pop_front());
+      end
+      while (enable_edges.size() != 0 && enable_edges[0] <= at_edge) begin
+        enable_settled = enable_values[0];
+        void'(enable_edges.pop_front());
+        void'(enable_values.pop_front());
+      end
+    endfunction
+
+  endclass
 
 endpackage
diff -ruN a/tb/horntail_tb.sv b/tb/horntail_tb.sv
--- a/tb/horntail_tb.sv	2026-12-24 18:16:15.971424088 +0000
+++ b/tb/horntail_tb.sv	2026-12-24 18:16:15.977485474 +0000
@@ -24,8 +24,13 @@
   initial forever #(core_period_ns / 2.0) core_clk = ~core_clk;
   initial forever #(ahb_period_ns / 2.0) ahb_clk = ~ahb_clk;
 
-  longint core_edge = 0;
-  always @(posedge core_clk) core_edge++;
+  longint  core_edge      = 0;
+  realtime core_edge_time = 0.0;
+
+  always @(posedge core_clk) begin
+    core_edge++;
+    core_edge_time = $realtime;
+  end
 
   // ==========================================================================
   // Design
@@ -57,6 +62,7 @@
   logic                    ahb_hreadyout;
   logic                    ahb_hresp;
   logic [31:0]             ahb_hrdata;
+  logic                    irq;
   logic                    test_mode  = 1'b0;
   logic                    scan_en    = 1'b0;
   logic [19:0]             scan_in    = '0;
@@ -96,6 +102,7 @@
     .ahb_hreadyout      (ahb_hreadyout),
     .ahb_hresp          (ahb_hresp),
     .ahb_hrdata         (ahb_hrdata),
+    .irq                (irq),
     .test_mode          (test_mode),
     .scan_en            (scan_en),
     .scan_in            (scan_in),
@@ -221,6 +228,7 @@
           if (sample_edge >= no_handshake_from && sample_edge <= no_handshake_to)
             scoreboard.fail($sformatf("port %0d: lookup accepted %s", port, no_handshake_reason));
           scoreboard.accept(offered_id[port], offered_tag[port], sample_edge);
+          irq_lookup_accepted(offered_id[port], sample_edge);
           if (home_enabled) home.accepted(scoreboard.requests[offered_id[port]]);
           offering[port] = 1'b0;
         end
@@ -285,6 +293,237 @@
   endfunction
 
   // ==========================================================================
+  // Interrupt monitor
+  // ==========================================================================
+
+  // irq is judged IRQ_LAG fabric cycles late, once every event that bounds
+  // those cycles is known. A W1C write, for one, is placed only when its data
+  // phase has ended.
+  localparam int IRQ_LAG = 8;
+
+  // The rise after C0 comes at the 3rd or 4th fabric edge, and in a zero-delay
+  // simulation always at the 3rd, which is what this bench requires
+  localparam int RISE_EDGE = 3;
+
+  // The interface places C0 at no port, so it is bounded from the event that
+  // causes it: up to two core edges after the overflowing credit, and between
+  // the acceptance and the result of a lookup
+  localparam int OVERFLOW_SLACK = 2;
+
+  localparam int BIT_RESERVED = 4;
+  localparam int BIT_PARITY   = 5;
+
+  typedef struct {
+    longint fabric_edge;
+    logic   irq;
+    logic   hreadyout;
+    logic   reset_pin;
+    bit     block_data_phase;
+  } irq_sample_t;
+
+  hts_interrupt_model interrupt;
+  irq_sample_t        irq_samples[$];
+  int                 irq_open[$];
+  logic               irq_judged          = 1'b0;
+  logic               reset_pin_judged    = 1'b0;
+  int                 irq_failures        = 0;
+  int                 irq_rises           = 0;
+  int                 irq_falls           = 0;
+
+  // Resets as the monitor places them, in fabric and core edges
+  longint             fabric_reset_edge   = 1;
+  longint             fabric_release_edge = NEVER;
+  bit                 fabric_ready_seen   = 1'b0;
+  longint             core_fence_from     = 3;
+  longint             core_fence_to       = NEVER;
+  longint             irq_model_from      = 0;
+
+  // Handshake history, which decides the bound of a W1C fall
+  longint             core_access_end     = -100;
+  longint             forward_edge        = 0;
+
+  function automatic longint fabric_edge_after(realtime at_time, int nth = 1);
+    return ahb.edge_count + longint'($floor((at_time - ahb.edge_time) / ahb_period_ns)) + longint'(nth);
+  endfunction
+
+  function automatic longint core_edge_after(realtime at_time);
+    return core_edge + longint'($floor((at_time - core_edge_time) / core_period_ns)) + 1;
+  endfunction
+
+  function automatic realtime core_edge_at(longint at_edge);
+    return core_edge_time + real'(at_edge - core_edge) * core_period_ns;
+  endfunction
+
+  function automatic longint rise_edge(longint c0);
+    return fabric_edge_after(core_edge_at(c0), RISE_EDGE);
+  endfunction
+
+  // A bit set at some core edge from first to last. Nothing is set from E3 of
+  // a core reset until it ends.
+  function automatic void irq_error_event(int index, longint first, longint last);
+    if (first >= core_fence_from && first <= core_fence_to) return;
+    if (first < core_fence_from && last >= core_fence_from) last = core_fence_from - 1;
+    interrupt.set_error(index, rise_edge(first), rise_edge(last));
+  endfunction
+
+  function automatic void irq_lookup_accepted(int id, longint at_edge);
+    for (int index = BIT_RESERVED; index <= BIT_PARITY; index++) begin
+      int key;
+      if (index == BIT_RESERVED ? scoreboard.requests[id].opcode < 3'd5 : !scoreboard.requests[id].parity_expected)
+        continue;
+      key = 8 * id + index;
+      interrupt.open_error(key, index, rise_edge(at_edge));
+
+      // Accepted at E1 or E2 of a core reset, so cancelled before E3
+      if (core_rst_n !== 1'b1) interrupt.close_error(key, rise_edge(core_fence_from - 1));
+      else irq_open.push_back(key);
+    end
+  endfunction
+
+  function automatic void irq_collect_events();
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      while (receiver.overflow_edges[channel].size() != 0) begin
+        longint credit_edge;
+        credit_edge = receiver.overflow_edges[channel].pop_front();
+        irq_error_event(channel, credit_edge, credit_edge + OVERFLOW_SLACK);
+      end
+    end
+    for (int position = irq_open.size() - 1; position >= 0; position--) begin
+      int id;
+      id = irq_open[position] / 8;
+      if (scoreboard.requests[id].done) begin
+        interrupt.close_error(irq_open[position], rise_edge(scoreboard.requests[id].result_edge));
+        irq_open.delete(position);
+      end
+    end
+  endfunction
+
+  // ERRORS is cleared at E3, and lookups in flight are cancelled
+  always @(negedge core_rst_n) begin
+    core_fence_from = core_edge_after($realtime) + 2;
+    core_fence_to   = NEVER;
+    foreach (irq_open[position]) interrupt.close_error(irq_open[position], rise_edge(core_fence_from - 1));
+    irq_open.delete();
+    interrupt.core_reset(rise_edge(core_fence_from));
+  end
+
+  always @(posedge core_rst_n) begin
+    core_fence_to = core_edge_after($realtime);
+    if (fabric_edge_after($realtime) > forward_edge) forward_edge = fabric_edge_after($realtime);
+  end
+
+  // IRQ_ENABLE is cleared with the synchronized fabric reset, asserted from
+  // the 3rd edge
+  always @(negedge ahb_rst_n) begin
+    fabric_reset_edge   = fabric_edge_after($realtime);
+    fabric_release_edge = NEVER;
+    interrupt.set_enable(fabric_reset_edge + 2, 6'd0);
+  end
+
+  always @(posedge ahb_rst_n) begin
+    fabric_release_edge = fabric_edge_after($realtime);
+    fabric_ready_seen   = 1'b0;
+    if (fabric_release_edge > forward_edge) forward_edge = fabric_release_edge;
+  end
+
+  // Test mode takes the resets from the pins and leaves the registers
+  // undefined, so the model is left until both resets have been applied
+  always @(posedge test_mode) irq_model_from = NEVER;
+
+  // Transfers that move IRQ_ENABLE or ERRORS, or that keep the handshake busy
+  function automatic void note_transfer(logic [11:0] offset, bit write, logic [31:0] data, bit error);
+    longint first;
+    longint last;
+    if (write && !error && offset == REG_IRQ_ENABLE) interrupt.set_enable(ahb.end_edge, data[5:0]);
+    if (write && !error && (offset == REG_SLEEP_CTRL || offset == REG_PREDICT_CTRL) && ahb.end_edge > forward_edge)
+      forward_edge = ahb.end_edge;
+
+    // The fall ends at most two edges before the data phase, and at the 4th or
+    // 5th edge after D0 when the write found the handshake idle
+    if (write && !error && offset == REG_ERRORS) begin
+      first = ahb.end_edge - 2;
+      last  = ahb.end_edge;
+      if (core_access_end < ahb.address_edge - 2 && ahb.address_edge > forward_edge + 32) begin
+        if (first < ahb.address_edge + 4) first = ahb.address_edge + 4;
+        if (last > ahb.address_edge + 5) last = ahb.address_edge + 5;
+      end
+      if (first > last)
+        fail($sformatf("W1C of ERRORS from fabric edge %0d ended at %0d, before irq may fall", ahb.address_edge,
+                       ahb.end_edge));
+      interrupt.clear_errors(data[5:0], first, last);
+    end
+    if (offset >= REG_STATUS && offset <= REG_SLEEP_STATE) core_access_end = ahb.end_edge;
+  endfunction
+
+  function automatic void irq_fail(longint at_edge, string message);
+    irq_failures++;
+    fail($sformatf("fabric edge %0d: %s", at_edge, message));
+    if (irq_failures == 10) $display("ERROR: irq judged no further");
+  endfunction
+
+  function automatic void judge_irq(irq_sample_t sample);
+    logic [5:0] must;
+    logic [5:0] may;
+    bit         pin_held_low;
+    pin_held_low     = sample.reset_pin === 1'b0 && reset_pin_judged === 1'b0;
+    reset_pin_judged = sample.reset_pin;
+    if (sample.irq === 1'b1 && irq_judged === 1'b0) irq_rises++;
+    if (sample.irq === 1'b0 && irq_judged === 1'b1) irq_falls++;
+    irq_judged = sample.irq;
+    interrupt.settle(sample.fabric_edge);
+    if (irq_failures >= 10) return;
+    if ($isunknown(sample.irq)) begin
+      irq_fail(sample.fabric_edge, "irq unknown");
+      return;
+    end
+
+    // In test mode only the pin reset is judged
+    if (sample.fabric_edge < irq_model_from) begin
+      if (pin_held_low && sample.irq) irq_fail(sample.fabric_edge, "irq high in test mode while ahb_rst_n is low");
+      return;
+    end
+
+    // Fabric reset, with ahb_hreadyout outside the block's own data phases
+    if (sample.fabric_edge >= fabric_reset_edge + 2 && sample.fabric_edge < fabric_release_edge
+        && (sample.irq || (sample.hreadyout !== 1'b1 && !sample.block_data_phase)))
+      irq_fail(sample.fabric_edge, $sformatf("irq %0d and ahb_hreadyout %0d while the fabric reset is asserted", sample.irq,
+                                      sample.hreadyout));
+    else if (sample.fabric_edge > fabric_reset_edge && sample.fabric_edge <= fabric_release_edge && sample.irq)
+      irq_fail(sample.fabric_edge, "irq high while the synchronized fabric reset is asserted");
+    if (sample.fabric_edge >= fabric_release_edge && sample.hreadyout === 1'b1) fabric_ready_seen = 1'b1;
+    if (sample.fabric_edge == fabric_release_edge + 3 && !fabric_ready_seen)
+      irq_fail(sample.fabric_edge, "ahb_hreadyout still low 4 fabric cycles after ahb_rst_n rose");
+
+    // Enabled ERRORS bits; the reset may act from the 2nd edge
+    interrupt.expect_irq(sample.fabric_edge, must, may);
+    if (sample.irq && may == '0)
+      irq_fail(sample.fabric_edge, $sformatf("irq high, but no enabled ERRORS bit can be set (IRQ_ENABLE %02h)",
+                                      interrupt.enable_at(sample.fabric_edge)));
+    else if (!sample.irq && must != '0 && sample.fabric_edge != fabric_reset_edge + 1)
+      irq_fail(sample.fabric_edge, $sformatf("irq low, but enabled ERRORS bits %02h are set", must));
+  endfunction
+
+  always @(negedge ahb_clk) begin
+    irq_collect_events();
+    if (reset_acted) begin
+      irq_sample_t sample;
+      sample.fabric_edge      = ahb.edge_count;
+      sample.irq              = irq;
+      sample.hreadyout        = ahb_hreadyout;
+      sample.reset_pin        = ahb_rst_n;
+      sample.block_data_phase = ahb.block_data_phase;
+      irq_samples.push_back(sample);
+    end
+    while (irq_samples.size() != 0 && irq_samples[0].fabric_edge <= ahb.edge_count - IRQ_LAG)
+      judge_irq(irq_samples.pop_front());
+  end
+
+  function automatic void irq_flush();
+    irq_collect_events();
+    while (irq_samples.size() != 0) judge_irq(irq_samples.pop_front());
+  endfunction
+
+  // ==========================================================================
   // Helpers
   // ==========================================================================
 
@@ -394,12 +633,14 @@
   task automatic reg_read(logic [11:0] offset, output logic [31:0] data);
     bit error;
     ahb.read(offset, data, error);
+    note_transfer(offset, 1'b0, data, error);
     if (error) fail($sformatf("register %03h: read answered ERROR", offset));
   endtask
 
   task automatic reg_write(logic [11:0] offset, logic [31:0] data);
     bit error;
     ahb.write(offset, data, error);
+    note_transfer(offset, 1'b1, data, error);
     if (error) fail($sformatf("register %03h: write answered ERROR", offset));
     registers.write(offset, data);
   endtask
@@ -415,6 +656,7 @@
     logic [31:0] data;
     bit          error;
     ahb.transfer(write, offset, size, 32'hFFFF_FFFF, data, error);
+    note_transfer(offset, write, 32'hFFFF_FFFF, error);
     if (!error) fail($sformatf("register %03h size %0d %s: expected ERROR, got OKAY", offset, size,
                                write ? "write" : "read"));
   endtask
@@ -472,6 +714,8 @@
   task automatic finish();
     int errors;
     cycles(20);
+    irq_flush();
+    $display("irq: %0d rises and %0d falls checked", irq_rises, irq_falls);
     errors = scoreboard.errors + ahb.errors + receiver.errors;
     $display("lookups %0d, results %0d, back-invalidations %0d, parity messages %0d, ambiguous lines %0d",
              scoreboard.accepted, scoreboard.results, scoreboard.evictions, scoreboard.parity_log.size(),
@@ -1794,11 +2038,16 @@
   // Registers
   // ==========================================================================
 
+  // Fabric-domain registers answer with no wait state
   task automatic config_write_check(logic [11:0] offset, logic [31:0] data);
     logic [31:0] expected;
     reg_write(offset, data);
+    if (ahb.end_edge != ahb.address_edge + 1)
+      fail($sformatf("register %03h: write took %0d wait states", offset, ahb.end_edge - ahb.address_edge - 1));
     void'(registers.local_value(offset, expected));
     reg_expect(offset, expected);
+    if (ahb.end_edge != ahb.address_edge + 1)
+      fail($sformatf("register %03h: read took %0d wait states", offset, ahb.end_edge - ahb.address_edge - 1));
   endtask
 
   task automatic test_registers();
@@ -1817,6 +2066,7 @@
     reg_expect(REG_LOOKUPS,       32'h0);
     reg_expect(REG_ERRORS,        32'h0);
     reg_expect(REG_WAKES,         32'h0);
+    reg_expect(REG_IRQ_ENABLE,    32'h0);
     reg_expect(REG_SLEEP_STATE,   32'hFFFF_FFFF);
     if (ahb.last_data_waits > 16)
       fail($sformatf("core-domain read took %0d wait states, limit 16", ahb.last_data_waits));
@@ -1831,6 +2081,10 @@
     config_write_check(REG_PREDICT_CTRL, 32'h0009_0720);
     config_write_check(REG_PREDICT_CTRL, 32'h0003_0D11);
     config_write_check(REG_PREDICT_CTRL, 32'h0008_0811);
+    config_write_check(REG_IRQ_ENABLE,   32'hFFFF_FFFF);
+    config_write_check(REG_IRQ_ENABLE,   32'h0000_0015);
+    config_write_check(REG_IRQ_ENABLE,   32'hFFFF_FFEA);
+    config_write_check(REG_IRQ_ENABLE,   32'h0000_0000);
     reg_expect(REG_SLEEP_CTRL,   32'h0000_0A01);
     reg_expect(REG_PREDICT_CTRL, 32'h0008_0811);
 
@@ -1841,8 +2095,13 @@
     reg_expect_error(1'b1, REG_SLEEP_CTRL, 3'b001);
     reg_expect_error(1'b0, REG_STATUS,     3'b011);
     reg_expect(REG_SLEEP_CTRL, 32'h0000_0A01);
-    reg_expect_error(1'b0, 12'h028, 3'b010);
-    reg_expect_error(1'b1, 12'h028, 3'b010);
+    reg_expect_error(1'b1, REG_IRQ_ENABLE, 3'b000);
+    reg_expect_error(1'b0, REG_IRQ_ENABLE, 3'b001);
+    for (int offset = 'h02C; offset < 'h040; offset += 4) begin
+      reg_expect_error(1'b0, 12'(offset), 3'b010);
+      reg_expect_error(1'b1, 12'(offset), 3'b010);
+    end
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
     reg_expect_error(1'b0, 12'h100, 3'b010);
     reg_expect_error(1'b1, 12'hFFC, 3'b010);
     reg_expect_error(1'b0, 12'h006, 3'b010);
@@ -3645,13 +3904,300 @@
   endtask
 
   // ==========================================================================
+  // Interrupt
+  // ==========================================================================
+
+  localparam logic [5:0] ALL_ERRORS = 6'h3F;
+
+  int irq_round;
+
+  // irq after the next fabric edge
+  task automatic expect_irq_level(logic level, string what);
+    @(negedge ahb_clk);
+    if (irq !== level) fail($sformatf("%s: irq %0d, expected %0d", what, irq, level));
+  endtask
+
+  // One credit beyond 15 on the channel, with no message in flight
+  task automatic overflow_credit(int channel);
+    int overflows;
+    int waited;
+    while (receiver.owed[channel] != 0) @(negedge core_clk);
+    overflows = receiver.overflows[channel];
+    receiver.extra_credits[channel] = 16 - receiver.counter[channel];
+    waited = 0;
+    while (receiver.overflows[channel] == overflows) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 100) begin
+        fail($sformatf("channel %0d: no credit overflow within 100 cycles", channel));
+        break;
+      end
+    end
+    receiver.extra_credits[channel] = 0;
+  endtask
+
+  // One event that sets ERRORS bit index, then time for irq to follow
+  task automatic raise_error(int index);
+    irq_round++;
+    if (index < CHANNELS)
+      overflow_credit(index);
+    else if (index == BIT_RESERVED)
+      expect_lookup(irq_round % PORTS, line_address(irq_round % LANES, 180 + irq_round % 40, fresh_tag()),
+                    3'(5 + irq_round % 3), 3'(irq_round % AGENTS), 1'b0, 8'h00);
+    else
+      parity_case(irq_round % LANES, 130 + irq_round % 40, (irq_round * 7) % 32, OP_QUERY, 3'(irq_round % AGENTS));
+    fabric_cycles(6);
+  endtask
+
+  // A W1C that finds the handshake idle, at a phase that the caller varies
+  task automatic clear_errors(logic [5:0] mask, int phase = 0);
+    fabric_cycles(3);
+    cycles(phase);
+    reg_write(REG_ERRORS, 32'(mask));
+  endtask
+
+  task automatic test_irq();
+    logic [31:0] data;
+    bit          error;
+    int          lows;
+    watchdog_cycles = core_edge + 150000;
+    irq_round = 0;
+
+    // Fabric register, no wait states, no irq while ERRORS is clear
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
+    config_write_check(REG_IRQ_ENABLE, 32'h0000_003F);
+    config_write_check(REG_IRQ_ENABLE, 32'h5555_5555);
+    config_write_check(REG_IRQ_ENABLE, 32'hAAAA_AAAA);
+    reg_expect(REG_ERRORS, 32'h0);
+    if (irq !== 1'b0) fail("irq high with ERRORS clear");
+
+    // Each source with its own enable alone, then with every other enable
+    for (int index = 0; index < ERROR_BITS; index++) begin
+      logic [5:0] own;
+      own = 6'(1 << index);
+      reg_write(REG_IRQ_ENABLE, 32'(own));
+      raise_error(index);
+      if (irq !== 1'b1) fail($sformatf("ERRORS bit %0d with its enable set: irq low", index));
+      reg_expect(REG_ERRORS, 32'(own));
+      clear_errors(own, index);
+      expect_irq_level(1'b0, $sformatf("W1C of ERRORS bit %0d", index));
+
+      reg_write(REG_IRQ_ENABLE, 32'(ALL_ERRORS & ~own));
+      raise_error(index);
+      if (irq !== 1'b0) fail($sformatf("ERRORS bit %0d with its enable clear: irq high", index));
+      reg_expect(REG_ERRORS, 32'(own));
+      reg_write(REG_IRQ_ENABLE, 32'(ALL_ERRORS));
+      expect_irq_level(1'b1, $sformatf("IRQ_ENABLE set over ERRORS bit %0d", index));
+      reg_write(REG_IRQ_ENABLE, 32'(own));
+      reg_write(REG_IRQ_ENABLE, 32'(ALL_ERRORS & ~own));
+      expect_irq_level(1'b0, $sformatf("IRQ_ENABLE bit %0d cleared while irq was high", index));
+      clear_errors(own, 5 - index);
+      reg_expect(REG_ERRORS, 32'h0);
+    end
+
+    // W1C of one bit while another enabled bit stays set
+    reg_write(REG_IRQ_ENABLE, 32'(ALL_ERRORS));
+    for (int pair = 0; pair < 3; pair++) begin
+      int kept;
+      int cleared;
+      kept    = pair == 0 ? 2 : pair == 1 ? 0 : BIT_RESERVED;
+      cleared = pair == 0 ? BIT_PARITY : pair == 1 ? BIT_RESERVED : 1;
+      raise_error(kept);
+      raise_error(cleared);
+      reg_expect(REG_ERRORS, (32'h1 << kept) | (32'h1 << cleared));
+      clear_errors(6'(1 << cleared), pair);
+      fabric_cycles(8);
+      if (irq !== 1'b1) fail($sformatf("irq fell on the W1C of bit %0d while bit %0d was set", cleared, kept));
+      reg_expect(REG_ERRORS, 32'h1 << kept);
+      clear_errors(6'(1 << kept), pair + 2);
+      expect_irq_level(1'b0, $sformatf("W1C of ERRORS bit %0d", kept));
+    end
+
+    // Falls at every phase of the two clocks
+    for (int trial = 0; trial < 16; trial++) begin
+      raise_error(trial % CHANNELS);
+      reg_expect(REG_ERRORS, 32'h1 << (trial % CHANNELS));
+      clear_errors(6'(1 << (trial % CHANNELS)), trial % 8);
+      expect_irq_level(1'b0, $sformatf("W1C of ERRORS bit %0d", trial % CHANNELS));
+    end
+
+    // W1C of one bit against an overflow that sets another (interface case 44).
+    // Channel 3 is left at 15 credits, so a single credit overflows it.
+    lows = 0;
+    for (int offset = 0; offset < 24; offset++) begin
+      bit seen_low;
+      raise_error(BIT_RESERVED);
+      reg_expect(REG_ERRORS, 32'h10);
+      fabric_cycles(3);
+      seen_low = 1'b0;
+      fork
+        reg_write(REG_ERRORS, 32'h10);
+        begin
+          cycles(offset);
+          receiver.extra_credits[3] = 16 - receiver.counter[3];
+        end
+        repeat (16) begin
+          @(negedge ahb_clk);
+          if (irq === 1'b0) seen_low = 1'b1;
+        end
+      join
+      receiver.extra_credits[3] = 0;
+      if (seen_low) lows++;
+      if (irq !== 1'b1) fail($sformatf("case 44, offset %0d: irq low after the overflow", offset));
+      reg_expect(REG_ERRORS, 32'h08);
+      clear_errors(6'h08, offset % 5);
+      expect_irq_level(1'b0, "W1C of ERRORS bit 3");
+    end
+    $display("irq: low for a while in %0d of 24 W1C writes met by an overflow", lows);
+
+    // Reserved opcodes in random traffic, with W1C writes and overflows against them
+    receiver.done_delay_min = 1;
+    receiver.done_delay_max = 6;
+    make_pool(traffic_pool, 2, 12);
+    traffic_stop = 1'b0;
+    fork
+      random_traffic(1000000, 60);
+    join_none
+    for (int round = 0; round < 24; round++) begin
+      cycles($urandom_range(60, 10));
+      if (round % 3 == 1) receiver.extra_credits[round % CHANNELS] = 2;
+      reg_write(REG_ERRORS, 32'(ALL_ERRORS));
+    end
+    traffic_stop = 1'b1;
+    wait_quiet();
+    for (int channel = 0; channel < CHANNELS; channel++) receiver.extra_credits[channel] = 0;
+    fabric_cycles(8);
+    clear_errors(ALL_ERRORS);
+    expect_irq_level(1'b0, "W1C of every ERRORS bit after traffic");
+
+    // Core reset alone in mid-traffic with irq high. The traffic sets
+    // RESERVED_OPCODE, so that bit stays disabled.
+    reg_write(REG_IRQ_ENABLE, 32'h2F);
+    raise_error(0);
+    raise_error(2);
+    if (irq !== 1'b1) fail("irq low before the core reset");
+    traffic_stop = 1'b0;
+    fork
+      random_traffic(1000000, 80);
+    join_none
+    cycles(150);
+    keep_ports_busy(4);
+    fork
+      core_reset(40, 1'b0);
+      begin
+        cycles(14);
+        reg_expect(REG_IRQ_ENABLE, 32'h2F);
+      end
+      begin
+        @(posedge core_rst_n);
+        ahb.read(REG_ERRORS, data, error);
+        note_transfer(REG_ERRORS, 1'b0, data, error);
+        if (!error && (data & 32'h2F) != 0)
+          fail($sformatf("ERRORS read %08h in the first cycle after the core reset", data));
+        reg_expect(REG_IRQ_ENABLE, 32'h2F);
+      end
+    join
+    if (irq !== 1'b0) fail("irq high after the core reset");
+    cycles(300);
+    traffic_stop = 1'b1;
+    wait_quiet();
+    reg_expect(REG_ERRORS, 32'h0, 32'h2F);
+    reg_expect(REG_IRQ_ENABLE, 32'h2F);
+
+    // AHB reset alone in mid-traffic with irq high, written in the first
+    // cycle after it ends
+    raise_error(1);
+    raise_error(3);
+    if (irq !== 1'b1) fail("irq low before the AHB reset");
+    traffic_stop = 1'b0;
+    fork
+      random_traffic(1000000, 80);
+    join_none
+    cycles(100);
+    @(negedge ahb_clk);
+    ahb_rst_n = 1'b0;
+    fabric_cycles(8);
+    ahb_rst_n = 1'b1;
+    registers.reset();
+    reg_write(REG_IRQ_ENABLE, 32'h0A);
+    expect_irq_level(1'b1, "IRQ_ENABLE written in the first cycle after the AHB reset");
+    reg_expect(REG_ERRORS, 32'h0A, 32'h2F);
+
+    // Again, read in the first cycle after it ends
+    @(negedge ahb_clk);
+    ahb_rst_n = 1'b0;
+    fabric_cycles(8);
+    ahb_rst_n = 1'b1;
+    registers.reset();
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
+    if (irq !== 1'b0) fail("irq high after the AHB reset");
+    reg_expect(REG_ERRORS, 32'h0A, 32'h2F);
+    reg_write(REG_IRQ_ENABLE, 32'h08);
+    expect_irq_level(1'b1, "IRQ_ENABLE written after the AHB reset");
+    traffic_stop = 1'b1;
+    wait_quiet();
+    clear_errors(ALL_ERRORS);
+    expect_irq_level(1'b0, "W1C of every ERRORS bit");
+
+    // MBIST sets no ERRORS bit, and an overflow during it raises irq
+    reg_write(REG_IRQ_ENABLE, 32'(ALL_ERRORS));
+    wait_quiet();
+    fork
+      run_mbist(1'b0, "no fault", 1'b0);
+      begin
+        cycles(600);
+        overflow_credit(1);
+      end
+    join
+    if (irq !== 1'b1) fail("no irq after a credit overflow during MBIST");
+    reg_expect(REG_ERRORS, 32'h02);
+    clear_errors(6'h02);
+    expect_irq_level(1'b0, "W1C of ERRORS bit 1 after MBIST");
+
+    // Test mode takes the AHB reset from the pin, then both resets follow
+    raise_error(0);
+    @(negedge ahb_clk);
+    test_mode = 1'b1;
+    fabric_cycles(4);
+    ahb_rst_n = 1'b0;
+    fabric_cycles(6);
+    if (irq !== 1'b0) fail("irq high in test mode with ahb_rst_n low");
+    ahb_rst_n = 1'b1;
+    fabric_cycles(2);
+    test_mode = 1'b0;
+    fabric_cycles(2);
+    fork
+      core_reset(24, 1'b0);
+      begin
+        @(negedge ahb_clk);
+        ahb_rst_n = 1'b0;
+        fabric_cycles(8);
+        ahb_rst_n = 1'b1;
+        registers.reset();
+      end
+    join
+    irq_model_from = ahb.edge_count + 1;
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
+    reg_expect(REG_ERRORS, 32'h0);
+    if (irq !== 1'b0) fail("irq high after both resets");
+    reg_write(REG_IRQ_ENABLE, 32'(ALL_ERRORS));
+    raise_error(2);
+    if (irq !== 1'b1) fail("no irq after both resets");
+    clear_errors(6'h04);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    wait_quiet();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
   initial begin
-    real period;
+    real   period;
+    string tests[$];
     scoreboard          = new();
     registers           = new();
+    interrupt           = new();
     home                = new();
     home_enabled        = 1'b0;
     gap_percent         = 0;
@@ -3690,62 +4236,79 @@
       for (int channel = 0; channel < CHANNELS; channel++) receiver.depth[channel] = 15;
     end
 
+    // A comma-separated list runs its tests one after another
+    split_tests(test_name, tests);
     start_up();
-    case (test_name)
-      "directed":          test_directed();
-      "random":            test_random();
-      "races":             test_races();
-      "sleep":             test_sleep();
-      "parity":            test_parity();
-      "credits":           test_credits();
-      "registers":         test_registers();
-      "mbist":             test_mbist();
-      "resets":            test_resets();
-      "latency":           test_latency();
-      "virus":             test_virus();
-      "slots":             test_slots();
-      "message_order":     test_message_order();
-      "inclusion":         test_inclusion();
-      "bus_reset":         test_bus_reset();
-      "bus_core_read":     test_bus_core_read();
-      "bus_read_at_reset": test_bus_read_at_reset();
-      "bus_core_write":    test_bus_core_write();
-      "bus_error_access":  test_bus_error_access();
-      "bus_both_resets":   test_bus_both_resets();
-      "bus_cut_read":      test_bus_cut_read();
-      "bus_last_edge_write": test_bus_last_edge_write();
-      "bus_own_reset":     test_bus_own_reset();
-      "hold_order":        test_hold_order();
-      "hold_timing":       test_hold_timing();
-      default:             fail($sformatf("unknown test %s", test_name));
-    endcase
-
-    // The bench may have twelve runs, so three of them go on with the port tests
-    case (test_name)
-      "races": begin
-        wait_quiet();
-        for (int channel = 0; channel < CHANNELS; channel++) receiver.depth[channel] = 15;
-        core_reset(16, 1'b0);
-        test_message_order();
-        test_inclusion();
-        test_hold_order();
-        test_hold_timing();
-      end
-      "resets": begin
-        test_bus_reset();
-        test_bus_own_reset();
-      end
-      "latency": begin
-        for (int slots_seed = 1; slots_seed <= 3; slots_seed++) begin
-          void'($urandom(slots_seed));
-          test_slots();
+    foreach (tests[index]) begin
+      case (tests[index])
+        "directed":          test_directed();
+        "random":            test_random();
+        "races":             test_races();
+        "sleep":             test_sleep();
+        "parity":            test_parity();
+        "credits":           test_credits();
+        "registers":         test_registers();
+        "mbist":             test_mbist();
+        "resets":            test_resets();
+        "latency":           test_latency();
+        "virus":             test_virus();
+        "slots":             test_slots();
+        "message_order":     test_message_order();
+        "inclusion":         test_inclusion();
+        "bus_reset":         test_bus_reset();
+        "bus_core_read":     test_bus_core_read();
+        "bus_read_at_reset": test_bus_read_at_reset();
+        "bus_core_write":    test_bus_core_write();
+        "bus_error_access":  test_bus_error_access();
+        "bus_both_resets":   test_bus_both_resets();
+        "bus_cut_read":      test_bus_cut_read();
+        "bus_last_edge_write": test_bus_last_edge_write();
+        "bus_own_reset":     test_bus_own_reset();
+        "hold_order":        test_hold_order();
+        "hold_timing":       test_hold_timing();
+        "irq":               test_irq();
+        default:             fail($sformatf("unknown test %s", tests[index]));
+      endcase
+
+      // The bench may have twelve runs, so three of them go on with the port tests
+      case (tests[index])
+        "races": begin
+          wait_quiet();
+          for (int channel = 0; channel < CHANNELS; channel++) receiver.depth[channel] = 15;
+          core_reset(16, 1'b0);
+          test_message_order();
+          test_inclusion();
+          test_hold_order();
+          test_hold_timing();
         end
-      end
-      default: ;
-    endcase
+        "resets": begin
+          test_bus_reset();
+          test_bus_own_reset();
+        end
+        "latency": begin
+          for (int slots_seed = 1; slots_seed <= 3; slots_seed++) begin
+            void'($urandom(slots_seed));
+            test_slots();
+          end
+        end
+        default: ;
+      endcase
+    end
     finish();
   end
 
+  function automatic void split_tests(string text, ref string names[$]);
+    int start;
+    start = 0;
+    names.delete();
+    for (int position = 0; position <= text.len(); position++) begin
+      if (position == text.len() || text.getc(position) == ",") begin
+        names.push_back(text.substr(start, position - 1));
+        start = position + 1;
+      end
+    end
+  endfunction
+
   // Watchdog
   initial begin
     forever begin
diff -ruN a/tb/hts_ahb_master.sv b/tb/hts_ahb_master.sv
--- a/tb/hts_ahb_master.sv	2026-12-24 18:16:15.971685549 +0000
+++ b/tb/hts_ahb_master.sv	2026-12-24 18:16:15.977791939 +0000
@@ -33,11 +33,12 @@
   int last_data_waits   = 0;
   bit error_first_cycle = 1'b0;
 
-  // Rising edges of clk, and the edges of the last transfer that sampled its
-  // address phase and ended its data phase
-  longint edge_count   = 0;
-  longint address_edge = -1;
-  longint end_edge     = -1;
+  // Rising edges of clk and the time of the last, and the edges of the last
+  // transfer that sampled its address phase and ended its data phase
+  longint  edge_count   = 0;
+  realtime edge_time    = 0.0;
+  longint  address_edge = -1;
+  longint  end_edge     = -1;
 
   // High in the cycles of a block data phase, from the edge that takes the
   // transfer to the edge at which the bus sees the block ready. A phase that
@@ -74,6 +75,7 @@
 
   always @(posedge clk) begin
     edge_count++;
+    edge_time = $realtime;
     if (hready === 1'b1) begin
       owner            <= htrans[1] ? address_target : idle_target;
       block_data_phase <= htrans[1] && address_target == BLOCK;
diff -ruN a/tb/hts_invalidate_receiver.sv b/tb/hts_invalidate_receiver.sv
--- a/tb/hts_invalidate_receiver.sv	2026-12-24 18:16:15.971806205 +0000
+++ b/tb/hts_invalidate_receiver.sv	2026-12-24 18:16:15.977863934 +0000
@@ -57,6 +57,12 @@
   int          errors;
   longint      edge_count;
 
+  // The filter's credit counter as the port shows it, and the edges at which
+  // a credit found it at 15 with no message
+  int     counter[CHANNELS];
+  int     overflows[CHANNELS];
+  longint overflow_edges[CHANNELS][$];
+
   initial begin
     for (int channel = 0; channel < CHANNELS; channel++) begin
       depth[channel]          = 8;
@@ -70,6 +76,8 @@
       received[channel]       = 0;
       resets[channel]         = 0;
       head_held[channel]      = 1'b0;
+      counter[channel]        = 0;
+      overflows[channel]      = 0;
     end
     hold_for_transactions = 1'b0;
     log_completions       = 1'b0;
@@ -109,6 +117,7 @@
         active_seen[channel] = 1'b0;
         owed[channel]        = 0;
         available[channel]   = 0;
+        counter[channel]     = 0;
         due[channel].delete();
         due_address[channel].delete();
         due_targets[channel].delete();
@@ -135,6 +144,7 @@
           $display("ERROR: channel %0d sends without a credit", channel);
         end
         available[channel]--;
+        counter[channel]--;
         received[channel]++;
         due[channel].push_back(next_edge + $urandom_range(done_delay_max, done_delay_min));
         due_address[channel].push_back(invalidate_addr[40*channel +: 40]);
@@ -168,6 +178,13 @@
         else extra_credits[channel]--;
         invalidate_credit[channel] = 1'b1;
         available[channel]++;
+        if (counter[channel] == 15) begin
+          overflows[channel]++;
+          overflow_edges[channel].push_back(next_edge);
+        end
+        else begin
+          counter[channel]++;
+        end
       end
     end
   end
diff -ruN a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
--- a/tests/reset_x_tb.sv	2026-12-24 18:16:15.974329506 +0000
+++ b/tests/reset_x_tb.sv	2026-12-24 18:16:15.980779501 +0000
@@ -17,6 +17,7 @@
   localparam real AHB_PERIOD_NS  = 2.5;
   localparam int  RESET_CYCLES   = 32;
   localparam int  CHECK_CYCLES   = 400;
+  localparam int  CONTROLS       = 9;
 
   logic core_clk   = 1'b0;
   logic ahb_clk    = 1'b0;
@@ -56,6 +57,7 @@
   logic                        ahb_hreadyout;
   logic                        ahb_hresp;
   logic [31:0]                 ahb_hrdata;
+  logic                        irq;
   logic                        test_mode          = 1'b0;
   logic                        scan_en            = 1'b0;
   logic [SCAN_CHAINS-1:0]      scan_in            = '0;
@@ -70,8 +72,8 @@
   // Control outputs
   // ==========================================================================
 
-  string names[8] = '{"lookup_ready", "result_valid", "invalidate_valid", "invalidate_active",
-                      "ahb_hreadyout", "ahb_hresp", "mbist_done", "mbist_fail"};
+  string names[CONTROLS] = '{"lookup_ready", "result_valid", "invalidate_valid", "invalidate_active",
+                             "ahb_hreadyout", "ahb_hresp", "mbist_done", "mbist_fail", "irq"};
 
   function automatic logic [63:0] control(int index);
     case (index)
@@ -82,7 +84,8 @@
       4: return 64'(ahb_hreadyout);
       5: return 64'(ahb_hresp);
       6: return 64'(mbist_done);
-      default: return 64'(mbist_fail);
+      7: return 64'(mbist_fail);
+      default: return 64'(irq);
     endcase
   endfunction
 
@@ -90,8 +93,8 @@
   // Sequence
   // ==========================================================================
 
-  int unknown[8];
-  int first_cycle[8];
+  int unknown[CONTROLS];
+  int first_cycle[CONTROLS];
   int misses;
 
   initial begin
@@ -123,10 +126,10 @@
       end
     end
     if (misses > 0) begin
-      $display("reset X: FAIL, %0d of 8 control outputs unknown after reset", misses);
+      $display("reset X: FAIL, %0d of %0d control outputs unknown after reset", misses, CONTROLS);
       $fatal(1);
     end
-    $display("reset X: PASS, 8 control outputs known for %0d core cycles after reset", CHECK_CYCLES);
+    $display("reset X: PASS, %0d control outputs known for %0d core cycles after reset", CONTROLS, CHECK_CYCLES);
     $finish;
   end
 
