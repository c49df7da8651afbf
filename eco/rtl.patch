--- a/rtl/port/dstt_port_registers.sv
+++ b/rtl/port/dstt_port_registers.sv
@@ -37,8 +37,12 @@
   localparam logic [CFG_ADDR_W-1:0] DROP_STALE = 6'h07;
   localparam logic [CFG_ADDR_W-1:0] DROP_INGRESS = 6'h08;
   localparam logic [CFG_ADDR_W-1:0] PTP_CORRECTED = 6'h09;
+  localparam logic [CFG_ADDR_W-1:0] FREE_CELLS_MIN = 6'h0A;
   localparam logic [CFG_ADDR_W-1:0] DEV_BASE = 6'h10;
 
+  // PORT_STATUS bit 4: the window has FREE_CELLS_MIN
+  localparam logic [CFG_DATA_W-1:0] STATUS_HAS_MIN = CFG_DATA_W'(1 << 4);
+
   localparam int COUNTERS = 6;
 
   logic [COUNTERS-1:0]       count_event;
@@ -110,6 +114,21 @@
     assign deviation[d] = value_q;
   end
 
+  // Keep the lowest free count reached since the last write or core reset; a
+  // write, whatever its data, restarts it from the present count
+  logic [CELL_W:0] free_cells_min;
+  logic            free_cells_min_write;
+
+  assign free_cells_min_write = cfg_valid & cfg_write & (cfg_addr == FREE_CELLS_MIN);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      free_cells_min <= (CELL_W + 1)'(1 << CELL_W);
+    end else if (free_cells_min_write || (free_cells < free_cells_min)) begin
+      free_cells_min <= free_cells;
+    end
+  end
+
   // Place up to three heap counts side by side
   always_comb begin
     heap_counts = '0;
@@ -122,7 +141,7 @@
   always_comb begin
     read_value = '0;
     case (cfg_addr)
-      PORT_STATUS:    read_value = CFG_DATA_W'(HEAPS);
+      PORT_STATUS:    read_value = CFG_DATA_W'(HEAPS) | STATUS_HAS_MIN;
       EGRESS_LATENCY: read_value = egress_latency;
       FREE_CELLS:     read_value = CFG_DATA_W'(free_cells);
       HEAP_COUNT:     read_value = CFG_DATA_W'(heap_counts);
@@ -132,6 +151,7 @@
       DROP_STALE:     read_value = counter[3];
       DROP_INGRESS:   read_value = counter[4];
       PTP_CORRECTED:  read_value = counter[5];
+      FREE_CELLS_MIN: read_value = CFG_DATA_W'(free_cells_min);
       DEV_BASE + 6'd0: read_value = deviation[0];
       DEV_BASE + 6'd1: read_value = deviation[1];
       DEV_BASE + 6'd2: read_value = deviation[2];
