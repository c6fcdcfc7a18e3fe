--- constraints/baliem_l1d_func.sdc
+++ constraints/baliem_l1d_func.sdc
@@ -4,9 +4,9 @@
 set_case_analysis 0 [get_ports scan_en]
 
 # Core clock
-set clk_period 1111
-if {[info exists ::env(PERIOD)]} { set clk_period $::env(PERIOD) }
-if {[info exists PERIOD]} { set clk_period $PERIOD }
+# The ECO revision runs at 935 MHz. The period is fixed here, because make exports the base's
+# PERIOD to every recipe, sign-off's included.
+set clk_period 1069
 
 create_clock -name clk -period $clk_period [get_ports clk]
 
@@ -21,8 +21,9 @@
 set axi_period [expr {2 * $clk_period}]
 
 # Uncertainty
-# Setup uncertainty is 3% of the period, rounded up to 0.1 ps so that it never falls below the specification's figure.
-foreach clock {clk axi_clk} period [list $clk_period $axi_period] {
+# Setup uncertainty stays at the base's 33.4 ps and 66.7 ps. The locked limits hold it at 3% of the
+# base periods, which is more than 3% of 1069 ps (32.1 ps).
+foreach clock {clk axi_clk} period {1111 2222} {
   set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $clock]
   set_clock_uncertainty -hold 8 [get_clocks $clock]
 }
