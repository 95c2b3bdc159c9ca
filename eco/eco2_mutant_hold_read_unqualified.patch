--- a/rtl/config_agent.sv
+++ b/rtl/config_agent.sv
@@ -388,6 +388,9 @@
         end
       end
     endcase
+
+    // hold of the last engine read, into the data of every request
+    complete_data[3] = complete_data[3] | (engine_read_field[0] & engine_read_data[3]);
   end
 
   // Requests that wait
