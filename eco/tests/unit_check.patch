The kx_check unit bench of the ECO revision takes its tokens and events from the model's
ECO revision.

--- a/tests/unit/check/run.sh
+++ b/tests/unit/check/run.sh
@@ -17,7 +17,7 @@
 status=0
 
 # vectors
-if ! python3 "$root/tests/unit/check/gen_vectors.py" "$out/vectors" > "$out/vectors.log" 2>&1; then
+if ! python3 "$root/tests/unit/check/gen_vectors.py" --revision eco "$out/vectors" > "$out/vectors.log" 2>&1; then
   cat "$out/vectors.log"
   echo "BENCH FAIL"
   exit 1
