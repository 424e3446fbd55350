# The lane's synthesis is tools/synth.tcl with the thread count capped at LANE_THREADS, since the lane is built
# beside other jobs. The words of the command line pass through unchanged.
set lane_threads 6
if {[info exists env(LANE_THREADS)]} {
  set lane_threads $env(LANE_THREADS)
}
rename set_thread_count set_thread_count_unlimited
proc set_thread_count {count} {
  set_thread_count_unlimited [expr {min($count, $::lane_threads)}]
}
source tools/synth.tcl
