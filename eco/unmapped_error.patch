diff --git a/model/dbf_model.py b/model/dbf_model.py
index 7efcdac..b171684 100644
--- a/model/dbf_model.py
+++ b/model/dbf_model.py
@@ -28,7 +28,7 @@ ACCESS_LINES = 8
 # the longest a job can take from its request, waiting behind every other beam
 JOB_WINDOW = REQUEST_PERIODS + BEAMS * JOB_PERIODS + 2
 
-ID_VALUE = 0x44424602
+ID_VALUE = 0x44424603
 ADDR_ID = 0x000
 ADDR_CTRL = 0x004
 ADDR_CARRIER_RATIO = 0x008
@@ -71,6 +71,22 @@ def cal_gain_addr(element):
     return ADDR_CAL + 16 * element + 8
 
 
+def mapped(addr):
+    addr &= 0xFFF
+    if addr & 0x3:
+        return False
+    if addr <= ADDR_POINT + 4 * (BEAMS - 1):
+        return True
+    if ADDR_CAL <= addr < ADDR_CAL + 16 * ELEMENTS:
+        return addr % 16 < 12
+    return addr in (ADDR_TRAJ_ADDR, ADDR_TRAJ_LO, ADDR_TRAJ_HI)
+
+
+def slave_error(addr):
+    # PSLVERR of an access served outside a reset
+    return 0 if mapped(addr) else 1
+
+
 def to_signed(value, bits):
     value &= (1 << bits) - 1
     if value >> (bits - 1):
@@ -331,6 +347,8 @@ class Model:
     def write(self, addr, data):
         addr &= 0xFFF
         data &= 0xFFFFFFFF
+        if not mapped(addr):
+            return
         if self.streaming:
             if addr not in (ADDR_CTRL, ADDR_STATUS):
                 raise ValueError("only CTRL and STATUS may be written while samples stream")
@@ -367,6 +385,8 @@ class Model:
 
     def read(self, addr):
         addr &= 0xFFF
+        if not mapped(addr):
+            return 0
         if addr == ADDR_ID:
             return ID_VALUE
         if addr == ADDR_CTRL:
diff --git a/model/test_model.py b/model/test_model.py
index cb97983..b33e3bb 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -340,6 +340,54 @@ def trig_tables_do_not_rest_on_rounding():
            "table peaks")
 
 
+def snapshot(value):
+    if isinstance(value, (list, tuple)):
+        return [snapshot(item) for item in value]
+    if isinstance(value, dict):
+        return {key: snapshot(item) for key, item in value.items()}
+    if hasattr(value, "__dict__"):
+        return snapshot(vars(value))
+    return value
+
+
+def register_map():
+    addresses = {dbf.ADDR_ID, dbf.ADDR_CTRL, dbf.ADDR_CARRIER_RATIO, dbf.ADDR_STATUS,
+                 dbf.ADDR_SAMPLE_COUNT, dbf.ADDR_TRAJ_ADDR, dbf.ADDR_TRAJ_LO, dbf.ADDR_TRAJ_HI}
+    for b in range(dbf.BEAMS):
+        addresses |= {dbf.start_sample_addr(b), dbf.point_addr(b)}
+    for g in range(dbf.ELEMENTS):
+        addresses |= {dbf.cal_pos_addr(g), dbf.cal_offset_addr(g), dbf.cal_gain_addr(g)}
+    return addresses
+
+
+@check
+def bus_error_on_unmapped_addresses():
+    listed = register_map()
+    expect(len(listed) == 16 + 3 * dbf.ELEMENTS, "%d registers in the map" % len(listed))
+    for addr in range(0x1000):
+        expect(dbf.mapped(addr) == (addr in listed), "address 0x%03x mapped %s"
+               % (addr, dbf.mapped(addr)))
+        expect(dbf.slave_error(addr) == (0 if addr in listed else 1), "PSLVERR at 0x%03x" % addr)
+    holes = [0x001, 0x006, 0x10B, 0x40A, 0x034, 0x0FC, 0x10C, 0x10C + 16 * (dbf.ELEMENTS - 1),
+             0x100 + 16 * dbf.ELEMENTS, 0x1FC, 0x200, 0x3FC, 0x40C, 0xFFC]
+    expect(all(dbf.slave_error(addr) for addr in holes), "every class of hole answers PSLVERR")
+
+    # a hole reads zero and a write to it changes nothing
+    model = weight_model(200, 2000, beam=1)
+    model.write(dbf.ADDR_CTRL, 0x2)
+    model.write(dbf.ADDR_CARRIER_RATIO, 0xFFFF)
+    model.write(dbf.ADDR_TRAJ_ADDR, 0x2FE)
+    model.write(dbf.ADDR_TRAJ_LO, 0x12345678)
+    model.range_err = model.dwell_err = 0x5
+    state = snapshot(model)
+    for addr in range(0x1000):
+        if addr not in listed:
+            model.write(addr, 0xFFFFFFFF)
+            expect(model.read(addr) == 0, "read of 0x%03x returns zero" % addr)
+    expect(snapshot(model) == state, "writes and reads of holes leave the model as it was")
+    expect(model.read(dbf.ADDR_ID) == 0x44424603, "ID reads 0x44424603")
+
+
 @check
 def cases_are_up_to_date():
     cases = os.path.join(ROOT, "tests", "cases")
diff --git a/rtl/apb_slave.sv b/rtl/apb_slave.sv
index 60e024e..4b907a5 100644
--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -62,6 +62,15 @@ module apb_slave (
   logic   ready_state;
   logic   error_state;
 
+  // An access whose held address is not in the register map finishes with PSLVERR. It takes the
+  // same handshake as a mapped one, so the core reads zero and writes nothing there.
+  logic unmapped;
+
+  assign unmapped = access_addr[1:0] != 2'd0
+      || !((access_addr[11:6] == 6'h00 && access_addr[5:2] <= 4'd12)
+        || (access_addr[11:8] == 4'h1 && access_addr[7:6] != 2'd3 && access_addr[3:2] != 2'd3)
+        || (access_addr[11:4] == 8'h40 && access_addr[3:2] != 2'd3));
+
   assign idle = !access_req && !ack_sync;
   assign setup = psel && !penable;
   assign waiting = (state == IDLE && setup) || state == HOLD;
@@ -103,6 +112,7 @@ module apb_slave (
             state <= RESPOND;
             access_req <= 1'b0;
             ready_state <= 1'b1;
+            error_state <= unmapped;
             read_response <= !access_write;
           end
         end
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 1c0eb9d..84b59b0 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -38,7 +38,7 @@ module regs
 
   // ID: the design in bits 31:8 and the revision in bits 7:0, each revision bit from a tie cell
   localparam logic [23:0] ID_DESIGN = 24'h444246;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_CARRIER_RATIO = 12'h008;
diff --git a/tb/tb_dbf.sv b/tb/tb_dbf.sv
index 193b00a..4ef7a73 100644
--- a/tb/tb_dbf.sv
+++ b/tb/tb_dbf.sv
@@ -8,7 +8,7 @@ module tb_dbf;
   localparam int MAX_LINES = 4096;
   localparam int MAX_OPS = 512;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_4602;
+  localparam logic [31:0] ID_VALUE = 32'h4442_4603;
   localparam logic [31:0] D_MIN = 32'h0002_0000;
   localparam int JOB_PERIODS = ELEMENTS + 8;
   localparam int MIN_DWELL_FOUR = 4 * JOB_PERIODS + 8;
@@ -38,6 +38,7 @@ module tb_dbf;
   localparam logic [11:0] A_TRAJ_ADDR = 12'h400;
   localparam logic [11:0] A_TRAJ_LO = 12'h404;
   localparam logic [11:0] A_TRAJ_HI = 12'h408;
+  localparam logic [11:0] A_HOLE = 12'h800;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SETUP = 8'h01;
@@ -177,6 +178,10 @@ module tb_dbf;
   logic [31:0] traj_staging_model = '0;
   logic [63:0] traj_model [int];
 
+  // outcome in each cycle of the last read sweep under rst_n alone
+  bit sweep_served [64];
+  int sweep_cycles [64];
+
   bit run_failed = 1'b0;
 
   // the calling process runs on to its next wait after $finish, so the pass line checks the flag
@@ -205,6 +210,14 @@ module tb_dbf;
     return 12'h100 + 12'(16 * element) + 12'(4 * field);
   endfunction
 
+  function automatic logic [31:0] cal_pattern(input int element, input int field);
+    case (field)
+      0: return {16'h0, 8'(3 * element - 20), 8'(100 - 9 * element)};
+      1: return 32'h0010_0000 + 32'(element * 32'h1111);
+      default: return {4'h0, 12'(100 + 50 * element), 4'h0, 12'(2047 - 60 * element)};
+    endcase
+  endfunction
+
   function automatic logic [63:0] traj_entry(input int sx, input int sy, input int rx, input int ry,
                                              input int taper, input int dwell, input bit last);
     logic [63:0] entry;
@@ -662,6 +675,70 @@ module tb_dbf;
       fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr, expected, mask));
   endtask
 
+  // the mapped read that follows a hole is begun as the hole was, after an access of its own, so
+  // both must take the same access cycles
+  task automatic apb_hole(input logic write, input logic [11:0] addr, input logic [11:0] neighbour,
+                          input logic [31:0] expected);
+    logic [31:0] rdata;
+    logic [31:0] data;
+    logic error;
+    logic neighbour_error;
+    int cycles;
+    int mapped_cycles;
+    bit aborted;
+    real start;
+    string direction;
+    direction = write ? "write" : "read";
+    apb_lock();
+    apb_transfer(write, addr, ~expected, rdata, error, cycles, aborted, start);
+    apb_transfer(1'b0, neighbour, '0, data, neighbour_error, mapped_cycles, aborted, start);
+    apb_unlock();
+    if (error !== 1'b1) fail($sformatf("APB %s of 0x%03h, outside the register map, ended with PSLVERR %b", direction, addr, error));
+    if (!write && rdata !== '0) fail($sformatf("APB read of 0x%03h, outside the register map, returned 0x%08h", addr, rdata));
+    if (aborted || neighbour_error !== 1'b0) fail($sformatf("APB read of 0x%03h answered PSLVERR", neighbour));
+    if (data !== expected)
+      fail($sformatf("0x%03h reads 0x%08h after a %s of 0x%08h to 0x%03h, expected 0x%08h", neighbour, data, direction, ~expected, addr, expected));
+    if (cycles != mapped_cycles)
+      fail($sformatf("APB %s of 0x%03h took %0d access cycles, the read of 0x%03h after it %0d", direction, addr, cycles, neighbour, mapped_cycles));
+  endtask
+
+  // a hole accessed from the first cycle after a reset ends with PSLVERR, whether the access is
+  // refused or served, and it is accessed again until one access is served
+  task automatic hole_after_reset(input bit core, input bit apb, input logic write, input logic [11:0] addr,
+                                  input logic [11:0] neighbour, input logic [31:0] expected);
+    logic [31:0] rdata;
+    logic error;
+    int cycles;
+    int refused;
+    bit aborted;
+    real start;
+    real idle_pclk;
+    real idle_bf;
+    string kind;
+    string direction;
+    kind = core ? (apb ? "both resets" : "rst_n") : "presetn";
+    direction = write ? "write" : "read";
+    apb_lock();
+    pulse_reset(core, apb, RESET_MIN_NS);
+    idle_pclk = edge_after(release_time, PCLK_OFFSET_NS, PCLK_PERIOD_NS, IDLE_PCLK_CYCLES);
+    idle_bf = edge_after(release_time, period_ns / 2.0, period_ns, IDLE_BF_CYCLES);
+    refused = 0;
+    forever begin
+      apb_transfer(write, addr, ~expected, rdata, error, cycles, aborted, start);
+      if (aborted) fail($sformatf("%s of 0x%03h after %s aborted", direction, addr, kind));
+      if (error !== 1'b1) fail($sformatf("%s of 0x%03h after %s ended with PSLVERR %b after %0d access cycles", direction, addr, kind, error, cycles));
+      if (!write && rdata !== '0) fail($sformatf("read of 0x%03h after %s returned 0x%08h", addr, kind, rdata));
+      if (cycles > 1) break;
+      if (start > idle_pclk + 0.001 && start > idle_bf + 0.001)
+        fail($sformatf("%s of 0x%03h refused %0.3f ns after %s ended, when both sides must be idle", direction, addr, start - release_time, kind));
+      refused++;
+    end
+    apb_unlock();
+    $display("%s: %s of 0x%03h from the first cycle after %s: %0d refused, then PSLVERR after %0d access cycles",
+             test_name, direction, addr, kind, refused, cycles);
+    apb_expect(neighbour, expected, 32'hFFFF_FFFF, $sformatf("0x%03h after a %s of 0x%03h following %s", neighbour, direction, addr, kind));
+  endtask
+
   task automatic write_entry(input int beam, input int entry, input logic [63:0] value);
     apb_write(A_TRAJ_ADDR, 32'(beam * 256 + entry));
     apb_write(A_TRAJ_LO, value[31:0]);
@@ -1207,6 +1284,8 @@ module tb_dbf;
       end
     end
     if (checked == 0) fail($sformatf("case %s writes no trajectory entry to check after rst_n", reset_case));
+    hole_after_reset(1'b1, 1'b0, 1'b1, A_CTRL + 12'h2, A_CTRL, 32'h0);
+    hole_after_reset(1'b1, 1'b0, 1'b0, A_ID + 12'h1, A_ID, ID_VALUE);
     case_configure(reset_case);
     case_stream();
     case_finish();
@@ -1259,10 +1338,15 @@ module tb_dbf;
       end
     join
     case_finish();
+    apb_write(A_TRAJ_ADDR, 32'h0000_0155);
+    hole_after_reset(1'b0, 1'b1, 1'b1, A_TRAJ_ADDR + 12'h2, A_TRAJ_ADDR, 32'h0000_0155);
+    hole_after_reset(1'b0, 1'b1, 1'b0, 12'h040, A_ID, ID_VALUE);
   endtask
 
-  // a reset in each pclk cycle of a transfer, each followed by an access in the first cycle after it
-  task automatic reset_sweep(input bit core, input bit apb, input bit write, input int last_cycle);
+  // a reset in each pclk cycle of a transfer, each followed by an access in the first cycle after it.
+  // a read of a hole under rst_n is timed as the read of ID in the sweep before it, and must end
+  // with PSLVERR after the same access cycles wherever that read took its acknowledge before rst_n
+  task automatic reset_sweep(input bit core, input bit apb, input bit write, input int last_cycle, input bit hole);
     logic [31:0] rdata;
     logic [31:0] value;
     logic [31:0] old_value;
@@ -1276,11 +1360,15 @@ module tb_dbf;
     bit seen_served;
     bit kept;
     bit seen_kept;
+    int acknowledged;
+    logic [11:0] target;
     string kind;
     string outcome;
     kind = core ? (apb ? "both resets" : "rst_n") : "presetn";
+    target = hole ? A_HOLE : (write ? A_TRAJ_ADDR : A_ID);
     seen_served = 1'b0;
     seen_kept = 1'b0;
+    acknowledged = 0;
     for (int k = 0; k <= last_cycle; k++) begin
       apb_lock();
       apb_transfer(1'b0, A_TRAJ_ADDR, '0, old_value, error, cycles, aborted, start);
@@ -1289,7 +1377,7 @@ module tb_dbf;
       apb_transfer(write, write ? A_TRAJ_ADDR : A_ID, old_value, rdata, error, normal_cycles, aborted, start);
       if (aborted || error) fail("access ahead of a reset answered PSLVERR");
       fork
-        apb_transfer(write, write ? A_TRAJ_ADDR : A_ID, value, rdata, error, cycles, aborted, start);
+        apb_transfer(write, target, value, rdata, error, cycles, aborted, start);
         begin
           @(posedge pclk);
           repeat (k) @(posedge pclk);
@@ -1298,8 +1386,22 @@ module tb_dbf;
         end
       join
       served = !error && !aborted;
+      if (!hole) begin
+        sweep_served[k] = served;
+        sweep_cycles[k] = cycles;
+      end
       kept = 1'b0;
-      if (k <= normal_cycles) begin
+      if (hole) begin
+        if (aborted || error !== 1'b1)
+          fail($sformatf("%s in cycle %0d: read of 0x%03h ended with PSLVERR %b", kind, k, target, error));
+        if (rdata !== '0) fail($sformatf("%s in cycle %0d: read of 0x%03h returned 0x%08h", kind, k, target, rdata));
+        if (sweep_served[k] && k > 0) begin
+          acknowledged++;
+          if (cycles != sweep_cycles[k])
+            fail($sformatf("%s in cycle %0d: read of 0x%03h took %0d access cycles, the read of ID served in that cycle %0d",
+                           kind, k, target, cycles, sweep_cycles[k]));
+        end
+      end else if (k <= normal_cycles) begin
         if (apb) begin
           if (!aborted) fail($sformatf("%s in cycle %0d: the transfer completed at the master", kind, k));
         end else begin
@@ -1333,9 +1435,12 @@ module tb_dbf;
         if (kept) seen_kept = 1'b1;
       end
       if (apb) outcome = core ? "cleared" : (kept ? "write done" : "write lost");
+      else if (hole) outcome = sweep_served[k] ? "PSLVERR, acknowledged before rst_n" : "PSLVERR";
       else outcome = served ? "served" : "PSLVERR";
-      $display("reset_both: %s in cycle %0d of a %0d-cycle %s: %s", kind, k, normal_cycles, write ? "write" : " read", outcome);
+      $display("reset_both: %s in cycle %0d of a %0d-cycle %s: %s", kind, k, normal_cycles,
+               hole ? "hole read" : (write ? "write" : " read"), outcome);
     end
+    if (hole && acknowledged == 0) fail($sformatf("%s: no cycle of the sweep met an acknowledge taken before it", kind));
   endtask
 
   task automatic test_reset_both();
@@ -1351,11 +1456,14 @@ module tb_dbf;
     apb_transfer(1'b1, A_TRAJ_ADDR, 32'h0, rdata, error, cycles, aborted, start);
     apb_unlock();
     if (aborted || error) fail("write after the first reset answered PSLVERR");
-    extend_deadline(real'(4 * (cycles + 1) * 60) * PCLK_PERIOD_NS);
-    reset_sweep(1'b1, 1'b0, 1'b1, cycles);
-    reset_sweep(1'b1, 1'b0, 1'b0, cycles);
-    reset_sweep(1'b0, 1'b1, 1'b1, cycles);
-    reset_sweep(1'b1, 1'b1, 1'b1, cycles);
+    extend_deadline(real'(5 * (cycles + 1) * 60) * PCLK_PERIOD_NS);
+    reset_sweep(1'b1, 1'b0, 1'b1, cycles, 1'b0);
+    reset_sweep(1'b1, 1'b0, 1'b0, cycles, 1'b0);
+    reset_sweep(1'b1, 1'b0, 1'b0, cycles, 1'b1);
+    reset_sweep(1'b0, 1'b1, 1'b1, cycles, 1'b0);
+    reset_sweep(1'b1, 1'b1, 1'b1, cycles, 1'b0);
+    hole_after_reset(1'b1, 1'b1, 1'b1, A_TRAJ_ADDR ^ 12'h800, A_TRAJ_ADDR, 32'h0);
+    hole_after_reset(1'b1, 1'b1, 1'b0, A_HOLE, A_ID, ID_VALUE);
     case_configure(reset_case);
     case_stream();
     case_finish();
@@ -1509,7 +1617,6 @@ module tb_dbf;
   // register map
   task automatic test_regs();
     logic [31:0] starts [4];
-    logic [11:0] unmapped [10];
     int enable_line;
     int now_line;
     logic [63:0] entries [6];
@@ -1548,23 +1655,74 @@ module tb_dbf;
 
     // every calibration register holds its own value
     for (int g = 0; g < ELEMENTS; g++) begin
-      apb_write(cal_address(g, 0), {16'h0, 8'(3 * g - 20), 8'(100 - 9 * g)});
-      apb_write(cal_address(g, 1), 32'h0010_0000 + 32'(g * 32'h1111));
-      apb_write(cal_address(g, 2), {4'h0, 12'(100 + 50 * g), 4'h0, 12'(2047 - 60 * g)});
+      for (int f = 0; f < 3; f++) apb_write(cal_address(g, f), cal_pattern(g, f));
     end
 
-    // unmapped addresses read zero and ignore writes
-    unmapped = '{12'h034, 12'h038, 12'h0FC, 12'h10C, 12'h10C + 12'(16 * (ELEMENTS - 1)),
-                 12'h100 + 12'(16 * ELEMENTS), 12'h3FC, 12'h40C, 12'h800, 12'hFFC};
-    foreach (unmapped[i]) apb_write(unmapped[i], 32'hFFFF_FFFF);
-    foreach (unmapped[i]) apb_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
+    // every class of hole, each write with the complement of the register that it could alias onto
+    apb_write(A_TRAJ_LO, 32'h5A5A_0F0F);
+    apb_hole(1'b0, 12'h001, A_ID, ID_VALUE);
+    apb_hole(1'b1, 12'h006, A_CTRL, 32'h0);
+    apb_hole(1'b1, 12'h009, A_RATIO, 32'h0000_FFFF);
+    apb_hole(1'b0, 12'h00A, A_RATIO, 32'h0000_FFFF);
+    apb_hole(1'b1, cal_address(0, 1) + 12'h3, cal_address(0, 1), cal_pattern(0, 1));
+    apb_hole(1'b0, cal_address(0, 1) + 12'h2, cal_address(0, 1), cal_pattern(0, 1));
+    apb_hole(1'b1, cal_address(ELEMENTS - 1, 2) + 12'h1, cal_address(ELEMENTS - 1, 2), cal_pattern(ELEMENTS - 1, 2));
+    apb_hole(1'b1, A_TRAJ_ADDR + 12'h2, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b1, A_TRAJ_LO + 12'h1, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b1, A_TRAJ_HI + 12'h3, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b0, A_TRAJ_HI + 12'h2, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b1, 12'h034, A_CTRL, 32'h0);
+    apb_hole(1'b0, 12'h034, A_ID, ID_VALUE);
+    apb_hole(1'b1, 12'h038, A_RATIO, 32'h0000_FFFF);
+    apb_hole(1'b0, 12'h040, A_ID, ID_VALUE);
+    apb_hole(1'b1, 12'h044, A_CTRL, 32'h0);
+    apb_hole(1'b1, 12'h088, A_RATIO, 32'h0000_FFFF);
+    apb_hole(1'b1, 12'h0FC, A_CTRL, 32'h0);
+    apb_hole(1'b0, 12'h0FC, A_ID, ID_VALUE);
+    apb_hole(1'b1, cal_address(0, 3), cal_address(0, 2), cal_pattern(0, 2));
+    apb_hole(1'b0, cal_address(3, 3), cal_address(3, 2), cal_pattern(3, 2));
+    apb_hole(1'b1, cal_address(ELEMENTS - 1, 3), cal_address(ELEMENTS - 1, 2), cal_pattern(ELEMENTS - 1, 2));
+    for (int g = ELEMENTS; g < 16; g++) begin
+      apb_hole(1'b1, cal_address(g, g % 3), cal_address(g % 8, g % 3), cal_pattern(g % 8, g % 3));
+      apb_hole(1'b0, cal_address(g, (g + 1) % 3), cal_address(g % 8, (g + 1) % 3), cal_pattern(g % 8, (g + 1) % 3));
+    end
+    apb_hole(1'b1, 12'h1FC, A_CTRL, 32'h0);
+    apb_hole(1'b1, 12'h200, A_CTRL, 32'h0);
+    apb_hole(1'b1, 12'h208, A_RATIO, 32'h0000_FFFF);
+    apb_hole(1'b1, 12'h300, cal_address(0, 0), cal_pattern(0, 0));
+    apb_hole(1'b0, 12'h304, cal_address(0, 1), cal_pattern(0, 1));
+    apb_hole(1'b1, 12'h3FC, A_CTRL, 32'h0);
+    apb_hole(1'b0, 12'h3FC, A_ID, ID_VALUE);
+    apb_hole(1'b1, 12'h40C, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b0, 12'h40C, A_TRAJ_ADDR, 32'h0000_03FF);
+    for (int bit_index = 4; bit_index < 12; bit_index++) begin
+      if (bit_index != 10) apb_hole(1'b1, A_TRAJ_ADDR ^ 12'(1 << bit_index), A_TRAJ_ADDR, 32'h0000_03FF);
+    end
+    apb_hole(1'b1, A_TRAJ_LO ^ 12'h100, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b0, A_TRAJ_HI ^ 12'h100, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b0, A_TRAJ_HI ^ 12'h800, A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_hole(1'b1, A_CTRL ^ 12'h800, A_CTRL, 32'h0);
+    apb_hole(1'b0, A_HOLE, A_ID, ID_VALUE);
+    apb_hole(1'b1, cal_address(0, 2) ^ 12'h800, cal_address(0, 2), cal_pattern(0, 2));
+    apb_hole(1'b0, cal_address(0, 1) ^ 12'h800, cal_address(0, 1), cal_pattern(0, 1));
+    apb_hole(1'b1, 12'hFFC, A_CTRL, 32'h0);
+    apb_hole(1'b0, 12'hFFC, A_ID, ID_VALUE);
+
+    // nothing that a hole could alias onto has changed, the staged TRAJ_LO included
+    apb_write(A_TRAJ_HI, 32'hC3C3_3C3C);
+    apb_write(A_TRAJ_ADDR, 32'h0000_03FF);
+    apb_expect(A_TRAJ_LO, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "TRAJ_LO staged across writes of holes");
+    apb_expect(A_TRAJ_HI, 32'hC3C3_3C3C, 32'hFFFF_FFFF, "TRAJ_HI written after writes of holes");
+    apb_write(A_TRAJ_ADDR, 32'h0000_03FF);
     for (int g = 0; g < ELEMENTS; g++) begin
-      apb_expect(cal_address(g, 0), {16'h0, 8'(3 * g - 20), 8'(100 - 9 * g)}, 32'hFFFF_FFFF, "CAL_POS readback");
-      apb_expect(cal_address(g, 1), 32'h0010_0000 + 32'(g * 32'h1111), 32'hFFFF_FFFF, "CAL_OFFSET readback");
-      apb_expect(cal_address(g, 2), {4'h0, 12'(100 + 50 * g), 4'h0, 12'(2047 - 60 * g)}, 32'hFFFF_FFFF, "CAL_GAIN readback");
+      apb_expect(cal_address(g, 0), cal_pattern(g, 0), 32'hFFFF_FFFF, "CAL_POS readback");
+      apb_expect(cal_address(g, 1), cal_pattern(g, 1), 32'hFFFF_FFFF, "CAL_OFFSET readback");
+      apb_expect(cal_address(g, 2), cal_pattern(g, 2), 32'hFFFF_FFFF, "CAL_GAIN readback");
     end
-    apb_expect(A_RATIO, 32'h0000_FFFF, 32'hFFFF_FFFF, "CARRIER_RATIO after unmapped writes");
-    apb_expect(A_TRAJ_ADDR, 32'h0000_03FF, 32'hFFFF_FFFF, "TRAJ_ADDR after unmapped writes");
+    apb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes of holes");
+    apb_expect(A_RATIO, 32'h0000_FFFF, 32'hFFFF_FFFF, "CARRIER_RATIO after writes of holes");
+    apb_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes of holes");
+    apb_expect(A_TRAJ_ADDR, 32'h0000_03FF, 32'hFFFF_FFFF, "TRAJ_ADDR after writes of holes");
 
     // read-only registers ignore writes
     apb_write(A_ID, 32'h0);
diff --git a/tests/cases/dwell.cfg b/tests/cases/dwell.cfg
index 1f7712c..302d96e 100644
--- a/tests/cases/dwell.cfg
+++ b/tests/cases/dwell.cfg
@@ -66,7 +66,7 @@
 01000000000004040055fed300000000
 0100000000000408878dc00000000000
 01000000000000040000000f00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000f0000000f
 0200000000000008000027100000ffff
 020000000000000c00f0b00f00ffff0f
diff --git a/tests/cases/enable.cfg b/tests/cases/enable.cfg
index 892f7a6..93a135d 100644
--- a/tests/cases/enable.cfg
+++ b/tests/cases/enable.cfg
@@ -67,7 +67,7 @@
 03000106000000040000000f00000000
 030002b4000000040000000500000000
 03000426000000040000000b00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000b0000000f
 0200000000000008000000a00000ffff
 020000000000000c00f0000b00ffff0f
diff --git a/tests/cases/gaps.cfg b/tests/cases/gaps.cfg
index 499512e..16ec0f9 100644
--- a/tests/cases/gaps.cfg
+++ b/tests/cases/gaps.cfg
@@ -72,7 +72,7 @@
 01000000000004047feec05000000000
 010000000000040885a5b62f00000000
 01000000000000040000000f00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000f0000000f
 0200000000000008000008fc0000ffff
 020000000000000c00ff000f00ffff0f
diff --git a/tests/cases/jumps.cfg b/tests/cases/jumps.cfg
index b4ccf24..2b651e8 100644
--- a/tests/cases/jumps.cfg
+++ b/tests/cases/jumps.cfg
@@ -58,7 +58,7 @@
 0100000000000404f040010000000000
 010000000000040883a807f700000000
 01000000000000040000000300000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000030000000f
 020000000000000800000c1c0000ffff
 020000000000000c0032000300ffff0f
diff --git a/tests/cases/phase.cfg b/tests/cases/phase.cfg
index 78cad67..0bfec50 100644
--- a/tests/cases/phase.cfg
+++ b/tests/cases/phase.cfg
@@ -58,7 +58,7 @@
 01000000000004040fcdc12c00000000
 01000000000004088fac800000000000
 01000000000000040000000f00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000f0000000f
 0200000000000008000003130000ffff
 020000000000000c0082000f00ffff0f
diff --git a/tests/cases/race0.cfg b/tests/cases/race0.cfg
index 5792344..b73834e 100644
--- a/tests/cases/race0.cfg
+++ b/tests/cases/race0.cfg
@@ -101,7 +101,7 @@
 030003490000000c0011110000000000
 06000349001111000000000100ffff0f
 070003740000000c0011110100ffff0f
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000010000000f
 0200000000000008000000400000ffff
 020000000000000c0011110100ffff0f
diff --git a/tests/cases/race1.cfg b/tests/cases/race1.cfg
index edeb704..cd7dc1e 100644
--- a/tests/cases/race1.cfg
+++ b/tests/cases/race1.cfg
@@ -101,7 +101,7 @@
 030003490000000c0022220000000000
 06000349002222000000000200ffff0f
 070003740000000c0022220200ffff0f
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000020000000f
 0200000000000008000000400000ffff
 020000000000000c0022220200ffff0f
diff --git a/tests/cases/race2.cfg b/tests/cases/race2.cfg
index 7c368a2..3f26423 100644
--- a/tests/cases/race2.cfg
+++ b/tests/cases/race2.cfg
@@ -101,7 +101,7 @@
 030003490000000c0044440000000000
 06000349004444000000000400ffff0f
 070003740000000c0044440400ffff0f
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000040000000f
 0200000000000008000000400000ffff
 020000000000000c0044440400ffff0f
diff --git a/tests/cases/race3.cfg b/tests/cases/race3.cfg
index 90b4d33..136a332 100644
--- a/tests/cases/race3.cfg
+++ b/tests/cases/race3.cfg
@@ -101,7 +101,7 @@
 030003490000000c0088880000000000
 06000349008888000000000800ffff0f
 070003740000000c0088880800ffff0f
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000080000000f
 0200000000000008000000400000ffff
 020000000000000c0088880800ffff0f
diff --git a/tests/cases/range.cfg b/tests/cases/range.cfg
index ad9ac1f..a79f7e0 100644
--- a/tests/cases/range.cfg
+++ b/tests/cases/range.cfg
@@ -68,7 +68,7 @@
 01000000000004040019006400000000
 01000000000004088c86e00000000000
 01000000000000040000000f00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000f0000000f
 0200000000000008000005dc0000ffff
 020000000000000c004f0b0f00ffff0f
diff --git a/tests/cases/restart.cfg b/tests/cases/restart.cfg
index 473e179..d14daa0 100644
--- a/tests/cases/restart.cfg
+++ b/tests/cases/restart.cfg
@@ -60,7 +60,7 @@
 030001a6000000040000000f00000000
 030002e6000000040000000e00000000
 03000408000000040000000500000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000050000000f
 0200000000000008000017d40000ffff
 020000000000000c008a000500ffff0f
diff --git a/tests/cases/short.cfg b/tests/cases/short.cfg
index 9a70059..068dd05 100644
--- a/tests/cases/short.cfg
+++ b/tests/cases/short.cfg
@@ -56,7 +56,7 @@
 01000000000004046fb8ffe200000000
 01000000000004088684810f00000000
 01000000000000040000000f00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000f0000000f
 0200000000000008000015180000ffff
 020000000000000c00ff000f00ffff0f
diff --git a/tests/cases/weight.cfg b/tests/cases/weight.cfg
index 95ec5e9..fd46fb0 100644
--- a/tests/cases/weight.cfg
+++ b/tests/cases/weight.cfg
@@ -71,7 +71,7 @@
 030000f1000000040000000000000000
 040001100000000c0000800000ffff0f
 03000118000000040000000100000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000010000000f
 0200000000000008000000400000ffff
 020000000000000c0011810100ffff0f
@@ -79,7 +79,7 @@
 020000000000002400000000000000ff
 02000000000000140000000a0000ffff
 05000000000000000000000000000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 0200000000000004000000000000000f
 0200000000000008000000000000ffff
 020000000000000c0000000000ffff0f
diff --git a/tests/cases/workload.cfg b/tests/cases/workload.cfg
index f22e743..b3afeb5 100644
--- a/tests/cases/workload.cfg
+++ b/tests/cases/workload.cfg
@@ -76,7 +76,7 @@
 0100000000000404b066407600000000
 010000000000040886cbc1b200000000
 01000000000000040000000f00000000
-020000000000000044424602ffffffff
+020000000000000044424603ffffffff
 02000000000000040000000f0000000f
 020000000000000800004b200000ffff
 020000000000000c00ff000f00ffff0f
diff --git a/tests/reset/tb_reset.sv b/tests/reset/tb_reset.sv
index e4fa81d..34dfa25 100644
--- a/tests/reset/tb_reset.sv
+++ b/tests/reset/tb_reset.sv
@@ -18,7 +18,7 @@ module tb_reset;
   localparam int STREAM_SAMPLES = 160;
   localparam int VALID_WORDS_MIN = 40;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_4602;
+  localparam logic [31:0] ID_VALUE = 32'h4442_4603;
   localparam logic [31:0] D_MIN = 32'h0002_0000;
   localparam logic [31:0] D_UNWRITTEN = 32'h012C_0000;
   localparam logic [31:0] UNIT_GAIN = 32'h0000_07FF;
@@ -229,6 +229,42 @@ module tb_reset;
     pwdata = '0;
   endtask
 
+  // an address outside the register map ends with PSLVERR, and a read of it returns zero
+  task automatic access_hole(input logic write, input logic [11:0] addr);
+    int cycles;
+    logic [31:0] data;
+    logic error;
+    @(posedge pclk);
+    #(DRIVE_NS);
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = write;
+    paddr = addr;
+    pwdata = '1;
+    @(posedge pclk);
+    #(DRIVE_NS);
+    penable = 1'b1;
+    cycles = 0;
+    do begin
+      @(posedge pclk);
+      cycles++;
+      if (cycles > APB_TIMEOUT) begin
+        mismatch($sformatf("access of 0x%03h got no PREADY in %0d cycles", addr, APB_TIMEOUT));
+        break;
+      end
+    end while (pready !== 1'b1);
+    data = prdata;
+    error = pslverr;
+    #(DRIVE_NS);
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    paddr = '0;
+    pwdata = '0;
+    if (error !== 1'b1) mismatch($sformatf("access of 0x%03h, outside the register map, answered PSLVERR %b", addr, error));
+    if (!write && data !== '0) mismatch($sformatf("read of 0x%03h, outside the register map, returned %08h", addr, data));
+  endtask
+
   // every beam on, with half of the elements so far back that their taps were never written
   task automatic start_beams();
     for (int g = 0; g < ELEMENTS; g++) begin
@@ -315,6 +351,9 @@ module tb_reset;
     repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
     read_reset_values();
     reset_registers = registers;
+    access_hole(1'b1, 12'h804);
+    access_hole(1'b0, 12'h10C);
+    read_register(12'h004, '0, '1, "CTRL after a write of 0x804");
 
     if (cnv_clk_edges > 0) begin
       start_beams();
diff --git a/tests/unit/top/apb_tb.sv b/tests/unit/top/apb_tb.sv
index b146f1e..6b89b46 100644
--- a/tests/unit/top/apb_tb.sv
+++ b/tests/unit/top/apb_tb.sv
@@ -239,6 +239,21 @@ module apb_tb;
     expect_equal($sformatf("register %h", addr), value, expected);
   endtask
 
+  // an address outside the register map takes the handshake and ends with PSLVERR
+  task automatic hole_check(input logic write, input logic [11:0] addr);
+    logic [31:0] value;
+    logic error;
+    int cycles;
+    apb(write, addr, 32'hFFFF_FFFF, value, error, cycles);
+    checks++;
+    if (error !== 1'b1 || cycles < 2 || cycles >= 400) begin
+      fail($sformatf("%s of hole %h: error %b after %0d cycles", write ? "write" : "read", addr, error, cycles));
+    end
+    if (!write) begin
+      expect_equal($sformatf("hole %h", addr), value, 32'h0);
+    end
+  endtask
+
   // protocol checks in the middle of every pclk cycle
   always @(negedge pclk) begin
     if (pready && !(psel && penable)) begin
@@ -285,7 +300,7 @@ module apb_tb;
     rst_n = 1'b1;
     presetn = 1'b1;
     #(4 * 20 + 6 * 6.666);
-    read_check(12'h000, 32'h44424602);
+    read_check(12'h000, 32'h44424603);
 
     // registers and the map's holes
     write_ok(12'h004, 32'hFFFF_FFF5);
@@ -298,14 +313,25 @@ module apb_tb;
       read_check(12'h024 + 12'(4 * b), 32'(point[b]));
     end
     read_check(12'h00C, 32'h5);
-    read_check(12'h034, 32'h0);
-    read_check(12'h10C, 32'h0);
-    read_check(12'h7FC, 32'h0);
-    write_ok(12'h100 + 12'(16 * ELEMENTS), 32'hFFFF_FFFF);
-    read_check(12'h100 + 12'(16 * ELEMENTS), 32'h0);
-    read_check(12'h102, 32'h0);
-    write_ok(12'h7FC, 32'hFFFF_FFFF);
-    read_check(12'h000, 32'h44424602);
+    hole_check(1'b0, 12'h034);
+    hole_check(1'b0, 12'h10C);
+    hole_check(1'b0, 12'h7FC);
+    hole_check(1'b1, 12'h100 + 12'(16 * ELEMENTS));
+    hole_check(1'b0, 12'h100 + 12'(16 * ELEMENTS));
+    hole_check(1'b0, 12'h102);
+    hole_check(1'b1, 12'h7FC);
+    hole_check(1'b1, 12'h006);
+    hole_check(1'b1, 12'h009);
+    hole_check(1'b0, 12'h001);
+    hole_check(1'b1, 12'h0FC);
+    hole_check(1'b1, 12'h200);
+    hole_check(1'b0, 12'h3FC);
+    hole_check(1'b1, 12'h40C);
+    hole_check(1'b1, 12'h804);
+    hole_check(1'b0, 12'hFFC);
+    read_check(12'h000, 32'h44424603);
+    read_check(12'h004, 32'h5);
+    read_check(12'h008, 32'h1234);
     for (int k = 0; k < 12; k++) begin
       int g;
       int field;
@@ -384,7 +410,7 @@ module apb_tb;
     rst_n = 1'b1;
     #(4 * 20 + 6 * 6.666);
     read_check(12'h004, 32'h0);
-    read_check(12'h000, 32'h44424602);
+    read_check(12'h000, 32'h44424603);
 
     // rst_n in the middle of an access to a stalled configuration write
     job_busy = 1'b1;
@@ -432,7 +458,7 @@ module apb_tb;
     join
     #(4 * 20 + 6 * 6.666);
     read_check(12'h004, 32'hC);
-    read_check(12'h000, 32'h44424602);
+    read_check(12'h000, 32'h44424603);
 
     // presetn during a read that waits for the trajectory RAM
     write_ok(12'h400, 32'h0000_0005);
@@ -469,7 +495,7 @@ module apb_tb;
     refused("core reset after presetn");
     rst_n = 1'b1;
     #(4 * 20 + 6 * 6.666);
-    read_check(12'h000, 32'h44424602);
+    read_check(12'h000, 32'h44424603);
 
     $display("%0d passed, %0d failed", checks - errors, errors);
     if (errors != 0) begin
