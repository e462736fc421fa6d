diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4db8f10..7b20629 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -51,6 +51,7 @@ OUT_EN = 1
 CORR_EN = 2
 SOLVER_EN = 4
 HOLD = 8
+FLAG_IGNORE = 16
 
 DELIVERED_NO = 0
 DELIVERED_YES = 1
@@ -60,7 +61,7 @@ DIODE_OFF = 0
 DIODE_ON = 1
 DIODE_FREE = 2
 
-CONFIG_KEYS = ('out_en', 'corr_en', 'solver_en', 'hold', 'blank', 'accum',
+CONFIG_KEYS = ('out_en', 'corr_en', 'solver_en', 'hold', 'flag_ignore', 'blank', 'accum',
                'req_shift', 'mu_shift', 'solver_min')
 
 
@@ -71,6 +72,7 @@ def config(control=OUT_EN | CORR_EN | SOLVER_EN, blank=16, accum=64, req_shift=6
         'corr_en': bool(control & CORR_EN),
         'solver_en': bool(control & SOLVER_EN),
         'hold': bool(control & HOLD),
+        'flag_ignore': bool(control & FLAG_IGNORE),
         'blank': blank,
         'accum': accum,
         'req_shift': req_shift,
@@ -179,7 +181,8 @@ class Scenario:
     period's last accumulated frame, which takes back the close, its solve
     and the solver's swap. In the ECO revision a vetoed frame after the
     blanking is neither accumulated nor counted, and it does not count as
-    the period's first accumulated frame.
+    the period's first accumulated frame. In the metal-only revision a frame
+    that starts while the copy of FLAG_IGNORE is 1 is not vetoed.
     """
 
     def __init__(self, cfg, banks=None, active=0, swap_delay=16, window=2):
@@ -296,6 +299,7 @@ class Scenario:
             'old': None, 'new': None, 'lost': lost, 'on': on, 'off': off,
             'flag': flag, 'delivered': bool(self.cfg['out_en']) and not lost,
             'state': None, 'diode': None, 'period': None,
+            'veto_bit': vetoed, 'ignore': self.cfg['flag_ignore'],
         }
         self.records.append(record)
         if lost:
@@ -321,7 +325,7 @@ class Scenario:
         position = period['position']
         diode = 1 if position < half else 0
         state = 'blank' if position % half < period['blank'] else 'accum'
-        if state == 'accum' and vetoed:
+        if state == 'accum' and vetoed and not self.cfg['flag_ignore']:
             record['state'] = 'vetoed'
             record['diode'] = diode
             record['period'] = period['index']
@@ -411,7 +415,8 @@ class Case:
 
     def set_config(self, cfg):
         control = ((OUT_EN if cfg['out_en'] else 0) | (CORR_EN if cfg['corr_en'] else 0)
-                   | (SOLVER_EN if cfg['solver_en'] else 0) | (HOLD if cfg['hold'] else 0))
+                   | (SOLVER_EN if cfg['solver_en'] else 0) | (HOLD if cfg['hold'] else 0)
+                   | (FLAG_IGNORE if cfg['flag_ignore'] else 0))
         self.set(P_BLANK, cfg['blank'])
         self.set(P_ACCUM, cfg['accum'])
         self.set(P_REQ_SHIFT, cfg['req_shift'])
@@ -1132,8 +1137,187 @@ def flags():
     return case
 
 
+def flag_ignore_in_effect(records, frame, position):
+    """The in-effect register seen by a flag at a position of an input frame.
+
+    The start edge of frame m at the correlator falls between samples 10 and
+    64 of input frame m + 1, and a flag event comes two edges after its
+    sample, so only a flag outside those samples has a known value.
+    """
+    before = records[frame - 2]['ignore'] if frame >= 2 else False
+    after = records[frame - 1]['ignore'] if frame >= 1 else False
+    if position + 2 < 10:
+        return before
+    if position + 2 > 64:
+        return after
+    assert before == after, (frame, position)
+    return after
+
+
+def reset_trial(kind, offset):
+    """FLAGGED after a reset with FLAG_IGNORE in effect and a flag near the next start edge.
+
+    kind is 'clk' (rst_n alone), 'reg' (reg_rst_n alone) or 'both'. The clk
+    side captures the configuration again before that start edge.
+    """
+    model = m.FlagIgnore()
+    model.write(1)
+    model.capture()
+    model.edge(start=True)
+    if kind in ('clk', 'both'):
+        model.clk_reset()
+    if kind in ('reg', 'both'):
+        model.reg_reset()
+    model.capture()
+    return m.edge_trial(model, offset)
+
+
+def reset_trial_held(offset):
+    """FLAGGED after both resets with reg_rst_n held past the next start edge.
+
+    rst_n clears the copy, and the register side sends nothing while it is in
+    reset, so the start edge finds the copy at 0.
+    """
+    model = m.FlagIgnore()
+    model.write(1)
+    model.capture()
+    model.edge(start=True)
+    model.clk_reset()
+    model.reg_reset()
+    return m.edge_trial(model, offset)
+
+
+def ignore():
+    case = Case('ignore', 'FLAG_IGNORE of the metal-only revision set and cleared during periods and solves.')
+    cfg = config(blank=16, accum=4, req_shift=6, mu_shift=2, solver_min=1)
+    case.set_config(cfg)
+    rng = np.random.default_rng(1414)
+    source = Stimulus(141, ratio=random_ratio(rng))
+    rng_samples = np.random.default_rng(1415)
+
+    # Flagged samples as (frame, position).
+    marks = [
+        (15, 5),                        # last blanked frame: vetoes 16 before the set, 17 after it
+        (18, 70), (19, 3),              # while the bit is in effect, on frames
+        (37, 64),                       # first off frame, in effect; its reach outlasts the clear
+        (41, 100),                      # after the clear
+        (66, 90),                       # the on half's last frame, in effect
+        (86, 30),                       # the period's last frame, in effect
+        (103, 50),                      # in effect; 104 is in progress at the clear
+    ]
+    # A write of CONTROL lands between the start edges of frames m - 1 and m,
+    # and m is the first frame that starts with the new value.
+    writes = [(17, True), (38, False), (51, True), (105, False), (141, True)]
+    hold_frame = 117
+    # The bench places each trial's flag in input frame m + 1, a given number
+    # of edges from the start edge of frame m, so here it has a nominal position.
+    trials = [(39, 0), (52, 0), (106, 1), (142, 1)]
+    count = 152
+    events = {frame: [('flag_ignore', value)] for frame, value in writes}
+    events[hold_frame] = [('hold', True)]
+    flagged = m.flagged_frames(marks + [(frame, 20) for frame, _ in trials])
+    vetoes = m.veto_frames(flagged, count, TAPS)
+    vetoed = {f for f in range(count) if vetoes[f]}
+    scenario = Scenario(cfg)
+    scenario.run(count, source, events=events, vetoes=vetoed)
+    scenario.finish()
+    records = scenario.records
+
+    # The model's Block agrees up to the close after which HOLD stops.
+    ignored = [f for f in range(count) if records[f]['ignore']]
+    block = m.Block(req_shift=cfg['req_shift'], blank_frames=cfg['blank'],
+                    accum_frames=cfg['accum'], mu_shift=cfg['mu_shift'],
+                    solver_min=cfg['solver_min'], taps=TAPS, eco=True)
+    run = block.run(fed_frames(scenario), flags=marks + [(frame, 20) for frame, _ in trials],
+                    ignored=ignored)
+    closed = [p for p in scenario.periods if p['close'] is not None]
+    for mine, theirs in zip(closed, run['periods'][:3]):
+        assert mine['sums'] == theirs['sums'] and mine['close'] == theirs['close']
+        assert mine['on_frames'] == theirs['on_frames'] and mine['off_frames'] == theirs['off_frames']
+    for record, reference in zip(records[:131], run['frames']):
+        assert (record['state'], record['diode']) == (reference['state'], reference['diode']), record['frame']
+
+    # each outcome where it was meant to be
+    assert [p['close'] for p in closed] == [46, 86, 130], [p['close'] for p in closed]
+    for period in closed:
+        assert len(period['on_frames']) == len(period['off_frames']) == cfg['accum']
+    assert records[16]['state'] == 'vetoed' and records[17]['state'] == 'accum' and records[17]['veto_bit']
+    assert closed[0]['on_frames'] == [17, 18, 19, 20] and closed[0]['first_accum'] == 17
+    assert records[37]['state'] == 'accum' and records[38]['state'] == 'vetoed' and records[39]['state'] == 'vetoed'
+    assert [f for f in (66, 86) if records[f]['veto_bit'] and records[f]['state'] == 'accum'] == [66, 86]
+    assert closed[1]['on_frames'][-1] == 66 and closed[1]['close'] == 86
+    assert records[104]['state'] == 'accum' and records[104]['veto_bit'] and records[105]['state'] == 'vetoed'
+    assert all(records[f]['state'] == 'idle' for f in range(131, count - 1))
+    # A solve takes 1,816 cycles, a little over 14 frames at the full rate.
+    assert closed[0]['close'] < writes[2][0] - 1 < closed[0]['close'] + 14
+    assert closed[2]['close'] < writes[4][0] - 1 < closed[2]['close'] + 14
+
+    # FLAGGED from the fixed flags, and from each trial near its start edge
+    seen = [mark for mark in marks if not flag_ignore_in_effect(records, *mark)]
+    assert seen == [(15, 5), (41, 100)], seen
+    expected = []
+    for frame, offset in trials:
+        start = frame - 1
+        assert records[start]['ignore'] != records[start - 1]['ignore']
+        assert not [mark for mark in marks if mark[0] == frame]
+        model = m.FlagIgnore()
+        model.write(records[start - 1]['ignore'])
+        model.capture()
+        model.edge(start=True)
+        model.write(records[start]['ignore'])
+        model.capture()
+        expected.append(m.edge_trial(model, offset))
+    assert expected == [0, 1, 1, 0], expected
+    # W1C in effect with an event in the same cycle
+    model = m.FlagIgnore()
+    model.edge(event=True)
+    model.write(1)
+    model.capture()
+    model.edge(start=True)
+    model.edge(event=True, clear=True)
+    every_clock = model.flagged
+
+    resets = []
+    for kind in ('clk', 'reg'):
+        for long_reset in (0, 1):
+            for offset in (0, 1):
+                resets.append((kind, long_reset, offset, reset_trial(kind, offset)))
+    resets.append(('both', 0, 1, reset_trial('both', 1)))
+    kinds = {'clk': 0, 'reg': 1, 'both': 2}
+
+    case.add_epoch(scenario, kind=0, trailing=[(int(v), int(w)) for v, w in
+                                                rng_samples.integers(-128, 128, size=(40, 2))])
+    table = [128 * frame + position for frame, position in marks]
+    case.set(P_EVENT + 0, case.add_sums(closed[2]['sums']))
+    for i, (frame, value) in enumerate(writes):
+        case.set(P_EVENT + 1 + i, (frame << 1) | int(value))
+    case.set(P_EVENT + 6, hold_frame)
+    for i, solve in enumerate(scenario.solves):
+        case.set(P_EVENT + 8 + i, records[solve['at']]['bank'])
+    case.set(P_SWAPS, len(scenario.solves))
+    for i, ((frame, offset), value) in enumerate(zip(trials, expected)):
+        case.set(P_EVENT + 11 + i, (frame << 8) | (offset << 4) | value)
+    case.set(P_EVENT + 15, 0x00010002)     # VERSION of the metal-only revision
+    for i, (kind, long_reset, offset, value) in enumerate(resets):
+        case.set(P_EVENT + 16 + i, (kinds[kind] << 8) | (long_reset << 5) | (offset << 4) | value)
+    case.set(P_EVENT + 25, every_clock)    # FLAGGED after the W1C in effect
+    case.set(P_EVENT + 26, len(resets))
+    case.set(P_EVENT + 27, (3 << 8) | (1 << 4) | reset_trial_held(1))
+    case.set(P_EVENT + 30, len(case.samples))
+    case.set(P_EVENT + 31, len(table))
+    case.samples += table
+    case.notes.append('flagged samples (frame, position): ' + ', '.join('%d %d' % mark for mark in marks))
+    case.notes.append('FLAG_IGNORE from frame: ' + ', '.join('%d %d' % (f, v) for f, v in writes))
+    case.notes.append('trial flags (frame, edges after the start edge, FLAGGED): ' + ', '.join(
+        '%d %d %d' % (frame, offset, value) for (frame, offset), value in zip(trials, expected)))
+    case.notes.append('veto bit set in frames ' + ', '.join(str(f) for f in sorted(vetoed)))
+    case.notes.append('vetoed frames ' + ', '.join(str(r['frame']) for r in records if r['state'] == 'vetoed'))
+    summary(case, scenario)
+    return case
+
+
 BUILDERS = [workload, gaps, framing, clk_reset, reg_reset, collisions, solver, fft, sums,
-            configuration, flags]
+            configuration, flags, ignore]
 
 
 def main(names):
diff --git a/model/pfb_model.py b/model/pfb_model.py
index 83b67d3..379f38f 100644
--- a/model/pfb_model.py
+++ b/model/pfb_model.py
@@ -573,6 +573,67 @@ def sticky(events, clears, value=0):
     return trace
 
 
+# FLAG_IGNORE (METAL-ONLY REVISION)
+
+class FlagIgnore:
+    """CONTROL.FLAG_IGNORE of the metal-only revision, edge by edge of clk.
+
+    The register bit reaches the clk side's copy with the configuration word
+    (capture). At a frame's start edge at the correlator input the veto of
+    that frame is gated by the copy, and the in-effect register loads the
+    copy. A flag event sets FLAGGED on its edge unless the in-effect register
+    held 1 before that edge, so an event on a start edge sees the old value.
+    rst_n clears the copy, the in-effect register and FLAGGED. reg_rst_n
+    clears the register bit, and the copy takes that at the next capture.
+    """
+
+    def __init__(self):
+        self.control = 0
+        self.copy = 0
+        self.active = 0
+        self.flagged = 0
+
+    def write(self, value):
+        self.control = int(bool(value))
+
+    def capture(self):
+        self.copy = self.control
+
+    def clk_reset(self):
+        self.copy = 0
+        self.active = 0
+        self.flagged = 0
+
+    def reg_reset(self):
+        self.control = 0
+
+    def edge(self, start=False, event=False, clear=False, veto_bit=False):
+        """One rising edge of clk. Returns the veto of a frame that starts on it."""
+        vetoed = start and veto_bit and not self.copy
+        if event and not self.active:
+            self.flagged = 1
+        elif clear:
+            self.flagged = 0
+        if start:
+            self.active = self.copy
+        return vetoed
+
+
+def edge_trial(model, offset):
+    """FLAGGED after one flag event `offset` edges after the next start edge.
+
+    The model holds the state just before that start edge.
+    """
+    for e in range(min(0, offset), max(0, offset) + 1):
+        model.edge(start=e == 0, event=e == offset)
+    return model.flagged
+
+
+def ignored_vetoes(vetoed, ignored):
+    """Veto of each frame with FLAG_IGNORE's copy at 1 on the start edges of `ignored`."""
+    return [v and f not in ignored for f, v in enumerate(vetoed)]
+
+
 # WHOLE BLOCK
 
 class Block:
@@ -585,7 +646,9 @@ class Block:
     the frames given in swap_frames, one for each solve in order.
 
     With eco set the block is the ECO revision, in which flagged samples
-    veto accumulation. The base revision ignores the flags.
+    veto accumulation. The base revision ignores the flags. In the metal-only
+    revision a frame whose start edge sees FLAG_IGNORE's copy at 1 is not
+    vetoed, and such frames are given as `ignored`.
     """
 
     def __init__(self, req_shift=6, blank_frames=16, accum_frames=64,
@@ -610,16 +673,17 @@ class Block:
             banks = [identity_bank(), identity_bank()]
         self.initial_banks = [(list(b[0]), list(b[1])) for b in banks]
 
-    def vetoes(self, count, restarts=(), flags=()):
+    def vetoes(self, count, restarts=(), flags=(), ignored=()):
         if not self.eco:
             return [False] * count
-        return veto_frames(flagged_frames(flags), count, self.taps, restarts)
+        vetoed = veto_frames(flagged_frames(flags), count, self.taps, restarts)
+        return ignored_vetoes(vetoed, set(ignored))
 
-    def schedule(self, count, restarts=(), flags=()):
+    def schedule(self, count, restarts=(), flags=(), ignored=()):
         """Sequencer state and diode of each frame, without sample data."""
         sequencer = Sequencer(self.blank_frames, self.accum_frames,
                               self.corr_en, self.hold)
-        vetoed = self.vetoes(count, restarts, flags)
+        vetoed = self.vetoes(count, restarts, flags, ignored)
         states = []
         for f in range(count):
             if f in restarts:
@@ -631,22 +695,24 @@ class Block:
             states.append((state, diode))
         return states
 
-    def run(self, frames, restarts=(), flags=()):
+    def run(self, frames, restarts=(), flags=(), ignored=()):
         """Run the input frames through the block.
 
         restarts holds the indices of frames that begin after a restart.
         The frame before a restart is lost: its output is not completed and
         the sequencer does not see it. flags holds a (frame, position) pair
-        for every accepted sample with in_flag set. Returns a dict with
+        for every accepted sample with in_flag set, and ignored the frames
+        that start with FLAG_IGNORE's copy at 1. Returns a dict with
         'frames' (one record per input frame), 'periods', 'period_count',
         'banks', 'active' and 'flagged', the value of FLAGGED without a
-        clear.
+        clear and with FLAG_IGNORE at 0 (FlagIgnore gives it cycle by cycle).
         """
         restarts = set(restarts)
         flags = list(flags)
         assert all(0 <= frame < len(frames) for frame, _ in flags)
         flagged = flagged_frames(flags) if self.eco else set()
-        vetoed = self.vetoes(len(frames), restarts, flags)
+        veto_bits = self.vetoes(len(frames), restarts, flags)
+        vetoed = self.vetoes(len(frames), restarts, flags, ignored)
         fir = Fir(self.taps)
         sequencer = Sequencer(self.blank_frames, self.accum_frames,
                               self.corr_en, self.hold)
@@ -688,6 +754,7 @@ class Block:
                 'diode': None,
                 'period': None,
                 'flagged': f in flagged,
+                'veto_bit': veto_bits[f],
                 'vetoed': vetoed[f],
             }
             records.append(record)
diff --git a/model/test_model.py b/model/test_model.py
index d6a137a..39c53e4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -607,5 +607,103 @@ check('input restarts and errors', taken['restarts'] == [2, 3] and len(taken['er
 check('input flag events', sum(taken['events']) == 5 and len(taken['events']) == len(cycles)
       and taken['events'][0] == 0 and taken['events'][1] == 0)
 
+# METAL-ONLY REVISION: FLAG_IGNORE
+check('ignored vetoes', m.ignored_vetoes([False, True, True, True, False], {2, 4})
+      == [False, True, False, True, False])
+
+# a flag in an on frame with FLAG_IGNORE in effect for all of its reach
+run = eco.run(frames, flags=[(20, 77)], ignored=range(20, 23))
+check('flag ignored over its reach', shape(run) == shape(plain) and run['frames'][21]['veto_bit']
+      and not any(r['vetoed'] for r in run['frames'])
+      and run['periods'][0]['sums'] == plain['periods'][0]['sums'])
+
+# in effect for one frame of the reach only, which each side keeps
+run = eco.run(frames, flags=[(20, 77)], ignored=[21])
+first = run['periods'][0]
+check('FLAG_IGNORE for one frame of a reach', first['vetoed_frames'] == [20, 22]
+      and first['on_frames'] == list(range(16, 20)) + [21] + list(range(23, 34))
+      and first['sums'] == accumulated(run, first) and first['close'] == 65)
+
+# flags taken while ignored still veto after the clear
+run = eco.run(frames, flags=[(30, 5)], ignored=[30])
+check('reach of a flag taken in effect outlasts the clear',
+      run['periods'][0]['vetoed_frames'] == [31, 32] and run['periods'][0]['close'] == 65)
+
+# the half's and the period's last frames, accumulated and closing on time
+run = eco.run(frames, flags=[(31, 1), (63, 126)], ignored=[31, 32, 33, 63, 64, 65])
+check('ignored last frames close on time', shape(run) == shape(plain)
+      and run['periods'][0]['swap_frame'] == plain['periods'][0]['swap_frame']
+      and run['periods'][0]['solve']['bank_y'] == plain['periods'][0]['solve']['bank_y'])
+run = eco.run(frames, flags=[(63, 126)], ignored=[64, 65])
+check('a vetoed closing frame before FLAG_IGNORE takes effect',
+      run['periods'][0]['vetoed_frames'] == [63] and run['periods'][0]['close'] == 64)
+
+# the schedule agrees with the run
+check('schedule with FLAG_IGNORE', eco.schedule(100, flags=[(20, 0), (40, 3)], ignored=[21, 40, 41])
+      == [(r['state'], r['diode']) for r in eco.run(frames[:100], flags=[(20, 0), (40, 3)],
+                                                   ignored=[21, 40, 41])['frames']])
+
+
+# FLAGGED and the in-effect register, edge by edge
+def in_effect(value):
+    model = m.FlagIgnore()
+    model.write(value)
+    model.capture()
+    model.edge(start=True)
+    return model
+
+
+def change(before, after):
+    model = in_effect(before)
+    model.write(after)
+    model.capture()
+    return model
+
+
+check('FLAG_IGNORE set: an event on the start edge sets FLAGGED', m.edge_trial(change(0, 1), 0) == 1)
+check('FLAG_IGNORE set: an event after the start edge does not', m.edge_trial(change(0, 1), 1) == 0)
+check('FLAG_IGNORE cleared: an event on the start edge does not set FLAGGED', m.edge_trial(change(1, 0), 0) == 0)
+check('FLAG_IGNORE cleared: an event after the start edge does', m.edge_trial(change(1, 0), 1) == 1)
+check('an event before the start edge sees the old value', m.edge_trial(change(1, 0), -3) == 0
+      and m.edge_trial(change(0, 1), -3) == 1)
+model = change(0, 1)
+model.edge(event=True)
+check('a captured copy waits for the start edge', model.flagged == 1 and model.active == 0)
+model = in_effect(1)
+model.flagged = 1
+model.edge(event=True, clear=True)
+check('W1C with FLAG_IGNORE in effect and an event in the same cycle', model.flagged == 0)
+model.edge(event=True)
+check('no event sets FLAGGED in effect', model.flagged == 0)
+model = in_effect(0)
+model.flagged = 1
+model.edge(event=True, clear=True)
+check('W1C with FLAG_IGNORE at 0 loses to an event', model.flagged == 1)
+model = in_effect(1)
+check('the veto follows the copy at the start edge', model.edge(start=True, veto_bit=True) is False)
+model.write(0)
+model.capture()
+check('a cleared copy vetoes from the next start edge', model.edge(start=True, veto_bit=True) is True
+      and model.active == 0)
+
+# resets
+model = in_effect(1)
+model.clk_reset()
+check('rst_n clears the in-effect register, FLAG_IGNORE stays', model.active == 0 and model.copy == 0
+      and model.control == 1)
+model.edge(event=True)
+check('an event after rst_n sets FLAGGED', model.flagged == 1)
+model.capture()
+check('after the capture FLAG_IGNORE returns at the next start edge', m.edge_trial(model, 1) == 1
+      and model.active == 1)
+model = in_effect(1)
+model.reg_reset()
+model.capture()
+check('reg_rst_n: in effect until the next start edge', m.edge_trial(model, 0) == 0 and model.active == 0)
+model = in_effect(1)
+model.reg_reset()
+model.capture()
+check('reg_rst_n: events after the next start edge set FLAGGED', m.edge_trial(model, 1) == 1)
+
 print('%d passed, %d failed' % (results['passed'], results['failed']))
 sys.exit(1 if results['failed'] else 0)
