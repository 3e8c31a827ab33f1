# Usage: GATED_CASE=gate|margin GATED_OUT=DIR [KIT_ICG_CONDITION=kept]
#   sta -no_init -no_splash -exit tests/flat_timing/gated_scan.tcl
# The four cells of gated_scan.v at FF in the shift mode (10 ns clock, scan_en
# held at 1, scan_in and scan_out budgets of 3,000 ps max and 0 min), judged
# by the flat session's items. In the case "margin" the minimum input delay
# of scan_in and d is 100 ps, which covers the first flop's hold.
source scripts/kit_timing.tcl
set out $::env(GATED_OUT)
file mkdir $out
set failures 0
proc item {ok name text} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}
suppress_msg 1212
read_kit_liberty fast {R} $out/liberty
read_verilog tests/flat_timing/gated_scan.v
link_design gated_scan
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set scan_min [expr {$::env(GATED_CASE) eq "margin" ? 100 : 0}]
set_input_delay -clock clk -max 3000 [get_ports {scan_in en d}]
set_input_delay -clock clk -min 0 [get_ports en]
set_input_delay -clock clk -min $scan_min [get_ports {scan_in d}]
set_output_delay -clock clk -max 3000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
judge_timed shift fast
judge_slack shift fast
exit [expr {$failures ? 1 : 0}]
