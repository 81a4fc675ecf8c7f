diff -ruN a/model/held_window.py b/model/held_window.py
--- a/model/held_window.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/held_window.py	2026-12-24 14:50:28.070608757 +0000
@@ -0,0 +1,56 @@
+import argparse
+import multiprocessing
+
+import numpy as np
+
+import spc_model as spc
+import steering
+import cancellation as cancel
+
+OFFSETS = (0.0, 10.0, -10.0, 100.0, -100.0)
+WINDOWS = (20, 21, 22)
+
+
+def window_point(job):
+    ppm, seed, edges = job
+    rng = np.random.default_rng([seed, int(ppm * 10) & 0xffff])
+    period = steering.sample_period(ppm)
+    count = int(edges / period) + 2000
+    starts = [cancel.START_NS + rng.uniform(0.0, period) for _ in range(steering.CHAINS)]
+    slots = [spc.claim_slots(start + period * np.arange(count, dtype=np.float64)) for start in starts]
+    result = steering.steer_run(slots, edges, [(0, spc.steer_word(1, *spc.DEFAULT_GAINS))], trace=True)
+    freq = np.array(result["trace"]["freq"], dtype=np.int64)
+    corr = np.array(result["trace"]["corr"], dtype=np.int64)
+    lock = np.array(result["trace"]["lock"], dtype=np.int64)
+    first = int(np.nonzero(lock)[0][0])
+    rate = freq + corr
+    ideal = spc.ideal_freq(ppm)
+    rows = []
+    for bits in WINDOWS:
+        width = 1 << bits
+        windows = (edges - first) // width
+        means = rate[first:first + windows * width].reshape(windows, width).mean(axis=1) - ideal
+        alone = freq[first:first + windows * width].reshape(windows, width).mean(axis=1) - ideal
+        rows.append((bits, windows, float(means[0]), float(np.abs(means[1:]).max()), float(alone[1:].mean())))
+    return ppm, first, rows
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--edges", type=int, default=12000000)
+    parser.add_argument("--seed", type=int, default=11)
+    parser.add_argument("--jobs", type=int, default=5)
+    args = parser.parse_args()
+    jobs = [(ppm, args.seed, args.edges) for ppm in OFFSETS]
+    with multiprocessing.Pool(args.jobs) as pool:
+        results = pool.map(window_point, jobs)
+    print(f"mean rate against the ideal F, windows from the first lock, default gains, {args.edges} edges, seed {args.seed}")
+    for ppm, first, rows in results:
+        print(f"{ppm:+.1f} ppm: lock at edge {first}")
+        for bits, windows, lead, worst, alone in rows:
+            print(f"   2^{bits} edges, {windows} windows: F + corr first window {lead:+.2f} LSB,"
+                  f" later windows within {worst:.2f} LSB; F alone later windows {alone:+.2f} LSB")
+
+
+if __name__ == "__main__":
+    main()
