--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=malformed +then=saturate_drop",
       "+test=config",
       "+test=commit_sweep",
-      "+test=reset +seed=1",
+      "+test=reset +seed=1 +then=ring_early_word",
       "+test=reset_min +seed=3",
       "+test=corners",
       "+test=frames +then=saturate_error"
