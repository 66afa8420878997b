# Bench runs of the patched design: the release's runs, with the two conflicts runs joined so that the long_window
# run fits the sign-off's twelve
+test=workload +cases=workload
+test=backpressure +cases=mixed,conflicts,store_fill
+test=schemes +cases=schemes
+test=scheme_b_odd +cases=scheme_b_odd
+test=short_prgs +cases=short_prgs
+test=tag_errors +cases=tag_errors,small_windows
+test=conflicts +cases=conflicts,store_bound
+test=mismatch +cases=mismatch
+test=resets +cases=mixed,basic
+test=registers +cases=basic,mismatch,basic
+test=late_phase +cases=mixed,tag_errors,small_windows
+test=long_window +cases=long_window
