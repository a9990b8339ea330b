Reference model and its self test give STATUS bit 8 (LOST) from the loss totals.
--- a/model/ttu_model.py
+++ b/model/ttu_model.py
@@ -216,6 +216,16 @@
         return token
 
 
+def status_lost(loss_totals):
+    """STATUS bit 8 (LOST) of one sclk status copy, from its LOSS_TOTALn.
+
+    LOST is 1 when some LOSS_TOTALn of the same copy is not zero. The counters
+    saturate and clear only at a trace start, so LOST is 1 from the first lost
+    event of any SIMD until the next trace start.
+    """
+    return int(any(total != 0 for total in loss_totals))
+
+
 @dataclass
 class Result:
     tokens: list            # per SIMD, in decision order
@@ -224,6 +234,7 @@
     written: list           # per SIMD (time, event) written as tokens
     lost: list              # per SIMD (time, event) lost
     loss_total: list
+    status_lost: int        # STATUS bit 8 (LOST) of a status copy taken at the end
     pops_per_cycle: list
     stop: int
     end_cycle: int
@@ -353,4 +364,5 @@
                   image=image, written=[t.written for t in tokenizers],
                   lost=[t.lost for t in tokenizers],
                   loss_total=[t.loss_total for t in tokenizers],
+                  status_lost=status_lost([t.loss_total for t in tokenizers]),
                   pops_per_cycle=pops_per_cycle, stop=stop, end_cycle=cycle)
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -200,6 +200,8 @@
     decoded, result = case("loss", events, config)
     if not all(source.losses for source in decoded.sources):
         failures.append("loss: some SIMD wrote no LOSS token")
+    if result.status_lost != 1:
+        failures.append("loss: STATUS LOST is 0 with events lost")
     for simd, tokens in enumerate(result.tokens):
         kinds = [token.kind for token in tokens if token.kind != "ANCHOR"]
         if any(a == b == "LOSS" for a, b in zip(kinds, kinds[1:])):
@@ -210,6 +212,8 @@
     decoded, result = case("idle_anchor", events, config)
     if sum(result.loss_total):
         failures.append("idle_anchor: events were lost")
+    if result.status_lost != 0:
+        failures.append("idle_anchor: STATUS LOST is 1 with no event lost")
     anchors = [sum(1 for token in result.tokens[simd] if token.kind == "ANCHOR")
                for simd in (2, 3)]
     if min(anchors) < 5:
