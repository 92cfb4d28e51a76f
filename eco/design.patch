--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=ports",
       "+test=control",
       "+test=arith",
-      "+test=vectors +cases=tests/cases/workload.vec:tests/cases/cell_sums.vec",
+      "+test=vectors +cases=tests/cases/workload.vec:tests/cases/cell_sums.vec:tests/cases/mask.vec",
       "+test=vectors +cases=tests/cases/lost_frames.vec:tests/cases/tot_undershoot.vec:tests/cases/late_losses.vec",
       "+test=frames +seed=2 +clock_spread",
       "+test=ports +seed=3 +clock_spread"
