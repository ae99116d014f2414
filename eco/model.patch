--- a/model/c2c_model.py
+++ b/model/c2c_model.py
@@ -1,4 +1,4 @@
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 from fractions import Fraction
 
 import numpy as np
@@ -292,3 +292,120 @@
     if rows is not None:
         swaths.append(finished_swath(rows))
     return Reception(swaths, framing)
+
+
+# count chain, release 5.3
+COUNT_MODULUS = 4096
+HOLD_CYCLES = 16
+KEPT_LIMIT = 2
+
+
+@dataclass(frozen=True)
+class RowSync:
+    tag: int
+    swath_start: bool
+
+
+@dataclass
+class ChainCopy:
+    head: bool = False
+    armed: bool = True
+    kept: list = field(default_factory=list)
+    held: tuple | None = None
+    held_age: int = 0
+    status: int = 0
+
+    def reset(self):
+        self.armed = False
+        self.kept = []
+        self.held = None
+        self.held_age = 0
+        self.status = 0
+
+
+def swath_drop(copy, first_beat_of_swath, west_sync):
+    west_swath_start = west_sync is not None and west_sync.swath_start
+    return first_beat_of_swath or (copy.armed and west_swath_start)
+
+
+# east count of a judged west count, and whether it sets STATUS.chain
+def judge_west(copy, candidate):
+    tag, count = candidate
+    if copy.kept and copy.kept[0][0] == tag:
+        _, local = copy.kept.pop(0)
+        return (tag, (count + local) % COUNT_MODULUS), False
+    return (tag, count), True
+
+
+# One core cycle of a copy. west and west_sync are what its west port register holds, final a
+# local (tag, count) that becomes final in the cycle. It returns the (tag, count) that the east
+# port sends from the next cycle, or None.
+def chain_cycle(copy, west=None, final=None, first_beat_of_swath=False, west_sync=None):
+    if copy.head:
+        return final
+
+    # the drop comes before everything else in its cycle and sets no flag
+    if swath_drop(copy, first_beat_of_swath, west_sync):
+        copy.kept = []
+        copy.held = None
+
+    # a held count is judged first, and an arrival in the same cycle takes its place
+    arrival = west if copy.armed else None
+    east = None
+    chain = False
+    if copy.held is not None and (copy.kept or arrival is not None or copy.held_age == HOLD_CYCLES - 1):
+        east, chain = judge_west(copy, copy.held)
+        copy.held = None
+    if arrival is not None:
+        if east is None and copy.kept:
+            east, chain = judge_west(copy, arrival)
+        else:
+            copy.held = arrival
+            copy.held_age = 0
+    elif copy.held is not None:
+        copy.held_age += 1
+
+    if final is not None:
+        if len(copy.kept) == KEPT_LIMIT:
+            copy.kept.pop(0)
+            chain = True
+        copy.kept.append(final)
+    if chain:
+        copy.status = status_after(copy.status, sets=STATUS_CHAIN)
+    return east
+
+
+# Copies side by side, copy 0 the head. What a copy sends from its east port reaches the west
+# port register of its neighbour one cycle later.
+class ChainRow:
+
+    def __init__(self, copies):
+        self.copies = [ChainCopy(head=index == 0) for index in range(copies)]
+        self.east = [(None, None)] * copies
+        self.ports = [(None, None)] * copies
+
+    def reset(self, index):
+        self.copies[index].reset()
+        self.east[index] = (None, None)
+        self.ports[index] = (None, None)
+
+    # finals and first_beats map a copy to its count that becomes final and to the RowSync of
+    # its own first beat in the cycle
+    def cycle(self, finals=None, first_beats=None):
+        finals = finals or {}
+        first_beats = first_beats or {}
+        sent = []
+        for index, copy in enumerate(self.copies):
+            west, west_sync = self.ports[index]
+            first_beat = first_beats.get(index)
+            if copy.head:
+                count = chain_cycle(copy, final=finals.get(index))
+                sync = first_beat
+            else:
+                own_swath_start = first_beat is not None and first_beat.swath_start
+                count = chain_cycle(copy, west, finals.get(index), own_swath_start, west_sync)
+                sync = west_sync if copy.armed else None
+            sent.append((count, sync))
+        self.ports = [(None, None)] + self.east[:-1]
+        self.east = sent
+        return sent[-1][0]
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -266,6 +266,167 @@
     assert [row.center for row in model.run([blank_swath(200)], config)] == list(range(64, 137))
 
 
+
+# count chain, release 5.3
+CHAIN_LAGS = (0, 3, 0, 2, 1, 2, 2, 0)
+CHAIN_ROW_CYCLES = 76
+CHAIN_FINAL_AFTER = 65
+SWATH_GAP_ROWS = 128
+
+
+def chain_counts(rows, seed):
+    return np.random.default_rng(seed).integers(0, 257, (rows, len(CHAIN_LAGS)))
+
+
+def run_chain(swaths, reset=None, late=None, clear_between=True):
+    """Row of eight copies on swaths of local counts (rows x copies), each copy's rows a few
+    cycles after the head's as in lockstep. reset is (copy, swath, row, cycles into that row):
+    the copy's core is reset there and it is enabled 200 cycles later, so it runs again from
+    the next swath. late is (copy, cycles before the first swath's first output row) for a copy
+    enabled after that swath's input began. Returns the east end's counts as
+    (swath, row, count, whole row, STATUS.chain set in some copy before it left)."""
+    row = model.ChainRow(len(CHAIN_LAGS))
+    finals = {}
+    first_beats = {}
+    heads = []
+    actions = {}
+    out = {}
+    start = 20
+    for swath, counts in enumerate(swaths):
+        for index, local in enumerate(counts):
+            row_start = start + index * CHAIN_ROW_CYCLES
+            for copy, lag in enumerate(CHAIN_LAGS):
+                first_beats.setdefault(row_start + lag, {})[copy] = model.RowSync(index % 4, index == 0)
+                finals.setdefault(row_start + lag + CHAIN_FINAL_AFTER, {})[copy] = (index % 4, int(local[copy]))
+            heads.append((row_start + CHAIN_FINAL_AFTER, swath, index, int(local.sum())))
+            if reset and (reset[1], reset[2]) == (swath, index):
+                fall = row_start + reset[3]
+                actions[fall] = lambda row=row: row.reset(reset[0])
+                actions[fall + 200] = lambda row=row: setattr(row.copies[reset[0]], "armed", True)
+                out[reset[0]] = (fall, start + (len(counts) + SWATH_GAP_ROWS) * CHAIN_ROW_CYCLES)
+        last = start + (len(counts) - 1) * CHAIN_ROW_CYCLES
+        if clear_between:
+            actions[last + 40 * CHAIN_ROW_CYCLES] = lambda row=row: [setattr(copy, "status", 0) for copy in row.copies]
+        start = last + (SWATH_GAP_ROWS + 1) * CHAIN_ROW_CYCLES
+    if late:
+        row.copies[late[0]].armed = False
+        actions[20 - late[1]] = lambda row=row: setattr(row.copies[late[0]], "armed", True)
+        out[late[0]] = (0, 20 + (len(swaths[0]) + SWATH_GAP_ROWS) * CHAIN_ROW_CYCLES)
+
+    east_end = []
+    for cycle in range(start):
+        if cycle in actions:
+            actions[cycle]()
+        cycle_finals = {copy: count for copy, count in finals.get(cycle, {}).items()
+                        if not (copy in out and out[copy][0] <= cycle < out[copy][1])}
+        cycle_beats = {copy: sync for copy, sync in first_beats.get(cycle, {}).items()
+                       if not (copy in out and out[copy][0] <= cycle < out[copy][1])}
+        count = row.cycle(cycle_finals, cycle_beats)
+        if count is not None:
+            swath, index, whole = max((head for head in heads if head[0] <= cycle), key=lambda head: head[0])[1:]
+            flagged = any(copy.status & model.STATUS_CHAIN for copy in row.copies)
+            east_end.append((swath, index, count[1], whole, flagged))
+    return east_end, row
+
+
+def check_chain_lockstep_two_swaths():
+    east_end, row = run_chain([chain_counts(9, 1), chain_counts(6, 2)], clear_between=False)
+    assert [(swath, index) for swath, index, *_ in east_end] == [(0, r) for r in range(9)] + [(1, r) for r in range(6)]
+    assert all(count == whole for _, _, count, whole, _ in east_end)
+    assert not any(copy.status for copy in row.copies)
+
+
+def assert_row_rule(east_end, first_right_swath):
+    for swath, index, count, whole, flagged in east_end:
+        if swath >= first_right_swath:
+            assert count == whole, f"swath {swath} row {index}: {count}, the whole row has {whole}"
+            assert not flagged, f"swath {swath} row {index}: STATUS.chain"
+        else:
+            assert count == whole or flagged, f"swath {swath} row {index}: {count} without STATUS.chain"
+
+
+def check_chain_reset_mid_swath_no_rearm():
+    east_end, row = run_chain([chain_counts(9, 3), chain_counts(6, 4)], reset=(3, 0, 3, 30))
+    assert sum(1 for swath, *_ in east_end if swath == 1) == 6
+    assert any(count != whole for swath, _, count, whole, _ in east_end if swath == 0)
+    assert_row_rule(east_end, 1)
+
+
+def check_chain_reset_last_row_tag_zero():
+    # the row's failing case: copies 4 to 7 keep a count of tag 0 at the swath's end
+    east_end, row = run_chain([chain_counts(9, 5), chain_counts(6, 6)], reset=(3, 0, 8, 30))
+    assert_row_rule(east_end, 1)
+    assert [(swath, index) for swath, index, *_ in east_end if swath == 1] == [(1, r) for r in range(6)]
+    assert all(len(copy.kept) == 0 for copy in row.copies)
+
+
+def check_chain_copy_enabled_after_input_began():
+    east_end, row = run_chain([chain_counts(9, 7), chain_counts(6, 8)], late=(4, 10))
+    assert all(flagged for swath, _, _, _, flagged in east_end if swath == 0)
+    assert_row_rule(east_end, 1)
+
+
+def check_chain_idle_copy_drops_on_west_swath_start():
+    copy = model.ChainCopy(kept=[(0, 77)])
+    model.chain_cycle(copy, west_sync=model.RowSync(0, True))
+    sent = [model.chain_cycle(copy, west=(0, 300))]
+    sent += [model.chain_cycle(copy) for _ in range(model.HOLD_CYCLES)]
+    assert [count for count in sent if count is not None] == [(0, 300)]
+    assert sent[model.HOLD_CYCLES] == (0, 300)
+    assert copy.status == model.STATUS_CHAIN
+
+
+def check_chain_no_drop_on_a_row_start():
+    copy = model.ChainCopy(kept=[(1, 40)])
+    model.chain_cycle(copy, west_sync=model.RowSync(1, False))
+    assert model.chain_cycle(copy, west=(1, 2)) == (1, 42)
+    copy = model.ChainCopy(kept=[(0, 40)], armed=False)
+    model.chain_cycle(copy, west_sync=model.RowSync(0, True))
+    assert copy.kept == [(0, 40)]
+
+
+def check_chain_drop_sets_no_flag():
+    copy = model.ChainCopy(kept=[(2, 5), (3, 6)], held=(2, 8))
+    model.chain_cycle(copy, first_beat_of_swath=True)
+    assert copy.kept == [] and copy.held is None and copy.status == 0
+
+
+def check_chain_arrival_in_drop_cycle_is_held():
+    copy = model.ChainCopy(kept=[(0, 9)])
+    assert model.chain_cycle(copy, west=(0, 100), first_beat_of_swath=True) is None
+    assert copy.held == (0, 100) and copy.kept == []
+    assert model.chain_cycle(copy, final=(0, 20)) is None
+    assert model.chain_cycle(copy) == (0, 120)
+    assert copy.status == 0
+
+
+def check_chain_held_count_dropped_in_its_sixteenth_cycle():
+    copy = model.ChainCopy(held=(3, 50), held_age=model.HOLD_CYCLES - 1)
+    assert model.chain_cycle(copy, west_sync=model.RowSync(0, True)) is None
+    assert copy.held is None and copy.status == 0
+
+
+def check_chain_final_in_drop_cycle_is_kept():
+    copy = model.ChainCopy(kept=[(3, 1), (0, 2)])
+    model.chain_cycle(copy, final=(0, 30), first_beat_of_swath=True)
+    assert copy.kept == [(0, 30)] and copy.status == 0
+    assert model.chain_cycle(copy, west=(0, 5)) == (0, 35)
+
+
+def check_chain_rules_within_a_swath():
+    copy = model.ChainCopy()
+    assert model.chain_cycle(copy, west=(1, 10)) is None
+    model.chain_cycle(copy, final=(1, 3))
+    assert model.chain_cycle(copy) == (1, 13)
+    for tag in (2, 3):
+        model.chain_cycle(copy, final=(tag, tag))
+    model.chain_cycle(copy, final=(0, 7))
+    assert copy.kept == [(3, 3), (0, 7)] and copy.status == model.STATUS_CHAIN
+    copy.status = 0
+    assert model.chain_cycle(copy, west=(0, 1)) == (0, 1)
+    assert copy.status == model.STATUS_CHAIN
+
+
 SPEC_CHECKS = [
     check_kernel_table_matches_interface,
     check_phase_zero_returns_pixel,
@@ -284,6 +445,17 @@
     check_clamped_flag_tracking_off,
     check_clamped_flag_not_at_setup,
     check_status_clear_and_set_wins,
+    check_chain_rules_within_a_swath,
+    check_chain_lockstep_two_swaths,
+    check_chain_reset_mid_swath_no_rearm,
+    check_chain_reset_last_row_tag_zero,
+    check_chain_copy_enabled_after_input_began,
+    check_chain_idle_copy_drops_on_west_swath_start,
+    check_chain_no_drop_on_a_row_start,
+    check_chain_drop_sets_no_flag,
+    check_chain_arrival_in_drop_cycle_is_held,
+    check_chain_held_count_dropped_in_its_sixteenth_cycle,
+    check_chain_final_in_drop_cycle_is_kept,
 ]
 
 
@@ -374,6 +546,35 @@
     return ((status & ~(clears | (clears & 4) << 1)) | sets) & model.STATUS_MASK
 
 
+
+def no_swath_drop(copy, first_beat_of_swath, west_sync):
+    return False
+
+
+def drop_on_own_first_beat_only(copy, first_beat_of_swath, west_sync):
+    return first_beat_of_swath
+
+
+def flagging_drop(copy, first_beat_of_swath, west_sync):
+    dropping = first_beat_of_swath or (copy.armed and west_sync is not None and west_sync.swath_start)
+    if dropping and (copy.kept or copy.held):
+        copy.status |= model.STATUS_CHAIN
+    return dropping
+
+
+def drop_after_the_cycle(copy, west=None, final=None, first_beat_of_swath=False, west_sync=None):
+    # the drop taken at the cycle's end, after an arrival or a final count of the same cycle
+    dropping = model.swath_drop(copy, first_beat_of_swath, west_sync)
+    sent = original_chain_cycle(copy, west, final)
+    if dropping and not copy.head:
+        copy.kept = []
+        copy.held = None
+    return sent
+
+
+original_chain_cycle = model.chain_cycle
+
+
 WRONG_VARIANTS = {
     "floored shift": ("next_correction", converge.floored_correction),
     "no clamp": ("next_correction", unclamped_correction),
@@ -390,6 +591,10 @@
     "set-up takes the last step": ("run", run_stepping_at_setup),
     "clear wins over a set": ("status_after", status_clear_wins),
     "clear of flags 0 to 2 takes bit 3": ("status_after", status_clear_three_bits),
+    "no drop at a swath start": ("swath_drop", no_swath_drop),
+    "no drop on the west row-sync": ("swath_drop", drop_on_own_first_beat_only),
+    "the drop sets STATUS.chain": ("swath_drop", flagging_drop),
+    "the drop after the cycle's own events": ("chain_cycle", drop_after_the_cycle),
 }
 
 
