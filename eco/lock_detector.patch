Placeholder for the release 1.1 lock detector change. It touches only a
comment in the datapath description and one in the model, so that the copy,
its cases and its sign-off can be built before the change itself is written.

diff -ru a/doc/datapath.rst b/doc/datapath.rst
--- a/doc/datapath.rst
+++ b/doc/datapath.rst
@@ -346,6 +346,8 @@
 Lock detector
 -------------
 
+.. placeholder patch: release 1.1 replaces this section with the new lock detector
+
 A symbol passes when it is valid and amplitude > 4 abs(error), with the
 unclipped error (a phase error within about 14 degrees). The 7-bit lock count
 rises by 3 on a pass and falls by 4 otherwise, saturating at 0 and 127. The
diff -ru a/model/datapath.py b/model/datapath.py
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -259,7 +259,7 @@
     return phase_error, timing_error, error, amplitude, True
 
 
-# lock detector
+# lock detector (release 1.0 until the release 1.1 patch replaces this placeholder)
 
 LOCK_COUNT_MAX = 127
 LOCK_PASS_STEP = 3
