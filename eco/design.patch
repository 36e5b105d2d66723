--- a/design.json
+++ b/design.json
@@ -63,13 +63,13 @@
       "+test=large",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=malformed",
+      "+test=malformed +then=saturate_drop",
       "+test=config",
       "+test=commit_sweep",
       "+test=reset +seed=1",
       "+test=reset_min +seed=3",
       "+test=corners",
-      "+test=frames"
+      "+test=frames +then=saturate_error"
     ]
   },
   "spec": "doc/specification.rst",
