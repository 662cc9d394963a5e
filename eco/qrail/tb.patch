diff --git a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -365,6 +365,7 @@
   int access_hi;
   int ack_frame;
   int ack_count;
+  real ack_fraction;
   int ack_cycle_cfg;
   int cfg_cycle;
   bit port_busy;
@@ -394,8 +395,9 @@
       int index;
       index = (fs_rise_index + 16 - k) % 16;
       if (fs_rise_time[index] < cfg_rise_time) begin
-        ack_frame = fs_rise_frame[index];
-        ack_count = fs_rise_count[index];
+        ack_frame    = fs_rise_frame[index];
+        ack_count    = fs_rise_count[index];
+        ack_fraction = (cfg_rise_time - fs_rise_time[index]) * 1000.0 / real'(fs_low_ps + fs_high_ps);
         return;
       end
     end
@@ -514,6 +516,22 @@
     bit value;
   } blank_event_t;
 
+  // STATUS access at edge 16 * A + c of its acknowledge
+  typedef struct {
+    bit          write;
+    int          ack_edge;
+    real         fraction;
+    logic [31:0] value;
+    int          aim;
+  } status_access_t;
+
+  // QRAIL set at some edge from lo to hi; may_miss for a window that may not clamp
+  typedef struct {
+    int lo;
+    int hi;
+    bit may_miss;
+  } clamp_window_t;
+
   logic [31:0]   run_reg;
   logic [31:0]   set_reg;
   logic [31:0]   lane_sel_reg;
@@ -533,6 +551,8 @@
   int            ignore_hi [4][$];
   qinv_event_t   qinv_events [4][$];
   blank_event_t  blank_events [4][$];
+  status_access_t status_accesses [4][$];
+  clamp_window_t clamp_windows [4][$];
   bit            epoch_blank [4];
   bit            epoch_qinv [4];
   int            epoch_set;
@@ -576,6 +596,8 @@
     end
     epoch_set      = set_reg;
     epoch_lane_sel = lane_sel_reg;
+    foreach (status_accesses[b]) status_accesses[b].delete();
+    foreach (clamp_windows[b]) clamp_windows[b].delete();
   endfunction
 
   task automatic write_run(input logic [31:0] value);
@@ -912,6 +934,9 @@
 
   int pred [4][int];
 
+  // Output frames whose window the model clamps
+  bit clamp_frames [4][int];
+
   // Band that drives a lane in a frame, or -1 while a LANE_SEL write lands
   function automatic int lane_band(int lane, int at_frame, output int old_band, output int new_band);
     logic [31:0] value;
@@ -1014,6 +1039,7 @@
         nibble     = quant.quantize(z_i[k], z_q[k], model.qinv_for(lane_frame));
         if (keep) pred[band][lane_frame] = nibble;
         if (keep && lane_frame == last) threshold_after[band] = quant.threshold;
+        if (keep && quant.clamped) clamp_frames[band][s + k] = 1'b1;
         if (observed.exists(lane_frame)) begin
           if (observed[lane_frame] != nibble && !(qinv_open(band, lane_frame) && observed[lane_frame] == (nibble ^ 4'b0010))) begin
             miss_frame    = lane_frame;
@@ -1274,6 +1300,7 @@
     outputs = lane_outs.size();
     last_frame = frame;
     foreach (pred[b]) pred[b].delete();
+    foreach (clamp_frames[b]) clamp_frames[b].delete();
     foreach (lane_outs[k]) begin
       int band;
       int old_band;
@@ -1800,6 +1827,10 @@
     return -1;
   endfunction
 
+  // Frames K and X of the last check_skip, or -1
+  int found_skip_frame;
+  int found_wrap_frame;
+
   // Lane of a band after a DIVTEST skip and the resync that realigns it.
   // The outputs the skip leaves undefined are passed over, and only sign
   // bits are compared while the threshold has taken undefined counts.
@@ -1824,7 +1855,9 @@
     foreach (slip_outs[k]) if (slip_outs[k].lane == band) phase3[slip_outs[k].frame] = slip_outs[k].nibble;
 
     // Cadence under each landing edge and each resync frame the figures allow
-    found = 1'b0;
+    found            = 1'b0;
+    found_skip_frame = -1;
+    found_wrap_frame = -1;
     for (int late = 0; late < 2 && !found; late++) begin
       int edge_k;
       edge_k = skip_edges(skip_frame, skip_count, late);
@@ -1854,6 +1887,8 @@
                      band, skip_count, skip_frame, resync_count, resync_frame));
       return;
     end
+    found_skip_frame = skip_k;
+    found_wrap_frame = wrap_x;
     $display("INFO: band %0d skips at count %0d of frame %0d and wraps in frame %0d", band, 4 * skip_p + 2,
              skip_k, wrap_x);
 
@@ -2126,6 +2161,490 @@
     check_epoch("after rst_fs_n");
   endtask
 
+  // ==========================================================================
+  // STATUS.QRAIL (release 2.1)
+  // ==========================================================================
+
+  // Above any count of a window, so that every window steps T down
+  localparam int QTARGET_ABOVE = 'h1FFF;
+
+  // What a read must return under the model's clamps
+  localparam int AIM_NONE   = 0;
+  localparam int AIM_CLEAR  = 1;
+  localparam int AIM_SET    = 2;
+  localparam int AIM_EITHER = 3;
+
+  clamp_window_t band_clamps [$];
+
+  function automatic string aim_name(int aim);
+    case (aim)
+      AIM_CLEAR:  return "QRAIL = 0";
+      AIM_SET:    return "QRAIL = 1";
+      AIM_EITHER: return "either value";
+      default:    return "no value";
+    endcase
+  endfunction
+
+  // Bits above 1 must read 0, and slip is checked where it is given as 0 or 1
+  task automatic read_status(input int band, input int slip, input int aim);
+    logic [31:0]    data;
+    status_access_t entry;
+    reg_read(band_addr(band, B_STATUS), data);
+    if (data[31:2] != 30'd0)
+      fail($sformatf("STATUS of band %0d reads 0x%08h, bits above 1 set", band, data));
+    if (slip >= 0 && data[0] != slip[0])
+      fail($sformatf("STATUS of band %0d reads slip = %0d, expected %0d", band, data[0], slip));
+    entry.write    = 1'b0;
+    entry.ack_edge     = 16 * ack_frame + ack_count;
+    entry.fraction = ack_fraction;
+    entry.value    = data;
+    entry.aim      = aim;
+    status_accesses[band].push_back(entry);
+  endtask
+
+  task automatic write_status(input int band, input logic [31:0] value);
+    status_access_t entry;
+    reg_write(band_addr(band, B_STATUS), value);
+    entry.write    = 1'b1;
+    entry.ack_edge     = 16 * ack_frame + ack_count;
+    entry.fraction = ack_fraction;
+    entry.value    = value;
+    entry.aim      = AIM_NONE;
+    status_accesses[band].push_back(entry);
+  endtask
+
+  // Edge, as 16 * frame + count, of the last clk_fs rising edge before time
+  // t, and how far into that period t lies
+  function automatic int edge_before(realtime t, output real fraction);
+    real period;
+    real since;
+    int  periods;
+    period   = real'(fs_low_ps + fs_high_ps) / 1000.0;
+    since    = (t - fs_rise_time[fs_rise_index]) / period;
+    periods  = int'($floor(since));
+    fraction = since - real'(periods);
+    return 16 * fs_rise_frame[fs_rise_index] + fs_rise_count[fs_rise_index] + periods;
+  endfunction
+
+  // An access called at a clk_cfg falling edge goes out at the next one, the
+  // port takes it 5 ns later and cfg_ack rises three cycles after that
+  // (Kandy-DDC interface, section 3.3), so 45 ns on. Waits at falling edges
+  // until such an access would be acknowledged in the clk_fs period after
+  // the target edge, within the fractions given. reached is 0 once that
+  // period has passed.
+  task automatic wait_for_ack(input int target, input real fraction_lo, input real fraction_hi, output bit reached);
+    real fraction;
+    int  predicted;
+    reached = 1'b0;
+    forever begin
+      @(negedge clk_cfg);
+      predicted = edge_before($realtime + 45.0, fraction);
+      if (predicted > target) return;
+      if (predicted == target && fraction > fraction_lo && fraction < fraction_hi) begin
+        reached = 1'b1;
+        return;
+      end
+    end
+  endtask
+
+  // One start of a stopped band toward 0, with one STATUS access placed at
+  // count `count` of frame s + 4, s being the last output of the first
+  // clamped window. T starts at steps * QSTEP + rest with rest below QSTEP,
+  // so steps windows take it down unclamped and the next one clamps. QWIN
+  // is chosen to put s where an access can reach. A clearing write is
+  // followed by a read, and the read carries the aim.
+  task automatic aimed_clamp(input int band, input int steps, input int rest, input int min_window,
+                             input int count, input real fraction_lo, input real fraction_hi,
+                             input bit clear, input int aim);
+    quant_cfg_t cfg;
+    real        fraction;
+    int         start_edge;
+    int         first;
+    int         clamp_frame;
+    int         window;
+    bit         found;
+    bit         reached;
+
+    // Plan at a falling edge, with QWIN out at the next one, QTHR_INIT six
+    // cycles later, RUN twelve and the access no sooner than nineteen
+    cfg   = quant_reg[band];
+    found = 1'b0;
+    while (!found) begin
+      @(negedge clk_cfg);
+      start_edge = edge_before($realtime + 165.0, fraction);
+      if (start_edge % 16 == 13 || fraction < 0.05 || fraction > 0.95) continue;
+      first = start_edge / 16 + ((start_edge % 16 >= 14) ? 1 : 0);
+      for (int cycles = 19; cycles < 400 && !found; cycles++) begin
+        int access_edge;
+        int outputs;
+        access_edge = edge_before($realtime + 10.0 * cycles + 35.0, fraction);
+        if (access_edge % 16 != count || fraction <= fraction_lo || fraction >= fraction_hi) continue;
+        clamp_frame = access_edge / 16 - 4;
+        outputs     = clamp_frame - first + 1;
+        window      = outputs / (steps + 1);
+        found       = (outputs % (steps + 1) == 0) && window >= min_window && window <= 'hFFF;
+      end
+    end
+    if (cfg.qtarget <= 2 * window || rest >= cfg.qstep)
+      fail($sformatf("band %0d: QTARGET 0x%0h, QSTEP 0x%0h and rest %0d do not take T down at every window",
+                     band, cfg.qtarget, cfg.qstep, rest));
+
+    cfg.qwin      = window;
+    cfg.qthr_init = steps * cfg.qstep + rest;
+    reg_write(band_addr(band, B_QWIN), cfg.qwin);
+    reg_write(band_addr(band, B_QTHR_INIT), cfg.qthr_init);
+    quant_reg[band] = cfg;
+    write_run(run_reg | (32'd1 << band));
+    if (16 * ack_frame + ack_count != start_edge)
+      note($sformatf("band %0d: RUN acknowledged at count %0d of frame %0d, planned at count %0d of frame %0d",
+                     band, ack_count, ack_frame, start_edge % 16, start_edge / 16));
+
+    wait_for_ack(16 * (clamp_frame + 4) + count, fraction_lo, fraction_hi, reached);
+    if (!reached)
+      fail($sformatf("band %0d: no clk_cfg edge left to reach count %0d of frame %0d", band, count, clamp_frame + 4));
+    if (clear) write_status(band, 32'h2);
+    read_status(band, 0, aim);
+  endtask
+
+  // Stopped, QRAIL cleared after the last clamp, and still clear
+  task automatic stop_and_clear(input int band, input bit hold);
+    write_run(run_reg & ~(32'd1 << band));
+    write_status(band, 32'h2);
+    read_status(band, 0, AIM_CLEAR);
+    if (hold) begin
+      wait_frames(4);
+      read_status(band, 0, AIM_CLEAR);
+    end
+  endtask
+
+  // Clamps of a band that slipped on the lower bound and was realigned.
+  // Any window from the skip to the wrap may clamp, and one in every frame
+  // from K + 1 to X - 4 does. After the wrap T restarts from QTHR_INIT with
+  // the output of frame X - 1. The counts of the first windows are not
+  // defined but stay below QTARGET, so the loop only steps down, up to the
+  // last output before the stop (A - 3, or A - 2 from count 12).
+  task automatic add_slip_clamps(input int band, input quant_cfg_t cfg, input int stop_frame, input int stop_count);
+    requantizer_model quant;
+    clamp_window_t    entry;
+    int               last_early;
+    int               last_late;
+    if (found_skip_frame < 0 || found_wrap_frame < 0) begin
+      fail($sformatf("band %0d: no skip and wrap frame for the clamps of the slipped loop", band));
+      return;
+    end
+    if (cfg.qtarget <= 2 * cfg.qwin)
+      fail($sformatf("band %0d: QTARGET 0x%0h can be reached by the undefined counts after the wrap", band, cfg.qtarget));
+    entry.lo       = 16 * (found_skip_frame - 2);
+    entry.hi       = 16 * found_wrap_frame + 15;
+    entry.may_miss = 1'b1;
+    clamp_windows[band].push_back(entry);
+    for (int s = found_skip_frame + 1; s <= found_wrap_frame - 4; s++) begin
+      entry.lo       = 16 * (s + 2);
+      entry.hi       = entry.lo + 15;
+      entry.may_miss = 1'b0;
+      clamp_windows[band].push_back(entry);
+    end
+
+    last_early = stop_frame - 3 + ((stop_count >= 13) ? 1 : 0);
+    last_late  = stop_frame - 3 + ((stop_count >= 12) ? 1 : 0);
+    quant = new();
+    quant.start(cfg);
+    for (int s = found_wrap_frame - 1; s <= last_late; s++) begin
+      void'(quant.quantize(0, 0));
+      if (quant.clamped) begin
+        entry.lo       = 16 * (s + 2) + 5;
+        entry.hi       = entry.lo;
+        entry.may_miss = s > last_early;
+        clamp_windows[band].push_back(entry);
+      end
+    end
+  endtask
+
+  // Some choice of the open edges leaves QRAIL set after edge x. A clearing
+  // write acts at edge W, 28 or 27 edges before the edge of its acknowledge,
+  // and loses to a clamp at the same edge.
+  function automatic bit qrail_may_be_set(int band, int x);
+    foreach (band_clamps[k]) begin
+      int latest;
+      bit cleared;
+      latest  = (band_clamps[k].hi < x) ? band_clamps[k].hi : x;
+      cleared = 1'b0;
+      if (latest < band_clamps[k].lo) continue;
+      foreach (status_accesses[band][a])
+        if (status_accesses[band][a].write && status_accesses[band][a].value[1] &&
+            status_accesses[band][a].ack_edge - 28 > latest && status_accesses[band][a].ack_edge - 27 <= x)
+          cleared = 1'b1;
+      if (!cleared) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Every choice leaves QRAIL set after edge x
+  function automatic bit qrail_must_be_set(int band, int x);
+    foreach (band_clamps[k]) begin
+      bit cleared;
+      if (band_clamps[k].may_miss || band_clamps[k].hi > x) continue;
+      cleared = 1'b0;
+      foreach (status_accesses[band][a])
+        if (status_accesses[band][a].write && status_accesses[band][a].value[1] &&
+            status_accesses[band][a].ack_edge - 27 > band_clamps[k].lo && status_accesses[band][a].ack_edge - 28 <= x)
+          cleared = 1'b1;
+      if (!cleared) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Every STATUS read of the epoch against the model's clamps and the timing
+  // of the Kandy-DDC interface, section 4.3. The clamp of the window that
+  // ends with output s sets QRAIL at edge 16 (s + 2) + 5, and a read returns
+  // the register after edge R - 1, R being 28 or 27 edges before the edge of
+  // its acknowledge.
+  task automatic check_qrail(input string label);
+    int reads [4];
+    if (latency >= 0 && latency != 3)
+      fail($sformatf("%s: lane latency of %0d frames, where the QRAIL timing takes z[s] in lane frame s + 3",
+                     label, latency));
+    foreach (reads[k]) reads[k] = 0;
+
+    for (int band = 0; band < 4; band++) begin
+      band_clamps = clamp_windows[band];
+      foreach (clamp_frames[band][s]) begin
+        clamp_window_t entry;
+        entry.lo       = 16 * (s + 2) + 5;
+        entry.hi       = entry.lo;
+        entry.may_miss = 1'b0;
+        band_clamps.push_back(entry);
+      end
+
+      foreach (status_accesses[band][k]) begin
+        status_access_t access;
+        bit             may_set;
+        bit             may_clear;
+        int             expected;
+        access = status_accesses[band][k];
+        if (access.write) continue;
+        may_set   = qrail_may_be_set(band, access.ack_edge - 29) || qrail_may_be_set(band, access.ack_edge - 28);
+        may_clear = !qrail_must_be_set(band, access.ack_edge - 29) || !qrail_must_be_set(band, access.ack_edge - 28);
+        expected  = !may_set ? AIM_CLEAR : (!may_clear ? AIM_SET : AIM_EITHER);
+        reads[expected]++;
+        if (access.value[1] ? !may_set : !may_clear)
+          fail($sformatf("%s: band %0d STATUS read acknowledged at count %0d of frame %0d returns QRAIL = %0d, model clamps give %s",
+                         label, band, access.ack_edge % 16, access.ack_edge / 16, access.value[1], aim_name(expected)));
+        if (access.aim != AIM_NONE && access.aim != expected)
+          fail($sformatf("%s: band %0d STATUS read acknowledged at count %0d of frame %0d was placed for %s, model clamps give %s",
+                         label, band, access.ack_edge % 16, access.ack_edge / 16, aim_name(access.aim), aim_name(expected)));
+
+        // Placed reads, with the last clamp in the eight frames up to A - 4
+        if (access.aim != AIM_NONE) begin
+          int    nearest;
+          string text;
+          nearest = -1;
+          foreach (clamp_frames[band][s])
+            if (s <= access.ack_edge / 16 - 4 && s >= access.ack_edge / 16 - 12) nearest = s;
+          text = $sformatf("band %0d: read at count %0d of frame %0d (%0.2f into the period)",
+                           band, access.ack_edge % 16, access.ack_edge / 16, access.fraction);
+          if (nearest >= 0) text = {text, $sformatf(", last clamp of frame %0d", nearest)};
+          if (k > 0 && status_accesses[band][k - 1].write && status_accesses[band][k - 1].value[1])
+            text = {text, $sformatf(", clearing write at count %0d of frame %0d (%0.2f)",
+                                    status_accesses[band][k - 1].ack_edge % 16, status_accesses[band][k - 1].ack_edge / 16,
+                                    status_accesses[band][k - 1].fraction)};
+          $display("INFO: %s: %s returns QRAIL = %0d, %s required", label, text, access.value[1],
+                   aim_name(expected));
+        end
+      end
+    end
+    $display("INFO: %s: %0d STATUS reads judged, %0d of them to read QRAIL = 0, %0d QRAIL = 1, %0d either",
+             label, reads[AIM_CLEAR] + reads[AIM_SET] + reads[AIM_EITHER], reads[AIM_CLEAR], reads[AIM_SET],
+             reads[AIM_EITHER]);
+  endtask
+
+  // The loop on both bounds of every band, read and clear timing, slip and
+  // QRAIL apart, a stopped band, DIVTEST and resync, QINV and rst_fs_n
+  task automatic run_qrail();
+    quant_cfg_t  rail;
+    quant_cfg_t  reload;
+    int          qsteps [4];
+    int          rests [4];
+    int          skip_frame;
+    int          skip_count;
+    int          resync_frame;
+    int          resync_count;
+    int          stop_frame;
+    int          stop_count;
+    int          restart_frame;
+    logic [31:0] data;
+    bit          err;
+
+    power_on();
+    setup_tones();
+    load_shared_set(0);
+    setup_bands(4'hF, 1'b1);
+
+    // Band L5 on the lower bound through a DIVTEST skip, the others on
+    // their usual loops
+    rail = '{qwin: 1, qtarget: QTARGET_ABOVE, qstep: 'h21, qthr_init: 'h21};
+    write_quant(2, rail);
+    write_run(32'hF);
+    wait_frames(6);
+    read_status(2, 0, AIM_SET);
+
+    slip_lane = 2;
+    reg_write(band_addr(2, B_DIVTEST), 32'h1);
+    skip_frame = ack_frame;
+    skip_count = ack_count;
+    ignore_lo[2].push_back(skip_edges(skip_frame, skip_count, 0) / 16 + 1);
+    ignore_hi[2].push_back(1 << 30);
+    wait_frames(4);
+
+    // The skip leaves the loop running, so a cleared bit comes back
+    write_status(2, 32'h2);
+    wait_frames(4);
+    read_status(2, 0, AIM_SET);
+
+    // The resync restarts the loop from QTHR_INIT, 24 windows above 0
+    reload           = rail;
+    reload.qthr_init = 24 * rail.qstep;
+    reg_write(band_addr(2, B_QTHR_INIT), reload.qthr_init);
+    quant_reg[2] = reload;
+    write_cmd(32'h1);
+    resync_frame = ack_frame;
+    resync_count = ack_count;
+    wait_frames(6);
+    slip_lane = -1;
+    read_status(2, 1, AIM_SET);
+
+    // Bit 1 alone cleared, until the restarted loop clamps again
+    write_status(2, 32'h2);
+    read_status(2, 1, AIM_CLEAR);
+    wait_frames(12);
+    read_status(2, 1, AIM_SET);
+
+    // Stopped on the bound, writes of 0 and of bits above 1 clear nothing,
+    // bit 0 clears slip alone, and bit 1 then clears QRAIL for good
+    write_run(run_reg & ~32'h4);
+    ignore_hi[2][0] = access_hi + 1;
+    restart_frame   = access_hi + 1;
+    stop_frame      = ack_frame;
+    stop_count      = ack_count;
+    write_status(2, 32'h0);
+    read_status(2, 1, AIM_SET);
+    write_status(2, 32'hFFFF_FFFC);
+    read_status(2, 1, AIM_SET);
+    write_status(2, 32'h1);
+    read_status(2, 0, AIM_SET);
+    write_status(2, 32'h2);
+    read_status(2, 0, AIM_CLEAR);
+    wait_frames(8);
+    read_status(2, 0, AIM_CLEAR);
+
+    // Band L5 from a new start against the model
+    write_quant(2, quant_default(2));
+    write_run(run_reg | 32'h4);
+    wait_frames(16);
+    write_run(32'h0);
+    wait_frames(2);
+
+    // Bounds held without a clamp, with T at 2^18 - 1 or at 0 and the count
+    // at QTARGET, T stepping down from 2^18 - 1, and QSTEP = 0 at 0. No
+    // magnitude exceeds 2^17, so no step up to 2^18 - 1 can be made.
+    for (int b = 0; b < 4; b++) write_status(b, 32'h2);
+    for (int round = 0; round < 2; round++) begin
+      for (int b = 0; b < 4; b++) begin
+        quant_cfg_t cfg;
+        case ((b + 2 * round) % 4)
+          0:       cfg = '{qwin: 1, qtarget: 0, qstep: 'hFF, qthr_init: 'h3FFFF};
+          1:       cfg = '{qwin: 1, qtarget: 1, qstep: 'hFF, qthr_init: 'h3FFFF};
+          2:       cfg = '{qwin: 1, qtarget: 2, qstep: 'hFF, qthr_init: 0};
+          default: cfg = '{qwin: 1, qtarget: QTARGET_ABOVE, qstep: 0, qthr_init: 0};
+        endcase
+        write_quant(b, cfg);
+      end
+      write_run(32'hF);
+      wait_frames(12);
+      for (int b = 0; b < 4; b++) read_status(b, 0, AIM_CLEAR);
+      write_run(32'h0);
+      wait_frames(2);
+    end
+
+    // The lower bound on every band, with QINV on L2 and E6. The first read
+    // comes after T landed exactly on 0, late in count 0 of frame s + 4, so
+    // that R - 1 is the edge before the clamp's by the 27.75 to 28.75
+    // periods of the interface. The second comes early in count 2, where
+    // R - 1 is the clamp's own edge.
+    qsteps = '{'h40, 'hFF, 'h21, 'h03};
+    rests  = '{'h11, 'h80, 'h20, 'h02};
+    for (int b = 0; b < 4; b++)
+      write_quant(b, '{qwin: 1, qtarget: QTARGET_ABOVE, qstep: qsteps[b], qthr_init: 0});
+    write_ctrl(1, 1'b0, 1'b1);
+    write_ctrl(3, 1'b0, 1'b1);
+    for (int b = 0; b < 4; b++) begin
+      aimed_clamp(b, 1 + b, 0, 1, 0, 0.76, 0.95, 1'b0, AIM_CLEAR);
+      stop_and_clear(b, 1'b1);
+      aimed_clamp(b, b % 2, rests[b], 1, 2, 0.05, 0.74, 1'b0, AIM_SET);
+      stop_and_clear(b, 1'b0);
+    end
+    aimed_clamp(2, 0, rests[2], 1, 1, 0.05, 0.95, 1'b0, AIM_EITHER);
+    stop_and_clear(2, 1'b0);
+
+    // Clearing writes placed the same way on every band, so that W is the
+    // clamp's own edge and leaves QRAIL set, or one edge later and clears it
+    for (int b = 0; b < 4; b++) begin
+      aimed_clamp(b, 1, 0, 5, 0, 0.76, 0.95, 1'b1, AIM_SET);
+      stop_and_clear(b, 1'b0);
+      aimed_clamp(b, 0, rests[b], 5, 2, 0.05, 0.74, 1'b1, AIM_CLEAR);
+      stop_and_clear(b, 1'b0);
+    end
+    aimed_clamp(1, 0, rests[1], 5, 1, 0.05, 0.95, 1'b1, AIM_EITHER);
+    stop_and_clear(1, 1'b0);
+
+    // Every band on the bound before rst_fs_n
+    for (int b = 0; b < 4; b++) begin
+      reg_write(band_addr(b, B_QWIN), 32'h1);
+      reg_write(band_addr(b, B_QTHR_INIT), qsteps[b]);
+      quant_reg[b].qwin      = 1;
+      quant_reg[b].qthr_init = qsteps[b];
+    end
+    write_run(32'hF);
+    wait_frames(6);
+    for (int b = 0; b < 4; b++) read_status(b, 0, AIM_SET);
+    check_epoch("qrail");
+    check_skip(2, skip_frame, skip_count, resync_frame, resync_count, restart_frame);
+    add_slip_clamps(2, reload, stop_frame, stop_count);
+    check_qrail("qrail");
+
+    // rst_fs_n in traffic, and an access in the first clk_cfg cycle after it
+    @(posedge clk_cfg);
+    #1.7ns;
+    assert_fs_reset();
+    expect_quiet_after_fall();
+    #300ns;
+    @(posedge clk_cfg);
+    #2.1ns;
+    release_fs_reset();
+    cfg_access(1'b0, band_addr(1, B_STATUS), 32'd0, data, err);
+    if (!err) fail("STATUS read in the first clk_cfg cycle after rst_fs_n rose was not refused");
+    wait_ready();
+    for (int b = 0; b < 4; b++) read_status(b, 0, AIM_CLEAR);
+
+    // And set again after the reset
+    write_quant(0, '{qwin: 1, qtarget: QTARGET_ABOVE, qstep: qsteps[0], qthr_init: 0});
+    aimed_clamp(0, 2, 0, 1, 2, 0.05, 0.74, 1'b0, AIM_SET);
+    stop_and_clear(0, 1'b0);
+    wait_frames(2);
+    check_epoch("after rst_fs_n");
+    check_qrail("after rst_fs_n");
+  endtask
+
+  // qinv and then qrail in one simulation, which keeps the bench to twelve
+  // runs. Each part starts from its own power-on on a cleared bench.
+  task automatic run_qinv_qrail();
+    run_qinv();
+    close_run();
+    $display("INFO: qinv part ends at %0.3f ns with %0d errors", $realtime, error_count);
+    clear_run_state();
+    run_qrail();
+  endtask
+
   // Requantizer near its threshold, windows of one and two outputs.
   // Taps of -2 to 2 keep each polyphase sum within a few hundred of 0, so the
   // sign bit turns on the low bits of every product. Taps up to 1000 keep z
@@ -2520,65 +3039,90 @@
   // Main
   // ==========================================================================
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
-    void'($urandom(seed));
-
-    error_count      = 0;
-    unchecked_count  = 0;
-    checked_runs     = 0;
-    cycle            = 0;
-    cfg_cycle        = 0;
-    locked           = 1'b0;
-    count_c          = 0;
-    frame            = 0;
-    lock_cycle       = -1;
-    low_run          = 0;
-    last_rise        = -1;
-    lane_clk_last    = 1'b0;
-    fs_reset_window  = 1'b1;
-    fs_reset_fall_cycle = 0;
+  // Bench state of one run, as at time 0. Runs that share a simulation
+  // clear it between them, so that no event, prediction, latency, clamp
+  // frame, counter or stimulus setting of the first reaches the second.
+  function automatic void clear_run_state();
+    unchecked_count     = 0;
+    checked_runs        = 0;
+    locked              = 1'b0;
+    count_c             = 0;
+    frame               = 0;
+    lock_cycle          = -1;
+    low_run             = 0;
+    last_rise           = -1;
+    fs_reset_window     = 1'b1;
+    fs_reset_fall_cycle = cycle;
     fs_reset_rise_cycle = -1;
-    fs_rise_index    = 0;
-    cfg_rise_time    = 0.0;
-    min_lock_delay   = 64;
-    quiet_expected   = 1'b0;
-    slip_lane        = -1;
-    checks_on        = 1'b0;
-    port_busy        = 1'b0;
-    cfg_ack_last     = 1'b0;
-    latency          = -1;
-    sample_index     = 0;
-    stim_mode        = MODE_QUIET;
-    ovr_per_mille    = 0;
-    drive0           = 0;
-    drive1           = 0;
-    drive_ovr        = 1'b0;
-    adc_data0        = '0;
-    adc_data1        = '0;
-    adc_ovr          = 1'b0;
-    cfg_req          = 1'b0;
-    cfg_we           = 1'b0;
-    cfg_addr         = '0;
-    cfg_wdata        = '0;
-    test_mode        = 1'b0;
-    scan_en          = 1'b0;
-    scan_in          = '0;
-    rst_fs_n         = 1'b0;
-    rst_cfg_n        = 1'b0;
+    min_lock_delay      = 64;
+    quiet_expected      = 1'b0;
+    slip_lane           = -1;
+    checks_on           = 1'b0;
+    latency             = -1;
+    found_skip_frame    = -1;
+    found_wrap_frame    = -1;
+    sample_index        = 0;
+    stim_mode           = MODE_QUIET;
+    ovr_per_mille       = 0;
+    ovr_at_edge.delete();
+    att_log.delete();
     foreach (tone_freq[k]) begin
       tone_freq[k] = 0.0;
       tone_amp[k]  = 0.0;
     end
-    offset_level     = 0.0;
-    nyquist_level    = 0.0;
+    offset_level        = 0.0;
+    nyquist_level       = 0.0;
+    lane_outs.delete();
+    slip_outs.delete();
+    foreach (lane_seen_cycles[k]) lane_seen_cycles[k].delete();
+    foreach (pred[b]) pred[b].delete();
+    foreach (clamp_frames[b]) clamp_frames[b].delete();
+    foreach (threshold_after[b]) threshold_after[b] = -1;
+    band_clamps.delete();
     reset_shadows();
-    store      = new();
-    table_main = new();
+    store = new();
     for (int b = 0; b < 4; b++) bands[b] = new(table_main, store);
     clear_epoch_events();
+  endfunction
+
+  function automatic void close_run();
+    if (checked_runs > 0 && latency < 0)
+      fail("no run of outputs settled the lane latency");
+    if (unchecked_count > 0)
+      $display("NOTE: %0d lane outputs during LANE_SEL changes had no model value to compare", unchecked_count);
+  endfunction
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
+    void'($urandom(seed));
+
+    error_count   = 0;
+    cycle         = 0;
+    cfg_cycle     = 0;
+    lane_clk_last = 1'b0;
+    fs_rise_index = 0;
+    cfg_rise_time = 0.0;
+    port_busy     = 1'b0;
+    cfg_ack_last  = 1'b0;
+    drive0        = 0;
+    drive1        = 0;
+    drive_ovr     = 1'b0;
+    adc_data0     = '0;
+    adc_data1     = '0;
+    adc_ovr       = 1'b0;
+    cfg_req       = 1'b0;
+    cfg_we        = 1'b0;
+    cfg_addr      = '0;
+    cfg_wdata     = '0;
+    test_mode     = 1'b0;
+    scan_en       = 1'b0;
+    scan_in       = '0;
+    rst_fs_n      = 1'b0;
+    rst_cfg_n     = 1'b0;
+    table_main    = new();
+    clear_run_state();
 
     fs_low_ps  = int'(period_ns * 1000.0) / 2;
     fs_high_ps = int'(period_ns * 1000.0) - fs_low_ps;
@@ -2597,13 +3141,12 @@
       "reset_phase": run_reset_phase();
       "nco_carry":   run_nco_carry();
       "qinv":        run_qinv();
+      "qrail":       run_qrail();
+      "qinv_qrail":  run_qinv_qrail();
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
 
-    if (checked_runs > 0 && latency < 0)
-      fail("no run of outputs settled the lane latency");
-    if (unchecked_count > 0)
-      $display("NOTE: %0d lane outputs during LANE_SEL changes had no model value to compare", unchecked_count);
+    close_run();
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", error_count);
     $finish;
