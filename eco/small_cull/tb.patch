diff --git a/tb/vpc_tb.sv b/tb/vpc_tb.sv
index 7cf52e7..d7ae7a9 100644
--- a/tb/vpc_tb.sv
+++ b/tb/vpc_tb.sv
@@ -2092,6 +2092,7 @@ module vpc_tb;
         if (test_name == "cull") begin
           run_case("area");
           run_case("convert");
+          run_case("small");
         end
       end
       "instep": begin
