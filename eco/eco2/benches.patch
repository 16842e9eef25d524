--- a/tb/dpoa_stream_tb.sv
+++ b/tb/dpoa_stream_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking bench of the stream partition, replaying tests/cases/stream_*.hex
+// Self-checking bench of the stream partition, replaying the ECO copy's tests/cases/stream_*.hex
 `timescale 1ns/1ps
 
 module dpoa_stream_tb;
@@ -12,7 +12,7 @@
   localparam logic [31:0] MAGIC = 32'h44504F41;
   localparam logic [63:0] START_MARKER = 64'h005C005C005C005C;
   localparam logic [63:0] END_MARKER = 64'h00FD00FD00FD00FD;
-  localparam string CASES = "tests/cases";
+  localparam string CASES = "build/dpoa_stream_eco2/src/tests/cases";
 
   // stimulus entry kinds
   localparam logic [3:0] STIM_END = 4'd0;
--- a/tb/dpoa_top_tb.sv
+++ b/tb/dpoa_top_tb.sv
@@ -137,7 +137,7 @@
   function automatic int open_case(string suffix);
     int fd;
     string path;
-    path = {"tests/cases/top_", run_name, suffix};
+    path = {"build/dpoa_stream_eco2/src/tests/cases/top_", run_name, suffix};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       $display("cannot open %s", path);
--- a/tests/cases/gen_stream.py
+++ b/tests/cases/gen_stream.py
@@ -918,6 +918,68 @@
     return pulse + 100
 
 
+def more_edge_cases(run, cycle):
+    """Loop gains at a reset, the store filled exactly, a stream reset behind an end marker and
+    a timestamp with an idle cycle inside, after resets from the pins; returns the last cycle."""
+
+    # Loop gains at a reset
+    # KP is not zero here, so the reset must clear the partial products of P as well, or the sum
+    # is below zero in the cycle in which I takes KI times the reset e, and I holds. With KI bit
+    # 29 set, I ends so far below zero that the increment stays at 0 and nothing underflows.
+    for ki in (1 << 16, (1 << 29) | (1 << 16)):
+        cycle = start(run, cycle, settings=[(FILL_TARGET, 0), (KP, 0x01010101), (KI, ki), (CTRL, 1)])
+        run.requests(cycle, level=1)
+        run.timestamp(cycle + 1, 0x8000)
+        run.write(cycle + 2, FILL_TARGET, 1)
+        run.run_to(cycle)
+        if ki == 1 << 16:
+            underflow = run.lookahead(200, event_at("underflow", cycle))
+            run.mark(underflow + 2, ALARM_HIGH)
+        else:
+            quiet_window(run, cycle, cycle + 200)
+        run.run_to(cycle + 200)
+        cycle += 210
+
+    # Store filled exactly, its oldest packet at word 2
+    # Both store pointers then rest on that packet's first word while other words pass the
+    # ingress, until the packet is sent.
+    cycle = start(run, cycle, settings=[(FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])
+    lane = Lane(run, cycle)
+    run.requests(cycle, level=1)
+    run.mark(cycle, ALARM_LOW_START)
+    lane.packet(SDP_PDF, 16)
+    lane.free += 30
+    run.requests(lane.free, level=0)
+    for count in range(3):
+        lane.packet(SDP_PDF, 64)
+    run.run_to(lane.free + 10)
+    model = run.model
+    assert model.words_reserved - model.words_freed == model.sdp_words
+    assert model.words_freed % model.sdp_words == 2
+    lane.free = run.cycle
+    lane.packet(VIDEO_PDF, 252)
+    resume = lane.free + 10
+    run.requests(resume, level=1)
+
+    # One-cycle stream reset two cycles after that packet's end marker is answered, while the
+    # marker is still in the control pipeline. It must not come out.
+    answer = run.lookahead(300, lambda cycle, outputs, model: cycle > resume and outputs["out_last"]) - 5
+    disable_pulse(run, answer + 2)
+    run.mark(answer + 40, ALARM_LOW_END)
+    run.run_to(answer + 40)
+
+    # Timestamp of two words with an idle cycle between them, in the middle of traffic
+    cycle = answer + 40
+    for offset, (address, data) in enumerate([(FILL_TARGET, 16)] + LOOP):
+        run.write(cycle + offset, address, data)
+    lane.free = cycle + 10
+    traffic(run, lane, lane.free, lane.free + 300)
+    lane.packet(TIMESTAMP_PDF, 12, gap=1, high=16128)
+    lane.video(lane.free + 600, 64, m=16128)
+    run.run_to(lane.free)
+    return lane.free + 40
+
+
 @scenario
 def enable():
     run = Run("enable")
@@ -963,7 +1025,7 @@
         run.run_to(write + 4000)
         check_band(run, settled, write + 4000, band(target))
 
-    run.finish(edge_cases(run, run.cycle + 40))
+    run.finish(more_edge_cases(run, edge_cases(run, run.cycle + 40)))
     return run
 
 
@@ -995,6 +1057,7 @@
         lane.free = max(lane.free, start_cycle + (length * 64) // (8 * 14))
 
     # packets that are dropped with the flag, or discarded without it
+    # The SDP without eop is cut by the next start word, which sets the truncated packet flag.
     lane.free += 100
     drop = lane.packet(SDP_PDF, 200)
     run.mark(drop + 5, ALARM_HIGH)
@@ -1005,7 +1068,8 @@
     lane.packet(5, 20)
     lane.packet(VIDEO_PDF, 92)
     run.run_to(lane.free)
-    run.write(lane.free + 20, ALARM, 0x8)
+    assert run.model.flags == 0x18
+    run.write(lane.free + 20, ALARM, 0x18)
     quiet_window(run, lane.free + 22, lane.free + 700)
     for count in range(5):
         start_cycle = lane.packet(VIDEO_PDF, 244)
@@ -1371,16 +1435,230 @@
     run.mark(event + 1, ALARM_HIGH)
     run.run_to(event + 10)
     assert run.model.alarm_mask == 0 and run.model.flags == 0x8
-    run.finish(event + 40)
+
+    # truncated packets, after a reset from the pins
+    run.finish(truncation_cases(run, event + 40))
     return run
 
 
+def truncation(run, cycle):
+    """A start word with no eop on the pins in cycle - 1, then a video packet of two words
+    from cycle, whose start word truncates it; returns the cycle in which that start word
+    is in the input register."""
+    run.packet(cycle - 1, VIDEO_PDF, 12, words=1, no_eop=1)
+    run.packet(cycle, VIDEO_PDF, 12)
+    return cycle + 1
+
+
+def alarm_in(run, first, last):
+    return [run.alarm(cycle) for cycle in range(first, last)]
+
+
+def truncations_in(run, first, last):
+    return [cycle for cycle in range(first, last) if run.events[cycle]["truncate"]]
+
+
+def truncation_cases(run, cycle):
+    """Truncated packets around resets, clears, mask writes and stream resets, after a reset
+    from the pins at cycle; returns the last cycle."""
+    cycle = start(run, cycle, settings=[(FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])
+
+    # A packet is open when the reset falls, and start words follow in the first cycles out of
+    # reset. The stream is enabled by a write in the second cycle, so srst is still high when
+    # the first two words are in the input register, and the third opens a packet.
+    run.packet(cycle + 10, VIDEO_PDF, 252, words=3, no_eop=1)
+    high = start(run, cycle + 20, length=2)
+    run.packet(high, VIDEO_PDF, 12, words=1, no_eop=1)
+    run.packet(high + 1, VIDEO_PDF, 12, words=1, no_eop=1)
+    run.write(high + 1, CTRL, 1)
+    run.packet(high + 2, VIDEO_PDF, 12)
+    quiet_window(run, cycle, high + 40)
+    run.run_to(high + 40)
+    assert not truncations_in(run, cycle, high + 40)
+
+    # The earliest truncation after a one-cycle reset: CTRL written in the first cycle, the word
+    # of that cycle dropped, the next one opening a packet and the third truncating it.
+    high = start(run, high + 40, length=1)
+    run.write(high, CTRL, 1)
+    run.packet(high, VIDEO_PDF, 12, words=1, no_eop=1)
+    cut = truncation(run, high + 2)
+    quiet_window(run, high, cut + 1)
+    run.mark(cut + 1, ALARM_HIGH)
+    run.run_to(cut + 2)
+    assert truncations_in(run, high, cut + 2) == [cut] and cut == high + 3
+
+    # The set flag masked and unmasked again
+    run.write(cut + 10, ALARM_MASK, 0x10)
+    run.write(cut + 16, ALARM_MASK, 0x0)
+    quiet_window(run, cut + 12, cut + 18)
+    run.mark(cut + 18, ALARM_HIGH)
+
+    # The pin clears the flag, so alarm is low in the first cycle of rst_q
+    low = cut + 30
+    run.reset(low, 0)
+    run.reset(low + 1, 1)
+    run.write(low + 1, CTRL, 1)
+    run.mark(low, ALARM_HIGH)
+    quiet_window(run, low + 1, low + 40)
+    run.run_to(low + 40)
+    assert run.model.flags == 0
+
+    # The mask clears with rst_q: bit 4 masked before a reset raises alarm after it
+    run.write(low + 40, ALARM_MASK, 0x10)
+    cut = truncation(run, low + 44)
+    quiet_window(run, low + 40, cut + 10)
+    high = start(run, cut + 10, length=2, settings=[(CTRL, 1)])
+    cut = truncation(run, high + 10)
+    quiet_window(run, high, cut + 1)
+    run.mark(cut + 1, ALARM_HIGH)
+    run.run_to(cut + 2)
+    assert run.model.flags == 0x10 and run.model.alarm_mask == 0
+
+    # A clear of bit 4 loaded with a truncation leaves it set, a clear alone clears it
+    cut = truncation(run, cut + 10)
+    run.write(cut - 1, ALARM, 0x10)
+    run.mark(cut + 1, ALARM_HIGH)
+    run.write(cut + 6, ALARM, 0xF)
+    run.mark(cut + 8, ALARM_HIGH)
+    run.write(cut + 10, ALARM, 0x10)
+    quiet_window(run, cut + 12, cut + 20)
+    run.run_to(cut + 20)
+    assert truncations_in(run, cut - 10, cut + 20) == [cut]
+
+    # A mask write loaded with a truncation: set under the new mask, then unmasked
+    cut = truncation(run, cut + 24)
+    run.write(cut - 1, ALARM_MASK, 0x10)
+    run.write(cut + 10, ALARM_MASK, 0x0)
+    quiet_window(run, cut - 4, cut + 12)
+    run.mark(cut + 12, ALARM_HIGH)
+
+    # and a mask write that unmasks bit 4 loaded with a truncation
+    run.write(cut + 14, ALARM, 0x10)
+    run.write(cut + 16, ALARM_MASK, 0x10)
+    cut = truncation(run, cut + 24)
+    run.write(cut - 1, ALARM_MASK, 0x0)
+    quiet_window(run, cut - 8, cut + 1)
+    run.mark(cut + 1, ALARM_HIGH)
+    run.write(cut + 4, ALARM, 0x10)
+    quiet_window(run, cut + 6, cut + 10)
+    run.run_to(cut + 10)
+
+    # Clear of bit 4 loaded with a secondary drop, the drop masked: alarm falls, and rises when
+    # the drop is unmasked
+    run.write(cut + 10, ALARM_MASK, 0x8)
+    cut = truncation(run, cut + 14)
+    sdp = cut + 10
+    run.packet(sdp, SDP_PDF, 200, words=2)
+    drop = run.lookahead(40, event_at("secondary_drop", sdp))
+    run.write(drop - 1, ALARM, 0x10)
+    run.mark(drop, ALARM_HIGH)
+    quiet_window(run, drop + 1, drop + 10)
+    run.write(drop + 8, ALARM_MASK, 0x0)
+    run.mark(drop + 10, ALARM_HIGH)
+    run.run_to(drop + 12)
+    assert run.model.flags == 0x8
+
+    # Clear of bit 3 loaded with a truncation, bit 4 masked: alarm falls, and rises when bit 4
+    # is unmasked
+    run.write(drop + 12, ALARM_MASK, 0x10)
+    cut = truncation(run, drop + 20)
+    run.write(cut - 1, ALARM, 0x8)
+    run.mark(cut, ALARM_HIGH)
+    quiet_window(run, cut + 1, cut + 10)
+    run.write(cut + 8, ALARM_MASK, 0x0)
+    run.mark(cut + 10, ALARM_HIGH)
+    run.run_to(cut + 12)
+    assert run.model.flags == 0x10
+    run.write(cut + 12, ALARM, 0x10)
+
+    # A truncation in the cycle in which srst rises sets nothing, for a disable and for a
+    # one-cycle stream reset. One cycle earlier it still counts.
+    first = cut + 14
+    cut = truncation(run, cut + 24)
+    run.write(cut - 2, CTRL, 0)
+    run.write(cut + 10, CTRL, 1)
+    cut = truncation(run, cut + 20)
+    disable_pulse(run, cut)
+    quiet_window(run, first, cut + 12)
+    cut = truncation(run, cut + 20)
+    disable_pulse(run, cut + 1)
+    run.mark(cut + 1, ALARM_HIGH)
+    run.run_to(cut + 4)
+    assert truncations_in(run, cut - 40, cut + 4) == [cut]
+    run.write(cut + 4, ALARM, 0x10)
+
+    # The stream reset closes the open packet, so the first start word after it opens a new one
+    opened = cut + 10
+    run.packet(opened, VIDEO_PDF, 12, words=1, no_eop=1)
+    disable_pulse(run, opened + 3)
+    run.packet(opened + 3, VIDEO_PDF, 12)
+    quiet_window(run, cut + 6, opened + 12)
+    run.run_to(opened + 12)
+    assert not truncations_in(run, cut + 1, opened + 12)
+
+    # A one-word packet opens nothing. Inside a packet it truncates that packet once: a clear
+    # loaded with the next start word leaves bit 4 clear.
+    one = opened + 12
+    run.packet(one, VIDEO_PDF, 4, words=1)
+    run.packet(one + 1, VIDEO_PDF, 12)
+    quiet_window(run, one, one + 10)
+    run.packet(one + 10, VIDEO_PDF, 252, words=2, no_eop=1)
+    run.packet(one + 12, VIDEO_PDF, 4, words=1)
+    run.packet(one + 13, VIDEO_PDF, 12)
+    run.mark(one + 14, ALARM_HIGH)
+    run.write(one + 13, ALARM, 0x10)
+    quiet_window(run, one + 15, one + 30)
+    run.run_to(one + 30)
+    assert truncations_in(run, one, one + 30) == [one + 13]
+
+    # Each case below starts from a clear of bit 4, unmasked
+    assert run.model.alarm_mask == 0
+
+    # CTRL written to 0 with a start word and to 1 in the next cycle puts srst high two cycles
+    # after the start word, in that cycle alone. It closes the packet, so the start word that
+    # is on the pins in the srst cycle opens a new one.
+    pulse = one + 40
+    run.write(pulse - 4, ALARM, 0x10)
+    run.packet(pulse, VIDEO_PDF, 12, words=1, no_eop=1)
+    disable_pulse(run, pulse + 2)
+    run.packet(pulse + 2, VIDEO_PDF, 12)
+    quiet_window(run, pulse - 2, pulse + 12)
+    run.run_to(pulse + 12)
+    assert not truncations_in(run, pulse - 4, pulse + 12)
+
+    # The enable written in cycle on keeps srst high up to on + 1. A start word on the pins in
+    # on + 1 opens a packet, and the one of on + 2 truncates it in on + 3.
+    on = pulse + 24
+    run.write(on - 10, CTRL, 0)
+    run.write(on - 6, ALARM, 0x10)
+    run.write(on, CTRL, 1)
+    run.packet(on + 1, VIDEO_PDF, 12, words=1, no_eop=1)
+    run.packet(on + 2, VIDEO_PDF, 12)
+    quiet_window(run, on - 4, on + 4)
+    run.mark(on + 4, ALARM_HIGH)
+    run.run_to(on + 6)
+    assert truncations_in(run, on - 10, on + 6) == [on + 3]
+
+    # One cycle earlier the first start word is in the input register while srst is still high
+    # and opens nothing, so the second only opens a packet
+    on += 20
+    run.write(on - 10, CTRL, 0)
+    run.write(on - 6, ALARM, 0x10)
+    run.write(on, CTRL, 1)
+    run.packet(on, VIDEO_PDF, 12, words=1, no_eop=1)
+    run.packet(on + 1, VIDEO_PDF, 12)
+    quiet_window(run, on - 4, on + 12)
+    run.run_to(on + 12)
+    assert not truncations_in(run, on - 10, on + 12)
+    return on + 20
+
+
 def mask_walk(run, rng, busy, first, last, blocked):
     """Every flag masked, then each let through alone in a random order, then a random mask,
     and back to the mask of before; returns False where the walk finds no place."""
-    values = [0xF ^ (1 << bit) for bit in range(4)]
+    values = [0x1F ^ (1 << bit) for bit in range(5)]
     rng.shuffle(values)
-    values = [0xF] + values + [rng.randrange(16)]
+    values = [0x1F] + values + [rng.randrange(32)]
     holds = [rng.randint(4, 12) for _ in values] + [1]
     others = {entry[0] for entry in run.player.entries if entry[1] == CFG and entry[2] == ALARM_MASK}
     for _ in range(8):
@@ -1402,10 +1680,53 @@
     values.append(run.probe_to(writes[0]).alarm_mask)
     for when, value in zip(writes, values):
         busy.add(when)
-        run.write(when, ALARM_MASK, value | (rng.randrange(1 << 28) << 4))
+        run.write(when, ALARM_MASK, value | (rng.randrange(1 << 27) << 5))
     return True
 
 
+def truncate_at_disable(run, busy, off, on):
+    """Moves the stream disable written at off to an idle cycle inside an open packet and puts
+    a start word there, so that the word is in the input register in the first cycle of srst.
+    Bit 4 is cleared before and let through alone after. Returns the cycles that the walks
+    must keep clear of, or None where no such cycle lies near off."""
+    disable = (off, CFG, CTRL, 0)
+    run.player.entries.remove(disable)
+
+    # Idle cycles inside a packet, as the input register sees them without the disable.
+    # After the edge that ends a cycle, in_packet is the state for the next cycle.
+    model = copy.deepcopy(run.model)
+    player = copy.deepcopy(run.player)
+    places = []
+    for cycle in range(run.cycle, min(off + 150, on - 12)):
+        pins = player.pins(cycle)
+        model.step(pins)
+        if cycle >= off - 150 and not pins["in_valid"] and model.in_packet:
+            places.append(cycle)
+
+    writes = {entry[0] for entry in run.player.entries if entry[1] == CFG}
+    for cut in sorted(places, key=lambda cycle: abs(cycle - 1 - off)):
+        span = range(cut - 12, cut + 12)
+        if cut - 12 < run.cycle or any(c in busy or c in writes for c in span):
+            continue
+
+        # The mask of before is put back, so that alarm outside these cycles is as without them.
+        mask = run.probe_to(cut - 10).alarm_mask
+        entries = [(cut - 10, CFG, ALARM, 0x10), (cut - 1, CFG, CTRL, 0),
+                   (cut, WORD, 0x3, tunnel_header(0, VIDEO_PDF)),
+                   (cut + 3, CFG, ALARM_MASK, 0xF), (cut + 9, CFG, ALARM_MASK, mask)]
+        for entry in entries:
+            run.add(*entry)
+        model = run.probe_to(cut + 10)
+        if model.notes == run.model.notes and not model.flags & 0x10:
+            busy.update(entry[0] for entry in entries if entry[1] == CFG)
+            return span
+        for entry in entries:
+            run.player.entries.remove(entry)
+
+    run.add(*disable)
+    return None
+
+
 def random_run(seed, cycles=24000):
     rng = random.Random(seed)
     run = Run("random_seed%d" % seed)
@@ -1508,6 +1829,9 @@
             if off is not None:
                 on = quiet_write(run, off + rng.randint(1, 300), busy, CTRL, 1)
                 assert on is not None
+                span = truncate_at_disable(run, busy, off, on)
+                if span is not None:
+                    blocked = span
         elif event < 0.25:
             when = rng.randrange(segment + 50, until - 400)
             length = rng.randint(1, 20)
--- a/tests/cases/gen_top.py
+++ b/tests/cases/gen_top.py
@@ -659,7 +659,7 @@
             else:
                 traffic.secondary_packet(n, length=rng.choice(lengths), pdf=rng.choice([1, 2]),
                                          gap=rng.choice([0, 0, 1]))
-        traffic.config([stream_entry(n, 4, 0xF) for n in range(8)])
+        traffic.config([stream_entry(n, 4, 0x1F) for n in range(8)])
 
         # short video packets take the residual through every length and lane
         for n in range(8):
@@ -715,9 +715,9 @@
     next_clear = 300
     while stim.cycle < 9000:
         if stim.cycle > next_clear:
-            traffic.config([stream_entry(n, 4, 0xF) for n in range(8)]
+            traffic.config([stream_entry(n, 4, 0x1F) for n in range(8)]
                            + [link_entry(link, 65, 1) for link in range(2)]
-                           + [stream_entry(masks.randrange(8), 5, masks.randrange(16))])
+                           + [stream_entry(masks.randrange(8), 5, masks.randrange(32))])
             next_clear += 300
         if not reset_done and stim.cycle > 4500:
             stim.reset(rng.randint(16, 24))
