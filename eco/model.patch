--- a/model/ganges_model.py
+++ b/model/ganges_model.py
@@ -28,7 +28,7 @@
     bias_16x8: int = 0
     bias_dp: int = 0
     columns: int = 10
-    tie_rule: str = "first"
+    tie_rule: str = "small_vector"
 
 
 @dataclass
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -266,7 +266,7 @@
         words_unbiased = run_model(replace(config, bias_16x8=0, bias_dp=0), scene)
         write_case(name, config, scene, scenario, argument, words, words_small)
         small, bias = summarize(name, words, words_small, words_unbiased, details)
-        if name == "ties" and small == 0:
+        if name == "ties" and words_small == run_model(replace(config, tie_rule="first"), scene):
             sys.exit("ties case shows no tie rule difference")
         if name == "bias" and bias == 0:
             sys.exit("bias case shows no mode change from the biases")
