# The clock arrivals of a final cluster at the typical corner, which the final
# stage's report (SS and FF) leaves out: the same clock report, in a session
# of the typical corner alone, with the tile's typical view and the
# constraints read after the parasitics. BUILD_DIR names the cluster's build
# (the ECO's or the released one); the report goes to CLOCK_REPORT.
source $::env(SETTINGS)
set corners {typical}
# One corner, named, so that the parasitics and the report can name it.
define_corners typical
source flow/eco1/load.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
set tile_typical_lib [string map {_slow.lib _typical.lib} $tile_lib]
if {$tile_typical_lib eq $tile_lib || ![file exists $tile_typical_lib]} {
  error "no typical view of the tile beside $tile_lib"
}
dict set corner_macro_libs typical [list $tile_typical_lib $bank_lib]
read_macro_views
read_eco_design $build/final.odb $build/final.spef
set work [file rootname $::env(CLOCK_REPORT)]
file mkdir $work/reports
file delete $work/reports/clock.txt
cluster_clock_report $work clock
file rename -force $work/reports/clock.txt $::env(CLOCK_REPORT)
file delete -force $work
