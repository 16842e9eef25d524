--- a/tb/dpoa_stream_tb.sv
+++ b/tb/dpoa_stream_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking bench of the stream partition, replaying tests/cases/stream_*.hex
+// Self-checking bench of the stream partition, replaying the ECO copy's tests/cases/stream_*.hex
 `timescale 1ns/1ps
 
 module dpoa_stream_tb;
@@ -12,6 +12,7 @@
   localparam logic [31:0] MAGIC = 32'h44504F41;
   localparam logic [63:0] START_MARKER = 64'h005C005C005C005C;
   localparam logic [63:0] END_MARKER = 64'h00FD00FD00FD00FD;
+  localparam string CASES = "build/dpoa_stream_eco1/src/tests/cases";
 
   // stimulus entry kinds
   localparam logic [3:0] STIM_END = 4'd0;
@@ -732,8 +733,8 @@
     for (int i = 0; i < EXPECT_DEPTH; i++) begin
       expect_mem[i] = '0;
     end
-    stim_file = $sformatf("tests/cases/stream_%s.stim.hex", run_name);
-    expect_file = $sformatf("tests/cases/stream_%s.expect.hex", run_name);
+    stim_file = $sformatf("%s/stream_%s.stim.hex", CASES, run_name);
+    expect_file = $sformatf("%s/stream_%s.expect.hex", CASES, run_name);
     $readmemh(stim_file, stim);
     $readmemh(expect_file, expect_mem);
     if (stim[0][127:124] != HEADER || stim[0][63:32] != MAGIC) begin
--- a/tb/dpoa_top_tb.sv
+++ b/tb/dpoa_top_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Self-checking bench of dpoa_top against the model's vectors in tests/cases
+// Self-checking bench of dpoa_top against the model's vectors in the ECO copy's tests/cases
 module dpoa_top_tb;
 
   localparam logic [7:0] VIDEO_ID = 8'h10;
@@ -137,7 +137,7 @@
   function automatic int open_case(string suffix);
     int fd;
     string path;
-    path = {"tests/cases/top_", run_name, suffix};
+    path = {"build/dpoa_stream_eco1/src/tests/cases/top_", run_name, suffix};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       $display("cannot open %s", path);
--- a/tests/cases/gen_stream.py
+++ b/tests/cases/gen_stream.py
@@ -39,7 +39,7 @@
 ORDER_CHECK, ALIGN_CHECK = 9, 10
 
 # registers
-CTRL, FILL_TARGET, KP, KI, ALARM = 0, 1, 2, 3, 4
+CTRL, FILL_TARGET, KP, KI, ALARM, ALARM_MASK = 0, 1, 2, 3, 4, 5
 
 # packet types
 VIDEO_PDF, MSA_PDF, SDP_PDF, TIMESTAMP_PDF = 0, 1, 2, 3
@@ -1092,6 +1092,187 @@
     return None
 
 
+def events_in(run, name, first, last):
+    return sum(1 for cycle in range(first, last) if run.events[cycle][name])
+
+
+def quiet_events(run, first, last):
+    return not any(any(run.events[cycle].values()) for cycle in range(first, last))
+
+
+def unmask_and_clear(run, cycle, bit):
+    """Unmasks a flag that was set while masked, masks and unmasks it once more, then masks it,
+    clears it and unmasks it again; returns the next free cycle. No event may fall in the 50
+    cycles used."""
+    run.write(cycle, ALARM_MASK, 0)
+    run.mark(cycle + 2, ALARM_HIGH)
+    run.write(cycle + 8, ALARM_MASK, 1 << bit)
+    quiet_window(run, cycle + 10, cycle + 16)
+    run.write(cycle + 14, ALARM_MASK, 0)
+    run.mark(cycle + 16, ALARM_HIGH)
+    run.write(cycle + 20, ALARM_MASK, 1 << bit)
+    run.write(cycle + 24, ALARM, 1 << bit)
+    run.write(cycle + 28, ALARM_MASK, 0)
+    quiet_window(run, cycle + 22, cycle + 50)
+    run.run_to(cycle + 50)
+    assert run.alarm(cycle + 1) == 0 and run.alarm(cycle + 15) == 0
+    assert quiet_events(run, cycle, cycle + 50)
+    assert run.model.flags == 0 and run.model.alarm_mask == 0
+    return cycle + 50
+
+
+def one_overflow(run, cycle):
+    """One stream word into a full buffer; returns the cycle of its overflow."""
+    run.packet(cycle, VIDEO_PDF, 8, align=1)
+    return run.lookahead(20, event_at("overflow", cycle))
+
+
+@scenario
+def mask():
+    run = Run("mask")
+
+    # mask write in the first cycle out of reset
+    cycle = start(run, settings=[(ALARM_MASK, 0x1), (FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])
+
+    # overflow masked alone: no credits, so the buffer fills and then every word overflows
+    first = cycle
+    stop = feed(run, cycle, cycle + 1200, 32)
+    quiet_window(run, first, stop + 42)
+    run.run_to(stop + 40)
+    assert events_in(run, "overflow", first, stop) > 100 and run.model.flags == 0x1
+    cycle = unmask_and_clear(run, stop + 40, 0)
+
+    # mask write loaded with an overflow: the flag is set under the new mask
+    run.mark(cycle, ALARM_LOW_START)
+    event = one_overflow(run, cycle + 4)
+    run.write(event - 1, ALARM_MASK, 0x1)
+    run.write(event + 20, ALARM_MASK, 0x0)
+    run.mark(event + 22, ALARM_LOW_END)
+    run.mark(event + 22, ALARM_HIGH)
+    run.run_to(event + 30)
+    assert run.model.flags == 0x1
+
+    # and the other way round: a mask write that clears the bit raises alarm at once
+    run.write(event + 30, ALARM_MASK, 0x1)
+    run.write(event + 34, ALARM, 0x1)
+    run.mark(event + 32, ALARM_LOW_START)
+    again = one_overflow(run, event + 40)
+    run.write(again - 1, ALARM_MASK, 0x0)
+    run.mark(again + 1, ALARM_LOW_END)
+    run.mark(again + 1, ALARM_HIGH)
+    run.run_to(again + 2)
+
+    # clear of the overflow flag loaded with a secondary drop, overflow unmasked and drop masked:
+    # alarm falls in the next cycle and rises again when the drop is unmasked
+    run.write(again + 4, ALARM_MASK, 0x8)
+    sdp = again + 10
+    run.packet(sdp, SDP_PDF, 200)
+    drop = run.lookahead(20, event_at("secondary_drop", sdp))
+    run.write(drop - 1, ALARM, 0x1)
+    run.mark(drop, ALARM_HIGH)
+    quiet_window(run, drop + 1, drop + 22)
+    run.write(drop + 20, ALARM_MASK, 0x0)
+    run.mark(drop + 22, ALARM_HIGH)
+    run.run_to(drop + 30)
+    assert run.model.flags == 0x8
+    run.write(drop + 30, ALARM, 0x8)
+    cycle = drop + 40
+
+    # credit drop masked alone: the loop runs on the full buffer with no requests
+    run.write(cycle, ALARM_MASK, 0x4)
+    run.write(cycle + 1, KP, 1 << 24)
+    run.timestamp(cycle + 2, 40000)
+    first = cycle + 2
+    run.mark(first, ALARM_LOW_START)
+    run.run_to(cycle + 400)
+    assert events_in(run, "credit_drop", first, cycle + 400) > 100 and run.model.flags == 0x4
+
+    # the overflow flag, not masked, still raises alarm while the drops go on
+    event = one_overflow(run, cycle + 400)
+    run.mark(event + 1, ALARM_LOW_END)
+    run.mark(event + 1, ALARM_HIGH)
+    run.write(event + 4, ALARM, 0x1)
+
+    # requests take every credit, the drops stop, and the flag is still set
+    run.requests(event + 20, level=1)
+    quiet_window(run, event + 6, event + 202)
+    run.run_to(event + 200)
+    assert events_in(run, "credit_drop", event + 100, event + 200) == 0 and run.model.flags == 0x4
+    cycle = unmask_and_clear(run, event + 200, 2)
+
+    # underflow masked alone: a half-rate feed against a carry in nearly every cycle
+    run.write(cycle, ALARM_MASK, 0x2)
+    first = cycle + 2
+    stop = feed(run, cycle + 300, cycle + 2300, 64)
+    quiet_window(run, first, stop + 602)
+    run_with_holds(run, stop + 600)
+    assert events_in(run, "underflow", first, stop) >= 4 and run.model.flags == 0x2
+    assert events_in(run, "underflow", stop + 300, stop + 600) == 0
+    cycle = unmask_and_clear(run, stop + 600, 1)
+
+    # secondary drop masked alone: packets longer than the store
+    run.requests(cycle, level=0)
+    run.write(cycle, ALARM_MASK, 0x8)
+    first = cycle + 2
+    for count in range(4):
+        run.packet(cycle + 10 + 60 * count, SDP_PDF, 200)
+    cycle += 250
+
+    # the mask outlives a stream disable
+    run.write(cycle, CTRL, 0)
+    run.write(cycle + 10, CTRL, 1)
+    cycle += 20
+    for count in range(3):
+        run.packet(cycle + 60 * count, SDP_PDF, 200)
+    cycle += 200
+
+    # a clear loaded with the drop leaves the flag set
+    run.packet(cycle, SDP_PDF, 200)
+    drop = run.lookahead(cycle + 20 - run.cycle, event_at("secondary_drop", cycle))
+    run.write(drop - 1, ALARM, 0x8)
+    quiet_window(run, first, drop + 12)
+    run.run_to(drop + 10)
+    assert events_in(run, "secondary_drop", first, drop + 1) == 8 and run.model.flags == 0x8
+    cycle = unmask_and_clear(run, drop + 10, 3)
+
+    # reset in mid-traffic with every flag masked
+    run.write(cycle, ALARM_MASK, 0xF)
+    settings = [(FILL_TARGET, 128)] + LOOP + [(CTRL, 1)]
+    for offset, (address, data) in enumerate(settings):
+        run.write(cycle + 1 + offset, address, data)
+    lane = Lane(run, cycle + 8)
+    traffic(run, lane, cycle + 8, cycle + 1200)
+    lane.packet(SDP_PDF, 200)
+    lane.packet(MSA_PDF, 36)
+    lane.video(lane.free + 150, 64)
+    low = run.lookahead(lane.free - run.cycle + 1000, secondary_word_out(lane.free)) - 4
+    lane.packet(VIDEO_PDF, 252, at=low - 10, words=11, no_eop=1)
+    quiet_window(run, cycle + 2, low + 1)
+    run.reset(low, 0)
+
+    # a mask write in the last cycle of reset is not taken
+    run.write(low + 2, ALARM_MASK, 0xF)
+    high = low + 3
+    run.reset(high, 1)
+    run.run_to(low + 1)
+    assert run.model.sending and run.model.flags == 0x8 and run.model.alarm_mask == 0xF
+
+    # no mask write since the reset: a drop raises alarm
+    for offset, (address, data) in enumerate(settings):
+        run.write(high + offset, address, data)
+    lane.free = high + 10
+    lane.timestamp(16128)
+    lane.video(lane.free + 400, 64, secondary_every=3)
+    lane.packet(SDP_PDF, 200)
+    event = run.lookahead(1000, event_at("secondary_drop", high))
+    quiet_window(run, high + 1, event + 1)
+    run.mark(event + 1, ALARM_HIGH)
+    run.run_to(event + 10)
+    assert run.model.alarm_mask == 0 and run.model.flags == 0x8
+    run.finish(event + 40)
+    return run
+
+
 def random_run(seed, cycles=24000):
     rng = random.Random(seed)
     run = Run("random_seed%d" % seed)
@@ -1134,8 +1315,10 @@
                 run.write(when, KP, rng.randrange(1 << 20, 1 << 27) if rng.random() < 0.9 else rng.randrange(1 << 32))
             elif choice < 0.6:
                 run.write(when, KI, rng.randrange(1 << 8, 1 << 17) if rng.random() < 0.9 else rng.randrange(1 << 20))
-            elif choice < 0.8:
+            elif choice < 0.72:
                 run.write(when, ALARM, rng.randrange(1 << 32))
+            elif choice < 0.8:
+                run.write(when, ALARM_MASK, rng.randrange(1 << 32))
             else:
                 run.write(when, rng.randint(5, 63), rng.randrange(1 << 32))
 
--- a/tests/cases/gen_top.py
+++ b/tests/cases/gen_top.py
@@ -692,8 +692,10 @@
             return stream_entry(n, 3, rng.randint(0, 1 << 13))
         if pick < 0.42:
             return stream_entry(n, 0, int(rng.random() < 0.7))
-        if pick < 0.5:
+        if pick < 0.46:
             return stream_entry(n, 4, rng.randrange(16))
+        if pick < 0.5:
+            return stream_entry(n, 5, rng.randrange(16))
         if pick < 0.62:
             return link_entry(rng.randrange(2), rng.randrange(64), rng.randrange(8))
         if pick < 0.7:
@@ -704,13 +706,18 @@
             return hopid_entry(rng.randrange(8), Traffic.hop(rng.randrange(8)), int(rng.random() < 0.85))
         return (rng.randrange(1 << 16), rng.randrange(1 << 32))
 
+    # The periodic mask writes draw from a generator of their own, so that each seed keeps its
+    # sequence of packets.
+    masks = random.Random(1000 + seed)
+
     setup()
     reset_done = False
     next_clear = 300
     while stim.cycle < 9000:
         if stim.cycle > next_clear:
             traffic.config([stream_entry(n, 4, 0xF) for n in range(8)]
-                           + [link_entry(link, 65, 1) for link in range(2)])
+                           + [link_entry(link, 65, 1) for link in range(2)]
+                           + [stream_entry(masks.randrange(8), 5, masks.randrange(16))])
             next_clear += 300
         if not reset_done and stim.cycle > 4500:
             stim.reset(rng.randint(16, 24))
