# -----------------------------------------------------------------------------
# bench.patch : release 1.2 model, bench runs and case files
# -----------------------------------------------------------------------------

diff --git a/tb/tohp_tb_pkg.sv b/tb/tohp_tb_pkg.sv
--- a/tb/tohp_tb_pkg.sv
+++ b/tb/tohp_tb_pkg.sv
@@ -21,7 +21,7 @@ package tohp_tb_pkg;
         string test_name;
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
-        return {"tests/cases/", test_name, "/", file_name};
+        return {"build/eco/src/tests/cases/", test_name, "/", file_name};
     endfunction
 
     function automatic bit is_blank(input byte character);
