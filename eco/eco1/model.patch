--- a/model/fll_model.py
+++ b/model/fll_model.py
@@ -213,26 +213,30 @@
 
 # frequency loop
 
-def loop_update(state, error, zero, kp, ki):
+def loop_update(state, error, zero, kp, ki, hold=False):
     """Return (new_state, output_freq) for state = (freq, rate)."""
     freq, rate = state
-    if zero:
+    if zero or hold:
         return state, freq
     rate = to_signed(rate + ((error * ki) >> 12), 32)
     freq = to_signed(freq + rate + ((error * kp) >> 8), 32)
     return (freq, rate), freq
 
 
-def process_window(window, state, kp, ki):
-    """One update: return (new_state, output) with output a dict."""
+def process_window(window, state, kp, ki, hold=False):
+    """One update: return (new_state, output) with output a dict.
+
+    The loop hold keeps the state like an all-zero window and sets Z, but the exponent and the
+    phase stay the transform's.
+    """
     points, exponent = fft256(window)
     error, phase, zero = discriminate(spectrum(points))
-    new_state, freq = loop_update(state, error, zero, kp, ki)
+    new_state, freq = loop_update(state, error, zero, kp, ki, hold)
     return new_state, {
         "exponent": exponent,
         "error": error,
         "phase": phase,
-        "zero": zero,
+        "zero": zero or hold,
         "freq": freq,
     }
 
@@ -269,6 +273,8 @@
         self.code_phase = [0] * self.num_channels
         self.intake_enable = False
         self.clock_gate_force = False
+        self.loop_hold = False
+        self.other_state = {}
         self.bist_status = 0
         self.counters = dict.fromkeys(COUNTER_REGISTERS.values(), 0)
 
@@ -276,6 +282,7 @@
         # the clear after a BIST run leaves the write pointers alone
         self.ring = [[(0, 0)] * RING_DEPTH for _ in range(self.num_channels)]
         self.loop_state = [(0, 0)] * self.num_channels
+        self.other_state = {}
 
     def count(self, name):
         self.counters[name] = (self.counters[name] + 1) & 0xFFFF
@@ -316,20 +323,36 @@
 
     # dispatch and update
 
-    def dispatch(self):
-        """Pop one channel, run its update; return (channel, result)."""
+    def dispatch(self, other_hold=None):
+        """Pop one channel, run its update; return (channel, result).
+
+        A CTRL write that meets the update may take effect before or after it. other_hold is then
+        the loop hold of the outcome in which the update saw the old value. From there on the
+        channel has a second loop state, and result["other"] gives that outcome's frame for this
+        update and each later one of the channel.
+        """
         channel = self.queue.popleft()
         self.pending[channel] = False
-        state, result = process_window(self.window(channel), self.loop_state[channel],
-                                       self.kp, self.ki)
+        window = self.window(channel)
+        state, result = process_window(window, self.loop_state[channel], self.kp, self.ki,
+                                       self.loop_hold)
+        hold = self.loop_hold
+        if other_hold is not None:
+            assert channel not in self.other_state, "second write met on channel %d" % channel
+            self.other_state[channel] = self.loop_state[channel]
+            hold = other_hold
+        if channel in self.other_state:
+            self.other_state[channel], result["other"] = process_window(
+                window, self.other_state[channel], self.kp, self.ki, hold)
         self.loop_state[channel] = state
         self.count("updates")
         return channel, result
 
-    def dispatch_all(self):
+    def dispatch_all(self, other_hold=None):
+        assert other_hold is None or len(self.queue) == 1
         results = []
         while self.queue:
-            results.append(self.dispatch())
+            results.append(self.dispatch(other_hold))
         return results
 
     def idle(self):
@@ -341,7 +364,8 @@
         if address == REG_ID:
             return CHIP_ID
         if address == REG_CTRL:
-            return int(self.intake_enable) | (int(self.clock_gate_force) << 1)
+            return int(self.intake_enable) | (int(self.clock_gate_force) << 1) \
+                | (int(self.loop_hold) << 2)
         if address == REG_KP:
             return self.kp
         if address == REG_KI:
@@ -365,6 +389,7 @@
         if address == REG_CTRL:
             self.intake_enable = bool(data & 1)
             self.clock_gate_force = bool(data & 2)
+            self.loop_hold = bool(data & 4)
         elif address == REG_KP:
             self.kp = data & 0xFFFF
         elif address == REG_KI:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,7 @@
         self.checking = True
         self.link_time = 0
         self.extra_files = {}
+        self.other = []
         self.epoch = [0] * num_channels
         self.last_freq = [0] * num_channels
         self.outputs = []
@@ -123,20 +124,31 @@
                     "%s: channel %d gets %d subsums in one burst but only %d updates queue "
                     "ahead of it" % (self.name, channel, len(times), position))
 
-    def settle(self):
+    def settle(self, other_hold=None):
         """Every queued channel is dispatched; record the outputs."""
         self.check_burst()
         self.start_burst()
-        for channel, result in self.chip.dispatch_all():
+        for channel, result in self.chip.dispatch_all(other_hold):
             self.last_freq[channel] = result["freq"]
             self.outputs.append((channel, result))
             if self.checking:
                 self.expect.append(output_words(channel, result))
+                if "other" in result:
+                    self.other.append((len(self.expect), output_words(channel, result["other"])))
 
     def drain(self):
         self.settle()
         self.control(OP_DRAIN, len(self.expect))
 
+    def write_meets_update(self, wait, data):
+        """A CTRL write whose handover meets the one queued update."""
+        assert len(self.chip.queue) == 1 and self.checking
+        old_hold = self.chip.loop_hold
+        self.wait(wait)
+        self.spi_write(model.REG_CTRL, data)
+        self.settle(other_hold=old_hold)
+        self.control(OP_DRAIN, len(self.expect))
+
     # control entries
 
     def control(self, operation, argument):
@@ -210,6 +222,11 @@
               for h, f_high, f_low, phase in run.expect]
     write_hex(os.path.join(directory, "expect.hex"), expect,
               "output frames {header, freq high, freq low, phase}")
+    other = []
+    for index, (h, f_high, f_low, phase) in run.other:
+        other += [index, (h << 48) | (f_high << 32) | (f_low << 16) | phase]
+    write_hex(os.path.join(directory, "other.hex"), other,
+              "other outcome of updates met by a CTRL write {expect.hex entry}, {frame}")
     for name, (words, comment) in run.extra_files.items():
         write_hex(os.path.join(directory, name), words, comment)
 
@@ -320,6 +337,7 @@
     (45, 4000, 0xC8000000, int(-3.70 * 65536), 150),
 ]
 TRACKING_EPOCHS = 64
+TRACKING_HOLD = range(24, 32)
 TRACKING_KP = 0x0600
 TRACKING_KI = 0x0004
 
@@ -361,6 +379,10 @@
 
     residuals = {correlator.channel: [] for correlator in correlators}
     for epoch in range(TRACKING_EPOCHS):
+        if epoch == TRACKING_HOLD.start:
+            run.spi_write(model.REG_CTRL, 0x0005)
+        if epoch == TRACKING_HOLD.stop:
+            run.spi_write(model.REG_CTRL, 0x0001)
         for correlator in correlators:
             channel = correlator.channel
             nco = run.last_freq[channel]
@@ -393,10 +415,9 @@
     run.spi_read(model.REG_KP)
     run.spi_write(model.REG_KI, 0x5A3C)
     run.spi_read(model.REG_KI)
-    run.spi_write(model.REG_CTRL, 0xFFFC)
-    run.spi_read(model.REG_CTRL)
-    run.spi_write(model.REG_CTRL, 0x0002)
-    run.spi_read(model.REG_CTRL)
+    for value in (0xFFFC, 0x0005, 0x0003, 0x0002):
+        run.spi_write(model.REG_CTRL, value)
+        run.spi_read(model.REG_CTRL)
     for address in (model.REG_ID, model.REG_FRAMES_OK, model.REG_CHANNELS, 0x0F,
                     0x80 + num_channels):
         run.spi_write(address, 0xFFFF)
@@ -420,12 +441,71 @@
     for epoch in range(5):
         tone_epoch(run, channels, signals, first_gap=4)
         run.drain()
+    loop_hold_traffic(run, channels, signals)
     run.read_counters()
     run.spi_read(model.REG_STATUS, mask=0x001F)
     run.finish()
     return run
 
 
+# A CTRL write that starts w link cycles after a subsum is handed over about 3.25 w + 423 core
+# cycles after its last beat, and the loop step of its update comes about 600 cycles after it. These
+# waits sweep the handover across the loop step.
+RACE_WAITS = range(46, 63)
+
+
+def loop_hold_traffic(run, channels, signals):
+    """Loop hold set and cleared in mid-traffic, and CTRL writes that meet an update."""
+    generator = random.Random(808)
+    num_channels = run.num_channels
+    blocker_channels = [channel for channel in range(0, num_channels, 8)
+                        if channel not in channels][:8]
+    zero_channel = channels[-1]
+    used = set(channels) | set(blocker_channels)
+    race_channels = [channel for channel in range(1, num_channels)
+                     if channel not in used][:len(RACE_WAITS)]
+    signals = dict(signals)
+    signals.update(random_signals(blocker_channels + race_channels, generator))
+
+    # set while the epoch's updates are in the engine, well before their loop steps
+    tone_epoch(run, channels, signals, first_gap=4)
+    run.spi_write(model.REG_CTRL, 0x0005)
+    run.drain()
+    tone_epoch(run, channels, signals, first_gap=4)
+    run.drain()
+
+    # all-zero window of a channel with history, during the hold
+    blockers(run, blocker_channels, signals)
+    for n in range(64):
+        run.frame(zero_channel, 0, 0)
+    run.drain()
+    run.spi_read(model.REG_CTRL)
+
+    # cleared the same way, the loops go on from their held states
+    tone_epoch(run, channels, signals, first_gap=4)
+    run.spi_write(model.REG_CTRL, 0x0001)
+    run.drain()
+    for epoch in range(2):
+        tone_epoch(run, channels, signals, first_gap=4)
+        run.drain()
+
+    # Each write meets the update of a channel of its own and comes one link cycle later after
+    # the subsum than the write before. The writes set and clear the hold in turn.
+    tone_epoch(run, race_channels, signals, first_gap=4)
+    run.drain()
+    for k, channel in enumerate(race_channels):
+        setting = k % 2 == 0
+        if not setting:
+            run.spi_write(model.REG_CTRL, 0x0005)
+        tone_epoch(run, [channel], signals, first_gap=4)
+        run.write_meets_update(RACE_WAITS[k], 0x0005 if setting else 0x0001)
+        if setting:
+            run.spi_write(model.REG_CTRL, 0x0001)
+    for epoch in range(2):
+        tone_epoch(run, race_channels, signals, first_gap=4)
+        run.drain()
+
+
 def standard_config(run, channels, generator, kp=0x0200, ki=0x0008):
     phases = random_code_phases(channels, generator)
     run.set_config([(model.REG_KP, kp), (model.REG_KI, ki)]
@@ -468,12 +548,19 @@
         run.drain()
     run.read_counters()
 
+    # loop hold, then a core reset that clears it
+    run.spi_write(model.REG_CTRL, 0x0005)
+    tone_epoch(run, checked, signals, first_gap=3)
+    run.drain()
+    run.spi_read(model.REG_CTRL)
+
     # SPI access in the first cycle after a reset
     run.core_reset(0)
     run.wait(40)
     run.core_reset(1)
     run.spi_read(model.REG_KP)
     run.spi_poll(model.REG_STATUS, 0x0001, 0x0001)
+    run.spi_read(model.REG_CTRL)
     run.reconfigure()
     run.epoch = [0] * num_channels
     for epoch in range(2):
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -110,6 +110,40 @@
     state, freq = model.loop_update((1234, -5), error, zero, 64, 4)
     expect(state == (1234, -5) and freq == 1234, "loop holds on zero")
 
+    # loop hold: state kept, Z set, the transform's exponent and phase
+    window = tone_window(5.3, 9000)
+    points, exponent = model.fft256(window)
+    error, phase, zero = model.discriminate(model.spectrum(points))
+    state, result = model.process_window(window, (1234, -5), 64, 4, hold=True)
+    expect(state == (1234, -5) and result["freq"] == 1234 and result["zero"]
+           and (result["exponent"], result["phase"]) == (exponent, phase) and phase != 0,
+           "loop hold")
+    state, result = model.process_window([(0, 0)] * 64, (1234, -5), 64, 4, hold=True)
+    expect(state == (1234, -5) and result["zero"] and (result["exponent"], result["phase"])
+           == (1, 0), "loop hold on an all-zero window")
+
+    # a CTRL write met by an update gives both outcomes from then on
+    chip = model.Chip()
+    chip.write_register(model.REG_CTRL, 0x0005)
+    expect(chip.read_register(model.REG_CTRL) == 0x0005, "CTRL loop_hold read back")
+    chip.receive_run(3, model.input_header(9, 0), 3000, -2000)
+    _, result = chip.dispatch(other_hold=False)
+    other_freq = result["other"]["freq"]
+    expect(result["zero"] and result["freq"] == 0 and not result["other"]["zero"]
+           and other_freq != 0, "outcomes of the update met by the write")
+    chip.receive_run(3, model.input_header(9, 1), 6000, -2000)
+    _, result = chip.dispatch()
+    expect(result["zero"] and result["other"]["zero"] and result["freq"] == 0
+           and result["other"]["freq"] == other_freq, "both outcomes held")
+    chip.write_register(model.REG_CTRL, 0x0001)
+    chip.receive_run(3, model.input_header(9, 2), 500, 700)
+    _, result = chip.dispatch()
+    expect(not result["zero"] and not result["other"]["zero"]
+           and result["freq"] != result["other"]["freq"], "both outcomes after the hold")
+    chip.reset_core()
+    expect(chip.read_register(model.REG_CTRL) == 0 and not chip.other_state,
+           "core reset clears loop_hold")
+
     # interpolation corners
     flat = [(100, 0)] * 256
     expect(model.discriminate(flat)[0] == 0, "flat spectrum: lowest bin, zero denominator")
