Release 1.1, RTL: a partition accepts data headers of version 0x01 and 0x02 (the Cordonbleu-RUDP
interface, section Link input), and the table arbiter's header comment gives the three cycles
that its code waits. make applies this patch to a copy of rtl/ in build/eco1/src; rtl/ stays as
release 1.0.

diff -ru a/rtl/link/link_rx.sv b/rtl/link/link_rx.sv
--- a/rtl/link/link_rx.sv
+++ b/rtl/link/link_rx.sv
@@ -202,7 +202,9 @@
       case (header_index)
         2'd0: begin
           stream_field <= main_data[5:0];
-          word0_ok     <= (main_data[31:16] == 16'h5244) && (main_data[15:8] == 8'h01) &&
+          // Versions 0x01 and 0x02 share one header layout, checksum and rules.
+          word0_ok     <= (main_data[31:16] == 16'h5244) &&
+                          ((main_data[15:8] == 8'h01) || (main_data[15:8] == 8'h02)) &&
                           (main_data[7:6] == 2'b00);
           checksum_sum <= {3'd0, main_data[31:16]} + {3'd0, main_data[15:0]};
         end
diff -ru a/rtl/link/table_arbiter.sv b/rtl/link/table_arbiter.sv
--- a/rtl/link/table_arbiter.sv
+++ b/rtl/link/table_arbiter.sv
@@ -1,6 +1,6 @@
 // Arbiter of the single-port stream-state and bitmap macros. One requester
 // owns both macros in a cycle, in the order header read, commit, register
-// operation, scanner, and a register operation that has waited 4 cycles goes
+// operation, scanner, and a register operation that has waited 3 cycles goes
 // ahead of commits. After every reset a sweep empties both tables first.
 module table_arbiter (
   input  logic        clk,
