--- a/tb/dstt_tb.sv
+++ b/tb/dstt_tb.sv
@@ -14,6 +14,8 @@
   localparam int RELEASE_BOUND = 6;
   localparam int RECENT_WINDOW = 48;
   localparam int MAX_ERRORS = 30;
+  localparam int WRITE_SWEEP_FIRST = -4;
+  localparam int WRITE_SWEEP_LAST = 15;
 
   // Settings that change the correction or the partition time
   localparam int SETTINGS = 1 + PORTS + DOMAINS;
@@ -43,10 +45,12 @@
   localparam int PORT_DROP_STALE = 7;
   localparam int PORT_DROP_INGRESS = 8;
   localparam int PORT_PTP_CORRECTED = 9;
+  localparam int PORT_FREE_CELLS_MIN = 10;
   localparam int PORT_DEV = 16;
 
   localparam logic [31:0] ID_VALUE = 32'h44535454;
   localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(DOMAINS), 8'(STREAMS), 4'(PORTS), 4'(HEAPS)};
+  localparam logic [31:0] PORT_STATUS_VALUE = 32'h0000_0010 | 32'(HEAPS);
 
   function automatic logic [11:0] port_address(int port, int word);
     return 12'h400 + 12'(port * 256) + 12'(word * 4);
@@ -467,6 +471,11 @@
   int frames_checked = 0;
   int stale_seen [PORTS];
 
+  // FREE_CELLS_MIN must lie between a floor, the count at the last restart less every cell
+  // offered to the port since, and a ceiling, the lowest count the bench knows was reached
+  int min_floor [PORTS];
+  int min_ceiling [PORTS];
+
   // Stream configuration kept by the bench
   typedef struct {
     logic [47:0] mac;
@@ -652,6 +661,8 @@
       mac_in_frame[p] = 1'b0;
       mac_shown[p] = 1'b0;
       mac_count[p] = 0;
+      min_floor[p] = FREE_CELLS_MIN_RESET;
+      min_ceiling[p] = FREE_CELLS_MIN_RESET;
     end
     frames_by_id.delete();
     top_model.clear();
@@ -666,6 +677,34 @@
     modem_index = 0;
   endfunction
 
+  // Restart the bounds of FREE_CELLS_MIN at a known free count, or lower the ceiling to it
+  function automatic void min_level(int port, int free_count, bit write);
+    min_ceiling[port] = free_cells_min_next(min_ceiling[port], free_count, write);
+    if (write) begin
+      min_floor[port] = free_count;
+    end
+  endfunction
+
+  // Lower the bounds for a frame that reaches a port. A stored frame holds all its cells at once.
+  function automatic void min_offer(int port, int cells, bit stored);
+    min_floor[port] = (min_floor[port] > cells) ? min_floor[port] - cells : 0;
+    if (stored) begin
+      min_ceiling[port] = free_cells_min_next(min_ceiling[port], CELLS - cells, 1'b0);
+    end
+  endfunction
+
+  // Cells that the model's queued frames of a port take, with stale candidates taken as dropped
+  function automatic int held_cells(int port);
+    int cells;
+    cells = 0;
+    for (int i = 0; i < pending[port].items.size(); i++) begin
+      if (!pending[port].items[i].stale_possible) begin
+        cells += cells_for(pending[port].items[i].length);
+      end
+    end
+    return cells;
+  endfunction
+
   // Predict a partition's store decision: 0 stored, 1 no cell, 2 heap full, -1 order free
   function automatic int store_outcome(int port, int heap_class, int length, longint start);
     int held;
@@ -737,6 +776,7 @@
     verdict = top_verdict(item.modem, table_state, pins_at(now_cycle));
     top_model.count(verdict.fate);
     if (verdict.fate == FATE_LENGTH || verdict.fate == FATE_TRAILER) begin
+      min_offer(verdict.port, cells_for(verdict.length), 1'b0);
       port_model[verdict.port].drop_ingress++;
       note_return(verdict.port, now_cycle, verdict.length);
       return;
@@ -746,6 +786,7 @@
     end
     outcome = store_outcome(verdict.port, verdict.heap_class, verdict.length,
                             item.first_cycle);
+    min_offer(verdict.port, cells_for(verdict.length), outcome == 0);
     if (outcome < 0) begin
       fail($sformatf("bench: store of frame %0d on port %0d is order free", item.id,
                      verdict.port));
@@ -1484,6 +1525,36 @@
     end
   endtask
 
+  // Read FREE_CELLS, whose value the port's count took in some cycle
+  task automatic read_free_cells(int port, output int value);
+    logic [31:0] data;
+    apb_read(port_address(port, PORT_FREE_CELLS), data);
+    value = int'(data);
+    if (data > CELLS) begin
+      fail($sformatf("port %0d FREE_CELLS reads %0d", port, data));
+    end
+    min_level(port, value, 1'b0);
+  endtask
+
+  // Check FREE_CELLS_MIN against its bounds, exactly where they meet
+  task automatic check_free_min(int port, string what, output int value);
+    logic [31:0] data;
+    apb_read(port_address(port, PORT_FREE_CELLS_MIN), data);
+    value = int'(data);
+    if (data < min_floor[port] || data > min_ceiling[port]) begin
+      fail($sformatf("port %0d FREE_CELLS_MIN %s reads %0d, model %0d..%0d", port, what, data,
+                     min_floor[port], min_ceiling[port]));
+    end
+  endtask
+
+  // Restart FREE_CELLS_MIN on a drained port with data that is not the count
+  task automatic restart_free_min(int port, logic [31:0] data, string what);
+    int value;
+    apb_write_plain(port_address(port, PORT_FREE_CELLS_MIN), data);
+    min_level(port, CELLS, 1'b1);
+    check_free_min(port, $sformatf("after a write of %03h %s", data, what), value);
+  endtask
+
   task automatic read_time(logic [11:0] address, output time_t value);
     logic [31:0] low;
     logic [31:0] high;
@@ -1706,6 +1777,7 @@
     expect_read(ADDR_DROP_TRAILER, top_model.drop_trailer, "DROP_TRAILER");
     for (int p = 0; p < PORTS; p++) begin
       logic [31:0] expected [10];
+      int lowest;
       expected[PORT_FRAMES_OUT] = port_model[p].frames_out;
       expected[PORT_DROP_NO_CELL] = port_model[p].drop_no_cell;
       expected[PORT_DROP_HEAP_FULL] = port_model[p].drop_heap_full;
@@ -1722,6 +1794,7 @@
           expect_read(port_address(p, w), expected[w], $sformatf("port %0d word %0d", p, w));
         end
       end
+      check_free_min(p, "after the traffic", lowest);
     end
     note($sformatf("counters checked: %0d frames in, %0d out", top_model.frames_in,
                    port_model[0].frames_out + port_model[1].frames_out +
@@ -2115,7 +2188,18 @@
         void'(queue_stream(3, 304, 100, 0));
       end
       wait_modem_idle();
-      wait_cycles(INSERT_MARGIN + 150);
+      fork
+        wait_cycles(INSERT_MARGIN + 150);
+        begin
+          int level;
+          wait_cycles(INSERT_MARGIN);
+          read_free_cells(3, level);
+          if (level != CELLS - held_cells(3)) begin
+            fail($sformatf("port 3 FREE_CELLS reads %0d with the queue stored, model %0d", level,
+                           CELLS - held_cells(3)));
+          end
+        end
+      join
 
       // Step the time so that the queue goes stale while the frame leaves. The frame ends
       // an odd number of cycles later in the second round, because stale drops come every
@@ -2138,6 +2222,16 @@
     for (int phase = 0; phase < 2; phase++) begin
       int entries [$];
       int total;
+      int filled [PORTS];
+      int samples;
+
+      // Check the minimum that the traffic so far left, then restart it on the drained ports
+      for (int p = 0; p < PORTS; p++) begin
+        int lowest;
+        check_free_min(p, $sformatf("before fill %0d", phase), lowest);
+        restart_free_min(p, (p % 2 == 0) ? 32'h0000_0005 : 32'h0000_01FF,
+                         $sformatf("before fill %0d", phase));
+      end
 
       // Shuffle the frames of every heap into one modem stream
       entries = {};
@@ -2166,8 +2260,32 @@
                            100 + $urandom_range(8 * (total - n), 0), 0));
       end
       note($sformatf("phase %0d: %0d frames queued", phase, total));
+
+      // Check FREE_CELLS_MIN of the stalled ports between two FREE_CELLS reads while they fill,
+      // as their counts only fall
+      samples = 0;
+      while (modem_queue.size() > 0 || modem_current != null) begin
+        int p;
+        int earlier;
+        int later;
+        logic [31:0] lowest;
+        p = samples % PORTS;
+        samples++;
+        if (ready_mode[p] != 2) begin
+          continue;
+        end
+        read_free_cells(p, earlier);
+        apb_read(port_address(p, PORT_FREE_CELLS_MIN), lowest);
+        read_free_cells(p, later);
+        if (lowest > earlier || lowest < later) begin
+          fail($sformatf("port %0d FREE_CELLS_MIN reads %0d in fill %0d, FREE_CELLS %0d then %0d",
+                         p, lowest, phase, earlier, later));
+        end
+      end
+      note($sformatf("phase %0d: FREE_CELLS_MIN followed the fill in %0d reads", phase, samples));
       wait_modem_idle();
       wait_cycles(INSERT_MARGIN);
+
       for (int p = 0; p < PORTS; p++) begin
         logic [31:0] count;
         apb_read(port_address(p, PORT_HEAP_COUNT), count);
@@ -2184,16 +2302,87 @@
         end
       end
 
-      // Drain every port and check the order
+      // Check that each stalled port's minimum is its present count, and bound the others
+      for (int p = 0; p < PORTS; p++) begin
+        int level;
+        read_free_cells(p, level);
+        check_free_min(p, $sformatf("after fill %0d", phase), filled[p]);
+        if (ready_mode[p] == 2 && (level != CELLS - held_cells(p) || filled[p] != level)) begin
+          fail($sformatf("port %0d after fill %0d: FREE_CELLS %0d, FREE_CELLS_MIN %0d, model %0d",
+                         p, phase, level, filled[p], CELLS - held_cells(p)));
+        end
+      end
+
+      // Drain every port and check the order, and that FREE_CELLS_MIN keeps the low count
+      // as the cells return
       for (int p = 0; p < PORTS; p++) begin
         set_ready(p, 0);
       end
+      samples = 0;
+      for (int n = 0; n < 3 * PORTS; n++) begin
+        int p;
+        int level;
+        logic [31:0] lowest;
+        p = n % PORTS;
+        read_free_cells(p, level);
+        apb_read(port_address(p, PORT_FREE_CELLS_MIN), lowest);
+        if (lowest != filled[p]) begin
+          fail($sformatf("port %0d FREE_CELLS_MIN reads %0d in drain %0d, %0d after the fill",
+                         p, lowest, phase, filled[p]));
+        end
+        if (level > filled[p]) begin
+          samples++;
+        end
+      end
+      note($sformatf("phase %0d: FREE_CELLS_MIN held in %0d reads with cells returned", phase,
+                     samples));
+      if (samples == 0) begin
+        fail($sformatf("no cell returned while FREE_CELLS_MIN was read in drain %0d", phase));
+      end
       drain();
       note($sformatf("phase %0d drained, %0d frames checked", phase, frames_checked));
     end
+    sweep_free_min_write();
     check_counters();
   endtask
 
+  // Sweep a FREE_CELLS_MIN write on port 0 over the cycles in which a stored frame takes its
+  // cells. The write restarts the minimum from a count no lower than the one the frame leaves,
+  // and the count only falls after it, so the minimum must end at the present count.
+  task automatic sweep_free_min_write();
+    for (int offset = WRITE_SWEEP_FIRST; offset <= WRITE_SWEEP_LAST; offset++) begin
+      int length;
+      int lowest;
+      logic [31:0] data;
+      length = ((offset & 1) == 0) ? 300 : 100;
+      data = ((offset & 2) == 0) ? 32'h0000_0005 : 32'h0000_01FF;
+      set_ready(0, 2);
+      min_level(0, CELLS, 1'b1);
+      fork
+        begin
+          wait_cycles((offset > 0) ? offset : 0);
+          apb_write_plain(port_address(0, PORT_FREE_CELLS_MIN), data);
+        end
+        begin
+          wait_cycles((offset < 0) ? -offset : 0);
+          void'(queue_stream(0, length, 0, 0));
+        end
+      join
+      wait_modem_idle();
+      wait_cycles(16);
+      check_free_min(0, $sformatf("after a write %0d cycles after the frame", offset), lowest);
+
+      // Let the frame leave and its cells return
+      set_ready(0, 0);
+      while (pending[0].items.size() > 0) begin
+        @(posedge clk);
+      end
+      wait_cycles(RECENT_WINDOW);
+    end
+    note($sformatf("FREE_CELLS_MIN writes swept from %0d to %0d cycles after a frame",
+                   WRITE_SWEEP_FIRST, WRITE_SWEEP_LAST));
+  endtask
+
   // Late frames, a long MAC stall, clamped holds and stale drops
   task automatic run_late_stall();
     int holds [3] = '{1000, 1500, 2000};
@@ -2310,6 +2499,20 @@
         @(posedge clk);
       end
       note($sformatf("core reset %0d in mid-frame", round));
+
+      // Check that the traffic has taken cells, so that the reset has a minimum to clear
+      begin
+        int lowered;
+        lowered = 0;
+        for (int p = 0; p < PORTS; p++) begin
+          if (min_ceiling[p] < CELLS) begin
+            lowered++;
+          end
+        end
+        if (lowered == 0) begin
+          fail($sformatf("no port took a cell before core reset %0d", round));
+        end
+      end
       fork
         pulse_core_reset((round == 0) ? CORE_RESET_CYCLES : 160);
         begin
@@ -2334,6 +2537,10 @@
       note($sformatf("first access after the core reset: pslverr %0b", error));
       wait_core_ready();
       probe_register(error ? 32'd0 : 32'h0000_00AB, "first write after the core reset");
+      for (int p = 0; p < PORTS; p++) begin
+        int lowest;
+        check_free_min(p, $sformatf("after core reset %0d", round), lowest);
+      end
       wait_modem_idle();
       wait_cycles(INSERT_MARGIN);
       expect_read(ADDR_FRAMES_IN, 32'd2, "FRAMES_IN after the core reset");
@@ -2346,9 +2553,24 @@
       apb_write_plain(stream_address(31, 12), 32'd0);
       setup(default_holds, 0, 1'b0);
 
-      // Check that frames after the reset leave whole
+      // Check that frames after the reset leave whole, and that FREE_CELLS_MIN follows them
       queue_mixed(8, 600);
       drain();
+      begin
+        int lowered;
+        lowered = 0;
+        for (int p = 0; p < PORTS; p++) begin
+          int lowest;
+          check_free_min(p, $sformatf("after the traffic behind core reset %0d", round), lowest);
+          if (lowest < CELLS) begin
+            lowered++;
+          end
+        end
+        note($sformatf("FREE_CELLS_MIN below %0d on %0d ports after the traffic", CELLS, lowered));
+        if (lowered == 0) begin
+          fail($sformatf("no port took a cell after core reset %0d", round));
+        end
+      end
     end
 
     // Sweep the reset over the cycles of an APB transfer
@@ -2371,6 +2593,54 @@
         note($sformatf("core reset at APB offset %0d done", offset));
       end
     end
+
+    // Read FREE_CELLS_MIN as early as the bridge allows after a core reset that clears a low
+    // minimum, with the first read a clk cycle later each time
+    begin
+      int early;
+      early = 0;
+      for (int port = 0; port < PORTS; port++) begin
+        int lowest;
+        int tries;
+        set_stream(0, stream_mac(0), 1'b0, 12'd0, port, 0, 1500);
+        set_ready(port, 2);
+        void'(queue_stream(0, 200, 0, 0));
+        wait_modem_idle();
+        wait_cycles(16);
+        check_free_min(port, "with a frame stored", lowest);
+        if (lowest == FREE_CELLS_MIN_RESET) begin
+          fail($sformatf("port %0d FREE_CELLS_MIN not lowered by a stored frame", port));
+        end
+        tries = 0;
+        fork
+          pulse_core_reset(CORE_RESET_CYCLES);
+          begin
+            wait_cycles(CORE_RESET_CYCLES - 3 + port);
+            error = 1'b1;
+            while (error && tries < 40) begin
+              apb_transfer(1'b0, port_address(port, PORT_FREE_CELLS_MIN), '0, data, error, cut);
+              tries++;
+            end
+          end
+        join
+        if (error || cut) begin
+          fail($sformatf("port %0d FREE_CELLS_MIN read fails after the core reset", port));
+        end else if (data !== FREE_CELLS_MIN_RESET) begin
+          fail($sformatf("port %0d FREE_CELLS_MIN reads %0d first after the core reset", port,
+                         data));
+        end
+        if (tries > 1) begin
+          early++;
+        end
+        set_ready(port, 0);
+        wait_core_ready();
+      end
+      note($sformatf("FREE_CELLS_MIN read first after %0d core resets, %0d of them after errors",
+                     PORTS, early));
+      if (early == 0) begin
+        fail("no FREE_CELLS_MIN read started inside the core reset");
+      end
+    end
     check_counters();
   endtask
 
@@ -2834,11 +3104,14 @@
       end
     end
     for (int p = 0; p < PORTS; p++) begin
-      expect_read(port_address(p, PORT_STATUS), 32'(HEAPS), $sformatf("port %0d PORT_STATUS", p),
-                  32'h0000_000F);
+      expect_read(port_address(p, PORT_STATUS), PORT_STATUS_VALUE,
+                  $sformatf("port %0d PORT_STATUS", p));
       expect_read(port_address(p, PORT_FREE_CELLS), CELLS, $sformatf("port %0d FREE_CELLS", p));
+      expect_read(port_address(p, PORT_FREE_CELLS_MIN), FREE_CELLS_MIN_RESET,
+                  $sformatf("port %0d FREE_CELLS_MIN at reset", p));
       for (int w = 1; w < 20; w++) begin
-        if (w == PORT_FREE_CELLS || (p < PORTS - 1 && w > PORT_FRAMES_OUT)) begin
+        if (w == PORT_FREE_CELLS || w == PORT_FREE_CELLS_MIN ||
+            (p < PORTS - 1 && w > PORT_FRAMES_OUT)) begin
           continue;
         end
         expect_read(port_address(p, w), 32'd0, $sformatf("port %0d word %0d at reset", p, w));
@@ -2891,7 +3164,7 @@
 
     // Reserved addresses and read-only registers
     reserved = '{12'h024, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h10C, 12'h118, 12'h13C,
-                 12'h1FC, 12'hA00, 12'hC44, 12'hFFC, 12'h428, 12'h43C, 12'h450, 12'h4FC,
+                 12'h1FC, 12'hA00, 12'hC44, 12'hFFC, 12'h42C, 12'h43C, 12'h450, 12'h4FC,
                  12'h9FC};
     foreach (reserved[i]) begin
       apb_write_plain(reserved[i], 32'hDEAD_BEEF);
@@ -2954,6 +3227,23 @@
     drain();
     check_counters();
 
+    // Restart FREE_CELLS_MIN on every port, now drained, from a value the traffic left lower
+    begin
+      int lowered;
+      lowered = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        if (min_ceiling[p] < CELLS) begin
+          lowered++;
+        end
+        restart_free_min(p, (p % 2 == 0) ? 32'h0000_01FF : 32'h0000_0005, "after traffic");
+      end
+      if (lowered == 0) begin
+        fail("no port took a cell before the FREE_CELLS_MIN writes");
+      end
+      note($sformatf("FREE_CELLS_MIN restarted on every port, %0d of them from below %0d",
+                     lowered, CELLS));
+    end
+
     // Check that the core reset clears every stream table word
     pulse_core_reset(CORE_RESET_CYCLES);
     wait_core_ready();
