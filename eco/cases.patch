--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -601,6 +601,157 @@
         case.segment(events, table=table, window=0, threshold=0)
 
 
+# Zero residuals
+# From release 2.2 a residual of 0 never leaves, whatever the threshold. Every muon here sits on its
+# cluster's own position, with factor 0 and a window of 0, so it lowers exactly that cluster by the
+# deposit of its eta stripe. Stripes alternate small and large deposits, up to 0xFFFF.
+
+RESIDUAL_DEPOSITS = [5, 1, 0xFFFF, 0x100, 37, 2, 0x8000, 9]
+
+
+def residual_table():
+    return [(0, RESIDUAL_DEPOSITS[index % len(RESIDUAL_DEPOSITS)]) for index in range(mds.TABLE_ENTRIES)]
+
+
+def residual_words(rng, table, position, residual, kind):
+    """A cluster at position and the muons that leave it at residual. kind "arrives" sends the residual
+    as its energy, "hit" and "twice" add one or two deposits and as many muons, and "saturates" sends
+    less than one deposit and one muon (residual 0 only). A kind whose energy does not fit 16 bits
+    falls back to a single hit, then to arriving."""
+    eta, phi = position
+    deposit = table[eta >> 5][1]
+    if kind == "saturates":
+        assert residual == 0 and deposit > 0
+        return cluster(rng, eta, phi, rng.randrange(deposit)), [muon(rng, 0, eta, phi)]
+    hits = {"arrives": 0, "hit": 1, "twice": 2}[kind]
+    while residual + hits * deposit > 0xFFFF:
+        hits -= 1
+    return cluster(rng, eta, phi, residual + hits * deposit), [muon(rng, 0, eta, phi) for _ in range(hits)]
+
+
+def residual_event(rng, table, plan):
+    """An event from a plan of bins, each with up to two (residual, kind) pairs in slot order. The bins'
+    clusters interleave at random, slot 0 of a bin always ahead of its slot 1."""
+    used = set()
+    bins = []
+    muons = []
+    for place, slots in plan.items():
+        words = []
+        for residual, kind in slots:
+            while True:
+                position = in_bin(rng, *place)
+                if position not in used:
+                    break
+            used.add(position)
+            word, hits = residual_words(rng, table, position, residual, kind)
+            words.append(word)
+            muons.extend(hits)
+        bins.append(words)
+    order = [number for number, words in enumerate(bins) for _ in words]
+    rng.shuffle(order)
+    clusters = [bins[number].pop(0) for number in order]
+    rng.shuffle(muons)
+    return close_event(clusters), close_event(muons) if muons else [empty_word(rng)]
+
+
+def zero_kind(rng):
+    return rng.choice(["arrives", "hit", "twice", "saturates"])
+
+
+def kept_kind(rng):
+    return rng.choice(["arrives", "hit", "twice"])
+
+
+def row_bins(row):
+    return [mds.bin_of_row(row, bank) for bank in range(mds.BANKS)]
+
+
+def zero_residual_events(rng, table, threshold):
+    """Events at one threshold with residuals of 0, of the threshold less one, of the threshold and
+    above it, made by arrival, by one or two hits and by saturation."""
+    below = [0] + ([threshold - 1] if threshold > 1 else [])
+    kept = [max(threshold, 1), threshold + 1, threshold + rng.randrange(2, 3000)]
+    all_bins = [(eta_bin, phi_bin) for eta_bin in range(mds.ETA_BINS) for phi_bin in range(mds.PHI_BINS)]
+
+    def low(kind=None):
+        residual = rng.choice(below)
+        if kind is None or (kind == "saturates" and residual > 0):
+            kind = zero_kind(rng) if residual == 0 else kept_kind(rng)
+        return residual, kind
+
+    def high():
+        return rng.choice(kept), kept_kind(rng)
+
+    def mixed(count, low_share, kind=None):
+        plan = {}
+        for place in rng.sample(all_bins, count):
+            plan[place] = [low(kind) if rng.random() < low_share else high() for _ in range(rng.choice([1, 2]))]
+        return plan
+
+    events = []
+
+    # every kind of zero among survivors, then zeros emptied exactly, saturated and arriving
+    for _ in range(3):
+        events.append(mixed(16, 0.5))
+    events.append(mixed(12, 0.5, "hit"))
+    events.append(mixed(12, 0.5, "twice"))
+    events.append(mixed(12, 0.5, "saturates"))
+    events.append(mixed(12, 0.5, "arrives"))
+
+    # every stored cluster below: one empty last word
+    events.append(mixed(6, 1.0, "arrives"))
+    events.append(mixed(8, 1.0))
+    events.append({rng.choice(all_bins): [(0, rng.choice(["hit", "saturates"]))]})
+    events.append({rng.choice(all_bins): [(0, "arrives")]})
+    events.append(mixed(1, 1.0))
+
+    # the last stored cluster below, in the last row, in a later row than every survivor, in the
+    # survivor's own row and bin, and after zeros over several rows
+    for row in (31, rng.randrange(2, 31), rng.randrange(2, 31)):
+        plan = {place: [high()] for place in rng.sample([place for place in all_bins
+                                                         if mds.row_of(*place) < row], 5)}
+        plan[rng.choice(row_bins(row))] = [low()]
+        events.append(plan)
+    for row in (31, rng.randrange(1, 31)):
+        bins = row_bins(row)
+        plan = {place: [high()] for place in rng.sample([place for place in all_bins
+                                                         if mds.row_of(*place) < row], 3)}
+        plan[bins[0]] = [high(), low()]
+        events.append(plan)
+        plan = {bins[0]: [high()], bins[3]: [high(), low()]}
+        events.append(plan)
+        plan = {bins[1]: [high()], bins[2]: [low()], bins[3]: [low(), low()]}
+        events.append(plan)
+    first = rng.randrange(20, 28)
+    plan = {rng.choice(row_bins(first)): [high()]}
+    for row in range(first + 1, 32):
+        plan[rng.choice(row_bins(row))] = [low()]
+    events.append(plan)
+
+    return [residual_event(rng, table, plan) for plan in events]
+
+
+def zero_residual_segments(case, rng):
+    """Thresholds of 3, 2 and 1 first, which release 2.1 passes as well, then 0."""
+    table = residual_table()
+    for number, threshold in enumerate((3, 2, 1, 0)):
+        case.segment(zero_residual_events(rng, table, threshold), table=table if number == 0 else None,
+                     window=0, threshold=threshold)
+
+
+def switch_event(rng, table, rows):
+    """Rows whose eight slots read 0, 1, 2 and 3 twice each, so that the row a threshold write
+    lands on holds every residual around the thresholds of 0 to 2."""
+    plan = {}
+    for row in rng.sample(range(32), rows):
+        residuals = [0, 1, 2, 3] * 2
+        rng.shuffle(residuals)
+        for bank, place in enumerate(row_bins(row)):
+            plan[place] = [(residual, zero_kind(rng) if residual == 0 else kept_kind(rng))
+                           for residual in residuals[2 * bank:2 * bank + 2]]
+    return residual_event(rng, table, plan)
+
+
 def extremes_case():
     case = CaseFile("extremes", 404)
     rng = case.random
@@ -642,6 +793,9 @@
         events.append((close_event(words), close_event(muons)))
     case.segment(events, table=table, window=0, threshold=1)
 
+    # A generator of its own keeps the segments below unchanged.
+    zero_residual_segments(case, random.Random(4043))
+
     # residual energy at and below zero, threshold at both ends
     table = [(0, [0, 1, 0xFFFF, 0x8000, 100][index % 5]) for index in range(mds.TABLE_ENTRIES)]
     energies = [0, 1, 99, 100, 101, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
@@ -808,6 +962,19 @@
 
     case.segment(events, table=config.table, window=low, threshold=0, window_switches=window_switches,
                  threshold_switches=threshold_switches, table_switches=table_switches)
+
+    # Threshold writes between 0, 1 and 2 while the candidates are held, each on rows that read 0 to 3
+    # and followed by such an event at the new value alone. A generator of its own keeps the segments
+    # above unchanged.
+    switch = random.Random(5052)
+    table = residual_table()
+    events = [switch_event(switch, table, 4)]
+    threshold_switches = {}
+    for value in (2, 0, 1, 2, 1, 0):
+        events.append(switch_event(switch, table, 8))
+        threshold_switches[len(events) - 1] = (switch.randrange(2, 6), value)
+        events.append(switch_event(switch, table, 4))
+    case.segment(events, table=table, window=0, threshold=0, threshold_switches=threshold_switches)
     return case
 
 
@@ -841,6 +1008,17 @@
     full = (clusters, muons_near(rng, config, clusters, 16))
     case.segment([], table=config.table, window=30 * 30, threshold=6, counters=False, partial_clusters=half)
     case.segment([full] + events[:2], table=config.table, window=30 * 30, threshold=6, after_reset=True)
+
+    # A threshold of 2, then a compute reset alone: its threshold of 0 drops clusters of energy 0.
+    def low_event(energies):
+        places = rng.sample([(eta_bin, phi_bin) for eta_bin in range(16) for phi_bin in range(8)], len(energies))
+        return close_event([cluster(rng, *in_bin(rng, *place), energy) for place, energy in zip(places, energies)])
+
+    events = [(low_event([0, 1, 2, 3, 0, 2, 1]), [empty_word(rng)])]
+    case.segment(events, threshold=2)
+    events = [(low_event([0]), [empty_word(rng)]), (low_event([0, 2, 0, 1, 0]), [empty_word(rng)]),
+              (low_event([0, 0, 0]), [empty_word(rng)])]
+    case.segment(events, after_reset=True)
     return case
 
 
