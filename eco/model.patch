diff --git a/model/README.rst b/model/README.rst
index 4e3328c..970d353 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,7 +19,8 @@ It uses the standard library only.
        with the FEC setting taken frame by frame
    * - ``link.py``
      - compensation commands, chosen from the slot's content, the lowest fill and the block sent before the slot, the
-       four lanes' output after release, deskew release and skip, and the remap crossbar
+       four lanes' output after release, deskew release and skip, the link's reaction to a fill alarm or lock loss
+       (deskew again or restart) with the counts and interrupt events of a recovery, and the remap crossbar
    * - ``training.py``
      - the framed PRBS-31 generator, its stream at link-up and while it follows the forwarded framing, the change of
        ``TRAIN_GEN_x`` at a frame start, and the self-synchronizing checker
@@ -74,6 +75,9 @@ Forney case with L1 = 0.
    * - ``FEC_ENABLE_x`` or ``TRAIN_GEN_x`` written while the link is up
      - Given by the caller as the frame (FEC) or block time (training) from which the new value is in force. A
        training change then takes effect at the first FS block time at or after it.
+   * - Alarms counted in a recovery
+     - Given by the caller as the cycles in which each lane raises ``event_fill_alarm``. A lane counts one alarm if it
+       raises one in the cycle of the first or in the three after it, and the model does not time the restart itself.
    * - Pattern while ``TRAIN_GEN_x`` is 0
      - The generator does not advance, so the first data block after a change to 1 carries the pattern that
        follows the last one sent. The bench does not rely on this, since the checker skips that block.
diff --git a/model/lttpr_model/link.py b/model/lttpr_model/link.py
index b9d0cb5..acb591a 100644
--- a/model/lttpr_model/link.py
+++ b/model/lttpr_model/link.py
@@ -9,12 +9,18 @@ DESKEW_HOLD_LIMIT = 73
 MINIMUM_FILL = 1
 MAXIMUM_ADDS_IN_A_ROW = 16
 REMAP_RESET = 0xE4E4
+OVERFLOW_FILL = 16
+RESTART_DELAY = 3
 
 PASS = "pass"
 PASS_CB = "pass_cb"
 DROP = "drop"
 ADD = "add"
 
+KEEP = "keep"
+DESKEW = "deskew"
+RESTART = "restart"
+
 
 # compensation
 
@@ -143,6 +149,46 @@ def deskew(held_cycles, limit=DESKEW_HOLD_LIMIT):
     return None
 
 
+# recovery after a lock loss, an underflow or an overflow
+
+def link_reaction(fill_levels, fill_alarms, lock_losses, link_up, out_of_step=False, running=True):
+    """What the link does with the four lanes' fill_level, event_fill_alarm and event_lock_loss of one cycle.
+
+    An overflow, which is a fill alarm from a lane that reports more than OVERFLOW_FILL blocks, restarts the link
+    through its enable sequence, whether the link is up or already down after a lock loss or an underflow. Otherwise
+    a link that is up deskews again after a lock loss, an underflow or lanes out of step, and a link that is down goes
+    on with its deskew. running is false while the link is disabled or in its enable, disable or restart sequence,
+    and the sequencer then takes no restart.
+    """
+    if any(alarm and fill > OVERFLOW_FILL for fill, alarm in zip(fill_levels, fill_alarms)):
+        return RESTART if running else KEEP
+    if link_up and (any(fill_alarms) or any(lock_losses) or out_of_step):
+        return DESKEW
+    return KEEP
+
+
+@dataclass
+class RecoveryEvents:
+    link_down: int
+    link_up: int
+    fill_alarm_bit: bool
+    fill_alarms: list
+    lock_losses: list
+
+
+def recovery_events(alarm_cycles, link_up=True):
+    """Events of a recovery, from the cycles in which each lane raises event_fill_alarm.
+
+    alarm_cycles[lane] lists the lane's alarm cycles, the first overflow among them. The lanes are reset
+    RESTART_DELAY cycles after the first alarm, so a lane counts one alarm if it raises one in that cycle or the
+    RESTART_DELAY after it, and none later. The link goes down once, unless it was already down at the overflow, and
+    comes up once. The reset itself counts no lock loss.
+    """
+    first = min(cycle for cycles in alarm_cycles for cycle in cycles)
+    counted = [int(any(first <= cycle <= first + RESTART_DELAY for cycle in cycles)) for cycles in alarm_cycles]
+    return RecoveryEvents(int(link_up), 1, True, counted, [0] * len(alarm_cycles))
+
+
 # crossbar
 
 def remap_select(remap, link):
diff --git a/model/tests/test_link.py b/model/tests/test_link.py
index a79b202..e1d6161 100644
--- a/model/tests/test_link.py
+++ b/model/tests/test_link.py
@@ -148,6 +148,56 @@ class DeskewTest(unittest.TestCase):
                 self.assertEqual(len(frames), 1, (skew, first_frame))
 
 
+class RecoveryTest(unittest.TestCase):
+    def test_overflow_restarts_a_link_that_is_up(self):
+        self.assertEqual(link.link_reaction([31, 5, 5, 5], [1, 0, 0, 0], [0] * 4, True), link.RESTART)
+        self.assertEqual(link.link_reaction([17, 16, 16, 16], [1, 1, 1, 1], [0] * 4, True), link.RESTART)
+
+    def test_alarm_at_the_threshold_is_not_an_overflow(self):
+        self.assertEqual(link.link_reaction([16, 16, 16, 16], [1, 0, 0, 0], [0] * 4, True), link.DESKEW)
+
+    def test_underflow_deskews_as_before(self):
+        self.assertEqual(link.link_reaction([0, 3, 2, 4], [1, 0, 0, 0], [0] * 4, True), link.DESKEW)
+        self.assertEqual(link.link_reaction([0, 0, 0, 0], [1, 1, 1, 1], [0] * 4, True), link.DESKEW)
+
+    def test_lock_loss_and_out_of_step_deskew(self):
+        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0, 0, 1, 0], True), link.DESKEW)
+        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0] * 4, True, out_of_step=True), link.DESKEW)
+        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0] * 4, True), link.KEEP)
+
+    def test_lock_loss_and_overflow_in_one_cycle_restart_once(self):
+        self.assertEqual(link.link_reaction([32, 5, 5, 5], [1, 0, 0, 0], [1, 0, 0, 0], True), link.RESTART)
+
+    def test_link_not_up_restarts_on_an_overflow_alone(self):
+        self.assertEqual(link.link_reaction([32, 32, 32, 32], [1, 1, 1, 1], [0] * 4, False), link.RESTART)
+        self.assertEqual(link.link_reaction([31, 0, 0, 0], [1, 0, 0, 0], [0] * 4, False), link.RESTART)
+        self.assertEqual(link.link_reaction([16, 5, 5, 5], [1, 0, 0, 0], [0] * 4, False), link.KEEP)
+        self.assertEqual(link.link_reaction([0, 5, 5, 5], [1, 0, 0, 0], [1, 0, 0, 0], False), link.KEEP)
+        self.assertEqual(link.link_reaction([5] * 4, [0] * 4, [0] * 4, False, out_of_step=True), link.KEEP)
+
+    def test_overflow_and_lock_loss_of_a_link_down_restart_once(self):
+        self.assertEqual(link.link_reaction([32, 5, 5, 5], [1, 0, 0, 0], [0, 1, 0, 0], False), link.RESTART)
+
+    def test_restart_only_from_a_running_link(self):
+        self.assertEqual(link.link_reaction([32, 32, 5, 5], [1, 1, 0, 0], [0] * 4, False, running=False), link.KEEP)
+        self.assertEqual(link.link_reaction([5, 32, 5, 5], [0, 1, 0, 0], [0] * 4, False, running=False), link.KEEP)
+
+    def test_events_of_a_recovery(self):
+        events = link.recovery_events([[100], [100], [101], [106]])
+        self.assertEqual((events.link_down, events.link_up, events.fill_alarm_bit), (1, 1, True))
+        self.assertEqual(events.fill_alarms, [1, 1, 1, 0])
+        self.assertEqual(events.lock_losses, [0, 0, 0, 0])
+
+    def test_overflow_while_down_sets_no_second_link_down_bit(self):
+        events = link.recovery_events([[40], [], [42], []], link_up=False)
+        self.assertEqual((events.link_down, events.link_up, events.fill_alarm_bit), (0, 1, True))
+        self.assertEqual(events.fill_alarms, [1, 0, 1, 0])
+
+    def test_alarms_counted_up_to_the_reset(self):
+        self.assertEqual(link.recovery_events([[50], [53], [54], []]).fill_alarms, [1, 1, 0, 0])
+        self.assertEqual(link.recovery_events([[50, 56], [], [], []]).fill_alarms, [1, 0, 0, 0])
+
+
 class CrossbarTest(unittest.TestCase):
     def test_reset_value_is_identity(self):
         self.assertEqual(link.remap_select(link.REMAP_RESET, 0), [0, 1, 2, 3])
