--- a/model/mds_model.py
+++ b/model/mds_model.py
@@ -251,7 +251,8 @@
                         continue
                     threshold = thresholds(position)
                     position += 1
-                    if cluster_energy(stored) >= threshold:
+                    # from release 2.2 a residual of 0 never leaves, whatever the threshold
+                    if cluster_energy(stored) >= max(threshold, 1):
                         survivors.append((stored, eta_bin << 3 | phi_bin, slot))
         number = self.event_number
         if not survivors:
